# INPUTS
foreach name {FLAT_LIBS FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_SLICE_NETLIST FLAT_SLICE_SPEF FLAT_MODE FLAT_CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "flat timing: $name is not set"
  }
}
foreach file [concat $::env(FLAT_LIBS) $::env(FLAT_TOP_NETLIST) $::env(FLAT_TOP_SPEF) \
                $::env(FLAT_SLICE_NETLIST) $::env(FLAT_SLICE_SPEF)] {
  if {![file readable $file]} {
    error "flat timing: $file is missing"
  }
}

# DESIGN
foreach library $::env(FLAT_LIBS) {
  read_liberty $library
}
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design hqs_top

set slices [get_cells u_slice*]
if {[llength $slices] != 8} {
  error "flat timing: [llength $slices] slice instances, not 8"
}
foreach slice $slices {
  if {![get_property $slice is_hierarchical]} {
    error "flat timing: [get_full_name $slice] is a leaf cell, so the slice's netlist did not link"
  }
}

# CONSTRAINTS
# The slices' SRAMs have a typical view only, so they keep the doubled derate of the slice's own
# constraints. FLAT_SDC_EXTRA adds constraints after the mode's own, for the fault cases.
set ::clock_tree_built 1
read_sdc constraints/hqs_top.$::env(FLAT_MODE).sdc
if {[info exists ::env(FLAT_SDC_EXTRA)] && $::env(FLAT_SDC_EXTRA) ne ""} {
  read_sdc $::env(FLAT_SDC_EXTRA)
}
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_*]

# PARASITICS
read_spef $::env(FLAT_TOP_SPEF)
foreach slice $slices {
  read_spef -path [get_full_name $slice] $::env(FLAT_SLICE_SPEF)
}

# Every driver with a load must carry extracted parasitics, or a slice read without them would time
# optimistically. Outputs that drive nothing, such as unused adder carries, have no net to extract.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
  error "flat timing: no annotation report"
}
set bare {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [get_pins -quiet $name]
  if {![llength $pin]} continue
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend bare $name
  }
}
if {[llength $bare]} {
  error "flat timing: [llength $bare] loaded drivers have no parasitics, such as [lindex $bare 0]"
}

# RESULTS
set setup [worst_slack -max]
set hold [worst_slack -min]
set misses {}
if {$setup < 0.0} {
  lappend misses [format "setup worst slack %.1f ps" $setup]
}
if {$hold < 0.0} {
  lappend misses [format "hold worst slack %.1f ps" $hold]
}
set tns [total_negative_slack -max]
puts [format "FLAT %-5s %-4s setup WNS %7.1f ps, TNS %9.1f ps, worst slack %7.1f ps; hold worst slack %6.1f ps" \
  $::env(FLAT_MODE) $::env(FLAT_CORNER) [expr {min($setup, 0.0)}] $tns $setup $hold]
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_checks -path_delay max -digits 1

# Paths across the slice boundaries, which no timing view of one level holds whole.
set boundary [get_pins -of_objects $slices -filter "direction != inout"]
report_checks -path_delay max -through $boundary -group_path_count 3 -format end
report_checks -path_delay min -through $boundary -group_path_count 3 -format end
report_checks -path_delay max -through $boundary -digits 1

# SCAN ENABLE
# Shift mode times the enable into every scan mux and clock gate of both levels.
if {$::env(FLAT_MODE) eq "shift"} {
  set enable [get_ports scan_en]
  # One path a group, so the worst is the least over the groups.
  set setup [sta::find_timing_paths -from $enable -path_delay max -group_path_count 1]
  set hold [sta::find_timing_paths -from $enable -path_delay min -group_path_count 1]
  if {![llength $setup] || ![llength $hold]} {
    error "flat timing: no timed path from scan_en in shift mode"
  }
  puts [format "FLAT scan_en %-4s setup worst slack %7.1f ps; hold worst slack %6.1f ps" $::env(FLAT_CORNER) \
    [expr {[tcl::mathfunc::min {*}[lmap path $setup { $path slack }]] * 1e12}] \
  [expr {[tcl::mathfunc::min {*}[lmap path $hold { $path slack }]] * 1e12}]]
  report_checks -from $enable -path_delay max -digits 1
  report_checks -from $enable -path_delay min -digits 1
}

# VERDICT
if {[llength $misses]} {
  error "flat timing: $::env(FLAT_MODE) at $::env(FLAT_CORNER) misses, [join $misses {, }]"
}
