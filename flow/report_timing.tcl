# Timing in functional mode at one corner, with the committed constraints: placed with ideal clocks,
# or routed with the tree and extracted wires.
foreach library $::env(REPORT_LIBS) {
  read_liberty $library
}
read_db $::env(REPORT_ODB)
set routed [expr {[info exists ::env(REPORT_PARASITICS)] && $::env(REPORT_PARASITICS) eq "extracted"}]
if {$routed} {
  set ::clock_tree_built 1
}
read_sdc $::env(REPORT_SDC)
source $::env(KIT)/setRC.tcl
if {$routed} {
  set_propagated_clock [all_clocks]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(KIT)/rcx_patterns.rules
  set spef [file rootname $::env(REPORT_ODB)]_[pid].spef
  write_spef $spef
  read_spef $spef
  file delete $spef
} else {
  estimate_parasitics -placement
}

report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 3 -endpoint_path_count 1 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
