source $::env(KIT_TCL)
set_thread_count $::env(FLOW_THREADS)

# LIBRARIES
# The slow corner times setup in every stage; the fast one joins from the
# clock tree on, where hold is repaired.
set corners [split $::env(FLOW_CORNERS)]
define_corners {*}[lmap corner $corners { string tolower $corner }]
foreach corner $corners {
    foreach library [concat $kit_libs($corner) $kit_macro_lib] {
        read_liberty -corner [string tolower $corner] $library
    }
}

# DESIGN
if {$::env(FLOW_INPUT) ne "" && [file extension $::env(FLOW_INPUT)] eq ".odb"} {
    read_db $::env(FLOW_INPUT)
} else {
    read_lef $kit_tech_lef
    foreach lef [concat $kit_cell_lefs $kit_macro_lef] { read_lef $lef }
    read_verilog $::env(FLOW_NETLIST)
    link_design sic
}

# CONSTRAINTS
# The scan swap remakes flops, so it runs without constraints.
if {$::env(FLOW_SDC) ne ""} {
    set scan_controls_free 1
    set clock_tree_built [expr {[info exists ::env(FLOW_TREE_BUILT)] && $::env(FLOW_TREE_BUILT)}]
    read_sdc $::env(FLOW_SDC)
}
source $kit_rc
set_dont_use $kit_dont_use

proc save_stage {} {
    write_db $::env(FLOW_OUTPUT)
}
