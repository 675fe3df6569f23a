name,figure,value
sic,bench_cycles,46120
sic,bench_samples_per_cycle,1
sic,bench_window_end_ns,36684.1
sic,bench_window_start_ns,3261
sic,cell_area_um2,12105.5
sic,core_area_um2,53881.1
sic,die_area_um2,56057.2
sic,excepted_endpoints,1100
sic,exceptions,20
sic,hold_slack_ns,0.012057
sic,max_delays_ns,10.909
sic,period_ns,0.909
sic,power_mw,193.971
sic,setup_slack_ns,0.020768
sic,synth_cells,70326
sic,timed_endpoints,50942
sic,wire_length_um,852442
sic_1150,bench_cycles,46274
sic_1150,bench_samples_per_cycle,1
sic_1150,bench_window_end_ns,35124.1
sic_1150,bench_window_start_ns,3135
sic_1150,cell_area_um2,12246.1
sic_1150,core_area_um2,53881.1
sic_1150,die_area_um2,56057.2
sic_1150,excepted_endpoints,1100
sic_1150,exceptions,20
sic_1150,hold_slack_ns,0.012448
sic_1150,max_delays_ns,10.87
sic_1150,period_ns,0.87
sic_1150,power_mw,103.204
sic_1150,setup_slack_ns,0.006828
sic_1150,synth_cells,69859
sic_1150,timed_endpoints,51052
sic_1150,wire_length_um,860454
sic_macro_gating,bench_cycles,46120
sic_macro_gating,bench_samples_per_cycle,1
sic_macro_gating,bench_window_end_ns,36684.1
sic_macro_gating,bench_window_start_ns,3261
sic_macro_gating,cell_area_um2,12123.8
sic_macro_gating,core_area_um2,53881.1
sic_macro_gating,die_area_um2,56057.2
sic_macro_gating,excepted_endpoints,1100
sic_macro_gating,exceptions,20
sic_macro_gating,hold_slack_ns,0.012057
sic_macro_gating,max_delays_ns,10.909
sic_macro_gating,period_ns,0.909
sic_macro_gating,power_mw,100.214
sic_macro_gating,setup_slack_ns,0.021292
sic_macro_gating,synth_cells,70358
sic_macro_gating,timed_endpoints,51006
sic_macro_gating,wire_length_um,853686
sic_reset_fix,bench_cycles,46120
sic_reset_fix,bench_samples_per_cycle,1
sic_reset_fix,bench_window_end_ns,36684.1
sic_reset_fix,bench_window_start_ns,3261
sic_reset_fix,cell_area_um2,12215
sic_reset_fix,core_area_um2,53881.1
sic_reset_fix,die_area_um2,56057.2
sic_reset_fix,excepted_endpoints,1100
sic_reset_fix,exceptions,20
sic_reset_fix,hold_slack_ns,0.012771
sic_reset_fix,max_delays_ns,10.909
sic_reset_fix,period_ns,0.909
sic_reset_fix,power_mw,101.833
sic_reset_fix,setup_slack_ns,0.028251
sic_reset_fix,synth_cells,69022
sic_reset_fix,timed_endpoints,51052
sic_reset_fix,wire_length_um,870750
sic_square,bench_cycles,46120
sic_square,bench_samples_per_cycle,1
sic_square,bench_window_end_ns,36684.1
sic_square,bench_window_start_ns,3261
sic_square,cell_area_um2,12216.9
sic_square,core_area_um2,53915.7
sic_square,die_area_um2,55940.5
sic_square,excepted_endpoints,1100
sic_square,exceptions,20
sic_square,hold_slack_ns,0.013133
sic_square,max_delays_ns,10.909
sic_square,period_ns,0.909
sic_square,power_mw,100.424
sic_square,setup_slack_ns,0.02151
sic_square,synth_cells,69022
sic_square,timed_endpoints,51052
sic_square,wire_length_um,898272
