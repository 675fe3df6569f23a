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
