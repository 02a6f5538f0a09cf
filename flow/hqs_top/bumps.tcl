# Feed points of the top's supplies: bumps on a square grid, VDD and VSS alternating like a chessboard.
# Each bump feeds the M9 straps of its net that run under its pad.
read_db $::env(BUMP_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pitch $::env(BUMP_PITCH)
set pad $::env(BUMP_PAD)
set die [$block getDieArea]
set width [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]

# M9 STRAPS BY NET
set straps [dict create VDD {} VSS {}]
foreach name {VDD VSS} {
  foreach wire [[$block findNet $name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      dict lappend straps $name [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
}

# BUMPS
set points [dict create VDD {} VSS {}]
set pads [dict create VDD {} VSS {}]
set columns [expr {int(floor($width / $pitch))}]
set rows [expr {int(floor($height / $pitch))}]
set left [expr {($width - ($columns - 1) * $pitch) / 2}]
set bottom [expr {($height - ($rows - 1) * $pitch) / 2}]
for {set i 0} {$i < $columns} {incr i} {
  for {set j 0} {$j < $rows} {incr j} {
    set net [expr {($i + $j) % 2 ? "VSS" : "VDD"}]
    set x [expr {$left + $i * $pitch}]
    set y [expr {$bottom + $j * $pitch}]
    dict lappend pads $net [list $x $y]
    foreach strap [dict get $straps $net] {
      lassign $strap strap_x low high
      if {abs($strap_x - $x) > $pad / 2} continue
      foreach offset [list [expr {-$pad / 4}] 0 [expr {$pad / 4}]] {
        set point_y [expr {$y + $offset}]
        if {$point_y > $low && $point_y < $high} {
          dict lappend points $net [format "%.3f %.3f" $strap_x $point_y]
        }
      }
    }
  }
}

# FILES
# One source file a net for the drop estimate, and the same points as sign-off feed points.
set toml [open $::env(BUMP_TOML) w]
foreach net {VDD VSS} {
  set file [open [file join $::env(BUMP_DIR) $net.vsrc] w]
  foreach point [dict get $points $net] {
    lassign $point x y
    puts $file "$x, $y, 0.5, [expr {$net eq "VDD" ? $::env(BUMP_VOLTS) : 0}]"
  }
  close $file
  set listed [lmap point [dict get $points $net] { lassign $point x y; format {["M9", %s, %s]} $x $y }]
  puts $toml "sources.$net = \[[join $listed {, }]\]"
  puts "bumps: $net [llength [dict get $pads $net]] bumps, [llength [dict get $points $net]] feed points"
}
close $toml
