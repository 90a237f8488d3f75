name,figure,value
ple_lane,bench_channel_utilization_pct,100
ple_lane,bench_cycles,17186
ple_lane,bench_stall_utilization_pct,100
ple_lane,cell_area_um2,4672.89
ple_lane,core_area_um2,8231.98
ple_lane,die_area_um2,8429.34
ple_lane,excepted_endpoints,268
ple_lane,exceptions,14
ple_lane,hold_slack_ns,-0.001439
ple_lane,max_delays_ns,3.11
ple_lane,period_ns,0.888
ple_lane,power_mw,2.90429
ple_lane,setup_slack_ns,0.028061
ple_lane,synth_cells,24720
ple_lane,timed_endpoints,26104
ple_lane,wire_length_um,200743
