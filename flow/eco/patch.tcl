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

# VIA RESISTANCE
# The kit gives its via resistances to the timer's estimates alone. Extraction reads them from the
# database's cut layers, which the technology LEF leaves at zero, while sign-off's extraction uses the
# kit's values: they are copied there, so that this stage's parasitics are sign-off's.
set rc [open $::env(KIT)/setRC.tcl]
foreach line [split [read $rc] "\n"] {
  if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> via kohms]} {
    [[ord::get_db_tech] findLayer $via] setResistance [expr {$kohms * 1000}]
  }
}
close $rc

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# WHAT THE RELEASE HELD
# Each signal net's wire by its length, entries and bounds, and each cell's place, so that the change
# report can count the nets whose wires changed and the released cells that moved.
proc wire_signature {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  set box [$wire getBBox]
  return "[$wire getLength] [$wire length] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
set released_wires {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set released_wires [$net getName] [wire_signature $net]
  }
}
set released_places {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    dict set released_places [$inst getName] "[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]"
  }
}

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

# From here the incremental router watches every edit, removal and move, and routes again globally
# what they change when it ends.
global_route -start_incremental

# ROUTING AND ANTENNAS
# Rerouted long nets can break the antenna rules again, so each detailed route is followed by the
# antenna check, and by repair and another detailed route while it finds violations.
proc eco_detailed_route {name} {
  detailed_route -output_drc $::env(ECO_REPORTS)/$name.rpt -verbose 0
  for {set round 1} {[check_antennas -report_file $::env(ECO_REPORTS)/${name}_antennas_$round.rpt]} {incr round} {
    if {$round > 3} {
      utl::error FLW 971 "Antenna violations remain after three repairs; see $::env(ECO_REPORTS)/${name}_antennas_$round.rpt."
    }
    repair_antennas
    detailed_route -output_drc $::env(ECO_REPORTS)/${name}_$round.rpt -verbose 0
  }
}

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

# A metal fix takes a spare cell instead of a new one. The spare and its island's tie nets are
# dont_touch, which forbids changing their connections, so the stage clears that first.
proc eco_spare {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL" || ![string match spare_* $name]} {
    utl::error FLW 972 "$name is no spare cell of the layout."
  }
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net isDoNotTouch]} {
      $net setDoNotTouch 0
    }
  }
  set ::current $inst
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
  lappend removed "[$driver getName] $master [$net getName]"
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

global_route -end_incremental
eco_detailed_route route_drc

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
# the nets of any cell that moved are routed again. The caller has started the incremental router ahead
# of its edits.
proc eco_legalise {report} {
  set block [ord::get_db_block]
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
  utl::info FLW 970 "Legalising moved cells on [llength [lsort -unique $moved]] nets."
  foreach name [lsort -unique $moved] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend ::touched_nets $name
  }
  global_route -end_incremental
  if {[llength $moved]} {
    eco_detailed_route $report
  }
}
global_route -start_incremental
eco_legalise route_drc_repair
source $::env(ECO_TIMING_TCL)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# SIGN-OFF HOLD
# The repair prices most nets quickly. Extracted in full, as sign-off extracts, an endpoint that is still
# short of the floor at either corner gets a delay buffer on its own load pin, placed beside it and
# routed, and the layout is extracted and timed again.
set floor $::env(ECO_HOLD_FLOOR)
set added_holds 0
for {set round 1} {1} {incr round} {
  extract_parasitics -ext_model_file $::env(KIT)/rcx_patterns.rules
  set short {}
  foreach corner {slow fast} {
    foreach path_end [find_timing_paths -path_delay min -corner $corner -slack_max $floor \
                        -group_path_count 1000 -endpoint_path_count 1] {
      set pin [[$path_end vertex] pin]
      dict set short [get_full_name $pin] [expr {[$path_end slack] * 1e12}]
    }
  }
  utl::info FLW 972 "Round $round: [dict size $short] endpoints hold by less than $floor ps in full extraction."
  if {![dict size $short] || $round > 3} {
    break
  }
  if {[dict size $short] > 100} {
    utl::error FLW 973 "[dict size $short] endpoints short of hold in full extraction: not a few endpoints to mend one by one."
  }
  global_route -start_incremental
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  dict for {name slack} $short {
    incr added_holds
    set pin [get_pins $name]
    set iterm [sta::sta_to_db_pin $pin]
    set box [[$iterm getInst] getBBox]
    utl::info FLW 974 "$name: hold slack [format %.1f $slack] ps, delay buffer eco_hold_$added_holds."
    lappend ::touched_nets [[$iterm getNet] getName]
    # The command appends a number to the names that it is given, so the buffer is taken from what it
    # returns.
    set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $::env(ECO_HOLD_BUFFER) -load_pins $pin -location \
      [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
      -buffer_name eco_hold_$added_holds -net_name eco_hold_net_$added_holds]]
    if {$buffer eq "NULL"} {
      utl::error FLW 976 "No delay buffer was inserted at $name."
    }
    foreach bterm [$buffer getITerms] {
      if {[$bterm getNet] ne "NULL" && ![[$bterm getNet] isSpecial]} {
        lappend ::touched_nets [[$bterm getNet] getName]
        if {[[$bterm getNet] getWire] ne "NULL"} {
          odb::dbWire_destroy [[$bterm getNet] getWire]
        }
      }
    }
    lappend new_cells $buffer
  }
  eco_legalise route_drc_hold_$round
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement
if {[dict size $short]} {
  utl::warn FLW 975 "[dict size $short] endpoints still hold by less than $floor ps in full extraction after the delay buffers."
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
# The figures of the run record: worst slack at each corner, and the worst paths out of and into the
# ECO's new registers, in full extraction.
set timing $::env(ECO_REPORTS)/timing_full_extraction.txt
file delete $timing
foreach corner {slow fast} {
  foreach delay {max min} {
    report_checks -path_delay $delay -corner $corner -format end -group_path_count 5 >> $timing
    if {[llength $new_flops]} {
      set flops [get_cells [lmap flop $new_flops {$flop getName}]]
      report_checks -path_delay $delay -corner $corner -from $flops -format end -group_path_count 5 >> $timing
      report_checks -path_delay $delay -corner $corner -to $flops -format end -group_path_count 5 >> $timing
    }
  }
}

# FILL
filler_placement [dict keys $filler_masters]
global_connect
check_placement

# RESULTS
# Added are all cells that the release did not hold, fill aside: the patch's, the repair's and the
# delay buffers.
set report [open $::env(ECO_REPORTS)/changes.txt w]
set added {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER" && ![dict exists $released_places [$inst getName]]} {
    lappend added $inst
  }
}
puts $report "added [llength $added]"
foreach cell $added {
  puts $report "  [$cell getName] [[$cell getMaster] getName]"
}
puts $report "removed [llength $removed]"
foreach line $removed {
  puts $report "  $line"
}
puts $report "rerouted [llength $rerouted]"
# Against the release: nets whose wire changed or is new, and released cells moved or resized.
set changed_wires 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    set signature [wire_signature $net]
    if {![dict exists $released_wires [$net getName]] || [dict get $released_wires [$net getName]] ne $signature} {
      incr changed_wires
    }
  }
}
set moved {}
set resized {}
foreach inst [$block getInsts] {
  if {[dict exists $released_places [$inst getName]]} {
    lassign [dict get $released_places [$inst getName]] x y orient master
    if {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
      lappend moved [$inst getName]
    }
    if {$master ne [[$inst getMaster] getName]} {
      lappend resized "[$inst getName] $master [[$inst getMaster] getName]"
    }
  }
}
puts $report "wires_changed $changed_wires"
puts $report "moved [llength $moved]"
foreach name $moved {
  puts $report "  $name"
}
puts $report "resized [llength $resized]"
foreach line $resized {
  puts $report "  $line"
}
close $report
write_db $::env(ECO_OUT)
