# Times in ps, capacitances in fF.

# CLOCKS
set core_period 1119.8
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

set ahb_period 2500
create_clock -name ahb_clk -period $ahb_period [get_ports ahb_clk]
set_clock_uncertainty -setup 75 [get_clocks ahb_clk]
set_clock_uncertainty -hold 8 [get_clocks ahb_clk]

# MODE
# Functional mode holds the scan enable low, so the scan muxes pass functional data only.
set_case_analysis 0 [get_ports scan_en]

# OCV
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# The slice's layout gives a slow timing view only until its routed views for each corner are
# written, and that view then stands in at every corner. Its arcs get twice the cells' derate for as
# long as its fast view is missing. Timed flat, the slices have no view and this does not apply.
set slice_views [file join [expr {[info exists ::env(HQS_ROOT)] ? $::env(HQS_ROOT) : "."}] build/hqs_slice/views]
set slice_model [get_lib_cells -quiet */hqs_slice]
if {[llength $slice_model] && ![file exists $slice_views/hqs_slice_fast.lib]} {
  set_timing_derate -early 0.90 -cell_delay $slice_model
  set_timing_derate -late 1.10 -cell_delay $slice_model
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ahb_outside [at_mean_arrival ahb_clk]

# enqueue ports, west edge
set enq_inputs [get_ports {enq*_valid enq*_data*}]
set_input_delay {*}$core_outside -max 505 $enq_inputs
set_input_delay {*}$core_outside -min 0 $enq_inputs
set_output_delay {*}$core_outside -max 505 [get_ports enq*_ready]
set_output_delay {*}$core_outside -min 0 [get_ports enq*_ready]

# grant ports, west edge
set gnt_outputs [get_ports {gnt*_valid gnt*_data*}]
set_output_delay {*}$core_outside -max 560 $gnt_outputs
set_output_delay {*}$core_outside -min 0 $gnt_outputs
set_input_delay {*}$core_outside -max 560 [get_ports gnt*_ready]
set_input_delay {*}$core_outside -min 0 [get_ports gnt*_ready]

# XOFF, east edge
set_input_delay {*}$core_outside -max 615 [get_ports xoff*]
set_input_delay {*}$core_outside -min 0 [get_ports xoff*]

# AHB-Lite, north edge
set ahb_inputs [get_ports ahb_h* -filter "direction == input"]
set ahb_outputs [get_ports ahb_h* -filter "direction == output"]
set_input_delay {*}$ahb_outside -max 1000 $ahb_inputs
set_input_delay {*}$ahb_outside -min 0 $ahb_inputs
set_output_delay {*}$ahb_outside -max 1000 $ahb_outputs
set_output_delay {*}$ahb_outside -min 0 $ahb_outputs

# scan, south edge
# Scan ports carry data only in shift mode, so here they get a fifth of the period, enough to keep their paths timed.
# Chain 33 is the AHB chain and every other chain runs on the core clock.
set scan_budget [expr {0.2 * $core_period}]
set core_scan_in [get_ports scan_in* -filter "full_name != scan_in\[33\]"]
set core_scan_out [get_ports scan_out* -filter "full_name != scan_out\[33\]"]
set_input_delay {*}$core_outside -max $scan_budget $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max $scan_budget $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$ahb_outside -max $scan_budget [get_ports {scan_in[33]}]
set_input_delay {*}$ahb_outside -min 0 [get_ports {scan_in[33]}]
set_output_delay {*}$ahb_outside -max $scan_budget [get_ports {scan_out[33]}]
set_output_delay {*}$ahb_outside -min 0 [get_ports {scan_out[33]}]

# ASYNCHRONOUS RESETS
# A reset pin gets an arrival in its own domain only so that the bound below has a start.
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_input_delay {*}$ahb_outside 0 [get_ports ahb_rst_n]
# Each reset pin feeds only its own three-flop synchronizer, so its timing is only bounded, not checked against a clock.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n ahb_rst_n}]
# Hold is meaningless for a pin that may change at any time, and the synchronizer absorbs it.
set_false_path -hold -from [get_ports {core_rst_n ahb_rst_n}]

# CLOCK CROSSINGS
# Requests and acknowledges cross through two-flop synchronizers and their data is held, so only the delay is bounded.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ahb_clk] -to [get_clocks core_clk]
# Acknowledges and read data going back to the AHB side are synchronized and held the same way.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ahb_clk]
# The clocks are asynchronous, so a hold check between them compares unrelated edges.
set_false_path -hold -from [get_clocks ahb_clk] -to [get_clocks core_clk]
# The same holds in the other direction.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ahb_clk]
