source flow/setup.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# The kit's wire values price clock wires at 51 ohm/um; the tree runs on M5,
# which has 19.
set_wire_rc -clock -layer M5

# MACRO CLOCKS
# The tree builder would put the macros on a tree of their own, clocked well
# before the flops that feed them. Their clock pins leave the net here and join
# the register tree after it is built.
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
    set term [$inst findITerm clk]
    lappend macros [list $inst [$term getNet]]
    $term disconnect
}

# TREE
# The sign-off holds clock pins to 60 ps of slew at the typical corner; the
# tree aims at 45 ps at the slow one to leave room for the routed wires.
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
    -root_buf BUFx12f_ASAP7_75t_R -max_skew 30 -max_sink_slew 45

# Each macro gets a clock buffer of its own beside its clock pin, fed from the
# same net as the nearest leaf buffer of the register tree, so the macro is
# clocked with the bank registers around it. Only leaves that reach the clock
# port through buffers alone qualify: a leaf behind a clock gate would stop the
# macro's clock with the gate.
proc ungated {net port} {
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} { return [expr {[[lindex [$net getBTerms] 0] getName] eq $port}] }
        set driver ""
        foreach term [$net getITerms] { if {[$term isOutputSignal]} { set driver [$term getInst] } }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { return 0 }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

set leaves {}
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || ![ungated $net clk_smp]} continue
    set sinks 0
    foreach term [$net getITerms] {
        if {[[$term getMTerm] getName] eq "CLK" && [string match SDFH* [[[$term getInst] getMaster] getName]]} { incr sinks }
    }
    if {$sinks} { lappend leaves [list {*}[$inst getLocation] [[$inst findITerm A] getNet]] }
}

set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set index 0
foreach entry $macros {
    lassign $entry inst original
    lassign [[$inst findITerm clk] getAvgXY] found x y
    set parent $original
    set distance Inf
    foreach leaf $leaves {
        lassign $leaf leaf_x leaf_y net
        set span [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$span < $distance} { set distance $span; set parent $net }
    }
    set buffer [odb::dbInst_create $block $buffer_master "macro_clock_buffer_$index"]
    set core [$block getCoreArea]
    $buffer setLocation [expr {max([$core xMin], min([$core xMax] - 2000, $x))}] $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $parent
    set net [odb::dbNet_create $block "macro_clock_$index"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    [$inst findITerm clk] connect $net
    incr index
}
detailed_placement
puts "cts: $index macro clock buffers beside [llength $leaves] register leaves"

# TIMING REPAIR
# The port budgets follow the tree's mean arrival, so the constraints are read
# again now that it stands.
set clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin 10
detailed_placement
check_placement

# REPORTS
set report_dir $::env(FLOW_REPORTS)
file mkdir $report_dir
estimate_parasitics -placement
report_worst_slack -max > $report_dir/cts_setup.txt
report_worst_slack -min > $report_dir/cts_hold.txt
report_tns > $report_dir/cts_tns.txt
report_clock_skew > $report_dir/cts_skew.txt
report_checks -path_delay max -group_path_count 10 -format summary > $report_dir/cts_paths.txt
report_checks -path_delay min -group_path_count 10 -format summary > $report_dir/cts_hold_paths.txt
report_design_area > $report_dir/cts_area.txt
save_stage
write_def [file rootname $::env(FLOW_OUTPUT)].def
