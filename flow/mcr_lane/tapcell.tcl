# Lane rows and taps

# Cut the rows around the banks with a halo that keeps cells off the macro
# pins. A tap every 25 um keeps each cell within the kit's 30 um of one, and
# endcaps close every row segment, the short ones in the pin channels too.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
