# Taps and end caps
#
# Rows are cut MACRO_ROWS_HALO um around the macros, and a row piece under
# 14 um is dropped, since it would get no tap. The kit allows 30 um from any
# cell to a tap along each of its wells; taps every TAP_DISTANCE um leave room
# for the width of the cells and the row ends.
tapcell \
  -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y) \
  -row_min_width 14
