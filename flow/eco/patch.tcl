# DESIGN
read_db $::env(ECO_START)
define_corners slow fast
foreach lib $::env(ECO_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(ECO_FAST_LIBS) {
  read_liberty -corner fast $lib
}
# The tree is built, so the port budgets follow its mean arrival, as after the flow's clock tree stage.
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $::env(KIT)/setRC.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# FILLERS
# They come back at the end with the same masters, so their names are kept aside.
set filler_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    dict set filler_masters [$master getName] 1
  }
}
remove_fillers

# EDITS
# The patch names cells, pins and nets of the synthesized cone. A new net gets its own name, an
# existing one is found by the name that the released layout gives it.
# New clock gates and flops take their clock and scan enable from the named gate of the release.
set reference NULL
set clock_net NULL
set enable_net NULL
if {[info exists ::env(ECO_REFERENCE_GATE)]} {
  set reference [$block findInst $::env(ECO_REFERENCE_GATE)]
  if {$reference eq "NULL"} {
    utl::error FLW 960 "The reference clock gate $::env(ECO_REFERENCE_GATE) is not in the layout."
  }
  set clock_net [[$reference findITerm CLK] getNet]
  set enable_net [[$reference findITerm SE] getNet]
}

set new_cells {}
set new_flops {}
set touched_nets {}
set old_nets {}
set current NULL

proc layout_net {kind name} {
  set block [ord::get_db_block]
  switch $kind {
    net {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        utl::error FLW 961 "Net $name is not in the layout."
      }
    }
    port {
      # An input port keeps its one buffer, so a new load goes behind that buffer.
      set net [[$block findBTerm $name] getNet]
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      if {[llength $loads] == 1 && [regexp {^(BUF|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set buffer [[lindex $loads 0] getInst]
        foreach iterm [$buffer getITerms] {
          if {[$iterm isOutputSignal]} {
            set net [$iterm getNet]
          }
        }
      }
    }
    new {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
    }
    default {
      utl::error FLW 962 "The patch asks for a $kind net ($name), which this stage does not make."
    }
  }
  lappend ::touched_nets [$net getName]
  return $net
}

proc eco_cell {name master} {
  set cell [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  if {$cell eq "NULL"} {
    utl::error FLW 963 "Could not create $name ($master)."
  }
  set ::current $cell
  lappend ::new_cells $cell
}

# A new flip-flop is placed as its scan twin, as the flow swaps every other one.
proc eco_register {name master} {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master -> drive vt]} {
    if {$::enable_net eq "NULL"} {
      utl::error FLW 968 "A new flop needs ECO_REFERENCE_GATE for its scan enable."
    }
    eco_cell $name SDFHx${drive}_ASAP7_75t_$vt
    lappend ::new_flops $::current
    [$::current findITerm SE] connect $::enable_net
  } else {
    eco_cell $name $master
  }
}

proc eco_pin {pin kind name} {
  [$::current findITerm $pin] connect [layout_net $kind $name]
}

proc eco_clock {} {
  if {$::clock_net eq "NULL"} {
    utl::error FLW 969 "A new clock pin needs ECO_REFERENCE_GATE."
  }
  [$::current findITerm CLK] connect $::clock_net
}

proc eco_scan_enable {} {
  [$::current findITerm SE] connect $::enable_net
}

proc eco_reconnect {register pin kind name} {
  set inst [[ord::get_db_block] findInst $register]
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  lappend ::old_nets [$old getName]
  lappend ::touched_nets [$old getName]
  $iterm connect [layout_net $kind $name]
}

source $::env(ECO_EDITS)
global_connect

# DEAD GATES
# A gate whose outputs no longer drive anything is removed, and its inputs are looked at in turn.
# Registers, macros and the clock tree stay, whatever they drive.
set removed {}
set queue $old_nets
while {[llength $queue]} {
  set net [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]]} {
    continue
  }
  set loads 0
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads} {
    continue
  }
  if {$driver eq "NULL"} {
    odb::dbNet_destroy $net
    continue
  }
  set master [[$driver getMaster] getName]
  if {[regexp {^(DFF|SDF|ICG|fakeram|TAP|FILL|DECAP)} $master] || [$driver isBlock]} {
    continue
  }
  set port_buffer 0
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getBTerms]]} {
      set port_buffer 1
    }
  }
  if {$port_buffer} {
    continue
  }
  set busy 0
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
      foreach other [[$iterm getNet] getITerms] {
        if {![$other isOutputSignal]} {
          set busy 1
        }
      }
    }
  }
  if {$busy} {
    continue
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [[$iterm getNet] getName]
    }
  }
  lappend removed "[$driver getName] $master"
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  foreach input $inputs {
    lappend queue $input
    lappend touched_nets $input
  }
}
utl::info FLW 964 "Added [llength $new_cells] cells, [llength $new_flops] of them flip-flops, and removed [llength $removed] dead gates."

# PLACEMENT
# New cells start at the mean of what they connect to, in a few passes so that chains of new cells
# follow, and are then legalised with every other cell locked.
set core [$block getCoreArea]
foreach cell $new_cells {
  $cell setLocation [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]
}
for {set pass 0} {$pass < 4} {incr pass} {
  foreach cell $new_cells {
    set xs {}
    set ys {}
    foreach iterm [$cell getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || $net eq $clock_net || $net eq $enable_net} {
        continue
      }
      foreach other [$net getITerms] {
        set inst [$other getInst]
        if {$inst ne $cell && ($pass > 0 || [lsearch -exact $new_cells $inst] < 0)} {
          set box [$inst getBBox]
          lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
          lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
      }
    }
    if {[llength $xs]} {
      $cell setLocation [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
        [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    }
  }
}
foreach cell $new_cells {
  $cell setPlacementStatus PLACED
}

set status {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_cells $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    dict set status $inst 1
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {inst _} $status {
  $inst setPlacementStatus PLACED
}
check_placement

# SCAN
# The new flops join the chains evenly, taken by place, each group spliced into its chain at the
# link that it lengthens least, so that chain lengths and their parity stay even.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# The scan input pin reached from a net, through the buffers of hold repair.
proc next_scan_pin {net} {
  set seen {}
  set queue [list $net]
  while {[llength $queue]} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
        return $iterm
      }
      if {[regexp {^(BUF|HB|INV)} $master] && [lsearch -exact $seen $inst] < 0} {
        lappend seen $inst
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      }
    }
  }
  return NULL
}

set chains {}
if {[llength $new_flops]} {
foreach port [lsort -dictionary [lmap bterm [$block getBTerms] {
    expr {[string match "scan_in*" [$bterm getName]] ? [$bterm getName] : [continue]}
  }]] {
  set links {}
  set net [[$block findBTerm $port] getNet]
  set previous [$block findBTerm $port]
  while {1} {
    set si [next_scan_pin $net]
    if {$si eq "NULL"} {
      break
    }
    lappend links [list $previous $si]
    set previous [$si getInst]
    set net [[$previous findITerm QN] getNet]
  }
  lappend chains $port $links
}

set flops [lsort -command {apply {{a b} {
  set ca [centre $a]
  set cb [centre $b]
  expr {[lindex $ca 1] == [lindex $cb 1] ? [lindex $ca 0] - [lindex $cb 0] : [lindex $ca 1] - [lindex $cb 1]}
}}} $new_flops]
set groups [expr {[dict size $chains]}]
set size [expr {[llength $flops] / $groups}]
if {$size * $groups != [llength $flops] || $size % 2} {
  utl::error FLW 965 "[llength $flops] new flops do not split into an even number for each of $groups chains."
}
set index 0
dict for {port links} $chains {
  set group [lrange $flops [expr {$index * $size}] [expr {($index + 1) * $size - 1}]]
  incr index
  set first [centre [lindex $group 0]]
  set last [centre [lindex $group end]]
  set best {}
  set best_cost 0
  foreach link [lrange $links 1 end] {
    lassign $link from si
    set cost [expr {[distance [centre $from] $first] + [distance $last [centre [$si getInst]]]
                    - [distance [centre $from] [centre [$si getInst]]]}]
    if {$best eq "" || $cost < $best_cost} {
      set best $link
      set best_cost $cost
    }
  }
  lassign $best from si
  set into [$si getNet]
  $si disconnect
  lappend touched_nets [$into getName]
  [[lindex $group 0] findITerm SI] connect $into
  for {set position 1} {$position < [llength $group]} {incr position} {
    set net [[[lindex $group [expr {$position - 1}]] findITerm QN] getNet]
    [[lindex $group $position] findITerm SI] connect $net
    lappend touched_nets [$net getName]
  }
  set tail [[[lindex $group end] findITerm QN] getNet]
  $si connect $tail
  lappend touched_nets [$tail getName]
  utl::info FLW 966 "$port: [llength $links] flops, now [expr {[llength $links] + $size}], with [llength $group] new ones after [$from getName]."
}
}

# CLOCK GATE
# The synthesized gate drives every new flop alone, which a gate of the smallest size cannot do within
# the clock slew limit, so it takes the size that the ECO names.
foreach cell $new_cells {
  if {[regexp {^ICG} [[$cell getMaster] getName]] && [info exists ::env(ECO_CLOCK_GATE)]} {
    $cell swapMaster [$db findMaster $::env(ECO_CLOCK_GATE)]
  }
}

# ROUTING
# Only the nets whose pins changed lose their wires; the router then joins them to what stands.
set rerouted {}
foreach name [lsort -unique $touched_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend rerouted [$net getName]
}
utl::info FLW 967 "[llength $rerouted] nets to route again."

global_route -start_incremental
global_route -end_incremental
detailed_route -output_drc $::env(ECO_REPORTS)/route_drc.rpt -verbose 0

# TIMING
source $::env(ECO_TIMING_TCL)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# REPAIR
# Cells of the release stay locked and nets that the ECO did not touch stay as they are, so repair
# works on the ECO's own nets alone. The margin covers the few picoseconds by which sign-off's hold
# reads worse than this session's.
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_cells $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
set ours {}
foreach name $touched_nets {
  dict set ours $name 1
}
set held {}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $ours [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
source $::env(ECO_REPAIR_TCL)
foreach net $held {
  $net setDoNotTouch 0
}

# Repair can leave a buffer over a neighbour. Its cells are legalised with the rest still locked, and
# the nets of any cell that moved are routed again.
set before {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set before $inst [$inst getLocation]
  }
}
detailed_placement
set moved {}
dict for {inst location} $before {
  if {[$inst getLocation] ne $location} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend moved [$net getName]
      }
    }
  }
}
if {[llength $moved]} {
  utl::info FLW 970 "Legalising the repair moved cells on [llength [lsort -unique $moved]] nets."
  global_route -start_incremental
  foreach name [lsort -unique $moved] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend touched_nets $name
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(ECO_REPORTS)/route_drc_repair.rpt -verbose 0
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement
source $::env(ECO_TIMING_TCL)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# FILL
filler_placement [dict keys $filler_masters]
global_connect
check_placement

# RESULTS
set report [open $::env(ECO_REPORTS)/changes.txt w]
puts $report "added [llength $new_cells]"
foreach cell $new_cells {
  puts $report "  [$cell getName] [[$cell getMaster] getName]"
}
puts $report "removed [llength $removed]"
foreach line $removed {
  puts $report "  $line"
}
puts $report "rerouted [llength $rerouted]"
close $report
write_db $::env(ECO_OUT)
