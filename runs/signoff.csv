name,figure,value
hqs_slice,bench_force_checks,205
hqs_slice,bench_grants_checked,103
hqs_slice,cell_area_um2,7262.58
hqs_slice,core_area_um2,21143.6
hqs_slice,die_area_um2,21780
hqs_slice,excepted_endpoints,0
hqs_slice,exceptions,1
hqs_slice,hold_slack_ns,0.012766
hqs_slice,period_ns,1.1198
hqs_slice,power_mw,47.2069
hqs_slice,setup_slack_ns,0.032644
hqs_slice,synth_cells,44393
hqs_slice,timed_endpoints,41781
hqs_slice,wire_length_um,380462
hqs_slice_eco,bench_force_checks,205
hqs_slice_eco,bench_grants_checked,103
hqs_slice_eco,cell_area_um2,7218.72
hqs_slice_eco,core_area_um2,21143.6
hqs_slice_eco,die_area_um2,21780
hqs_slice_eco,excepted_endpoints,0
hqs_slice_eco,exceptions,1
hqs_slice_eco,hold_slack_ns,0.013727
hqs_slice_eco,period_ns,1.1198
hqs_slice_eco,power_mw,47.1697
hqs_slice_eco,setup_slack_ns,0.0389
hqs_slice_eco,synth_cells,44513
hqs_slice_eco,timed_endpoints,41775
hqs_slice_eco,wire_length_um,376560
hqs_top,bench_balanced_grant_interval_cycles,3
hqs_top,bench_force_checks,674
hqs_top,bench_grant_interval_cycles,3
hqs_top,bench_grant_latency_cycles,9
hqs_top,bench_grants_checked,244
hqs_top,bench_saturated_from_ns,5016.1
hqs_top,bench_saturated_to_ns,10189.6
hqs_top,cell_area_um2,3408.15
hqs_top,core_area_um2,203219
hqs_top,die_area_um2,205231
hqs_top,excepted_endpoints,5733
hqs_top,exceptions,13
hqs_top,hold_slack_ns,0.013158
hqs_top,max_delays_ns,1
hqs_top,period_ns,1.1198
hqs_top,power_mw,385.75
hqs_top,setup_slack_ns,0.118776
hqs_top,synth_cells,12974
hqs_top,timed_endpoints,28261
hqs_top,wire_length_um,416862
hqs_top_eco,bench_force_checks,674
hqs_top_eco,bench_grant_interval_cycles,3
hqs_top_eco,bench_grant_latency_cycles,9
hqs_top_eco,bench_grants_checked,240
hqs_top_eco,bench_saturated_from_ns,5016.1
hqs_top_eco,bench_saturated_to_ns,10209.8
hqs_top_eco,cell_area_um2,2206.51
hqs_top_eco,core_area_um2,203219
hqs_top_eco,die_area_um2,205231
hqs_top_eco,excepted_endpoints,3594
hqs_top_eco,exceptions,13
hqs_top_eco,hold_slack_ns,0.012148
hqs_top_eco,max_delays_ns,1
hqs_top_eco,period_ns,1.1198
hqs_top_eco,power_mw,383.549
hqs_top_eco,setup_slack_ns,0.124772
hqs_top_eco,synth_cells,7805
hqs_top_eco,timed_endpoints,17702
hqs_top_eco,wire_length_um,349144
