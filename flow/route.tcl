source flow/setup.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_propagated_clock [all_clocks]

# GLOBAL ROUTE
global_route -congestion_report_file $::env(FLOW_REPORTS)/congestion.rpt
estimate_parasitics -global_routing
# Extraction reads a few picoseconds less hold than the routing estimate, so
# hold repair keeps 10 ps in hand.
repair_timing -setup
repair_timing -hold -hold_margin 10
detailed_placement
global_route -start_incremental
global_route -end_incremental

# DETAILED ROUTE
detailed_route -output_drc $::env(FLOW_REPORTS)/route_drc.rpt
filler_placement $kit_fill_cells
global_connect
check_placement

# REPORTS
set report_dir $::env(FLOW_REPORTS)
estimate_parasitics -global_routing
report_worst_slack -max > $report_dir/route_setup.txt
report_worst_slack -min > $report_dir/route_hold.txt
report_tns > $report_dir/route_tns.txt
report_checks -path_delay max -group_path_count 10 -format summary > $report_dir/route_paths.txt
report_design_area > $report_dir/route_area.txt
save_stage
write_def [file rootname $::env(FLOW_OUTPUT)].def
