source flow/setup.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [$core xMin]
set core_width [expr {[$core xMax] - [$core xMin]}]

# PASS-THROUGH FLOPS
# Each half of the bus has its two stages in the horizontal channel that its
# pins face, the first at a third and the second at two thirds of the core
# width. A stage is two columns of 48 flops, bit order rising northwards like
# the pins.
set macro_height [expr {42.0 * $dbu}]
set channel [expr {([$core yMax] - [$core yMin] - 3 * $macro_height) / 2}]
set lower [expr {[$core yMin] + $macro_height + $channel / 2}]
set upper [expr {[$core yMin] + 2 * $macro_height + 1.5 * $channel}]

set occupied {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER FIXED}} {
        set box [$inst getBBox]
        dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
    }
}
set rows {}
foreach row [$block getRows] { dict set rows [[$row getBBox] yMin] $row }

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

set placed 0
foreach inst [$block getInsts] {
    if {![regexp {u_pass\.(first|second)_stage\\?\[(\d+)\\?\]} [$inst getName] -> stage bit]} continue
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    set centre [expr {$bit < 96 ? $lower : $upper}]
    set index [expr {$bit % 96}]
    set target_x [expr {$core_x + $core_width * ($stage eq "first" ? 1 : 2) / 3}]
    set row_y [expr {[$core yMin] + int(($centre - 24 * $height - [$core yMin]) / $height) * $height}]
    set y [expr {$row_y + ($index / 2) * $height}]
    set site [[[dict get $rows $y] getSite] getWidth]
    set x [expr {$target_x + ($index % 2) * $width}]
    set x [expr {$core_x + (($x - $core_x) / $site) * $site}]
    set x [free_x $y $x $width]
    $inst setOrient [[dict get $rows $y] getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    dict lappend occupied $y [list $x [expr {$x + $width}]]
    incr placed
}
puts "place: $placed pass-through flops placed"

# GLOBAL PLACEMENT
buffer_ports
global_placement -timing_driven -routability_driven -density 0.60

# INPUT BUFFERS AT THE PINS
# Global placement pulls each input buffer towards its loads, up to 60 um in
# from the pin. A hand-off timing view folds that wire into the pin's
# capacitance, and read the input hold of the block up to 5.7 ps better than
# the block itself. Each input buffer is therefore moved beside its pin, and
# the wire to its loads lies behind it, inside the view's arcs.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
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

# SCAN CHAINS
source scripts/scan_stitch.tcl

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
