foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# A driving cell on the clock port would count into every arc of the model, so the functional
# constraints are read without their drivers. The chip times its own drivers.
set source [open $::env(HANDOFF_MODE_SDC)]
set lines [split [read $source] "\n"]
close $source
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
if {[llength $kept] == [llength $lines]} {
  error "top_timing: $::env(HANDOFF_MODE_SDC) sets no driving cell to leave out"
}
set sink [open $::env(HANDOFF_MODEL_SDC) w]
puts $sink [join $kept "\n"]
close $sink
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODEL_SDC)
set_propagated_clock [all_clocks]

write_timing_model -library_name hqs_top_$::env(HANDOFF_CORNER) $::env(HANDOFF_LIB)
