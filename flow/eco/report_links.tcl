# Hold and setup of the paths out of and into an ECO's new flops at one corner of the patched slice, in
# functional mode, with the parasitics that a sign-off run extracted: the splice links of the scan
# chains, the count's own paths and the read data's cones. Figures of the run record.
foreach name {LINK_LIBS LINK_ODB LINK_SPEF LINK_SDC LINK_CORNER LINK_FLOPS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "link timing: $name is not set"
  }
}
if {![file exists $::env(LINK_SPEF)]} {
  error "link timing: $::env(LINK_SPEF) is missing; run sign-off first"
}
foreach library $::env(LINK_LIBS) {
  read_liberty $library
}
read_db $::env(LINK_ODB)
set ::clock_tree_built 1
read_sdc $::env(LINK_SDC)
set_propagated_clock [all_clocks]
if {[lindex [exec grep -m1 DIVIDER $::env(LINK_SPEF)] 1] ne "/"} {
  error "link timing: $::env(LINK_SPEF) divides hierarchy other than by /"
}
read_spef $::env(LINK_SPEF)

set flops [get_cells $::env(LINK_FLOPS)]
if {[llength $flops] == 0} {
  error "link timing: no cell matches $::env(LINK_FLOPS)"
}
foreach {what delay direction} {
  "hold out of" min -from "hold into" min -to "setup out of" max -from "setup into" max -to
} {
  set paths [sta::find_timing_paths $direction $flops -path_delay $delay -group_path_count 1000 \
    -endpoint_path_count 1]
  if {![llength $paths]} {
    error "link timing: no path $what the new flops"
  }
  puts [format "LINKS %s %s the new flops: worst %.1f ps over %d endpoints" $::env(LINK_CORNER) $what \
    [expr {[tcl::mathfunc::min {*}[lmap path $paths { $path slack }]] * 1e12}] [llength $paths]]
}
# Every endpoint out of the new flops, the splice links to released flops among them, then the worst
# paths out of and into them in full.
report_checks -from $flops -path_delay min -format end -group_path_count 100 -endpoint_path_count 1 -digits 1
report_checks -from $flops -path_delay min -digits 1
report_checks -to $flops -path_delay min -digits 1
