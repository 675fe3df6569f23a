# Setup timing of a stage of the 1.15 GHz grade at the slow corner: endpoints
# of clk_smp under 50 ps of slack by unit, and the ten worst paths in full.
# STUDY_LAYOUT names the database; with STUDY_SPEF it reads those parasitics,
# else it estimates them from placement. STUDY_TREE_BUILT is 1 once the tree
# stands, when port budgets count from the tree's mean arrival.
source $::env(KIT_TCL)
define_corners ss
foreach library [concat $kit_libs(SS) $kit_macro_lib] { read_liberty $library }
read_db $::env(STUDY_LAYOUT)
set clock_tree_built $::env(STUDY_TREE_BUILT)
# Both scan controls held at 0, as sign-off times the functional mode.
set scan_controls_free 0
read_sdc $::env(STUDY_SDC)
source $kit_rc
if {$clock_tree_built} { set_propagated_clock [all_clocks] }
if {[info exists ::env(STUDY_SPEF)] && $::env(STUDY_SPEF) ne ""} {
    read_spef $::env(STUDY_SPEF)
} else {
    estimate_parasitics -placement
}

set out [open $::env(STUDY_OUT) w]
puts $out "layout $::env(STUDY_LAYOUT), corner SS, constraints $::env(STUDY_SDC), tree built $clock_tree_built"
puts $out "worst setup slack [format %.1f [worst_slack -max]] ps, total negative [format %.1f [total_negative_slack -max]] ps"

# ENDPOINTS BY UNIT
# The unit is the endpoint's top-level instance, or the port for an output.
set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 50]
set bins {0 10 20 30 40 50}
set units [dict create]
foreach end $ends {
    set pin [get_property $end endpoint]
    set name [get_full_name $pin]
    set clock [get_property [get_property $end endpoint_clock] full_name]
    if {$clock ne "clk_smp"} continue
    set unit [expr {[string first . $name] > 0 ? [lindex [split $name .] 0] : "ports"}]
    set slack [get_property $end slack]
    set bin 0
    foreach edge $bins { if {$slack >= $edge} { set bin $edge } }
    if {$slack < 0} { set bin neg }
    dict incr units $unit,$bin
    dict incr units $unit,all
    dict incr units all,$bin
    dict incr units all,all
}
puts $out "\nclk_smp endpoints under 50 ps of setup slack, by unit and slack (ps)"
puts $out [format "%-16s %6s %6s %6s %6s %6s %6s %6s" unit "<0" "0-10" "10-20" "20-30" "30-40" "40-50" all]
set names [lsort -unique [lmap key [dict keys $units] { lindex [split $key ,] 0 }]]
foreach unit [concat [lsearch -all -inline -not $names all] all] {
    set row [list $unit]
    foreach bin {neg 0 10 20 30 40 all} {
        lappend row [expr {[dict exists $units $unit,$bin] ? [dict get $units $unit,$bin] : 0}]
    }
    puts $out [format "%-16s %6s %6s %6s %6s %6s %6s %6s" {*}$row]
}
close $out

# THE TEN WORST PATHS OF CLK_SMP
report_checks -path_delay max -path_group clk_smp -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} \
    -format full_clock_expanded -digits 1 >> $::env(STUDY_OUT)

# THE WORST PATH FROM OUT_TREADY
# The worst port path of release 1.0 at 909 ps, into the output FIFO's fill
# counter in the error unit.
puts [set out [open $::env(STUDY_OUT) a]] "\nworst path from out_tready"
close $out
report_checks -path_delay max -from [get_ports out_tready] -endpoint_path_count 1 -fields {slew cap fanout} \
    -format full_clock_expanded -digits 1 >> $::env(STUDY_OUT)
