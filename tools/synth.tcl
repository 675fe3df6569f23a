lassign $argv kit_include sdc_file netlist report_dir threads
set sources [lrange $argv 5 end]
source $kit_include
file mkdir $report_dir

# LIBRARIES
# Slow corner, RVT ahead of LVT so that RVT sets the units and is preferred.
# Scan flops come in after the floorplan, by a swap of DFFHQN to SDFH.
read_liberty {*}$kit_libs(SS) $kit_macro_lib
set_dont_use [concat $kit_dont_use {SDFH*_ASAP7*}]
read_lef $kit_tech_lef {*}$kit_cell_lefs $kit_macro_lef
source $kit_rc
set_thread_count $threads

# DESIGN RULES
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -cells ICGx1_ASAP7_75t_R
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# SOURCES
read_rtl -top sic {*}$sources

# CONSTRAINTS
set scan_controls_free 1
read_sdc -read_dir /opt/signoff $sdc_file

# SYNTHESIS
# The stages guide the equivalence proof and leave the netlist as it is.
synthesize -effort medium -stages $report_dir/stages
report_results > $report_dir/results.txt
report_cell_usage > $report_dir/cell_usage.txt
report_estimate -path_count 20 > $report_dir/estimate.txt
write_register_record $report_dir/registers.tsv
write_netlist $netlist
