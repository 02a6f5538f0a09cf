# Detailed routing starts only from a global route without overflow and with setup nearly met at
# both corners, because a layout that must change again is not worth its detailed routing.
set overflow 0
set report $::env(REPORTS_DIR)/congestion_post_recover_power.rpt
if {[file exists $report]} {
  set source [open $report]
  set overflow [regexp -all -line {^violation type} [read $source]]
  close $source
}

set columns [[[ord::get_db_block] getGCellGrid] getGridX]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set gcell [expr {double([lindex $columns 1] - [lindex $columns 0]) / $dbu}]
if {abs($gcell - $::env(ROUTE_GCELL)) > 0.001 || [lindex $columns 0] != 0} {
  utl::error FLW 962 "Gcells are $gcell um from [lindex $columns 0], not ROUTE_GCELL $::env(ROUTE_GCELL) um from 0, so the calendar's pin edge is off their boundaries."
}

set setup [worst_slack -max]
set hold [worst_slack -min]
utl::info FLW 960 [format "Global route: %d congested gcells, worst setup slack %.1f ps, worst hold slack %.1f ps." \
  $overflow $setup $hold]

set faults {}
if {$overflow > 0} {
  lappend faults "$overflow gcells over capacity, listed in $report"
}
if {$setup < $::env(ROUTE_SETUP_FLOOR)} {
  lappend faults "setup slack $setup ps under $::env(ROUTE_SETUP_FLOOR) ps"
}
if {$hold < 0} {
  lappend faults "hold slack $hold ps"
}
if {[llength $faults]} {
  write_db $::env(RESULTS_DIR)/5_1_grt-unready.odb
  utl::error FLW 961 "Not ready for detailed routing: [join $faults {, }]."
}
