source $::env(TOP_PLAN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SLICE CLOCK TAPS
# The north slice of each column and the south slice facing it share one tap buffer on the spine's
# centre line, right between their clock pins, so both stubs have the same length. The tree builder
# then balances each tap, with the slices' own trees behind it, against the top's registers.
set centre [dict get $top_plan centre]
set master [[ord::get_db] findMaster $::env(CLOCK_TAP_CELL)]
if {$master eq "NULL"} {
  utl::error FLW 960 "No cell $::env(CLOCK_TAP_CELL) for the slice clock taps."
}
set clock_net [[$block findBTerm core_clk] getNet]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

foreach column {0 1 2 3} {
  set pins {}
  foreach slice [list $column [expr {$column + 4}]] {
    set pin [[$block findInst u_slice$slice] findITerm core_clk]
    if {[$pin getNet] ne $clock_net} {
      utl::error FLW 961 "u_slice$slice/core_clk is not on the core clock net."
    }
    lappend pins $pin
  }
  lassign [[lindex $pins 0] getAvgXY] found x

  set tap [odb::dbInst_create $block $master slice_clock_tap_$column]
  set net [odb::dbNet_create $block slice_clock_$column]
  $net setSigType CLOCK
  [$tap findITerm A] connect $clock_net
  [$tap findITerm Y] connect $net
  foreach pin $pins {
    $pin disconnect
    $pin connect $net
  }

  set row [expr {int($centre * $dbu / $row_height) * $row_height}]
  $tap setLocation [expr {$x - [$master getWidth] / 2}] $row
  $tap setPlacementStatus PLACED
  utl::info FLW 962 "Tap $column at x [format %.3f [expr {$x / double($dbu)}]] drives u_slice$column and u_slice[expr {$column + 4}]."
}
global_connect
detailed_placement
