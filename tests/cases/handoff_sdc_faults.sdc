create_clock -name core_clk -period 1119.8 [get_ports core_clk]
source /opt/signoff/sdc.tcl
set slice_views [file join $::env(HQS_ROOT) build/hqs_slice/views]
set_load 10 [all_outputs]
