source $::env(TOP_PLAN)
lassign [dict get $top_plan west] west_left west_bottom west_right
set centre [dict get $top_plan centre]
set step [dict get $top_plan pin_step]

proc ports {pattern} {
  lsort -dictionary [lmap port [get_ports $pattern] { get_name $port }]
}

# Each group takes its own stretch of the edge, in order, one step a pin.
proc stretch {edge start direction names step} {
  set end [expr {$start + $direction * $step * [llength $names]}]
  set low [format %.3f [expr {min($start, $end)}]]
  set high [format %.3f [expr {max($start, $end)}]]
  set_io_pin_constraint -group -order -pin_names $names
  set_io_pin_constraint -pin_names $names -region $edge:$low-$high
  return $end
}

# WEST EDGE
# The clock sits on the spine's centre line, the enqueue ports beside it, and the grant ports further out.
set north [stretch left [expr {$centre - 0.5 * $step}] 1 {core_clk core_rst_n} $step]
foreach port {enq0 enq1 gnt3 gnt2 gnt1 gnt0} {
  set north [stretch left $north 1 [ports "${port}_*"] $step]
}
set south [expr {$centre - 0.5 * $step}]
foreach port {enq2 gnt4 gnt5 gnt6 gnt7} {
  set south [stretch left $south -1 [ports "${port}_*"] $step]
}

# EAST EDGE
set xoff [ports xoff*]
stretch right [expr {$centre - 0.5 * $step * [llength $xoff]}] 1 $xoff $step

# NORTH EDGE
# The AHB pins stay over the west column, because no horizontal layer crosses the slices.
set ahb [concat {ahb_clk ahb_rst_n} [ports ahb_h*]]
set_io_pin_constraint -pin_names $ahb -region top:$west_left-$west_right

# SOUTH EDGE
# The chains of slices j and j + 4 leave through the channel west of column j, where their wires run straight to the spine.
set channel [dict get $top_plan channel]
foreach column {0 1 2 3} slot [lrange [dict get $top_plan slots] 0 3] {
  set chains {}
  foreach k [list $column [expr {$column + 4}]] {
    for {set bit [expr {4 * $k}]} {$bit < 4 * $k + 4} {incr bit} {
      lappend chains "scan_in\[$bit\]" "scan_out\[$bit\]"
    }
  }
  set right [expr {[lindex $slot 0] - 0.5}]
  set left [expr {$right - $channel + 1.0}]
  set_io_pin_constraint -pin_names $chains -region [format "bottom:%.3f-%.3f" $left $right]
}
set_io_pin_constraint -pin_names {scan_en scan_in[32] scan_in[33] scan_out[32] scan_out[33]} \
  -region [format "bottom:%.3f-%.3f" $west_left [expr {$west_right - $channel}]]

# Revision 2.0 keeps every pin where release 1.1 had it, since the placer's choice within a stretch
# moves with the netlist.
source $::env(HQS_ROOT)/flow/hqs_top/pin_places.tcl
