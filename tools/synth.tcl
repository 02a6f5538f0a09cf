# Synthesis of one level, driven by the variables that tools.mk exports.

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
    return [string trim $::env($name)]
  }
  if {$default eq ""} {
    error "synth.tcl: $name is not set"
  }
  return $default
}

set top [setting SYNTH_TOP]
set out [setting SYNTH_OUT]
set reports [setting SYNTH_REPORTS]
file mkdir $reports

# LIBRARIES
# The first library sets the units, so the macros' views, in ns and pF, come last.
set_thread_count [setting SYNTH_THREADS 4]
read_liberty -dont_use [setting SYNTH_DONT_USE] {*}[setting SYNTH_LIBS]
if {[setting SYNTH_MACRO_LIBS none] ne "none"} {
  read_liberty {*}[setting SYNTH_MACRO_LIBS]
}

# REGISTERS
# Every register of the RTL stays as written and holds its own value, not the complement, so that
# equivalence and the register-level checks of sign-off pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
set options [list -top $top]
foreach module [setting SYNTH_BLACKBOXES none] {
  if {$module ne "none"} {
    lappend options -blackbox $module
  }
}
read_rtl {*}$options {*}[setting SYNTH_FILES]
read_sdc -read_dir [setting SYNTH_SDC_DIR] [setting SYNTH_SDC]

# BUILD
synthesize -effort [setting SYNTH_EFFORT medium] -stages [setting SYNTH_STAGES]

# RESULTS
report_results > $reports/results.txt
report_cell_usage > $reports/cells.txt
report_checks -path_count 5 > $reports/paths.txt
write_netlist $out
