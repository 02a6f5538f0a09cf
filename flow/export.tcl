# Views of a saved stage for sign-off and equivalence, which read DEF and Verilog.
read_db $::env(EXPORT_ODB)
write_def $::env(EXPORT_DEF)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(EXPORT_NETLIST)

# EQUIVALENCE COPY
# The scan outputs carry the chains, which the RTL ties low, so the copy for equivalence drops them.
foreach port [[ord::get_db_block] getBTerms] {
  if {[string match scan_out* [$port getName]]} {
    $port disconnect
    odb::dbBTerm_destroy $port
  }
}
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(EXPORT_EQUIVALENCE)
