# The top has two chains of its own, chain 32 for every scan flop on core_clk and chain 33 for every
# one on ahb_clk, stitched by place once a first global placement has put the flops near their logic.
source $::env(TOP_PLAN)
lassign [dict get $top_plan west] west_left west_bottom west_right west_top
set centre [dict get $top_plan centre]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK PORT OF A FLOP
# The clock net is followed back through clock gates, buffers and inverters to its port.
proc clock_port {term} {
  set net [$term getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach port [$net getBTerms] {
      return [$port getName]
    }
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set gate [$driver getInst]
    set input [$gate findITerm CLK]
    if {$input eq "NULL"} {
      set input [$gate findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

set domains [dict create core_clk {} ahb_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set port [clock_port [$inst findITerm CLK]]
  if {![dict exists $domains $port]} {
    utl::error FLW 940 "Scan flop [$inst getName] is clocked from '$port', which is no clock of the top."
  }
  lassign [$inst getLocation] x y
  dict lappend domains $port [list $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# ORDER
# A chain climbs the south half of the west column, runs east along the south half of the spine, comes
# back west along the north half and climbs the north half of the west column, so that neighbours in the
# chain are neighbours in place. Its last flop is never a synchronizer stage.
proc route_key {flop west_right centre} {
  lassign $flop inst x y
  if {$x < $west_right && $y < $centre} {
    return [list 0 $y]
  } elseif {$y < $centre} {
    return [list 1 $x]
  } elseif {$x >= $west_right} {
    return [list 2 [expr {-$x}]]
  }
  return [list 3 $y]
}

proc ordered {flops west_right centre} {
  set keyed [lmap flop $flops { concat [route_key $flop $west_right $centre] [lindex $flop 0] }]
  set keyed [lsort -real -index 1 $keyed]
  set order [lmap entry [lsort -integer -index 0 $keyed] { lindex $entry 2 }]
  for {set last [expr {[llength $order] - 1}]} {$last > 0} {incr last -1} {
    if {![string match *sync* [[lindex $order $last] getName]]} break
  }
  return [concat [lrange $order 0 [expr {$last - 1}]] [lrange $order [expr {$last + 1}] end] [list [lindex $order $last]]]
}

proc port_net {block name} {
  set port [$block findBTerm $name]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

# The scan outputs of the top's chains come from a placeholder register in the RTL. The port leaves its
# net, and logic that then drives nothing goes with it.
proc free_output {block name} {
  set port [$block findBTerm $name]
  set net [$port getNet]
  $port disconnect
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
    set driver [lindex [$net getITerms] 0]
    set inst [$driver getInst]
    if {![$driver isOutputSignal] || [string match SDFH* [[$inst getMaster] getName]]} break
    set input NULL
    foreach term [$inst getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
        set input [$term getNet]
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
  return $port
}

# STITCH
foreach {chain clock} {32 core_clk 33 ahb_clk} {
  set flops [dict get $domains $clock]
  if {![llength $flops]} {
    utl::error FLW 941 "No scan flop on $clock for chain $chain."
  }
  set order [ordered $flops $west_right $centre]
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
  utl::info FLW 942 "Chain $chain: [llength $order] scan flops on $clock from scan_in\[$chain\] to scan_out\[$chain\]."
}
