source $::env(KIT_TCL)
set def_file $::env(CHECK_DEF)
set report_file $::env(CHECK_REPORT)

read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_macro_lef] { read_lef $lef }
read_def $def_file
foreach library [concat $kit_libs(SS) $kit_macro_lib] { read_liberty $library }

# SPARE CELLS
# The derivative names its spare list; its cells are counted apart from the
# design's.
set block [ord::get_db_block]
set spares {}
if {[info exists ::env(CHECK_SPARES)] && $::env(CHECK_SPARES) ne ""} {
    set handle [open $::env(CHECK_SPARES)]
    set lines [split [string trim [read $handle]] "\n"]
    close $handle
    if {![string match "#*" [lindex $lines 0]]} { error "clock_report: $::env(CHECK_SPARES) does not begin with its comment line" }
    foreach line [lrange $lines 1 end] {
        if {[llength $line] != 3 || ![string match spare_* [lindex $line 0]]} {
            error "clock_report: $::env(CHECK_SPARES) holds a line that is not 'NAME MASTER MODULE': $line"
        }
        set inst [$block findInst [lindex $line 0]]
        if {$inst eq "NULL" || [[$inst getMaster] getName] ne [lindex $line 1]} {
            error "clock_report: listed spare [lindex $line 0] is not in $def_file as [lindex $line 1]"
        }
        dict set spares [lindex $line 0] 1
    }
    if {![dict size $spares]} { error "clock_report: $::env(CHECK_SPARES) lists no spare" }
}

# UTILIZATION
# Taps, fill and decaps are left out of the placed area.
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set cell_area 0.0
set macro_area 0.0
set spare_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[dict exists $spares [$inst getName]]} {
        set spare_area [expr {$spare_area + $area}]
    } elseif {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

# CLOCK ARRIVAL
# The slow corner with the routed parasitics, in the functional mode.
set clock_tree_built 1
# The functional constraints of the build, the released ones unless the
# caller names others (the 1.15 GHz grade).
if {[info exists ::env(CHECK_SDC)] && $::env(CHECK_SDC) ne ""} {
    read_sdc $::env(CHECK_SDC)
} else {
    read_sdc constraints/func.sdc
}
set_propagated_clock [all_clocks]
source $kit_rc
define_process_corner -ext_model_index 0 slow
extract_parasitics -ext_model_file $kit_rcx_rules

# The spare flops are sinks of the tree, so their arrivals count in the skew
# and the insertion delay; only the register count leaves them out.
set arrivals {}
set unbuffered 0
set spare_registers 0
foreach pin [all_registers -clock clk_smp -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match fakeram* [get_property $cell ref_name]]} continue
    if {[dict exists $spares [get_full_name $cell]]} { incr spare_registers }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
        error "clock_report: [get_full_name $pin] has no clock arrival"
    }
    lappend arrivals $arrival
    set net [get_nets -of_objects $pin]
    if {[llength [get_ports -quiet -of_objects $net]]} { incr unbuffered }
}
set count [llength $arrivals]
if {$count == $spare_registers} { error "clock_report: clk_smp reaches no register" }
if {$unbuffered} { error "clock_report: $unbuffered registers take clk_smp straight from its port, so the layout has no clock tree" }

set earliest [tcl::mathfunc::min {*}$arrivals]
set latest [tcl::mathfunc::max {*}$arrivals]
set mean [expr {[tcl::mathop::+ {*}$arrivals] / $count}]

# REPORT
set report [open $report_file w]
puts $report "figure,value,unit"
puts $report [format "utilization,%.1f,%%" $utilization]
puts $report [format "standard_cell_area,%.1f,um2" [expr {$cell_area / 1e6}]]
if {[dict size $spares]} { puts $report [format "spare_cell_area,%.1f,um2" [expr {$spare_area / 1e6}]] }
puts $report [format "macro_area,%.1f,um2" [expr {$macro_area / 1e6}]]
puts $report [format "core_area,%.1f,um2" [expr {$core_area / 1e6}]]
puts $report "clk_smp_registers,[expr {$count - $spare_registers}],"
if {[dict size $spares]} { puts $report "clk_smp_spare_registers,$spare_registers," }
puts $report [format "clk_smp_skew,%.1f,ps" [expr {$latest - $earliest}]]
puts $report [format "clk_smp_insertion_delay,%.1f,ps" $mean]
puts $report [format "clk_smp_earliest,%.1f,ps" $earliest]
puts $report [format "clk_smp_latest,%.1f,ps" $latest]
close $report
puts "clock_report: [string trim [exec cat $report_file]]"
