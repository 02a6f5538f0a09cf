source $::env(HQS_ROOT)/constraints/hqs_slice.func.sdc

# The layout times functional and shift paths together, so the scan enable is freed here and shift
# paths get hold repair. The enable keeps the functional port budget, which gives it a buffer tree and
# leaves no endpoint untimed. Sign-off holds it low in its functional mode and times it against the
# shift clock in its shift mode.
unset_case_analysis [get_ports scan_en]
