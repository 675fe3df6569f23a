# CLOCKS
create_clock -name clk_smp -period 10000 [get_ports clk_smp]
create_clock -name clk_cfg -period 10000 [get_ports clk_cfg]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The macro has a typical view only, so its own delays get 10%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

# MODE
set_case_analysis 1 [get_ports scan_en]    ;# scan flops take their scan input
set_case_analysis 1 [get_ports test_mode]  ;# every clock gate passes the clock

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set smp_outside [at_mean_arrival clk_smp]
set cfg_outside [at_mean_arrival clk_cfg]

# SCAN CHAINS
set smp_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set smp_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$smp_outside -max 4000 $smp_inputs
set_input_delay {*}$smp_outside -min 0 $smp_inputs
set_output_delay {*}$smp_outside -max 4000 $smp_outputs
set_output_delay {*}$smp_outside -min 0 $smp_outputs
set_input_delay {*}$cfg_outside -max 4000 [get_ports {scan_in[15]}]
set_input_delay {*}$cfg_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$cfg_outside -max 4000 [get_ports {scan_out[15]}]
set_output_delay {*}$cfg_outside -min 0 [get_ports {scan_out[15]}]

# FUNCTIONAL PORTS
# Their paths end at scan flops whose data input the scan enable shuts, and at
# the macros; each takes the budget of the shift mode on its own clock.
set smp_functional_inputs [get_ports {rx_tdata[*] rx_tvalid tx_tdata[*] tx_tvalid out_tready pass_in[*]}]
set smp_functional_outputs [get_ports {rx_tready tx_tready out_tdata[*] out_tvalid pass_out[*]}]
set_input_delay {*}$smp_outside -max 4000 $smp_functional_inputs
set_input_delay {*}$smp_outside -min 0 $smp_functional_inputs
set_output_delay {*}$smp_outside -max 4000 $smp_functional_outputs
set_output_delay {*}$smp_outside -min 0 $smp_functional_outputs
set cfg_inputs [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set_input_delay {*}$cfg_outside -max 4000 $cfg_inputs
set_input_delay {*}$cfg_outside -min 0 $cfg_inputs
set_output_delay {*}$cfg_outside -max 4000 $cfg_outputs
set_output_delay {*}$cfg_outside -min 0 $cfg_outputs

# CROSSINGS
# The scan enable shuts the data input of every flop, so the functional
# crossings carry nothing in this mode, but their data pins are still checked.
# Each is bounded by one period of the shift clocks, 10 ns, as the functional
# mode bounds it by one clk_smp period, and has no hold check, since the two
# trees' latencies differ and the data input is not selected.
set first_stages [get_pins -hierarchical *meta_stage*/D]
set bundle_captures [get_pins -hierarchical u_cfg_sync.bundle_smp*/D]
set snapshot_captures [get_pins -hierarchical u_cfg_sync.status_cfg*/D]
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_smp_n rst_cfg_n}] -to $first_stages
set_false_path -hold -from [get_ports {rst_smp_n rst_cfg_n}] -to $first_stages
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_cfg] -to [concat $first_stages $bundle_captures]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_smp] -to [concat $first_stages $snapshot_captures]
set_false_path -hold -from [get_clocks clk_cfg] -to [concat $first_stages $bundle_captures]
set_false_path -hold -from [get_clocks clk_smp] -to [concat $first_stages $snapshot_captures]
