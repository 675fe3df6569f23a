source flow/setup.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set core [$block getCoreArea]
set core_y [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set macro_height 42.0
set channel [expr {([$core yMax] / double($dbu) - $core_y - 3 * $macro_height) / 2}]
set lower_channel [expr {$core_y + $macro_height + $channel / 2}]
set upper_channel [expr {$core_y + 2 * $macro_height + 1.5 * $channel}]

# Ports in the given order, one step apart and centred on a point of the edge.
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

# WEST EDGE
# Each half of the pass-through bus enters on M6 level with one horizontal
# channel and runs above the macros' M4 obstruction to its flops. The streams
# enter on M4 into the channels, where their input registers sit.
spread [bus pass_in 0 95] M6 west $lower_channel 0.128
spread [bus pass_in 96 191] M6 west $upper_channel 0.128
spread [concat [bus rx_tdata 0 23] rx_tvalid rx_tready] M4 west $lower_channel 0.192
spread [concat [bus tx_tdata 0 15] tx_tvalid tx_tready] M4 west $upper_channel 0.192

# EAST EDGE
spread [bus pass_out 0 95] M6 east $lower_channel 0.128
spread [bus pass_out 96 191] M6 east $upper_channel 0.128
spread [concat [bus out_tdata 0 23] out_tvalid out_tready] M4 east [expr {$die_height / 2}] 0.192

# SOUTH EDGE
# The south edge below the macro field is closed by the south macro row, so
# these pins spread over the logic region, with the register port furthest east
# beside the register file.
set field_end [expr {[$core xMin] / double($dbu) + 11 * 16.72 + 5 * 10.0}]
set south [concat [bus scan_in 0 15] scan_en test_mode clk_smp rst_smp_n clk_cfg rst_cfg_n \
    [bus scan_out 0 15] cfg_req cfg_we [bus cfg_addr 0 7] [bus cfg_wdata 0 31] cfg_ack [bus cfg_rdata 0 31]]
set room [expr {$core_right - $field_end - 4.0}]
set step [expr {min(0.96, floor($room / [llength $south] / 0.048) * 0.048)}]
spread $south M5 south [expr {($field_end + $core_right) / 2}] $step

set unplaced {}
foreach term [$block getBTerms] {
    if {[$term getSigType] ni {POWER GROUND} && [$term getFirstPinPlacementStatus] eq "NONE"} { lappend unplaced [$term getName] }
}
if {[llength $unplaced]} { error "pins: no place for $unplaced" }
save_stage
