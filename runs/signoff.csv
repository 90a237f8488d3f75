name,figure,value
ple_lane,bench_channel_utilization_pct,100
ple_lane,bench_cycles,17186
ple_lane,bench_stall_utilization_pct,100
ple_lane,cell_area_um2,4698.94
ple_lane,core_area_um2,8231.98
ple_lane,die_area_um2,8429.34
ple_lane,excepted_endpoints,268
ple_lane,exceptions,14
ple_lane,hold_slack_ns,0.003002
ple_lane,max_delays_ns,3.11
ple_lane,period_ns,0.888
ple_lane,power_mw,3.0094
ple_lane,setup_slack_ns,0.031659
ple_lane,synth_cells,24720
ple_lane,timed_endpoints,26104
ple_lane,wire_length_um,203241
ple_top,bench_channel_utilization_pct,100
ple_top,bench_cycles,17186
ple_top,bench_stall_utilization_pct,100
ple_top,cell_area_um2,8536.52
ple_top,core_area_um2,162394
ple_top,die_area_um2,164600
ple_top,excepted_endpoints,2680
ple_top,exceptions,16
ple_top,hold_slack_ns,0.001182
ple_top,max_delays_ns,10.888
ple_top,period_ns,0.888
ple_top,power_mw,226.746
ple_top,setup_slack_ns,0.010168
ple_top,synth_cells,29353
ple_top,timed_endpoints,76588
ple_top,wire_length_um,765148
