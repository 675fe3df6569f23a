source $::env(KIT_TCL)

read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_macro_lef] { read_lef $lef }
read_def $::env(CHECK_DEF)

# Taps, fill and decaps have no function and no Liberty view in the checks.
set physical {}
foreach master [[ord::get_db] getLibs] {
    foreach cell [$master getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$cell getName]]} { lappend physical [$cell getName] }
    }
}
write_verilog -remove_cells $physical $::env(CHECK_NETLIST)
