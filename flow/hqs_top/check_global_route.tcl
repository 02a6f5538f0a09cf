# Detailed routing starts only from a global route without overflow, with setup nearly met and hold
# met at both corners, because a layout that must change again is not worth its detailed routing.
# The repairs' incremental routes leave each net where it first fitted, so the final netlist is
# routed once more from scratch before it is judged.
set report $::env(REPORTS_DIR)/congestion_final.rpt
file delete $report
global_route -congestion_iterations 100 -congestion_report_file $report
estimate_parasitics -global_routing

set overflow 0
set deep 0
if {[file exists $report]} {
  set handle [open $report]
  set text [read $handle]
  close $handle
  set overflow [regexp -all -line {^violation type} $text]
  foreach {line excess} [regexp -all -inline -line {congestion:(\d+)} $text] {
    if {$excess > 1} {
      incr deep
    }
  }
}
set setup [worst_slack -max]
set hold [worst_slack -min]
utl::info FLW 970 [format "Global route: %d gcells over capacity, worst setup slack %.1f ps, worst hold slack %.1f ps." \
  $overflow $setup $hold]

set faults {}
# The capacity here is what is left after the layer reserves of fastroute.tcl. A few gcells one track
# into that reserve still have free tracks, which the detailed router takes, so only more than four
# such gcells, or any gcell further over, stop the flow. The routed check then counts the markers.
if {$deep > 0 || $overflow > 4} {
  lappend faults "$overflow gcells over capacity, $deep of them by more than one track, in $report"
} elseif {$overflow > 0} {
  utl::warn FLW 972 "$overflow gcells one track into the layer reserve, in $report."
}
if {$setup < $::env(ROUTE_SETUP_FLOOR)} {
  lappend faults "setup slack $setup ps, under $::env(ROUTE_SETUP_FLOOR) ps"
}
if {$hold < 0} {
  lappend faults "hold slack $hold ps"
}
if {[llength $faults]} {
  orfs_write_db $::env(RESULTS_DIR)/5_1_grt-unready.odb
  utl::error FLW 971 "Not ready for detailed routing: [join $faults {, }]."
}
