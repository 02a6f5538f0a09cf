foreach lib $::env(REPORT_LIBS) {
  read_liberty $lib
}
read_db $::env(REPORT_ODB)
set ::clock_tree_built 1
read_sdc constraints/hqs_top.$::env(REPORT_MODE).sdc
read_spef $::env(REPORT_SPEF)

puts "MODE $::env(REPORT_MODE) CORNER $::env(REPORT_CORNER)"
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_check_types -max_slew -max_capacitance -max_fanout -min_pulse_width -violators
report_checks -path_delay max -fields {slew cap fanout} -digits 1
