# chain_group taps

# Place taps every 25 um and cut rows 2 um around the macros
# Row pieces under 14 um beside a macro would get no tap, so they are dropped.
tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y) \
  -row_min_width 14
