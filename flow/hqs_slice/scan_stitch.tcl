# Chains are stitched by location once a first global placement has put every flop near its logic.
# Each chain takes a vertical strip of the slice, climbs the west half of the strip and comes down
# the east half, so that both ends lie near the south edge and its scan pins.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)
set band [expr {round(2.16 * $dbu)}]

# SCAN FLOPS BY PLACE
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
if {[llength $flops] < $chains} {
  utl::error FLW 920 "Only [llength $flops] scan flops for $chains chains."
}
set flops [lsort -integer -index 1 $flops]

# One snake through a set of flops, in bands of eight rows, climbing or coming down.
proc snake {flops band direction} {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $inst $row $along]
  }
  set order [expr {$direction eq "up" ? "-increasing" : "-decreasing"}]
  set keyed [lsort -integer -index 2 $keyed]
  return [lmap flop [lsort -integer $order -index 1 $keyed] { lindex $flop 0 }]
}

proc port_net {block name} {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    utl::error FLW 921 "The slice has no port $name."
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

# The RTL ties the scan outputs low. The port leaves its net, and a tie cell that then drives nothing goes too.
proc free_output {block name} {
  set port [$block findBTerm $name]
  set net [$port getNet]
  if {$net ne "NULL"} {
    $port disconnect
    set terms [$net getITerms]
    if {[llength $terms] == 1} {
      set tie [[lindex $terms 0] getInst]
      if {[string match TIE* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
      }
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  return $port
}

# STITCH
set count [llength $flops]
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last [expr {($chain + 1) * $count / $chains - 1}]
  set strip [lrange $flops $first $last]
  set half [expr {[llength $strip] / 2}]
  set order [concat [snake [lrange $strip 0 [expr {$half - 1}]] $band up] \
                    [snake [lrange $strip $half end] $band down]]

  set previous [port_net $block "scan_in\[$chain\]"]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]__scan_q"]
      [$inst findITerm QN] connect $previous
    }
  }
  set out [free_output $block "scan_out\[$chain\]"]
  $out connect $previous
  utl::info FLW 922 "Chain $chain: [llength $order] scan flops from scan_in\[$chain\] to scan_out\[$chain\]."
}
