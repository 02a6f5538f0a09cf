# SRAM CLOCK PINS
# The tree builder puts macros on a tree of their own, which clocks them well before the registers
# that they talk to. Their clock pins leave the clock net here and join the register tree afterwards.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    utl::error FLW 950 "SRAM [$inst getName] has no clock pin on a net."
  }
  lappend ::sram_clock_pins [list [$inst getName] [[$pin getNet] getName]]
  $pin disconnect
}
utl::info FLW 951 "[llength $::sram_clock_pins] SRAM clock pins kept off the tree."

# CLOCK WIRES
# The tree is routed on M4 to M6, and M5 carries most of it, so its wires are estimated there.
set_wire_rc -clock -layer M5
