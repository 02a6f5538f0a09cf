# Fault case of the flat timing step: uncertainties beyond any period make setup and hold miss in both
# modes and at both corners.
set_clock_uncertainty -setup 20000 [all_clocks]
set_clock_uncertainty -hold 20000 [all_clocks]
