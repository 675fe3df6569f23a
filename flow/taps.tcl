source flow/setup.tcl

# STOCK TAPS
# Rows stop 1 um short of every macro. The stock tapper fills rows that are long
# enough for its tap pattern.
set tap_distance 25
tapcell -distance $tap_distance -tapcell_master $kit_tap_cell -endcap_master $kit_tap_cell \
    -halo_width_x 1 -halo_width_y 1

# CHANNEL TAPS
# Row pieces in the pin channels are about 8 um long, and a tapper that skips
# such short pieces would leave their cells untapped. The end caps above are
# tap cells, which serve them now; any piece still without a tap gets one at
# both ends here, so no cell lies further than its row's length from a tap.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster $kit_tap_cell]
set tap_width [$master getWidth]
set tapped {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $master} continue
    lassign [$inst getLocation] x y
    dict lappend tapped $y $x
}
set added 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set covered 0
    if {[dict exists $tapped $y]} {
        foreach x [dict get $tapped $y] {
            if {$x >= [$box xMin] && $x < [$box xMax]} { set covered 1; break }
        }
    }
    if {$covered} continue
    foreach x [list [$box xMin] [expr {[$box xMax] - $tap_width}]] {
        set name "channel_tap_$added"
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        incr added
    }
}
puts "taps: $added taps at the ends of [expr {$added / 2}] channel rows"
save_stage
