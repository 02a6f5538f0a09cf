read_db $::env(HANDOFF_ODB)

# NETLISTS
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(HANDOFF_NETLIST)
write_verilog -include_pwr_gnd $::env(HANDOFF_PHYSICAL_NETLIST)

# PARASITICS
# The kit has one set of extraction rules, so this one file serves the slow, typical and fast corners.
if {[info exists ::env(HANDOFF_SPEF)]} {
  source $::env(KIT)/setRC.tcl
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(KIT)/rcx_patterns.rules
  write_spef $::env(HANDOFF_SPEF)
}
