kind = "block"
kit = "asap7"
cells = 164000                      # ceiling: twice the estimated 82,000 placed instances

[limits]
ir_drop_pct = 3                     # static drop per rail

[routing]
top_layer = "M7"                    # signals on M1 to M7
top_supply_layer = "M9"             # M8 and M9 carry power

[power.macro_mw]
fakeram_256x64 = 1.5                # the abstracts carry no power; IR and power figures are estimates

# CLOCKS
[[timing.clock]]
name = ["clk_smp"]
modes = ["func"]
period_ns = 0.909                   # 1.10 GHz
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["clk_cfg"]
modes = ["func"]
period_ns = 8.0                     # 125 MHz, asynchronous to clk_smp
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0                    # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.027]

# PORTS, FUNCTIONAL MODE
[[timing.port]]
name = ["rx_tdata*", "rx_tvalid"]
modes = ["func"]
input_ns = [0.0, 0.364]             # front-end decimator is adjacent

[[timing.port]]
name = ["rx_tready"]
modes = ["func"]
output_ns = [0.0, 0.364]

[[timing.port]]
name = ["tx_tdata*", "tx_tvalid"]
modes = ["func"]
input_ns = [0.0, 0.455]             # DRAM buffer block is far away

[[timing.port]]
name = ["tx_tready"]
modes = ["func"]
output_ns = [0.0, 0.455]

[[timing.port]]
name = ["out_tdata*", "out_tvalid"]
modes = ["func"]
output_ns = [0.0, 0.409]

[[timing.port]]
name = ["out_tready"]
modes = ["func"]
input_ns = [0.0, 0.409]

[[timing.port]]
name = ["pass_in*"]
modes = ["func"]
input_ns = [0.0, 0.455]

[[timing.port]]
name = ["pass_out*"]
modes = ["func"]
output_ns = [0.0, 0.455]

[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# PORTS, SCAN SHIFT
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# GOALS
[[goal]]
figure = "bench_samples_per_cycle"  # sustained workload, one complex sample per cycle
min = 1.0

[[goal]]
figure = "die_area_um2"             # derivative slot at 62% utilization: 235.44 x 237.60 um
min = 55865
max = 56015
