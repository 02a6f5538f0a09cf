source $::env(HQS_ROOT)/constraints/hqs_top.func.sdc

# The layout times functional and shift paths together, so the scan enable is freed here and shift
# paths get hold repair. Sign-off holds it in each mode by case analysis.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core_outside 0 [get_ports scan_en]
# The scan enable changes only between modes, so it gets four cycles. It is still timed, so that it
# gets a buffer tree and nothing is left unconstrained.
set_multicycle_path 4 -setup -from [get_ports scan_en]
set_multicycle_path 3 -hold -from [get_ports scan_en]
