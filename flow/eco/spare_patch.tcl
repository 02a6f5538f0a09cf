# DESIGN
read_db $::env(ECO_START)
define_corners slow fast
foreach lib $::env(ECO_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(ECO_FAST_LIBS) {
  read_liberty -corner fast $lib
}
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $::env(KIT)/setRC.tcl
set_propagated_clock [all_clocks]

# VIA RESISTANCE
# As in the cell ECO stage: extraction reads the kit's via resistances from the cut layers.
set rc [open $::env(KIT)/setRC.tcl]
foreach line [split [read $rc] "\n"] {
  if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> via kohms]} {
    [[ord::get_db_tech] findLayer $via] setResistance [expr {$kohms * 1000}]
  }
}
close $rc

set block [ord::get_db_block]

# WHAT THE RELEASE HELD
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
set released_cells {}
foreach inst [$block getInsts] {
  dict set released_cells [$inst getName] "[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]"
}

# Fill stays where it is: a metal fix moves no cell, so the router starts from the release's rows.
global_route -start_incremental

# EDITS
# The patch connects pins of spare cells and of the release's cells to nets that it names: a net of the
# layout (net), the net on a pin of the layout (pin INSTANCE/PIN) or a net of its own (new). Every net
# that loses or gains a pin is routed again.
set touched_nets {}
set cut_nets {}
set used_spares {}
set current NULL

proc layout_net {kind name} {
  set block [ord::get_db_block]
  switch $kind {
    net {
      set net [$block findNet $name]
    }
    pin {
      set slash [string last / $name]
      set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        utl::error FLW 980 "No instance for $name in the layout."
      }
      set net [[$inst findITerm [string range $name [expr {$slash + 1}] end]] getNet]
    }
    new {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
    }
    default {
      utl::error FLW 981 "The patch asks for a $kind net ($name), which this stage does not know."
    }
  }
  if {$net eq "NULL"} {
    utl::error FLW 982 "Net $kind $name is not in the layout."
  }
  # An island's tie net is dont_touch, like its spares.
  if {[$net isDoNotTouch] && [string match spare_* [$net getName]]} {
    $net setDoNotTouch 0
  }
  lappend ::touched_nets [$net getName]
  return $net
}

# A spare and its island's tie nets are dont_touch, which forbids changing their connections.
proc eco_spare {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL" || ![string match spare_* $name]} {
    utl::error FLW 983 "$name is no spare cell of the layout."
  }
  if {[lsearch -exact $::used_spares $name] >= 0} {
    utl::error FLW 984 "$name is taken twice."
  }
  lappend ::used_spares $name
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net isDoNotTouch]} {
      $net setDoNotTouch 0
    }
  }
  set ::current $inst
}

proc move_pin {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {[$old isSpecial]} {
      utl::error FLW 985 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] is a supply pin."
    }
    lappend ::touched_nets [$old getName]
    lappend ::cut_nets [$old getName]
    $iterm disconnect
  }
  $iterm connect $net
}

proc eco_pin {pin kind name} {
  move_pin [$::current findITerm $pin] [layout_net $kind $name]
}

proc eco_reconnect {instance pin kind name} {
  set inst [[ord::get_db_block] findInst $instance]
  if {$inst eq "NULL"} {
    utl::error FLW 986 "No instance $instance in the layout."
  }
  move_pin [$inst findITerm $pin] [layout_net $kind $name]
}

source $::env(ECO_EDITS)
utl::info FLW 987 "[llength $used_spares] spare cells taken."

# ROUTING
# A net that lost a pin loses its wire, which would still reach that pin, and is routed again. A net that
# only gained pins keeps its wire, and the router joins the new pins to it, so that its long runs on the
# upper layers stay as released.
set rerouted {}
foreach name [lsort -unique $touched_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  if {[$net getWire] ne "NULL" && [lsearch -exact $cut_nets $name] >= 0} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend rerouted $name
}
utl::info FLW 988 "[llength $rerouted] nets to route again."
# The layer range binds the global route of the changed nets. The detailed router keeps the design's
# range, since a lower top layer makes it route again every net that has wire above it.
set_routing_layers -signal $::env(ECO_ROUTING_LAYERS)
global_route -end_incremental

# Every other net's wire is fixed while the detailed router runs, so that the router works around the
# release's wires rather than ripping them up to clear its own violations.
set fixed {}
set ours {}
foreach name $rerouted {
  dict set ours $name 1
}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $ours [$net getName]] && [$net getWire] ne "NULL" && [$net getWireType] eq "ROUTED"} {
    $net setWireType FIXED
    lappend fixed $net
  }
}
utl::info FLW 990 "[llength $fixed] nets fixed for the detailed route."
detailed_route -output_drc $::env(ECO_REPORTS)/route_drc.rpt -verbose 0
foreach net $fixed {
  $net setWireType ROUTED
}

# TIMING
# Every path through a changed net, at both corners in full extraction.
extract_parasitics -ext_model_file $::env(KIT)/rcx_patterns.rules
set timing $::env(ECO_REPORTS)/timing_full_extraction.txt
file delete $timing
set pins {}
foreach name $rerouted {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      set pin [get_pins -quiet [string map {[ \\[ ] \\]} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
      if {$pin ne ""} {
        lappend pins $pin
      }
    }
  }
}
foreach corner {slow fast} {
  foreach delay {max min} {
    report_checks -path_delay $delay -corner $corner -format end -group_path_count 5 >> $timing
    report_checks -path_delay $delay -corner $corner -through $pins -format end -group_path_count 40 -endpoint_path_count 1 >> $timing
  }
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# RESULTS
# Against the release: cells added, removed, moved or resized, and the nets whose wires changed.
set report [open $::env(ECO_REPORTS)/changes.txt w]
set added {}
set moved {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $released_cells $name]} {
    lappend added $name
    continue
  }
  lassign [dict get $released_cells $name] x y orient master
  if {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    lappend moved $name
  }
  if {$master ne [[$inst getMaster] getName]} {
    lappend resized $name
  }
}
set removed 0
dict for {name _} $released_cells {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
set changed_wires {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    set name [$net getName]
    if {![dict exists $released_wires $name] || [dict get $released_wires $name] ne [wire_signature $net]} {
      lappend changed_wires $name
    }
  }
}
puts $report "added [llength $added]"
puts $report "removed $removed"
puts $report "moved [llength $moved]"
puts $report "resized [llength $resized]"
puts $report "spares_used [llength $used_spares]"
foreach name $used_spares {
  puts $report "  $name"
}
puts $report "rerouted [llength $rerouted]"
foreach name $rerouted {
  puts $report "  $name"
}
puts $report "wires_changed [llength $changed_wires]"
foreach name $changed_wires {
  puts $report "  $name"
}
close $report
if {[llength $added] || $removed || [llength $moved] || [llength $resized]} {
  utl::error FLW 989 "The metal fix changed cells: [llength $added] added, $removed removed, [llength $moved] moved, [llength $resized] resized."
}
write_db $::env(ECO_OUT)
