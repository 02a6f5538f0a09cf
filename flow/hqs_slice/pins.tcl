# Every port faces the spine on the south edge. The clock pin sits at the same point on every slice,
# where the top's trunk reaches it.
place_pin -pin_name core_clk -layer $::env(CLOCK_PIN_LAYER) -location [list $::env(CLOCK_PIN_X) 0] -force_to_die_boundary

lassign $::env(SIGNAL_PIN_SPAN) span_begin span_end
set_io_pin_constraint -direction input -region bottom:$span_begin-$span_end
set_io_pin_constraint -direction output -region bottom:$span_begin-$span_end

# Revision 2.0 keeps every pin where release 1.1 had it, since the placer's choice within the span
# moves with the netlist.
source $::env(HQS_ROOT)/flow/hqs_slice/pin_places.tcl
