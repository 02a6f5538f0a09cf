# Spare-cell islands, placed by query once global placement and its repair are done, for detailed
# placement to legalize. Each level's settings give the anchors, the grid rule and the chains.
set block [ord::get_db_block]

# Global placement can leave cells over a macro, and only legalizing shows where they go, so the
# design is legalized once before the islands are chosen, and again by the flow with the spares.
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set pitch [expr {round($::env(SPARE_PITCH) * $dbu)}]
set reach [expr {round($::env(SPARE_REACH) * $dbu)}]
set keepoff [expr {round($::env(SPARE_KEEPOFF) * $dbu)}]
set merge [expr {round($::env(SPARE_MERGE) * $dbu)}]

# ISLAND MIX
set spare_mix {
  SDFHx1_ASAP7_75t_L 2  AO22x1_ASAP7_75t_L 2  AND2x2_ASAP7_75t_L 2  INVx1_ASAP7_75t_L 3
  XOR2x1_ASAP7_75t_L 2  XNOR2x1_ASAP7_75t_L 2  AO21x1_ASAP7_75t_L 1  NAND2x1_ASAP7_75t_L 3
  NOR2x1_ASAP7_75t_L 2  OR2x2_ASAP7_75t_L 1  AOI22x1_ASAP7_75t_L 1  OAI21x1_ASAP7_75t_L 1
  INVx2_ASAP7_75t_L 2  BUFx2_ASAP7_75t_L 2
}
# Three ties an island, so that none drives more than 19 pins, and a constant 1 is at hand for a fix.
# The gates share out over them in turn, and the flops' data inputs go to the second low tie.
set tie_masters {TIELOx1_ASAP7_75t_L low_0 L TIELOx1_ASAP7_75t_L low_1 L TIEHIx1_ASAP7_75t_L high H}

# ROWS AND MACROS
set rows [$block getRows]
set xmin 1e18; set ymin 1e18; set xmax -1e18; set ymax -1e18
foreach row $rows {
  set box [$row getBBox]
  set xmin [expr {min($xmin, [$box xMin])}]
  set ymin [expr {min($ymin, [$box yMin])}]
  set xmax [expr {max($xmax, [$box xMax])}]
  set ymax [expr {max($ymax, [$box yMax])}]
}
set ::spare_blocked_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::spare_blocked_boxes [list [expr {[$box xMin] - $keepoff}] [expr {[$box yMin] - $keepoff}] \
                                      [expr {[$box xMax] + $keepoff}] [expr {[$box yMax] + $keepoff}]]
  }
}
# Areas that a level keeps free of islands (SPARE_AVOID, boxes in um) count as macros.
if {[info exists ::env(SPARE_AVOID)]} {
  foreach {x0 y0 x1 y1} $::env(SPARE_AVOID) {
    lappend ::spare_blocked_boxes [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
  }
}

# An island also keeps the same distance from the edge of the rows, so that its cells fit on both sides.
set ::spare_edges [list [expr {$xmin + $keepoff}] [expr {$ymin + $keepoff}] [expr {$xmax - $keepoff}] [expr {$ymax - $keepoff}]]
proc spare_blocked {x y} {
  lassign $::spare_edges x0 y0 x1 y1
  if {$x < $x0 || $y < $y0 || $x > $x1 || $y > $y1} {
    return 1
  }
  foreach box $::spare_blocked_boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

# STANDARD CELLS AND FLOPS
# Names are compared without the escapes that the netlist's identifiers leave in the database.
set ::spare_cells {}
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  lassign [$inst getLocation] x y
  lappend ::spare_cells [list $x $y]
  if {[string match SDFH* [$master getName]]} {
    lappend flops [list [string map {\\ ""} [$inst getName]] $x $y]
  }
}

proc spare_distance {x y island} {
  lassign $island name clock cx cy
  return [expr {abs($x - $cx) + abs($y - $cy)}]
}

# FREE ROOM
# An island's 29 cells need about 9 um of row, which a full region does not have, and legalizing
# would scatter them. So a grid, spine or anchor island moves, by up to 12 um, to the spot near its
# place with the most free row, before the pass that fills in where cells are out of reach. Free row
# is the row area less the cells' area, in bins of 2 um by four rows, over a window of five by two bins.
set ::spare_bin_x [expr {2 * $dbu}]
set ::spare_bin_y [expr {4 * [[[lindex $rows 0] getBBox] dy]}]
set ::spare_free [dict create]
foreach row $rows {
  set box [$row getBBox]
  set j [expr {[$box yMin] / $::spare_bin_y}]
  for {set x [$box xMin]} {$x < [$box xMax]} {set x [expr {($x / $::spare_bin_x + 1) * $::spare_bin_x}]} {
    set end [expr {min([$box xMax], ($x / $::spare_bin_x + 1) * $::spare_bin_x)}]
    dict incr ::spare_free "[expr {$x / $::spare_bin_x}],$j" [expr {($end - $x) * [$box dy]}]
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  set box [$inst getBBox]
  dict incr ::spare_free "[expr {[$box xMin] / $::spare_bin_x}],[expr {[$box yMin] / $::spare_bin_y}]" \
    [expr {-[$box dx] * [$box dy]}]
}
proc spare_room {x y} {
  set free 0
  set i0 [expr {$x / $::spare_bin_x - 2}]
  set j0 [expr {$y / $::spare_bin_y}]
  for {set i $i0} {$i <= $i0 + 4} {incr i} {
    for {set j $j0} {$j <= $j0 + 1} {incr j} {
      if {[dict exists $::spare_free "$i,$j"]} {
        incr free [dict get $::spare_free "$i,$j"]
      }
    }
  }
  return $free
}
set ::spare_core [list $xmin $ymin $xmax $ymax]
proc spare_nudge {x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set best [list [spare_room $x $y] $x $y]
  for {set dx -12} {$dx <= 12} {incr dx 2} {
    for {set dy -12} {$dy <= 12} {incr dy 2} {
      set px [expr {$x + $dx * $dbu}]
      set py [expr {$y + $dy * $dbu}]
      if {[spare_blocked $px $py]} continue
      set room [spare_room $px $py]
      if {$room > [lindex $best 0]} {
        set best [list $room $px $py]
      }
    }
  }
  return [lrange $best 1 2]
}

# ISLAND CENTRES
# Anchors first, each at the mean place of its module's flops, then the spine's row and the grid.
# A point closer than the merge distance to an earlier island of the same clock is dropped.
set ::spare_islands {}
set ::spare_merge $merge
set ::spare_reach $reach
proc spare_add {clock x y} {
  if {[spare_blocked $x $y]} {
    return 0
  }
  foreach island $::spare_islands {
    if {[lindex $island 1] eq $clock && [spare_distance $x $y $island] < $::spare_merge} {
      return 0
    }
  }
  lappend ::spare_islands [list [llength $::spare_islands] $clock $x $y]
  return 1
}

foreach {prefix clock} $::env(SPARE_ANCHORS) {
  set sum_x 0; set sum_y 0; set count 0
  foreach flop $flops {
    lassign $flop name x y
    if {[string first $prefix $name] == 0} {
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {$count == 0} {
    utl::error FLW 980 "No flop of $prefix for its spare island."
  }
  if {![spare_add $clock {*}[spare_nudge [expr {$sum_x / $count}] [expr {$sum_y / $count}]]]} {
    utl::warn FLW 981 "The island of $prefix falls on a macro or beside an earlier island."
  }
}

# The top's spine and west column, from its floorplan: a row on the spine's centre line east of the
# column, and a line up the column's centre.
if {[info exists ::env(SPARE_COLUMN_PITCH)]} {
  source $::env(TOP_PLAN)
  lassign [dict get $top_plan west] west_x0 west_y0 west_x1 west_y1
  set column_x [expr {round(($west_x0 + $west_x1) / 2.0 * $dbu)}]
  set column_pitch [expr {round($::env(SPARE_COLUMN_PITCH) * $dbu)}]
  set column_steps [expr {int(ceil(double($ymax - $ymin) / $column_pitch))}]
  for {set i 0} {$i < $column_steps} {incr i} {
    spare_add core_clk {*}[spare_nudge $column_x [expr {round($ymin + ($i + 0.5) * double($ymax - $ymin) / $column_steps)}]]
  }
}
if {[info exists ::env(SPARE_SPINE_PITCH)]} {
  source $::env(TOP_PLAN)
  set spine_y [expr {round([dict get $top_plan centre] * $dbu)}]
  set spine_x0 [expr {round([lindex [dict get $top_plan west] 2] * $dbu)}]
  set spine_pitch [expr {round($::env(SPARE_SPINE_PITCH) * $dbu)}]
  set spine_steps [expr {int(ceil(double($xmax - $spine_x0) / $spine_pitch))}]
  for {set i 0} {$i < $spine_steps} {incr i} {
    spare_add core_clk {*}[spare_nudge [expr {round($spine_x0 + ($i + 0.5) * double($xmax - $spine_x0) / $spine_steps)}] $spine_y]
  }
}

# The grid fits a whole number of steps of at most the pitch into the rows, half a step from each edge.
set columns [expr {int(ceil(double($xmax - $xmin) / $pitch))}]
set lines [expr {int(ceil(double($ymax - $ymin) / $pitch))}]
set step_x [expr {double($xmax - $xmin) / $columns}]
set step_y [expr {double($ymax - $ymin) / $lines}]
set grid {}
for {set j 0} {$j < $lines} {incr j} {
  for {set i 0} {$i < $columns} {incr i} {
    set x [expr {round($xmin + ($i + 0.5) * $step_x)}]
    set y [expr {round($ymin + ($j + 0.5) * $step_y)}]
    if {![spare_blocked $x $y]} {
      lappend grid [list $x $y]
    }
  }
}

proc spare_uncovered {} {
  set far {}
  foreach cell $::spare_cells {
    lassign $cell x y
    set near 0
    foreach island $::spare_islands {
      if {[spare_distance $x $y $island] <= $::spare_reach} {
        set near 1
        break
      }
    }
    if {!$near} {
      lappend far $cell
    }
  }
  return $far
}

# The full grid, unless the level asks for islands only where they are needed. Then each cell that no
# island reaches gets one at the free point of a 5 um grid within reach of it that reaches the most
# other such cells, such as beside a macro or across a narrow column.
if {$::env(SPARE_GRID) eq "full"} {
  foreach point $grid {
    spare_add core_clk {*}[spare_nudge {*}$point]
  }
}
set step [expr {5 * $dbu}]
set free {}
for {set y [expr {$ymin + $step / 2}]} {$y < $ymax} {incr y $step} {
  for {set x [expr {$xmin + $step / 2}]} {$x < $xmax} {incr x $step} {
    if {![spare_blocked $x $y]} {
      lappend free [list $x $y]
    }
  }
}
while {[llength [set far [spare_uncovered]]] > 0} {
  lassign [lindex $far 0] x y
  set sample [lmap cell $far {expr {[incr seen] % 4 ? [continue] : $cell}}]
  lappend sample [lindex $far 0]
  set keyed {}
  foreach point $free {
    lassign $point px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$distance > $reach} continue
    set covered 0
    foreach cell $sample {
      if {abs([lindex $cell 0] - $px) + abs([lindex $cell 1] - $py) <= $reach} {
        incr covered
      }
    }
    lappend keyed [list $covered $distance $px $py]
  }
  set added 0
  foreach key [lsort -integer -decreasing -index 0 [lsort -integer -index 1 $keyed]] {
    if {[spare_add core_clk [lindex $key 2] [lindex $key 3]]} {
      set added 1
      break
    }
  }
  if {!$added} break
}

set far [spare_uncovered]
if {[llength $far] > 0} {
  lassign [lindex $far 0] x y
  utl::error FLW 982 "[llength $far] cells lie further than $::env(SPARE_REACH) um from any island, one at ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}])."
}

# CHAINS
# Each chain is followed from its scan input to the SI pin of each flop in turn, through the buffers
# and inverter pairs that repair may have put on a link (clock inverters among them), and that it may
# share with the flop's own loads.
proc spare_next {net} {
  foreach term [$net getITerms] {
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$term getMTerm] getName] eq "SI"} {
      return [list si $term]
    }
  }
  foreach term [$net getBTerms] {
    if {[$term getIoType] eq "OUTPUT"} {
      return [list port $term]
    }
  }
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {[$term isInputSignal] && [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          set found [spare_next [$out getNet]]
          if {$found ne ""} {
            return $found
          }
        }
      }
    }
  }
  return ""
}

proc spare_chain {chain} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set members {}
  while {1} {
    set next [spare_next $net]
    if {$next eq ""} {
      utl::error FLW 983 "Chain $chain breaks after [llength $members] flops."
    }
    lassign $next kind term
    if {$kind eq "port"} {
      return $members
    }
    set inst [$term getInst]
    lappend members $inst
    set net [[$inst findITerm QN] getNet]
  }
}

set chain_flops {}
set chain_load {}
foreach {clock chains} $::env(SPARE_CHAINS) {
  foreach chain $chains {
    dict set chain_flops $chain [spare_chain $chain]
    dict set chain_load $chain 0
  }
}

# Splice a spare flop in ahead of the chain successor of a member: the successor's SI, or the scan
# output port after the last member, moves to the spare's QN.
proc spare_splice {spare member} {
  set block [ord::get_db_block]
  set next [spare_next [[$member findITerm QN] getNet]]
  lassign $next kind term
  set net [$term getNet]
  $term disconnect
  [$spare findITerm SI] connect $net
  set out [odb::dbNet_create $block "[$spare getName]__scan_q"]
  [$spare findITerm QN] connect $out
  $term connect $out
  [$spare findITerm SE] connect [[$member findITerm SE] getNet]
}

# CELLS
# An island is two rows of cells on free sites from its centre, kept FIRM so that detailed placement
# moves the design's cells out of its way and no later step scatters it. The block slides along its
# rows, and then to the rows above and below, until it covers no fixed cell, blockage or row end.
set ::spare_fixed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::spare_fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend ::spare_fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc spare_clear {x0 y0 x1 y1} {
  foreach box [concat $::spare_fixed $::spare_blocked_boxes] {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
      return 0
    }
  }
  return 1
}
proc spare_row_at {y} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax]} {
      return $row
    }
  }
  return ""
}
# The first row pair and site from the centre outwards whose two segments are clear.
proc spare_site {cx cy width} {
  set height [[[lindex [[ord::get_db_block] getRows] 0] getBBox] dy]
  foreach shift {0 -2 2 -4 4 -6 6 -8 8} {
    set lower [spare_row_at [expr {$cy + $shift * $height}]]
    set upper [spare_row_at [expr {$cy + ($shift + 1) * $height}]]
    if {$lower eq "" || $upper eq ""} continue
    set site [[$lower getSite] getWidth]
    set origin [lindex [$lower getOrigin] 0]
    set start [expr {$origin + (($cx - $width / 2 - $origin) / $site) * $site}]
    for {set step 0} {$step < 400} {incr step} {
      set x [expr {$start + (($step % 2) ? -1 : 1) * (($step + 1) / 2) * $site}]
      set lbox [$lower getBBox]
      set ubox [$upper getBBox]
      if {$x < max([$lbox xMin], [$ubox xMin]) || $x + $width > min([$lbox xMax], [$ubox xMax])} continue
      if {[spare_clear $x [$lbox yMin] [expr {$x + $width}] [$ubox yMax]]} {
        return [list $x $lower $upper]
      }
    }
  }
  return ""
}

set spare_flops {}
foreach island $::spare_islands {
  lassign $island index clock cx cy
  set placed {}
  set low {}
  set ties {}
  foreach {master_name suffix pin} $tie_masters {
    set tie [odb::dbInst_create $block [$db findMaster $master_name] "spare_${index}_tie_$suffix"]
    set net [odb::dbNet_create $block "spare_${index}_$suffix"]
    [$tie findITerm $pin] connect $net
    $tie setDoNotTouch 1
    lappend placed $tie
    lappend ties $net
    if {$pin eq "L"} {
      set low $net
    }
  }
  set next_tie 0
  foreach {master_name count} $spare_mix {
    set master [$db findMaster $master_name]
    regexp {^([A-Za-z0-9]+)_} $master_name -> short
    for {set k 0} {$k < $count} {incr k} {
      set inst [odb::dbInst_create $block $master "spare_${index}_${short}_$k"]
      lappend placed $inst
      if {[string match SDFH* $master_name]} {
        [$inst findITerm D] connect $low
        [$inst findITerm CLK] connect [[$block findBTerm $clock] getNet]
        lappend spare_flops [list $inst $clock $cx $cy]
        continue
      }
      set net [lindex $ties [expr {$next_tie % [llength $ties]}]]
      incr next_tie
      foreach term [$inst getITerms] {
        if {[$term isInputSignal]} {
          $term connect $net
        }
      }
      $inst setDoNotTouch 1
    }
  }
  foreach net $ties {
    $net setDoNotTouch 1
  }

  set half [expr {([llength $placed] + 1) / 2}]
  set rows_of_island [list [lrange $placed 0 [expr {$half - 1}]] [lrange $placed $half end]]
  set width 0
  foreach cells_in_row $rows_of_island {
    set row_width 0
    foreach inst $cells_in_row {
      incr row_width [[$inst getMaster] getWidth]
    }
    set width [expr {max($width, $row_width)}]
  }
  set spot [spare_site $cx $cy $width]
  if {$spot eq ""} {
    utl::error FLW 986 "No free row pair for spare island $index near ([expr {$cx / double($dbu)}], [expr {$cy / double($dbu)}])."
  }
  lassign $spot x0 lower upper
  foreach row [list $lower $upper] cells_in_row $rows_of_island {
    set x $x0
    foreach inst $cells_in_row {
      $inst setOrient [$row getOrient]
      $inst setLocation $x [[$row getBBox] yMin]
      $inst setPlacementStatus FIRM
      incr x [[$inst getMaster] getWidth]
    }
  }
  lappend ::spare_fixed [list $x0 [[$lower getBBox] yMin] [expr {$x0 + $width}] [[$upper getBBox] yMax]]
}

# An island's two flops go together to one chain of their clock, the least loaded, after the nearest
# flop of it on the same clock net. Each chain so takes an even number and keeps the parity of its output.
set pairs {}
foreach entry $spare_flops {
  lassign $entry spare clock cx cy
  dict lappend pairs [list $clock $cx $cy] $spare
}
dict for {key spares} $pairs {
  lassign $key clock cx cy
  set chains [dict get $::env(SPARE_CHAINS) $clock]
  set best_chain ""
  foreach chain $chains {
    if {$best_chain eq "" || [dict get $chain_load $chain] < [dict get $chain_load $best_chain]} {
      set best_chain $chain
    }
  }
  # Flops on the spares' own clock net come first, so that no link crosses a clock gate.
  set clock_net [[$block findBTerm $clock] getNet]
  set members [lmap member [dict get $chain_flops $best_chain] {
    expr {[[$member findITerm CLK] getNet] eq $clock_net ? $member : [continue]}
  }]
  if {![llength $members]} {
    set members [dict get $chain_flops $best_chain]
  }
  set best ""
  set best_distance 1e18
  foreach member $members {
    lassign [$member getLocation] x y
    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$distance < $best_distance} {
      set best $member
      set best_distance $distance
    }
  }
  foreach spare $spares {
    spare_splice $spare $best
    set best $spare
    dict incr chain_load $best_chain
    dict set chain_flops $best_chain [linsert [dict get $chain_flops $best_chain] 0 $spare]
  }
}

utl::info FLW 984 "[llength $::spare_islands] spare islands of [expr {[tcl::mathop::+ {*}[lmap {m c} $spare_mix {set c}]] + [llength $tie_masters] / 3}] cells, [llength $spare_flops] spare flops in chains [dict keys $chain_load]."
foreach chain [dict keys $chain_load] {
  utl::info FLW 985 "Chain $chain: [llength [dict get $chain_flops $chain]] flops with [dict get $chain_load $chain] spares."
}

# The new cells join the supply nets as the rest did at the floorplan.
global_connect
