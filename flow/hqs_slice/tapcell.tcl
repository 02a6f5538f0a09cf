# Rows stop a halo short of every macro, and row pieces too short to hold taps go.
lassign $::env(MACRO_HALO) halo_x halo_y
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $halo_x \
  -halo_width_y $halo_y \
  -row_min_width 14
