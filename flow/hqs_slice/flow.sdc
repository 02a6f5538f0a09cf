source $::env(HQS_ROOT)/constraints/hqs_slice.func.sdc

# The layout times functional and shift paths together, so the scan enable is freed here and shift
# paths get hold repair. Sign-off holds it in each mode by case analysis. The enable keeps the
# functional port budget, which gives it a buffer tree and leaves no endpoint untimed.
unset_case_analysis [get_ports scan_en]
