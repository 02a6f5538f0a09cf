# The top's flops on ahb_clk form chain 33. Those on core_clk are shared out so that every core_clk chain
# has about the same length: a segment of the top's flops nearest each slice scan output is appended to
# that slice chain, and the rest form chain 32. Chains are stitched by place once a first global placement
# has put the flops near their logic.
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

# A link between flops under different clock gates holds only below about 5 ps of skew at FF, since
# the derate on the clock paths below their split is not credited back, and it then needs hold buffers.
# So each chain runs through the flops of one gate before the next, gates in route order by their
# mean place and flops in route order within a gate.
proc clock_gate {inst} {
  set net [[$inst findITerm CLK] getNet]
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [[$term getInst] getName]
    }
  }
  return ""
}

proc ordered {flops west_right centre} {
  set groups [dict create]
  foreach flop $flops {
    dict lappend groups [clock_gate [lindex $flop 0]] $flop
  }
  set keyed_groups {}
  dict for {gate members} $groups {
    set x [expr {[tcl::mathop::+ {*}[lmap flop $members {lindex $flop 1}]] / [llength $members]}]
    set y [expr {[tcl::mathop::+ {*}[lmap flop $members {lindex $flop 2}]] / [llength $members]}]
    lappend keyed_groups [concat [route_key [list {} $x $y] $west_right $centre] [list $members]]
  }
  set keyed_groups [lsort -real -index 1 $keyed_groups]
  set order {}
  foreach group [lsort -integer -index 0 $keyed_groups] {
    set keyed [lmap flop [lindex $group 2] { concat [route_key $flop $west_right $centre] [lindex $flop 0] }]
    set keyed [lsort -real -index 1 $keyed]
    lappend order {*}[lmap entry [lsort -integer -index 0 $keyed] { lindex $entry 2 }]
  }
  for {set last [expr {[llength $order] - 1}]} {$last > 0} {incr last -1} {
    if {![string match *sync* [[lindex $order $last] getName]]} break
  }
  return [concat [lrange $order 0 [expr {$last - 1}]] [lrange $order [expr {$last + 1}] end] [list [lindex $order $last]]]
}

# A segment keeps the order in which it was gathered, except that each gate's flops follow one another.
proc by_gate {order} {
  set groups [dict create]
  foreach inst $order {
    dict lappend groups [clock_gate $inst] $inst
  }
  return [concat {*}[dict values $groups]]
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

# The RTL ties the top's own scan outputs low and wires the others to the slices. The port leaves its
# net, and the tie cell or buffers that then drive nothing go with it, up to a slice or a flop.
proc free_output {block name} {
  set port [$block findBTerm $name]
  set net [$port getNet]
  $port disconnect
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
    set driver [lindex [$net getITerms] 0]
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {![$driver isOutputSignal] || [$master isBlock] || [string match SDFH* [$master getName]]} break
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

proc stitch {block previous order} {
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]__scan_q"]
      [$inst findITerm QN] connect $previous
    }
  }
  return $previous
}

# SLICE CHAIN SEGMENTS
# Each segment starts at its slice's scan output pin and steps to the nearest free flop. No synchronizer
# stage joins a segment, so none ends a chain.
set segment $::env(TOP_SCAN_SEGMENT)
set core [dict get $domains core_clk]
set free {}
set kept {}
foreach flop $core {
  if {[string match *sync* [[lindex $flop 0] getName]]} {
    lappend kept $flop
  } else {
    lappend free $flop
  }
}
for {set chain 0} {$chain < 32} {incr chain} {
  set slice [$block findInst "u_slice[expr {$chain / 4}]"]
  set pin [$slice findITerm "scan_out\[[expr {$chain % 4}]\]"]
  if {$slice eq "NULL" || $pin eq "NULL"} {
    utl::error FLW 943 "No slice scan output for chain $chain."
  }
  set out [free_output $block "scan_out\[$chain\]"]
  set box [$pin getBBox]
  set x [expr {0.5 * ([$box xMin] + [$box xMax]) / $dbu}]
  set y [expr {0.5 * ([$box yMin] + [$box yMax]) / $dbu}]
  set order {}
  for {set step 0} {$step < $segment} {incr step} {
    set best -1
    set nearest {}
    for {set index 0} {$index < [llength $free]} {incr index} {
      lassign [lindex $free $index] inst fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$best < 0 || $distance < $nearest} {
        set best $index
        set nearest $distance
      }
    }
    if {$best < 0} {
      utl::error FLW 944 "No free scan flop on core_clk left for chain $chain."
    }
    lassign [lindex $free $best] inst x y
    lappend order $inst
    set free [lreplace $free $best $best]
  }
  # The slice's output keeps the net that bore the port's name, so that net is renamed to keep the
  # netlist from reading it as the port.
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$slice getName]_scan_out_$chain"]
    $pin connect $net
  } elseif {[string match scan_out* [$net getName]]} {
    $net rename "[$slice getName]_scan_out_$chain"
  }
  $out connect [stitch $block $net [by_gate $order]]
  utl::info FLW 945 "Chain $chain: [$slice getName] chain [expr {$chain % 4}] and [llength $order] scan flops of the top on core_clk to scan_out\[$chain\]."
}
dict set domains core_clk [concat $free $kept]

# TOP CHAINS
foreach {chain clock} {32 core_clk 33 ahb_clk} {
  set flops [dict get $domains $clock]
  if {![llength $flops]} {
    utl::error FLW 941 "No scan flop on $clock for chain $chain."
  }
  set order [ordered $flops $west_right $centre]
  set out [free_output $block "scan_out\[$chain\]"]
  $out connect [stitch $block [port_net $block "scan_in\[$chain\]"] $order]
  utl::info FLW 942 "Chain $chain: [llength $order] scan flops on $clock from scan_in\[$chain\] to scan_out\[$chain\]."
}
