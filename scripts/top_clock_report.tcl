# The make targets name the slow and fast files only. The typical corner then takes the same files
# under their typical names, the cells' TT tables and the slice's typical view.
if {![info exists ::env(CLOCK_TC_LIBS)]} {
  set ::env(CLOCK_TC_LIBS) [string map {_SS_ _TT_ hqs_slice_slow. hqs_slice_typical.} $::env(CLOCK_WC_LIBS)]
}
set corners {WC TC BC}
define_corners {*}$corners
foreach corner $corners {
  foreach library $::env(CLOCK_${corner}_LIBS) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(CLOCK_ODB)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(CLOCK_SPEF)]} {
  read_spef $::env(CLOCK_SPEF)
} else {
  estimate_parasitics -placement
}

# A register's latency is taken midway between its early and late arrival, as the port budgets
# count it.
proc arrival {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return ""
  }
  expr {($early + $late) / 2.0}
}

# The tree inside a slice, from its view: the mean of the early and late clock tree paths of the
# clock pin, rising edge, at the sharpest input slew that the tables hold.
proc slice_tree {corner} {
  foreach library $::env(CLOCK_${corner}_LIBS) {
    if {[string match *.gz $library]} continue
    set handle [open $library]
    set text [read $handle]
    close $handle
    if {![regexp {cell *\( *"?hqs_slice"? *\)} $text]} continue
    set start [string first {pin("core_clk")} $text]
    set paths {}
    foreach type {min_clock_tree_path max_clock_tree_path} {
      set at [string first "timing_type : $type" $text $start]
      if {$at < 0 || ![regexp -start $at {cell_rise[^\{]*\{\s*values\("([-0-9.]+)} $text -> first]} {
        error "clock report: no $type for core_clk in $library"
      }
      lappend paths $first
    }
    return [expr {([lindex $paths 0] + [lindex $paths 1]) / 2.0}]
  }
  error "clock report: no timing view of hqs_slice at $corner"
}

# PORT REGISTERS
# The top's registers that a port's path starts or ends at.
set at_ports {}
foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat] {
  set instance [get_cells -of_objects $pin]
  if {![get_property $instance is_macro]} {
    dict set at_ports [get_full_name $instance] 1
  }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
  if {[get_property $pin is_port]} continue
  set instance [get_cells -of_objects $pin]
  if {![get_property $instance is_macro]} {
    dict set at_ports [get_full_name $instance] 1
  }
}

# ARRIVALS
set failed 0
foreach clock {core_clk ahb_clk} {
  set period [get_property [get_clocks $clock] period]
  set bar [expr {max(0.05 * $period, 30.0)}]
  foreach corner $corners {
    set own {}
    set slices {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      set instance [get_cells -of_objects $pin]
      set time [arrival $pin $clock $corner]
      if {$time eq ""} continue
      if {[get_property $instance is_macro]} {
        dict set slices [get_full_name $instance] $time
      } else {
        dict set own [get_full_name $instance] $time
      }
    }
    if {![dict size $own]} {
      puts "FAIL $clock $corner: no register of the top is clocked"
      set failed 1
      continue
    }
    set times [dict values $own]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    puts [format "%-8s %-2s registers %5d  insertion mean %6.1f ps, %6.1f to %6.1f, skew %6.1f ps" \
      $clock $corner [llength $times] $mean $low $high [expr {$high - $low}]]

    set worst 0.0
    set worst_name ""
    set port_count 0
    dict for {name time} $own {
      if {![dict exists $at_ports $name]} continue
      incr port_count
      set off [expr {abs($time - $mean)}]
      if {$off > $worst} {
        set worst $off
        set worst_name $name
      }
    }
    if {$port_count} {
      set verdict [expr {$worst <= $bar ? "within" : "OVER"}]
      puts [format "%-8s %-2s port registers %4d  farthest %5.1f ps from the mean (%s), %s %.1f ps" \
        $clock $corner $port_count $worst $worst_name $verdict $bar]
      if {$worst > $bar} {
        set failed 1
      }
    }

    if {[dict size $slices]} {
      set inside [slice_tree $corner]
      dict for {name time} $slices {
        puts [format "%-8s %-2s %-9s clock pin %6.1f ps, its registers %6.1f ps, %+6.1f ps from the top's mean" \
          $clock $corner $name $time [expr {$time + $inside}] [expr {$time + $inside - $mean}]]
      }
    }
  }
}
if {$failed} {
  error "clock report: a clock misses its bar"
}
