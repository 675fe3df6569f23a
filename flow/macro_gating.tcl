source flow/setup.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
set report_dir $::env(FLOW_REPORTS)
set output [file rootname $::env(FLOW_OUTPUT)]
file mkdir $report_dir

# Terminals of each net with their cells' masters and places, to find the
# nets whose wires the edit invalidates.
proc net_terminals {block} {
    set terminals [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set list {}
        foreach term [$net getITerms] {
            set inst [$term getInst]
            lappend list [list [$inst getName] [[$term getMTerm] getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        }
        dict set terminals [$net getName] [lsort $list]
    }
    return $terminals
}

set before [net_terminals $block]
remove_fillers
global_route -start_incremental

# GATES
# Each macro clock buffer gives way to a clock gate of four times the drive,
# named as synthesis names the gate of the patched RTL. The wrapper's ICGx1
# would leave the macro's clock pin beyond its slew limit, and the repair
# never resizes a clock driver. The gate takes its enable from the net of the
# macro's chip enable, and its test enable from the net that feeds the test
# enable of its bank's capture gate, which is test_mode through buffers.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
set gates {}
foreach buffer [$block getInsts] {
    if {![string match macro_clock_buffer_* [$buffer getName]]} continue
    set clock_net [[$buffer findITerm A] getNet]
    set macro_clock [[$buffer findITerm Y] getNet]
    set macro ""
    foreach term [$macro_clock getITerms] {
        if {[[$term getMTerm] getName] eq "clk"} { set macro [$term getInst] }
    }
    if {$macro eq ""} { error "[$buffer getName] drives no macro clock pin" }
    set bank [string range [$macro getName] 0 end-[string length u_macro]]
    set capture_gate [$block findInst "${bank}u_capture_gate.u_icg"]
    if {$capture_gate eq "NULL"} { error "no capture gate in ${bank}" }
    set enable [[$macro findITerm ce_in] getNet]
    set test_enable [[$capture_gate findITerm SE] getNet]
    lassign [$buffer getLocation] x y
    set orient [$buffer getOrient]

    odb::dbInst_destroy $buffer
    set gate [odb::dbInst_create $block $gate_master "${bank}u_macro_gate.u_icg"]
    $gate setOrient $orient
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    [$gate findITerm CLK] connect $clock_net
    [$gate findITerm ENA] connect $enable
    [$gate findITerm SE] connect $test_enable
    [$gate findITerm GCLK] connect $macro_clock
    lappend gates $gate
}
if {[llength $gates] != 32} { error "[llength $gates] macro clock buffers found, 32 expected" }
puts "macro_gating: [llength $gates] macro clock buffers replaced by [$gate_master getName]"
global_connect

# Only the new gates move in legalization, so that the other wires stay valid.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [lsearch -exact $gates $inst] >= 0} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
foreach gate $gates {
    puts "macro_gating: [$gate getName] at [$gate getLocation]"
}

# ROUTING
set after [net_terminals $block]
set rerouted {}
dict for {name terminals} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $terminals} continue
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    lappend rerouted $name
}
puts "macro_gating: [llength $rerouted] nets to route again: $rerouted"
global_route -end_incremental
detailed_route -output_drc $report_dir/route_drc.rpt
filler_placement $kit_fill_cells
global_connect
check_placement

save_stage
write_def $output.def
