source $::env(HQS_ROOT)/constraints/hqs_top.func.sdc

# The layout times functional and shift paths together, so the scan enable is freed here and shift
# paths get hold repair. The enable keeps the scan ports' functional budget, which gives it a buffer
# tree into the top's flops and the slices, as in the slice's own layout. Sign-off holds it low in
# its functional mode and times it against the shift clock in its shift mode.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core_outside -max $scan_budget [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
