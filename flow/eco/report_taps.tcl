# Worst setup and hold slack through each named net at one corner, with the parasitics that sign-off
# extracted from the same layout.
foreach library $::env(TAP_LIBS) {
  read_liberty $library
}
read_db $::env(TAP_ODB)
set ::clock_tree_built 1
read_sdc $::env(TAP_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(TAP_SPEF)

foreach name $::env(TAP_NETS) {
  set net [get_nets -quiet [string map {[ \\[ ] \\]} $name]]
  if {$net eq ""} {
    puts "TAP $::env(TAP_CORNER) $name absent"
    continue
  }
  set slacks {}
  foreach delay {max min} {
    set paths [find_timing_paths -through $net -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths]} {
      lappend slacks [format %.1f [expr {[[lindex $paths 0] slack] * 1e12}]]
    } else {
      lappend slacks none
    }
  }
  puts "TAP $::env(TAP_CORNER) $name [join $slacks { }]"
}
