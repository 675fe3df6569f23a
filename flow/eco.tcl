source flow/setup.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set report_dir $::env(FLOW_REPORTS)
set output [file rootname $::env(FLOW_OUTPUT)]

# PARASITICS
# The router's own extraction read hold into the macros' write data up to 5 ps
# better than sign-off does. This stage therefore extracts as sign-off does, in
# an OpenROAD session of its own on the DEF, with the kit's via resistances,
# which the technology LEF lacks. The kit has one set of rules, so both corners
# read the same file.
proc extract {def spef} {
    set script {
        if {[catch {
            source $::env(KIT_TCL)
            read_lef $kit_tech_lef
            foreach lef [concat $kit_cell_lefs $kit_macro_lef] { read_lef $lef }
            read_def <def>
            set rc [open $kit_rc]
            set vias 0
            foreach line [split [read $rc] \n] {
                if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> layer kilohms]} {
                    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000}]
                    incr vias
                }
            }
            close $rc
            if {!$vias} { error "$kit_rc gives no via resistance" }
            define_process_corner -ext_model_index 0 X
            extract_parasitics -ext_model_file $kit_rcx_rules
            write_spef <spef>
        } message]} { puts $message; exit 1 }
    }
    exec -ignorestderr openroad -no_init -no_splash -threads $::env(FLOW_THREADS) -exit \
        << [string map [list <def> $def <spef> $spef] $script] >@ stdout 2>@ stderr
}

# Port budgets count from the register nearest the mean clock arrival, which
# sign-off picks on the extracted wires. The constraints are read again once
# the timer has them, or port paths move by up to 3 ps.
proc annotate {spef} {
    foreach corner $::corners { read_spef -corner [string tolower $corner] $spef }
    uplevel #0 [list read_sdc $::env(FLOW_SDC)]
    set_propagated_clock [all_clocks]
}

proc violations {} {
    return [list [worst_slack -max] [worst_slack -min] [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

proc reports {stage} {
    set report_dir $::env(FLOW_REPORTS)
    report_worst_slack -max > $report_dir/${stage}_setup.txt
    report_worst_slack -min > $report_dir/${stage}_hold.txt
    report_tns > $report_dir/${stage}_tns.txt
    report_checks -path_delay max -group_path_count 10 -format summary > $report_dir/${stage}_paths.txt
    report_checks -path_delay min -group_path_count 10 -format summary > $report_dir/${stage}_hold_paths.txt
    report_check_types -max_slew -max_capacitance -violators > $report_dir/${stage}_electrical.txt
}

extract [file rootname $::env(FLOW_INPUT)].def $output.spef
annotate $output.spef
lassign [violations] setup hold slew capacitance
puts "eco: setup $setup ps, hold $hold ps, $slew slew and $capacitance capacitance violations"

# NOTHING TO REPAIR
# The margin that the earlier repairs kept on estimated wires is held here on
# extracted ones. A layout that keeps it passes through unchanged.
set hold_margin 10
if {$setup >= 0 && $hold >= $hold_margin && $slew == 0 && $capacitance == 0} {
    puts "eco: nothing to repair"
    reports eco
    file copy -force $report_dir/route_drc.rpt $report_dir/eco_drc.rpt
    save_stage
    file copy -force [file rootname $::env(FLOW_INPUT)].def $output.def
} else {
    source flow/eco_repair.tcl
}
