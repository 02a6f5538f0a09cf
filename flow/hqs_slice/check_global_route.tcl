# Detailed routing starts only from a global route without overflow and with setup nearly met at
# both corners, because a layout that must change again is not worth its detailed routing.
set overflow 0
set deep 0
set report $::env(REPORTS_DIR)/congestion_post_recover_power.rpt
if {[file exists $report]} {
  set source [open $report]
  set text [read $source]
  close $source
  set overflow [regexp -all -line {^violation type} $text]
  foreach {line excess} [regexp -all -inline -line {congestion:(\d+)} $text] {
    if {$excess > 1} {
      incr deep
    }
  }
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
# The capacity here is what is left after the layer reserve of fastroute.tcl. As at the top, a few gcells
# one track into that reserve still have free tracks, which the detailed router takes, so only more than
# four such gcells, or any gcell further over, stop the flow. Sign-off's routing check counts the markers.
if {$deep > 0 || $overflow > 4} {
  lappend faults "$overflow gcells over capacity, $deep of them by more than one track, listed in $report"
} elseif {$overflow > 0} {
  utl::warn FLW 963 "$overflow gcells one track into the layer reserve, listed in $report."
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
