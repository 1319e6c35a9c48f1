# Rows and taps

# Cut the rows around the macros and drop the pieces in the channels
# Rows shorter than 14 um beside a macro get no tap, so those pieces are removed rather than
# left empty: every channel is narrower than that.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x 2 \
  -halo_width_y 2 \
  -row_min_width 14
