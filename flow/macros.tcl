source flow/setup.tcl

# FIELD
# Eleven columns of macros fill the west of the core. Columns 0 to 9 form five
# pairs whose pins (all on the macro's west edge) face a shared pin channel:
# the west column of each pair is mirrored. Column 10 is mirrored too and faces
# east into the logic region. Backs abut, so the field is 11 macros and five
# channels wide.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set master [[ord::get_db] findMaster fakeram_256x64]
set macro_width [expr {[$master getWidth] / double($dbu)}]
set macro_height [expr {[$master getHeight] / double($dbu)}]
set pin_channel 10.0
set channel [expr {($core_top - $core_y - 3 * $macro_height) / 2}]

set column_x {}
for {set column 0} {$column < 11} {incr column} {
    set pair [expr {$column / 2}]
    set x [expr {$core_x + $pair * (2 * $macro_width + $pin_channel)}]
    if {$column % 2} { set x [expr {$x + $macro_width + $pin_channel}] }
    lappend column_x $x
}
set row_y [list $core_y [expr {$core_y + $macro_height + $channel}] [expr {$core_top - $macro_height}]]

# BANK MAP
# Writes and reads step through the banks in order of the word address, so the
# map follows the read mux tree. Banks 2k and 2k+1 face each other across a pin
# channel and share its bank registers; each pair of columns holds six
# consecutive banks, south to north, and the pairs run west to east towards the
# logic region. Column 10 holds banks 30 (south) and 31 (north). Its middle slot
# stays empty, which leaves room for the last stage of the read mux beside the
# logic region.
proc bank_slot {bank} {
    if {$bank >= 30} { return [list 10 [expr {($bank - 30) * 2}]] }
    set pair [expr {$bank / 6}]
    set row [expr {($bank % 6) / 2}]
    return [list [expr {2 * $pair + $bank % 2}] $row]
}

# PLACEMENT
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
save_stage
