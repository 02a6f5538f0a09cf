# Static drop of one supply of the placed top, fed at the bumps, as an estimate before routing.
foreach lib $::env(IR_LIBS) {
  read_liberty $lib
}
read_db $::env(IR_ODB)
read_sdc $::env(IR_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# RESISTANCE
# The platform gives M8 and M9 none, so every layer and cut takes the sheet and cut resistance that sign-off uses.
set tech [ord::get_db_tech]
foreach {layer ohms} {M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.380 M7 0.401 M8 0.401 M9 0.401
                      V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [$tech findLayer $layer] setResistance $ohms
}

# POWER
# Cells draw what their Liberty gives at a toggle rate of one in five, and each slice its estimated share.
set_power_activity -global -activity 0.2
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "hqs_slice"} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$::env(IR_SLICE_MW) / 1000.0}]
  }
}
report_power

set net $::env(IR_NET)
set_pdnsim_net_voltage -net VDD -voltage $::env(IR_VOLTS)
set_pdnsim_net_voltage -net VSS -voltage 0
analyze_power_grid -net $net -vsrc $::env(IR_VSRC) -voltage_file $::env(IR_OUT)
