source flow/setup.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set report_dir $::env(FLOW_REPORTS)
set output [file rootname $::env(FLOW_OUTPUT)]

# PARASITICS
# The kit has one set of extraction rules, so both corners read the same file.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_rcx_rules
write_spef $output.spef
foreach corner $corners { read_spef -corner [string tolower $corner] $output.spef }

proc violations {} {
    return [list [worst_slack -max] [worst_slack -min] [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

lassign [violations] setup hold slew capacitance
puts "eco: setup $setup ps, hold $hold ps, $slew slew and $capacitance capacitance violations"

proc reports {stage} {
    set report_dir $::env(FLOW_REPORTS)
    report_worst_slack -max > $report_dir/${stage}_setup.txt
    report_worst_slack -min > $report_dir/${stage}_hold.txt
    report_tns > $report_dir/${stage}_tns.txt
    report_checks -path_delay max -group_path_count 10 -format summary > $report_dir/${stage}_paths.txt
    report_checks -path_delay min -group_path_count 10 -format summary > $report_dir/${stage}_hold_paths.txt
    report_check_types -max_slew -max_capacitance -violators > $report_dir/${stage}_electrical.txt
}

# NOTHING TO REPAIR
# The routed layout then passes through unchanged.
if {$setup >= 0 && $hold >= 0 && $slew == 0 && $capacitance == 0} {
    puts "eco: nothing to repair"
    reports eco
    file copy -force $report_dir/route_drc.rpt $report_dir/eco_drc.rpt
    save_stage
    file copy -force [file rootname $::env(FLOW_INPUT)].def $output.def
} else {
    source flow/eco_repair.tcl
}
