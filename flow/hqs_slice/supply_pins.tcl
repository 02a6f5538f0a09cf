# The top lands its M7 via stacks on the slice's M6 supply pins, but it reserves a vertical M7 band
# over the middle of the slice for the chip's fabric buses. Pin shapes under that band and a margin
# beside it are cut away, so that the slice's own drop analysis feeds it only where the top can.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [[$block getDieArea] xMax]
set height [[$block getDieArea] yMax]

# The band is one twelfth of the top's die width, so it is taken from the top's outline script, which
# derives that die from this slice's size. The margin keeps the top's M7 straps and their vias clear of it.
set keepout_um [exec python3 $::env(HQS_ROOT)/scripts/slice_band.py --width [expr {double($width) / $dbu}] \
  --height [expr {double($height) / $dbu}] --margin $::env(SUPPLY_PIN_MARGIN)]
set keepout [expr {round($keepout_um * $dbu)}]
set band_left [expr {($width - $keepout) / 2}]
set band_right [expr {($width + $keepout) / 2}]

set cut 0
set kept 0
foreach port [$block getBTerms] {
  if {[$port getSigType] ni {POWER GROUND}} continue
  foreach pin [$port getBPins] {
    set boxes {}
    foreach box [$pin getBoxes] {
      lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set crossing 0
    foreach box $boxes {
      lassign $box layer x1 y1 x2 y2
      if {$x1 < $band_right && $x2 > $band_left} {
        set crossing 1
      }
    }
    if {!$crossing} {
      incr kept
      continue
    }
    odb::dbBPin_destroy $pin
    incr cut
    foreach box $boxes {
      lassign $box layer x1 y1 x2 y2
      foreach {from to} [list $x1 [expr {min($x2, $band_left)}] [expr {max($x1, $band_right)}] $x2] {
        if {$to <= $from} continue
        set piece [odb::dbBPin_create $port]
        odb::dbBox_create $piece $layer $from $y1 $to $y2
        $piece setPlacementStatus FIRM
        incr kept
      }
    }
  }
}
utl::info FLW 930 "Supply pins: $cut cut at the reserved band and its margin ($keepout_um um), $kept shapes left outside it."
