name,figure,value
hqs_slice,cell_area_um2,7205.7
hqs_slice,core_area_um2,21143.6
hqs_slice,die_area_um2,21780
hqs_slice,excepted_endpoints,0
hqs_slice,exceptions,2
hqs_slice,hold_slack_ns,0.010069
hqs_slice,period_ns,1.1198
hqs_slice,power_mw,46.8907
hqs_slice,setup_slack_ns,0.041226
hqs_slice,synth_cells,44110
hqs_slice,timed_endpoints,33472
hqs_slice,wire_length_um,345554
hqs_top,bench_grant_interval_cycles,3
hqs_top,bench_grant_latency_cycles,9
hqs_top,bench_saturated_from_ns,5016.1
hqs_top,bench_saturated_to_ns,10263.5
hqs_top,cell_area_um2,2280.17
hqs_top,core_area_um2,203219
hqs_top,die_area_um2,205231
hqs_top,excepted_endpoints,384
hqs_top,exceptions,14
hqs_top,hold_slack_ns,0.01132
hqs_top,max_delays_ns,1
hqs_top,period_ns,1.1198
hqs_top,power_mw,381.369
hqs_top,setup_slack_ns,0.09135
hqs_top,synth_cells,7825
hqs_top,timed_endpoints,14380
hqs_top,wire_length_um,327876
