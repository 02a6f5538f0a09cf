# Abstract and timing view of the routed slice for the top, one corner a session. With several corners
# loaded, every view would get the slow corner's clock-to-output.
foreach library $::env(VIEW_LIBS) {
  read_liberty $library
}
read_db $::env(VIEW_ODB)

# A timing view written with a driving cell on the clock port counts that cell into every arc, so
# the functional constraints are read without their drivers. The top times its own drivers.
set source [open $::env(VIEW_SDC)]
set lines [lsearch -all -inline -not -regexp [split [read $source] "\n"] {^\s*set_driving_cell\s}]
close $source
file mkdir [file dirname $::env(VIEW_LIB)]
set copy [file rootname $::env(VIEW_LIB)].sdc
set sink [open $copy w]
puts $sink [join $lines "\n"]
close $sink
set ::clock_tree_built 1
read_sdc $copy

# One view serves both of the top's modes, so the scan enable is freed to give it and the scan inputs
# their arcs into the scan muxes and clock gates. The top's functional mode holds it low again.
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
source $::env(KIT)/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(KIT)/rcx_patterns.rules
set spef [file rootname $::env(VIEW_LIB)].spef
write_spef $spef
read_spef $spef

write_timing_model -library_name hqs_slice_$::env(VIEW_CORNER) $::env(VIEW_LIB)
if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
