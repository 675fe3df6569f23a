# Macro fields of the derivative (release 1.3). Two fields of four columns and
# four rows stand west and east of a logic region in the middle of the core.
# Each field is two pairs of columns whose pins (all on the macro's west edge)
# face a shared pin channel: the west column of a pair is mirrored, and the
# backs of the pairs abut. The rows are flush with the south and north core
# edges, with three horizontal channels of equal height between them. No macro
# is rotated (Silverweed-SIC specification, section Release 1.3).
source flow/setup.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set master [[ord::get_db] findMaster fakeram_256x64]
set macro_width [expr {[$master getWidth] / double($dbu)}]
set macro_height [expr {[$master getHeight] / double($dbu)}]
set pin_channel 10.0
set field [expr {2 * (2 * $macro_width + $pin_channel)}]
set channel [expr {($core_top - $core_y - 4 * $macro_height) / 3}]

# Columns 0 to 3 form the west field from the west core edge, columns 4 to 7
# the east field up to the east core edge; the logic region lies between.
set column_x {}
foreach start [list $core_x [expr {$core_right - $field}]] {
    for {set column 0} {$column < 4} {incr column} {
        set pair [expr {$column / 2}]
        set x [expr {$start + $pair * (2 * $macro_width + $pin_channel)}]
        if {$column % 2} { set x [expr {$x + $macro_width + $pin_channel}] }
        lappend column_x $x
    }
}
set row_y {}
for {set row 0} {$row < 4} {incr row} { lappend row_y [expr {$core_y + $row * ($macro_height + $channel)}] }

# BANK MAP
# The read mux tree selects a bank's word by the bits of its index: bit 0 picks
# the even or the odd mux, bit 4 the field, bit 3 the pin channel within the
# field and bits 2 and 1 the row. Banks 2k and 2k+1 face each other across a
# pin channel, the even bank in the channel's west column; each pin channel
# holds eight consecutive banks from south to north. So each level of the tree
# joins neighbours, and its last level, between the fields, stands in the
# logic region. Banks 0 to 15 fill the west field, channel by channel from the
# west edge, and banks 16 to 31 the east field.
proc bank_slot {bank} {
    set channel [expr {$bank / 8}]
    set row [expr {($bank % 8) / 2}]
    return [list [expr {2 * $channel + $bank % 2}] $row]
}

set placed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
    set name [$inst getName]
    if {![regexp {g_bank\\?\[(\d+)\\?\]} $name -> bank]} {
        error "macros: no bank index in $name"
    }
    lassign [bank_slot $bank] column row
    set orientation [expr {$column % 2 == 0 ? "MY" : "R0"}]
    place_macro -macro_name $name \
        -location [list [lindex $column_x $column] [lindex $row_y $row]] \
        -orientation $orientation
    incr placed
}
if {$placed != 32} { error "macros: placed $placed macros, expected 32" }
puts [format "macros: two fields of %.2f um, logic region %.2f um, horizontal channels %.2f um" \
    $field [expr {$core_right - $core_x - 2 * $field}] $channel]
save_stage
