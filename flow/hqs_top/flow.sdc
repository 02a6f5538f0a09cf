source $::env(HQS_ROOT)/constraints/hqs_top.func.sdc

# The layout times functional and shift paths together, so the scan enable is freed here and shift
# paths get hold repair. It is timed at the functional period only so that it gets a fast buffer tree
# into the top's flops and the slices, with half the scan ports' budget: its path to the far slices runs
# across the die, and sign-off holds it low in its functional mode and times it against the shift
# clock in its shift mode.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core_outside -max [expr {$scan_budget / 2}] [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]

# The enable's input delay counts from the core clock's mean arrival, so at the AHB flops, where the
# 1 ns crossing bound applies, it arrived 0.79 ns in with the ports' full budget and left 0.21 ns for a
# wire across the die, which missed by 104 ps (run 038). The layout bounds it there at 1.3 ns.
# Sign-off holds it low in functional mode and times it against the 10 ns shift clock in shift mode.
set_max_delay 1300 -from [get_ports scan_en] -to [get_clocks ahb_clk]

# Timed flat with the slices' own netlists, hold from a slice's outputs read up to 17 ps worse than
# through the slices' views (run 038). The layout therefore takes the views' arcs 10% early, twice the
# cells' derate, so that hold repair leaves that margin on the slices' paths alone.
set_timing_derate -early 0.90 -cell_delay [get_cells u_slice*]
