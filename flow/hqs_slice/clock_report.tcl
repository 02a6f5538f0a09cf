# Clock insertion delay and skew of a saved stage at one corner, over all registers, the port
# registers and the SRAM clock pins. Offsets count from the mean register arrival, as the port budgets do.
foreach library $::env(REPORT_LIBS) {
  read_liberty $library
}
read_db $::env(REPORT_ODB)
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]
source $::env(KIT)/setRC.tcl
if {$::env(REPORT_PARASITICS) eq "extracted"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(KIT)/rcx_patterns.rules
  set spef [file rootname $::env(REPORT_ODB)]_[pid].spef
  write_spef $spef
  read_spef $spef
  file delete $spef
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

proc arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc clock_pin {pin} {
  if {[get_property $pin is_port]} {
    return {}
  }
  set cell [get_cells -of_objects $pin]
  return [get_pins -of_objects $cell -filter "is_register_clock == 1"]
}

proc spread {label pins mean} {
  set times [lsort -real [lmap pin $pins { arrival $pin }]]
  set far 0.0
  set far_pin ""
  foreach pin $pins {
    set off [expr {abs([arrival $pin] - $mean)}]
    if {$off > $far} {
      set far $off
      set far_pin [get_full_name $pin]
    }
  }
  puts [format "%-16s %6d  %7.1f %7.1f %7.1f  %6.1f  %6.1f  %s" $label [llength $pins] \
    [lindex $times 0] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [lindex $times end] \
    [expr {[lindex $times end] - [lindex $times 0]}] $far $far_pin]
}

# REGISTERS
set srams [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram7_*"] -filter "name == clk"]
set registers [lmap pin [all_registers -clock_pins] { expr {$pin in $srams ? [continue] : $pin} }]
set mean [expr {[tcl::mathop::+ {*}[lmap pin $registers { arrival $pin }]] / [llength $registers]}]

# PORT REGISTERS
set at_ports {}
foreach port [all_inputs -no_clocks] {
  foreach end [get_fanout -from $port -endpoints_only -flat] {
    foreach pin [clock_pin $end] {
      dict set at_ports [get_full_name $pin] $pin
    }
  }
}
foreach port [all_outputs] {
  foreach start [get_fanin -to $port -startpoints_only -flat] {
    foreach pin [clock_pin $start] {
      dict set at_ports [get_full_name $pin] $pin
    }
  }
}

puts "clock core_clk, corner $::env(REPORT_CORNER), clock arrivals in ps, mean of the registers [format %.1f $mean]"
puts [format "%-16s %6s  %7s %7s %7s  %6s  %6s  %s" group pins min mean max skew "off" "farthest from the mean"]
spread registers $registers $mean
spread "port registers" [dict values $at_ports] $mean
spread "SRAM clock pins" $srams $mean
