# Spare cells of the derivative (release 1.3), added after the scan stitch
# (design reviews DR-23 and DR-24; Silverweed-SIC specification, section
# Release 1.3, Spare cells). Modules of fourteen cells stand on a staggered
# grid over the logic region and the channels, so that every point of them
# lies within 22 um (Manhattan) of a module's anchor, which leaves 3 um of the
# 25 um rule for legalization. Every input but a flop's clock is tied to the
# module's tie cells, no output drives anything, and the flops' clock pins hang
# on the clk_smp net, so the tree builder takes them as sinks. The script
# writes the list of the spares it adds beside the stage's database; the
# checks pass over exactly the listed cells.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# MODULE
# Each entry: name in the module, master, the tie net of its inputs (lo or hi;
# the flops' clock pin excepted).
set spare_module {
    {inv_0   INVx2_ASAP7_75t_R    lo}
    {inv_1   INVx2_ASAP7_75t_R    hi}
    {nand2_0 NAND2x1_ASAP7_75t_R  hi}
    {nand2_1 NAND2x1_ASAP7_75t_R  hi}
    {nor2_0  NOR2x1_ASAP7_75t_R   lo}
    {nor2_1  NOR2x1_ASAP7_75t_R   lo}
    {aoi21   AOI21x1_ASAP7_75t_R  hi}
    {oai21   OAI21x1_ASAP7_75t_R  lo}
    {xor2    XOR2x1_ASAP7_75t_R   lo}
    {buf     BUFx2_ASAP7_75t_R    lo}
    {flop_0  SDFHx1_ASAP7_75t_R   lo}
    {flop_1  SDFHx1_ASAP7_75t_R   lo}
}
set spare_reach 22.0
set spare_halo 1.0

# PLACEABLE AREA
# The core without the macros and their halo, sampled every 2 um.
set spare_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend spare_boxes [list [expr {[$box xMin] / double($dbu) - $spare_halo}] [expr {[$box yMin] / double($dbu) - $spare_halo}] \
        [expr {[$box xMax] / double($dbu) + $spare_halo}] [expr {[$box yMax] / double($dbu) + $spare_halo}]]
}
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
proc spare_free {x y} {
    if {$x < $::core_left || $x > $::core_right || $y < $::core_bottom || $y > $::core_top} { return 0 }
    foreach box $::spare_boxes {
        lassign $box left bottom right top
        if {$x > $left && $x < $right && $y > $bottom && $y < $top} { return 0 }
    }
    return 1
}
set samples {}
for {set x [expr {$core_left + 1}]} {$x < $core_right} {set x [expr {$x + 2}]} {
    for {set y [expr {$core_bottom + 1}]} {$y < $core_top} {set y [expr {$y + 2}]} {
        if {[spare_free $x $y]} { lappend samples [list $x $y] }
    }
}

# GRID
# A staggered grid of pitch 2r by r, r = 22 um, whose diamonds of radius r
# tile the plane. A grid point on a macro moves to the nearest free sample;
# points that come within 11 um of one another merge.
proc nearest_free {x y} {
    set best ""
    set distance Inf
    foreach sample $::samples {
        lassign $sample sx sy
        set d [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$d < $distance} { set distance $d; set best $sample }
    }
    return $best
}
set anchors {}
set row 0
for {set y [expr {$core_bottom + $spare_reach / 2}]} {$y < $core_top} {set y [expr {$y + $spare_reach}]} {
    set offset [expr {$row % 2 ? $spare_reach : 0.0}]
    for {set x [expr {$core_left + $spare_reach / 2 + $offset}]} {$x < $core_right} {set x [expr {$x + 2 * $spare_reach}]} {
        set point [expr {[spare_free $x $y] ? [list $x $y] : [nearest_free $x $y]}]
        set close 0
        foreach anchor $anchors {
            if {abs([lindex $anchor 0] - [lindex $point 0]) + abs([lindex $anchor 1] - [lindex $point 1]) < $spare_reach / 2} { set close 1 }
        }
        if {!$close} { lappend anchors $point }
    }
    incr row
}

# Any sample still out of reach gets a module of its own, the furthest first.
while 1 {
    set worst ""
    set worst_distance 0
    foreach sample $samples {
        lassign $sample sx sy
        set distance Inf
        foreach anchor $anchors {
            set d [expr {abs([lindex $anchor 0] - $sx) + abs([lindex $anchor 1] - $sy)}]
            if {$d < $distance} { set distance $d }
        }
        if {$distance > $spare_reach && $distance > $worst_distance} { set worst $sample; set worst_distance $distance }
    }
    if {$worst eq ""} break
    lappend anchors $worst
}

# MODULES
# Cells go in two rows at the anchor; the legalizer then moves them to free
# sites nearby.
set clock_net [[$block findBTerm clk_smp] getNet]
if {$clock_net eq "NULL"} { error "spares: clk_smp has no net" }
set spare_list {}
set index 0
foreach anchor $anchors {
    lassign $anchor ax ay
    set prefix [format "spare_%03d" $index]
    set nets [dict create]
    foreach {kind master} {lo TIELOx1_ASAP7_75t_R hi TIEHIx1_ASAP7_75t_R} {
        set net [odb::dbNet_create $block ${prefix}_tie_$kind]
        set tie [odb::dbInst_create $block [$db findMaster $master] ${prefix}_tie$kind]
        [$tie findITerm [expr {$kind eq "lo" ? "L" : "H"}]] connect $net
        dict set nets $kind $net
        lappend spare_list [list [$tie getName] $master $prefix]
    }
    set x [expr {int($ax * $dbu)}]
    set y [expr {int($ay * $dbu)}]
    set cells {}
    foreach entry $spare_module {
        lassign $entry name master tie
        set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_$name]
        foreach term [$inst getITerms] {
            set mterm [$term getMTerm]
            if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
            if {[$mterm getName] eq "CLK"} {
                $term connect $clock_net
            } else {
                $term connect [dict get $nets $tie]
            }
        }
        lappend spare_list [list [$inst getName] $master $prefix]
        lappend cells $inst
    }
    lappend cells [$block findInst ${prefix}_tielo] [$block findInst ${prefix}_tiehi]
    set cursor $x
    set line 0
    foreach inst $cells {
        set width [[$inst getMaster] getWidth]
        if {$line == 0 && $cursor - $x > 2700} { set cursor $x; set line 1 }
        $inst setLocation [expr {max([$core xMin], min($cursor, [$core xMax] - $width))}] \
            [expr {max([$core yMin], min($y + $line * 270, [$core yMax] - 270))}]
        $inst setPlacementStatus PLACED
        set cursor [expr {$cursor + $width}]
    }
    incr index
}
global_connect

# Repair would split each tie net into a tie cell per input, so the tie nets
# are kept as they are.
foreach net [$block getNets] {
    if {[string match spare_*_tie_* [$net getName]]} { $net setDoNotTouch 1 }
}

set spare_file [file rootname $::env(FLOW_OUTPUT)].spares
set handle [open $spare_file w]
puts $handle "# Spare cells added by flow/square/spares.tcl: name, master, module."
foreach entry $spare_list { puts $handle [join $entry " "] }
close $handle
puts [format "spares: %d modules of %d cells, %d spare cells, every free point within %.0f um of an anchor; list in %s" \
    $index [expr {[llength $spare_module] + 2}] [llength $spare_list] $spare_reach $spare_file]
