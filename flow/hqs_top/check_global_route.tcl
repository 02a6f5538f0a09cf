# Detailed routing starts only from a global route without overflow, with setup nearly met and hold
# met at both corners, because a layout that must change again is not worth its detailed routing.
# The repairs' incremental routes leave each net where it first fitted, so the final netlist is
# routed once more from scratch before it is judged.
set report $::env(REPORTS_DIR)/congestion_final.rpt
file delete $report
global_route -congestion_iterations 100 -congestion_report_file $report
estimate_parasitics -global_routing

set overflow 0
if {[file exists $report]} {
  set handle [open $report]
  set overflow [regexp -all -line {^violation type} [read $handle]]
  close $handle
}
set setup [worst_slack -max]
set hold [worst_slack -min]
utl::info FLW 970 [format "Global route: %d gcells over capacity, worst setup slack %.1f ps, worst hold slack %.1f ps." \
  $overflow $setup $hold]

set faults {}
if {$overflow > 0} {
  lappend faults "$overflow gcells over capacity in $report"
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
