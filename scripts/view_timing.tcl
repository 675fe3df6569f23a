source $::env(KIT_TCL)
set corner $::env(CHECK_CORNER)
set subject $::env(CHECK_SUBJECT)

# DESIGN
# The block is the routed layout with the view's own parasitics. The view is
# the sic cell of the timing view in a wrapper, with the corner's cells for
# the constraints' driving cell.
read_lef $kit_tech_lef
if {$subject eq "block"} {
    foreach lef [concat $kit_cell_lefs $kit_macro_lef] { read_lef $lef }
    read_def $::env(CHECK_DEF)
    foreach library [concat $kit_libs($corner) $kit_macro_lib] { read_liberty $library }
} elseif {$subject eq "view"} {
    read_lef $::env(CHECK_LEF)
    foreach library [concat $kit_libs($corner) $::env(CHECK_VIEW)] { read_liberty $library }
    read_verilog $::env(CHECK_WRAPPER)
    link_design sic_wrapper
} else {
    error "view_timing: unknown subject $subject"
}

# PARASITICS
# Read ahead of the constraints, which pick the port budgets' reference
# register on the timer's wires, as sign-off does.
if {$subject eq "block"} {
    read_spef $::env(CHECK_SPEF)
}

# CONSTRAINTS
set clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

if {$subject eq "block"} {
    with_output_to_variable annotation { report_parasitic_annotation }
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
        error "view_timing: no parasitic annotation report"
    }
    puts "view_timing: $unannotated drivers without parasitics"
}

# PORT TIMES
# For an input, the latest arrival at the port that meets setup and the
# earliest that meets hold. For an output, its latest and earliest arrival.
# Both come from the port's own arrival and slack, so the input delays and
# their reference pins drop out.
proc port_time {port side edge} {
    set pin [sta::get_port_pin $port]
    if {[sta::pin_case_logic_value $pin] in {0 1}} { return constant }
    set arrival [get_property $pin arrival_${side}_$edge]
    set slack [get_property $pin slack_${side}_$edge]
    if {$arrival eq "" || [string match *INF $arrival] || $slack eq "" || [string match *INF $slack]} {
        return none
    }
    if {[get_property $port direction] eq "output"} {
        return [format %.2f $arrival]
    }
    if {$side eq "max"} {
        return [format %.2f [expr {$arrival + $slack}]]
    }
    return [format %.2f [expr {$arrival - $slack}]]
}

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}

proc worst_slack {port side} {
    set pin [sta::get_port_pin $port]
    if {[sta::pin_case_logic_value $pin] in {0 1}} { return constant }
    set slack [get_property $pin slack_$side]
    if {$slack eq "" || [string match *INF $slack]} { return none }
    return [format %.2f $slack]
}

set report [open $::env(CHECK_REPORT) w]
puts $report "port,direction,late_rise,late_fall,early_rise,early_fall,setup_slack,hold_slack"
set data_inputs {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    set terminal [[ord::get_db_block] findBTerm $name]
    if {$terminal ne "NULL" && [$terminal getSigType] in {POWER GROUND}} continue
    set row [list $name [get_property $port direction]]
    foreach side {max min} {
        foreach edge {rise fall} { lappend row [port_time $port $side $edge] }
    }
    lappend row [worst_slack $port max] [worst_slack $port min]
    puts $report [join $row ,]
    if {[get_property $port direction] eq "input" && [lindex $row 2] ni {none constant}} { lappend data_inputs $port }
}
close $report
puts "view_timing: $subject at $corner written to $::env(CHECK_REPORT)"

# CLOCK ARRIVALS
# The midpoint of early and late arrival at each register, without the
# macros, as the port budgets count it. Port registers are those that
# capture from a timed input or launch to an output.
if {$subject eq "block"} {
    set macro_masters {}
    foreach instance [[ord::get_db_block] getInsts] {
        if {[[$instance getMaster] isBlock]} { lappend macro_masters [[$instance getMaster] getName] }
    }
    set clock_pin_of [dict create]
    foreach pin [all_registers -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell ref_name] in $macro_masters} continue
        dict set clock_pin_of [get_full_name $cell] $pin
    }
    set port_instances [dict create]
    foreach pin [concat [get_fanout -from $data_inputs -endpoints_only -flat] \
            [get_fanin -to [all_outputs] -startpoints_only -flat]] {
        if {[get_ports -quiet [get_full_name $pin]] ne ""} continue
        set instance [get_full_name [get_cells -of_objects $pin]]
        if {[dict exists $clock_pin_of $instance]} { dict set port_instances $instance 1 }
    }

    set report [open $::env(CHECK_CLOCKS) w]
    puts $report "clock,registers,mean_ps,port_registers,port_earliest_ps,port_latest_ps,port_farthest_from_mean_ps"
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set all {}
        set ports {}
        dict for {instance pin} $clock_pin_of {
            if {$name ni [lmap found [get_property $pin clocks] { get_name $found }]} continue
            set late [get_property $pin arrival_max_rise]
            set early [get_property $pin arrival_min_rise]
            if {[string match *INF $late] || [string match *INF $early]} continue
            set arrival [expr {($late + $early) / 2}]
            lappend all $arrival
            if {[dict exists $port_instances $instance]} { lappend ports $arrival }
        }
        if {![llength $all] || ![llength $ports]} { error "view_timing: $name reaches no register or no port register" }
        set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
        set earliest [tcl::mathfunc::min {*}$ports]
        set latest [tcl::mathfunc::max {*}$ports]
        set farthest [expr {max($latest - $mean, $mean - $earliest)}]
        puts $report [format "%s,%d,%.2f,%d,%.2f,%.2f,%.2f" $name [llength $all] $mean [llength $ports] $earliest $latest $farthest]
    }
    close $report
    puts "view_timing: clock arrivals at $corner written to $::env(CHECK_CLOCKS)"
}
