# Abstract and slow-corner timing view of the slice for the top, from a saved stage.
foreach library $::env(VIEW_LIBS) {
  read_liberty $library
}
read_db $::env(VIEW_ODB)

# A timing view written with a driving cell on the clock port counts that cell into every arc, so
# the functional constraints are read without their drivers. The top times its own drivers.
set source [open $::env(VIEW_SDC)]
set lines [lsearch -all -inline -not -regexp [split [read $source] "\n"] {^\s*set_driving_cell\s}]
close $source
set copy [file rootname $::env(VIEW_LIB)].sdc
set sink [open $copy w]
puts $sink [join $lines "\n"]
close $sink
read_sdc $copy
source $::env(KIT)/setRC.tcl
estimate_parasitics -placement

file mkdir [file dirname $::env(VIEW_LEF)]
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
write_timing_model -library_name hqs_slice_slow $::env(VIEW_LIB)
