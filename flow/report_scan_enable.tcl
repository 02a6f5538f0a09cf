# The scan enable's worst setup and hold paths at one corner of a routed level, in shift mode.
foreach name {SE_LIBS SE_ODB SE_SPEF SE_SDC SE_CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "scan enable timing: $name is not set"
  }
}
foreach library $::env(SE_LIBS) {
  read_liberty $library
}
read_db $::env(SE_ODB)
set ::clock_tree_built 1
read_sdc $::env(SE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SE_SPEF)

set enable [get_ports scan_en]
# One path a group, so the worst is the least over the groups.
set setup [sta::find_timing_paths -from $enable -path_delay max -group_path_count 1]
set hold [sta::find_timing_paths -from $enable -path_delay min -group_path_count 1]
if {![llength $setup] || ![llength $hold]} {
  error "scan enable timing: no timed path from scan_en"
}
puts [format "SCAN_EN %s setup slack %.1f ps, hold slack %.1f ps" $::env(SE_CORNER) \
  [expr {[tcl::mathfunc::min {*}[lmap path $setup { $path slack }]] * 1e12}] \
  [expr {[tcl::mathfunc::min {*}[lmap path $hold { $path slack }]] * 1e12}]]
report_checks -from $enable -path_delay max -digits 1
report_checks -from $enable -path_delay min -digits 1
