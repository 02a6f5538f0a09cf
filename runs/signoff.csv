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
