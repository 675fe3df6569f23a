# Clock stage of the 1.15 GHz grade. The grade's netlist gates each macro's
# clock (release 1.1's function), so each macro stays on its gate: the gate
# leaves the net before the tree, is fed after it from the net of the nearest
# ungated leaf, and sits beside the macro's clock pin at four times the drive
# of synthesis's gate. The released clock stage would hang the macro on a new
# buffer instead and leave the gate driving nothing (design review DR-15).
# Every other command is the released clock stage's.
source flow/setup.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# The kit's wire values price clock wires at 51 ohm/um; the tree runs on M5,
# which has 19.
set_wire_rc -clock -layer M5

# MACRO CLOCK GATES
# Each macro's clock pin must be driven by a clock gate alone; anything else
# means the netlist is not the gated one.
set block [ord::get_db_block]
set gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
    set net [[$inst findITerm clk] getNet]
    set gate ""
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { set gate [$term getInst] }
    }
    if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]] || [llength [$net getITerms]] != 2} {
        error "cts_gated: the clock pin of [$inst getName] is not driven by a clock gate alone"
    }
    set clock_term [$gate findITerm CLK]
    lappend gates [list $inst $gate [$clock_term getNet]]
    $clock_term disconnect
}
if {[llength $gates] != 32} { error "cts_gated: [llength $gates] macro clock gates found, 32 expected" }

# TREE
# The sign-off holds clock pins to 60 ps of slew at the typical corner; the
# tree aims at 45 ps at the slow one to leave room for the routed wires.
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
    -root_buf BUFx12f_ASAP7_75t_R -max_skew 30 -max_sink_slew 45

# Only leaves that reach the clock port through buffers alone qualify as a
# gate's feed: a leaf behind another clock gate would stop the macro's clock
# with that gate.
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

# Each gate becomes an ICGx4: synthesis's ICGx1 leaves the macro's clock pin
# beyond its slew limit at the slow corner (design review DR-13). It moves
# beside the macro's clock pin and takes its clock from the net that feeds the
# nearest leaf buffer, so the macro is clocked with the bank registers around
# it, as the released stage clocks the macro's buffer.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
set core [$block getCoreArea]
foreach entry $gates {
    lassign $entry inst gate original
    lassign [[$inst findITerm clk] getAvgXY] found x y
    set parent $original
    set distance Inf
    foreach leaf $leaves {
        lassign $leaf leaf_x leaf_y net
        set span [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$span < $distance} { set distance $span; set parent $net }
    }
    $gate swapMaster $gate_master
    $gate setLocation [expr {max([$core xMin], min([$core xMax] - 2000, $x))}] $y
    $gate setPlacementStatus PLACED
    [$gate findITerm CLK] connect $parent
    [[$gate findITerm GCLK] getNet] setSigType CLOCK
}
detailed_placement
puts "cts_gated: [llength $gates] macro clock gates beside [llength $leaves] register leaves"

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
