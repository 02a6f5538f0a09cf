# INPUTS
foreach name {HOLD_LIBS HOLD_ODB HOLD_SPEF HOLD_TABLE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "hold buffer classes: $name is not set"
  }
}
set modes {func shift}
foreach file [concat $::env(HOLD_LIBS) $::env(HOLD_ODB) $::env(HOLD_SPEF) \
                [lmap mode $modes { string cat constraints/hqs_top. $mode .sdc }]] {
  if {![file readable $file]} {
    error "hold buffer classes: $file is missing"
  }
}

# SLICE CLOCK TREE
# A slice's registers are clocked later than its clock pin by the tree inside it. The view gives the
# shortest and longest clock tree path, and a slice end is counted midway between them, as the port
# budgets count it.
set inside ""
foreach library $::env(HOLD_LIBS) {
  if {[string match *.gz $library]} continue
  set handle [open $library]
  set text [read $handle]
  close $handle
  if {![regexp {cell *\( *"?hqs_slice"? *\)} $text]} continue
  set start [string first {pin("core_clk")} $text]
  set paths {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set at [string first "timing_type : $type" $text $start]
    if {$start < 0 || $at < 0 || ![regexp -start $at {cell_rise[^\{]*\{\s*values\("([-0-9.]+)} $text -> first]} {
      error "hold buffer classes: no $type for core_clk in $library"
    }
    lappend paths $first
  }
  set inside [expr {([lindex $paths 0] + [lindex $paths 1]) / 2.0}]
}
if {$inside eq ""} {
  error "hold buffer classes: no timing view of hqs_slice among HOLD_LIBS"
}

# DESIGN
foreach library $::env(HOLD_LIBS) {
  read_liberty $library
}
read_db $::env(HOLD_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set buffers {}
set repeaters {}
foreach cell [get_lib_cells */*] {
  if {[get_property $cell is_buffer]} {
    dict set buffers [get_name $cell] 1
  }
  if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
    dict set repeaters [get_name $cell] 1
  }
}

# MODES
set ::clock_tree_built 1
foreach mode $modes {
  read_sdc -mode $mode constraints/hqs_top.$mode.sdc
}
read_spef -name routed $::env(HOLD_SPEF)
foreach mode $modes {
  define_scene $mode -mode $mode -liberty $::env(HOLD_LIBS) -spef routed
}

# Every driver with a load must carry extracted parasitics, or the hold paths would be timed without
# their wires.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
  error "hold buffer classes: no annotation report"
}
set bare 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [get_pins -quiet $name]
  if {![llength $pin]} continue
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    incr bare
  }
}
if {$bare} {
  error "hold buffer classes: $bare loaded drivers have no parasitics in $::env(HOLD_SPEF)"
}

# HOLD BUFFERS
# The router's hold repair names each buffer that it inserts hold<N>. Its other buffers are named by
# the step that made them (rebuffer, input, output, load_slew, clkbuf), and so are the slice tap delays
# and the ECO's cells.
set holds {}
set masters {}
foreach inst [$block getInsts] {
  if {![regexp {^hold[0-9]+$} [$inst getName]]} continue
  set master [[$inst getMaster] getName]
  if {![dict exists $buffers $master]} {
    error "hold buffer classes: [$inst getName] is a $master, not a buffer"
  }
  lappend holds $inst
  dict incr masters $master
}
puts "Hold buffers: [llength $holds] ([join [lmap {master count} $masters { string cat $master " " $count }] {, }])"

# SCAN CHAINS
proc repeater {inst} {
  global repeaters
  dict exists $repeaters [[$inst getMaster] getName]
}

proc next_stop {net} {
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach port [$net getBTerms] {
      if {[string match scan_out* [$port getName]]} {
        return [list port $port]
      }
    }
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} continue
      set inst [$term getInst]
      set name [[$term getMTerm] getName]
      if {[[$inst getMaster] isBlock] && [string match scan_in* $name]} {
        return [list slice $term]
      }
      if {$name eq "SI"} {
        return [list flop $term]
      }
      if {[repeater $inst] && [lsearch -exact $seen $inst] < 0} {
        lappend seen $inst
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      }
    }
  }
  return {}
}

set chain_of {}
set chains 0
set closed 0
foreach port [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$port getName] -> chain]} continue
  incr chains
  set net [$port getNet]
  for {set step 0} {$net ne "NULL" && $step < 10000} {incr step} {
    lassign [next_stop $net] kind term
    if {$kind eq "port"} {
      incr closed
    }
    if {$kind eq "" || $kind eq "port"} break
    set inst [$term getInst]
    if {$kind eq "flop"} {
      dict set chain_of [$inst getName] $chain
      set net [[$inst findITerm QN] getNet]
    } else {
      dict set chain_of [$inst getName]/[[$term getMTerm] getName] $chain
      set out [$inst findITerm [string map {scan_in scan_out} [[$term getMTerm] getName]]]
      dict set chain_of [$inst getName]/[[$out getMTerm] getName] $chain
      set net [$out getNet]
    }
  }
}

set flops [llength [lsearch -all -inline -not [dict keys $chain_of] */*]]
puts "Scan chains: $closed of $chains followed to a scan_out port, $flops scan flops of the top on them"

# CLOCK GATES
set gate_of {}
proc plain {name} {
  string map {\\ ""} $name
}

proc clock_gate {inst} {
  global gate_of
  set name [$inst getName]
  if {[dict exists $gate_of $name]} {
    return [dict get $gate_of $name]
  }
  set gate "-"
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} break
    set driver NULL
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq "NULL"} break
    set source [$driver getInst]
    if {[string match ICG* [[$source getMaster] getName]]} {
      set gate [plain [$source getName]]
      break
    }
    set input [$source findITerm A]
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  dict set gate_of $name $gate
  return $gate
}

# ENDS OF A PATH
proc number {value} {
  expr {$value eq "" ? "-" : [format %.2f $value]}
}

proc centre {box} {
  global dbu
  list [expr {0.5 * ([$box xMin] + [$box xMax]) / $dbu}] [expr {0.5 * ([$box yMin] + [$box yMax]) / $dbu}]
}

proc clock_leaf {inst} {
  foreach term [[[$inst findITerm CLK] getNet] getITerms] {
    if {[$term isOutputSignal]} {
      return [plain [[$term getInst] getName]]
    }
  }
  return "-"
}

proc end_facts {pin arrival} {
  global chain_of inside
  if {[get_property $pin is_port]} {
    set port [sta::sta_to_db_port [get_ports [get_full_name $pin]]]
    set chain [expr {[regexp {^scan_(in|out)\[(\d+)\]$} [$port getName] -> side index] ? $index : "-"}]
    return [list port/[$port getName] $chain "-" "-" $arrival {*}[centre [$port getBBox]]]
  }
  set term [sta::sta_to_db_pin $pin]
  set inst [$term getInst]
  set cell [get_cells -of_objects $pin]
  if {[[$inst getMaster] isBlock]} {
    set key [$inst getName]/[[$term getMTerm] getName]
    set chain [expr {[dict exists $chain_of $key] ? [dict get $chain_of $key] : "-"}]
    if {$arrival eq ""} {
      set arrival [get_property [get_pins [get_full_name $cell]/core_clk] arrival_min_rise]
    }
    return [list slice/[[$term getMTerm] getName] $chain slice slice [expr {$arrival + $inside}] {*}[centre [$term getBBox]]]
  }
  set chain [expr {[dict exists $chain_of [$inst getName]] ? [dict get $chain_of [$inst getName]] : "-"}]
  set master [[$inst getMaster] getName]
  set kind cell
  set gate "-"
  set leaf "-"
  if {[string match ICG* $master]} {
    set kind gate
  } elseif {[$inst findITerm CLK] ne "NULL"} {
    set kind flop
    set gate [clock_gate $inst]
    set leaf [clock_leaf $inst]
    if {$arrival eq ""} {
      set arrival [get_property [get_pins -of_objects $cell -filter "is_register_clock == 1"] arrival_min_rise]
    }
  }
  return [list $kind/[[$term getMTerm] getName] $chain $gate $leaf $arrival {*}[centre [$inst getBBox]]]
}

# PATHS THROUGH EACH BUFFER
# The worst hold path through a buffer in each mode, with the delay that the hold buffers on it add.
# Without that delay the path would hold by its slack less the delay, which says whether the mode
# needs them.
set table [open $::env(HOLD_TABLE) w]
set columns {slack added count start start_kind start_chain start_gate start_leaf launch end end_kind end_chain end_gate end_leaf capture crpr distance}
set header {buffer master x y}
foreach mode $modes {
  lappend header {*}[lmap column $columns { string cat $mode _ $column }]
}
puts $table [join $header \t]

foreach inst $holds {
  set name [$inst getName]
  set row [list $name [[$inst getMaster] getName] {*}[centre [$inst getBBox]]]
  foreach mode $modes {
    set ends [find_timing_paths -path_delay min -through [get_pins $name/Y] -scenes $mode -group_path_count 1]
    set worst ""
    foreach end $ends {
      if {$worst eq "" || [$end slack] < [$worst slack]} {
        set worst $end
      }
    }
    if {$worst eq ""} {
      lappend row {*}[lrepeat [llength $columns] -]
      continue
    }

    set added 0.0
    set count 0
    set before ""
    set points [get_property $worst points]
    foreach point $points {
      set pin [get_property $point pin]
      set time [get_property $point arrival]
      if {[regexp {^hold[0-9]+/Y$} [get_full_name $pin]]} {
        set added [expr {$added + $time - $before}]
        incr count
      }
      set before $time
    }

    set start [get_property $worst startpoint]
    set launch ""
    if {[get_property $start is_port]} {
      set launch [get_property [lindex $points 0] arrival]
    }
    lassign [end_facts $start $launch] start_kind start_chain start_gate start_leaf launch start_x start_y
    set endpoint [get_property $worst endpoint]
    lassign [end_facts $endpoint [expr {[$worst target_clk_arrival] * 1e12}]] end_kind end_chain end_gate end_leaf capture end_x end_y
    set distance [expr {abs($end_x - $start_x) + abs($end_y - $start_y)}]

    lappend row [format %.2f [expr {[$worst slack] * 1e12}]] [format %.2f $added] $count \
      [get_full_name $start] $start_kind $start_chain $start_gate $start_leaf [number $launch] \
      [get_full_name $endpoint] $end_kind $end_chain $end_gate $end_leaf [number $capture] \
      [format %.2f [expr {[$worst check_crpr] * 1e12}]] [format %.1f $distance]
  }
  puts $table [join $row \t]
}
close $table

# CLASSES
set grouping [file join [file dirname [file normalize [info script]]] hold_buffer_classes.py]
set options [list --table $::env(HOLD_TABLE)]
if {[info exists ::env(HOLD_MARGIN)]} {
  lappend options --margin $::env(HOLD_MARGIN)
}
if {[catch {exec python3 $grouping {*}$options} report]} {
  puts $report
  error "hold buffer classes: the grouping failed"
}
puts $report
