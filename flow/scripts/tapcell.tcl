# Row cuts around the macros, and taps

# Taps every 25 um in a checkerboard keep each cell well within the kit's 30 um of a tap.
# The rows stop a halo short of every macro, which keeps cells clear of its pins.
tapcell -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
