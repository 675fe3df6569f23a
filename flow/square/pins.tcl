# Pins of the derivative (release 1.3), on the edges that its neighbours fix
# (Silverweed-SIC specification, section Release 1.3). North and south pins
# are on M5, which runs north to south; west and east pins on M4, which runs
# east to west. Places follow the macros as placed: the fields, the logic
# region between them and the horizontal channels between the macro rows.
source flow/setup.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]

# FIELDS AND CHANNELS
set west_left Inf
set west_right -Inf
set east_left Inf
set rows {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
    set box [$inst getBBox]
    set left [expr {[$box xMin] / double($dbu)}]
    set right [expr {[$box xMax] / double($dbu)}]
    if {$right <= $centre_x} {
        set west_left [expr {min($west_left, $left)}]
        set west_right [expr {max($west_right, $right)}]
    } else {
        set east_left [expr {min($east_left, $left)}]
    }
    dict set rows [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]
}
set bottoms [lsort -real [dict keys $rows]]
if {[llength $bottoms] != 4} { error "pins: macros stand in [llength $bottoms] rows, expected 4" }
# The centres of the three horizontal channels, south to north.
set channels {}
for {set row 0} {$row < 3} {incr row} {
    set top [dict get $rows [lindex $bottoms $row]]
    lappend channels [expr {($top + [lindex $bottoms [expr {$row + 1}]]) / 2}]
}
set west_field [expr {($west_left + $west_right) / 2}]
set logic [expr {($west_right + $east_left) / 2}]

# Ports in the given order, one step apart and centred on a point of the edge,
# west to east on the north and south edges and south to north on the others.
proc spread {ports layer edge centre step} {
    set count [llength $ports]
    set first [expr {$centre - ($count - 1) * $step / 2.0}]
    set index 0
    foreach port $ports {
        set along [expr {$first + $index * $step}]
        switch $edge {
            west  { set location [list 0 $along] }
            east  { set location [list $::die_width $along] }
            south { set location [list $along 0] }
            north { set location [list $along $::die_height] }
        }
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}

proc bus {name first last} {
    set ports {}
    for {set bit $first} {$bit <= $last} {incr bit} { lappend ports "$name\[$bit\]" }
    return $ports
}

# NORTH AND SOUTH
# The pass-through bus crosses the west field from north to south on M5, above
# the macros' M4 obstruction, with pass_in and pass_out bit for bit in line.
# The streams' pins stand over the logic region.
spread [bus pass_in 0 191] M5 north $west_field 0.384
spread [bus pass_out 0 191] M5 south $west_field 0.384
spread [concat [bus out_tdata 0 23] out_tvalid out_tready] M5 north $logic 0.384
spread [concat [bus rx_tdata 0 23] rx_tvalid rx_tready] M5 south $logic 0.384

# WEST
# The transmit stream enters level with the middle channel, which leads to the
# logic region between the macro rows.
spread [concat [bus tx_tdata 0 15] tx_tvalid tx_tready] M4 west [lindex $channels 1] 0.192

# EAST
# The register port enters level with the middle channel, with the clocks and
# resets in its middle; the scan inputs and controls enter level with the south
# channel and the scan outputs level with the north one.
spread [concat cfg_req cfg_we [bus cfg_addr 0 7] [bus cfg_wdata 0 31] clk_smp rst_smp_n clk_cfg rst_cfg_n \
    cfg_ack [bus cfg_rdata 0 31]] M4 east [lindex $channels 1] 0.192
spread [concat [bus scan_in 0 15] scan_en test_mode] M4 east [lindex $channels 0] 0.192
spread [bus scan_out 0 15] M4 east [lindex $channels 2] 0.192

set unplaced {}
foreach term [$block getBTerms] {
    if {[$term getSigType] ni {POWER GROUND} && [$term getFirstPinPlacementStatus] eq "NONE"} { lappend unplaced [$term getName] }
}
if {[llength $unplaced]} { error "pins: no place for $unplaced" }
puts [format "pins: west field centre %.2f um, logic region centre %.2f um, channels at %s um" \
    $west_field $logic [join [lmap y $channels { format %.2f $y }] ", "]]
save_stage
