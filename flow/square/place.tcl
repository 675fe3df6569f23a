# Placement of the derivative (release 1.3): release 1.0's placement stage
# with the pass-through stages placed for a bus that crosses the block from
# north to south, and the spare cells added after the scan stitch
# (Silverweed-SIC specification, section Release 1.3).
source flow/setup.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]

# PASS-THROUGH FLOPS
# The first stage stands in the north channel of the west field and the second
# in its south channel, each as four rows of 48 flops under the bus's pins:
# bits 4c to 4c+3 form column c, in line with their pins. The port hops, which
# share a cycle with the neighbours' budgets, are the short ones, and the hop
# between the stages has a whole cycle.
set rows {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
    set box [$inst getBBox]
    if {[$box xMax] <= $centre_x} { dict set rows [$box yMin] [$box yMax] }
}
set bottoms [lsort -integer [dict keys $rows]]
if {[llength $bottoms] != 4} { error "place: west field macros stand in [llength $bottoms] rows, expected 4" }
proc channel_centre {index} {
    set top [dict get $::rows [lindex $::bottoms $index]]
    return [expr {($top + [lindex $::bottoms [expr {$index + 1}]]) / 2}]
}
set stage_centre [dict create first [channel_centre 2] second [channel_centre 0]]

set occupied {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER FIXED}} {
        set box [$inst getBBox]
        dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
    }
}
set row_of {}
foreach row [$block getRows] { dict set row_of [[$row getBBox] yMin] $row }

proc free_x {y x width} {
    set moved 1
    while {$moved} {
        set moved 0
        if {![dict exists $::occupied $y]} break
        foreach span [dict get $::occupied $y] {
            lassign $span left right
            if {$x < $right && $x + $width > $left} { set x $right; set moved 1 }
        }
    }
    return $x
}

# The pins' x, bit by bit, from the placed pins.
proc pin_x {name} {
    set box [[$::block findBTerm $name] getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2}]
}

set placed 0
foreach inst [$block getInsts] {
    if {![regexp {u_pass\.(first|second)_stage\\?\[(\d+)\\?\]} [$inst getName] -> stage bit]} continue
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    set column [expr {$bit / 4}]
    set centre [expr {([pin_x "pass_in\[[expr {4 * $column}]\]"] + [pin_x "pass_in\[[expr {4 * $column + 3}]\]"]) / 2}]
    set base [expr {[$core yMin] + int(([dict get $stage_centre $stage] - 2 * $height - [$core yMin]) / $height) * $height}]
    set y [expr {$base + ($bit % 4) * $height}]
    set site [[[dict get $row_of $y] getSite] getWidth]
    set x [expr {$centre - $width / 2}]
    set x [expr {[$core xMin] + (($x - [$core xMin]) / $site) * $site}]
    set x [free_x $y $x $width]
    $inst setOrient [[dict get $row_of $y] getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    dict lappend occupied $y [list $x [expr {$x + $width}]]
    incr placed
}
if {$placed != 384} { error "place: $placed pass-through flops placed, expected 384" }
puts "place: $placed pass-through flops placed"

# GLOBAL PLACEMENT
buffer_ports
global_placement -timing_driven -routability_driven -density 0.60

# PORT BUFFERS
# Timing-driven placement takes a few input buffers out again (three ports met
# logic directly in a first build), so those are put back.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set buffer_master [[ord::get_db] findMaster BUFx3_ASAP7_75t_L]
set restored 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} continue
    if {[$bterm getIoType] ne "INPUT"} continue
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
    if {![llength $loads]} continue
    set buffer [odb::dbInst_create $block $buffer_master "input_buffer_$restored"]
    set inner [odb::dbNet_create $block "input_buffer_${restored}_net"]
    foreach load $loads {
        $load disconnect
        $load connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
    $buffer setPlacementStatus PLACED
    incr restored
}
global_connect
puts "place: $restored input buffers put back"

# INPUT BUFFERS AT THE PINS
# As in release 1.0: each input buffer stands beside its pin, so that a
# hand-off timing view holds the wire to its loads inside its arcs.
set moved 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    if {[$bterm getName] in $clock_ports} continue
    set loads [[$bterm getNet] getITerms]
    if {[llength $loads] != 1} continue
    set inst [[lindex $loads 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set pin [$bterm getBBox]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2 - $height / 2, [$core yMin]), [$core yMax] - $height)}]
    $inst setLocation $x $y
    incr moved
}
puts "place: $moved input buffers moved to their pins"

# SCAN CHAINS, THEN SPARES
# The spares come after the stitch, so no chain takes them (design review
# DR-23).
source scripts/scan_stitch.tcl
source flow/square/spares.tcl

# Every port net is held from here on, so that no repair removes its buffer.
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $clock_ports} { $net setDoNotTouch 1 }
}

# REPAIR AND LEGALIZATION
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

# REPORTS
set report_dir $::env(FLOW_REPORTS)
file mkdir $report_dir
estimate_parasitics -placement
report_worst_slack -max > $report_dir/place_wns.txt
report_tns > $report_dir/place_tns.txt
report_checks -path_delay max -group_path_count 10 -format summary > $report_dir/place_paths.txt
report_checks -path_delay max -fields {slew cap} > $report_dir/place_worst.txt
report_design_area > $report_dir/place_area.txt
save_stage
write_def [file rootname $::env(FLOW_OUTPUT)].def
