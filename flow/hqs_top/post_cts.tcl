# SLICE TAP DELAY
# The tree builder balances a slice's clock pin by the longest clock path of the slice's view, while
# the slice's registers lie on average earlier. So the slices' registers came out 22 to 33 ps ahead of
# the top's at the slow corner, and timed flat, the block's mean arrival fell that far ahead of the
# top's port registers, which cost the input ports their hold margin at the fast corner. Buffers ahead
# of each tap take up the difference at the slow corner.
set ::clock_tree_built 1
estimate_parasitics -placement

proc slow_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene WC -digits 3 $pin]
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    utl::error FLW 965 "No core_clk arrival at [get_full_name $pin]."
  }
  expr {($early + $late) / 2.0}
}

# The slice's own clock report at the slow corner gives the mean arrival of its registers after its
# clock pin. The view's midpoint between its shortest and longest clock paths fell short of it in
# release 1.0, which left the slices' registers 4 to 27 ps after the top's.
set handle [open $::env(TOP_SLICE_CLOCK_REPORT)]
set text [read $handle]
close $handle
if {![regexp {clock core_clk, corner slow, clock arrivals in ps, mean of the registers ([-0-9.]+)} $text -> inside]} {
  utl::error FLW 966 "No slow-corner mean register arrival in $::env(TOP_SLICE_CLOCK_REPORT)."
}

set own {}
foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
  if {![get_property [get_cells -of_objects $pin] is_macro]} {
    lappend own [slow_arrival $pin]
  }
}
set mean [expr {[tcl::mathop::+ {*}$own] / [llength $own]}]

foreach column {0 1 2 3} {
  set tap [get_cells slice_clock_tap_$column]
  set pins [get_pins [list u_slice$column/core_clk u_slice[expr {$column + 4}]/core_clk]]
  set step 15.0
  for {set added 0} {$added < 4} {incr added} {
    set ahead [expr {$mean - ([tcl::mathop::+ {*}[lmap pin $pins {slow_arrival $pin}]] / 2.0 + $inside)}]
    if {$ahead < $step / 2} break
    lassign [[[ord::get_db_block] findInst slice_clock_tap_$column] getLocation] x y
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    insert_buffer -buffer_cell $::env(SLICE_TAP_DELAY_CELL) -load_pins [get_pins slice_clock_tap_$column/A] \
      -location [list [expr {double($x) / $dbu - 1.0}] [expr {double($y) / $dbu}]] -buffer_name slice_clock_delay_$column
    estimate_parasitics -placement
    set later [expr {$mean - ([tcl::mathop::+ {*}[lmap pin $pins {slow_arrival $pin}]] / 2.0 + $inside)}]
    set step [expr {max($ahead - $later, 1.0)}]
  }
  utl::info FLW 967 [format "Tap %d: %d delay buffers, slices' registers %+.1f ps from the top's mean at the slow corner." \
    $column $added [expr {-$ahead}]]
}

# Port budgets count from the mean clock arrival, which exists only once the tree is built, so the
# constraints are read again before timing repair.
set ::clock_tree_built 1
read_sdc $::env(HQS_ROOT)/flow/hqs_top/flow.sdc
estimate_parasitics -placement
repair_timing_helper
detailed_placement
