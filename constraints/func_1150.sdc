# Functional constraints of the 1.15 GHz grade (releases 1.2 and 1.2.1): the
# released functional constraints with the clk_smp period at 870 ps, and the
# five clock-domain crossing bounds, which the released file sets at one
# clk_smp period, at one grade period, 870 ps. Every port budget, uncertainty
# and derate is as released. Written from constraints/func.sdc by changing
# only those six lines; scripts/grade_sdc_check.py checks that.
# CLOCKS
create_clock -name clk_smp -period 870 [get_ports clk_smp]
create_clock -name clk_cfg -period 8000 [get_ports clk_cfg]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The macro has a typical view only, so its own delays get 10%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

# SCAN CONTROLS
# Sign-off times the functional mode with scan off. The flow leaves both
# controls free, so that the shift paths through scan inputs get hold repair.
if {![info exists ::scan_controls_free] || !$::scan_controls_free} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set smp_outside [at_mean_arrival clk_smp]
set cfg_outside [at_mean_arrival clk_cfg]

# RECEIVE STREAM
set rx_inputs [get_ports {rx_tdata[*] rx_tvalid}]
set_input_delay {*}$smp_outside -max 364 $rx_inputs
set_input_delay {*}$smp_outside -min 0 $rx_inputs
set_output_delay {*}$smp_outside -max 364 [get_ports rx_tready]
set_output_delay {*}$smp_outside -min 0 [get_ports rx_tready]

# TRANSMIT STREAM
set tx_inputs [get_ports {tx_tdata[*] tx_tvalid}]
set_input_delay {*}$smp_outside -max 455 $tx_inputs
set_input_delay {*}$smp_outside -min 0 $tx_inputs
set_output_delay {*}$smp_outside -max 455 [get_ports tx_tready]
set_output_delay {*}$smp_outside -min 0 [get_ports tx_tready]

# CANCELLED STREAM
set out_outputs [get_ports {out_tdata[*] out_tvalid}]
set_output_delay {*}$smp_outside -max 409 $out_outputs
set_output_delay {*}$smp_outside -min 0 $out_outputs
set_input_delay {*}$smp_outside -max 409 [get_ports out_tready]
set_input_delay {*}$smp_outside -min 0 [get_ports out_tready]

# PASS-THROUGH BUS
set_input_delay {*}$smp_outside -max 455 [get_ports {pass_in[*]}]
set_input_delay {*}$smp_outside -min 0 [get_ports {pass_in[*]}]
set_output_delay {*}$smp_outside -max 455 [get_ports {pass_out[*]}]
set_output_delay {*}$smp_outside -min 0 [get_ports {pass_out[*]}]

# REGISTER PORT
set cfg_inputs [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set_input_delay {*}$cfg_outside -max 3200 $cfg_inputs
set_input_delay {*}$cfg_outside -min 0 $cfg_inputs
set_output_delay {*}$cfg_outside -max 3200 $cfg_outputs
set_output_delay {*}$cfg_outside -min 0 $cfg_outputs

# SCAN PORTS
# Chains 0 to 14 shift on clk_smp and chain 15 on clk_cfg. In this mode the
# ports carry no function and take the catch-all budget.
set smp_scan_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set smp_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$smp_outside -max 455 $smp_scan_inputs
set_input_delay {*}$smp_outside -min 0 $smp_scan_inputs
set_output_delay {*}$smp_outside -max 455 $smp_scan_outputs
set_output_delay {*}$smp_outside -min 0 $smp_scan_outputs
set_input_delay {*}$cfg_outside -max 455 [get_ports {scan_in[15]}]
set_input_delay {*}$cfg_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$cfg_outside -max 455 [get_ports {scan_out[15]}]
set_output_delay {*}$cfg_outside -min 0 [get_ports {scan_out[15]}]

# Sign-off holds the scan enable and the clock-gate test enable constant in
# every mode, so their own paths are never timed there. The flow leaves them
# free for the shift paths' sake, and keeps their paths out of its repairs.
if {[info exists ::scan_controls_free] && $::scan_controls_free} {
    set_false_path -from [get_ports {scan_en test_mode}]
}

# CROSSINGS
set first_stages [get_pins -hierarchical *meta_stage*/D]
set bundle_captures [get_pins -hierarchical u_cfg_sync.bundle_smp*/D]
set snapshot_captures [get_pins -hierarchical u_cfg_sync.status_cfg*/D]

# The resets are asynchronous at the pins and reach only the first stages of
# their synchronizers, which allow one clk_smp period.
set_max_delay 870 -ignore_clock_latency -from [get_ports {rst_smp_n rst_cfg_n}] -to $first_stages
set_false_path -hold -from [get_ports {rst_smp_n rst_cfg_n}] -to $first_stages

# Request and acknowledge levels enter the other domain through two-flop
# synchronizers. One clk_smp period keeps the first stage's input settled well
# inside the two cycles that the handshake allows.
set_max_delay 870 -ignore_clock_latency -from [get_clocks clk_cfg] -to $first_stages
set_max_delay 870 -ignore_clock_latency -from [get_clocks clk_smp] -to $first_stages
set_false_path -hold -from [get_clocks clk_cfg] -to $first_stages
set_false_path -hold -from [get_clocks clk_smp] -to $first_stages

# The control bundle and the status snapshot are held in their source domain
# from request to acknowledge, so their bits need only arrive within the two
# synchronizer cycles of the request. One clk_smp period bounds their skew.
set_max_delay 870 -ignore_clock_latency -from [get_clocks clk_cfg] -to $bundle_captures
set_false_path -hold -from [get_clocks clk_cfg] -to $bundle_captures
set_max_delay 870 -ignore_clock_latency -from [get_clocks clk_smp] -to $snapshot_captures
set_false_path -hold -from [get_clocks clk_smp] -to $snapshot_captures
