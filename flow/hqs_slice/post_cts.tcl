# SRAMS ON THE REGISTER TREE
# Each SRAM clock pin gets a copy of the leaf driver of the nearest register, fed from the same net,
# so that the macro is clocked with the registers around it. The pin loads 25 fF, as much as a whole
# leaf cluster, which is why it is not simply added to a leaf net.
set block [ord::get_db_block]
set ::clock_tree_cell {^(BUF|INV|HB)}

# Leaves behind a clock gate are left out, since the SRAM would then be gated too.
proc on_free_tree {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [expr {[[lindex [$net getBTerms] 0] getName] eq "core_clk"}]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp $::clock_tree_cell [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# A row that ends at a macro is fed from one side only, over thin rails up to its first strap. Two
# drivers at such an end pushed the ground drop past the slice's share, so a driver stands on a
# register that is at least one strap pitch from the end of its row, and that far from other drivers.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set reach [expr {round($::env(SRAM_CLOCK_ROW_MARGIN) * $dbu)}]
set rows [lmap row [$block getRows] { set box [$row getBBox]; list [$box yMin] [$box xMin] [$box xMax] }]
proc inside_row {x y rows reach} {
  foreach row $rows {
    lassign $row bottom left right
    if {$y == $bottom && $x >= $left && $x < $right} {
      return [expr {$x - $left >= $reach && $right - $x >= $reach}]
    }
  }
  return 0
}

set leaves {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
  if {$driver eq "NULL"} continue
  set leaf [$driver getInst]
  if {![regexp $::clock_tree_cell [[$leaf getMaster] getName]] || ![on_free_tree [[$leaf findITerm A] getNet]]} continue
  lassign [$inst getLocation] x y
  if {![inside_row $x $y $rows $reach]} continue
  lappend leaves [list $x $y $leaf]
}
if {![llength $leaves]} {
  utl::error FLW 952 "No register clock pin is driven by a tree buffer."
}

set index 0
foreach entry $::sram_clock_pins {
  lassign $entry name
  set sram [$block findInst $name]
  set box [[$sram findITerm clk] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best {}
  foreach candidate $leaves {
    lassign $candidate x y leaf
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $x $y $leaf]
    }
  }
  lassign $best - x y leaf
  set leaves [lmap candidate $leaves {
    lassign $candidate other_x other_y
    expr {abs($other_x - $x) + abs($other_y - $y) < $reach ? [continue] : $candidate}
  }]

  set driver [odb::dbInst_create $block [$leaf getMaster] "sram_clock_driver_$index"]
  set net [odb::dbNet_create $block "sram_clock_$index"]
  $net setSigType CLOCK
  [$driver findITerm A] connect [[$leaf findITerm A] getNet]
  [$driver findITerm Y] connect $net
  [$sram findITerm clk] connect $net
  $driver setLocation $x $y
  $driver setPlacementStatus PLACED
  set_dont_touch [get_cells [$driver getName]]
  utl::info FLW 953 "$name on [[$leaf getMaster] getName] fed like [$leaf getName]."
  incr index
}
global_connect
detailed_placement
estimate_parasitics -placement

# PORT BUDGETS
# Port budgets count from the mean clock arrival, which exists only once the tree is built, so the
# constraints are read again before timing repair.
set ::clock_tree_built 1
read_sdc $::env(HQS_ROOT)/flow/hqs_slice/flow.sdc
estimate_parasitics -placement
repair_timing_helper
detailed_placement
