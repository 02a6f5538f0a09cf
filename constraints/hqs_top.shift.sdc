# Times in ps, capacitances in fF.

# CLOCKS
# Both clocks shift at 100 MHz from the tester.
set shift_period 10000
create_clock -name core_clk -period $shift_period [get_ports core_clk]
create_clock -name ahb_clk -period $shift_period [get_ports ahb_clk]
set_clock_uncertainty -setup 75 [get_clocks {core_clk ahb_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk ahb_clk}]

# MODE
# The scan enable is left free here, so shift paths, capture paths and the enable's own arrival at every
# scan mux and clock gate, in the top and through the spine into the slices, are all timed against the
# shift clocks.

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
# Every port gets half the shift period, and chain 33 is the only one on the AHB clock.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ahb_outside [at_mean_arrival ahb_clk]
set budget [expr {0.5 * $shift_period}]

set ahb_inputs [get_ports {ahb_h* scan_in[33]} -filter "direction == input"]
set ahb_outputs [get_ports {ahb_h* scan_out[33]} -filter "direction == output"]
set_input_delay {*}$ahb_outside -max $budget $ahb_inputs
set_input_delay {*}$ahb_outside -min 0 $ahb_inputs
set_output_delay {*}$ahb_outside -max $budget $ahb_outputs
set_output_delay {*}$ahb_outside -min 0 $ahb_outputs

set core_inputs [get_ports {enq* gnt* xoff* scan_in*} -filter "direction == input && full_name != scan_in\[33\]"]
set core_outputs [get_ports {enq* gnt* scan_out*} -filter "direction == output && full_name != scan_out\[33\]"]
set_input_delay {*}$core_outside -max $budget $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max $budget $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# The tester drives the scan enable for both domains, so it gets the port budget against each clock.
set_input_delay {*}$core_outside -max $budget [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
set_input_delay {*}$ahb_outside -max $budget -add_delay [get_ports scan_en]
set_input_delay {*}$ahb_outside -min 0 -add_delay [get_ports scan_en]

# ASYNCHRONOUS RESETS
# A reset pin gets an arrival in its own domain only so that the bound below has a start.
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_input_delay {*}$ahb_outside 0 [get_ports ahb_rst_n]
# Each reset pin feeds only its own three-flop synchronizer, so its timing is only bounded, not checked against a clock.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n ahb_rst_n}]
# Hold is meaningless for a pin that may change at any time, and the synchronizer absorbs it.
set_false_path -hold -from [get_ports {core_rst_n ahb_rst_n}]

# CLOCK CROSSINGS
# No chain mixes the domains, and the functional crossings keep their synchronizers, so only the delay is bounded.
# The bound starts at the registers, because the scan enable's arrival against the other clock already
# carries the port budget and is timed as a plain shift path.
set_max_delay 1000 -ignore_clock_latency -from [all_registers -clock ahb_clk -clock_pins] -to [get_clocks core_clk]
# Acknowledges and read data going back to the AHB side are synchronized and held the same way.
set_max_delay 1000 -ignore_clock_latency -from [all_registers -clock core_clk -clock_pins] -to [get_clocks ahb_clk]
# The shift clocks come from separate tester pins, so a hold check between them compares unrelated edges.
set_false_path -hold -from [get_clocks ahb_clk] -to [get_clocks core_clk]
# The same holds in the other direction.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ahb_clk]
