# TAPS
# tapcell drops the row pieces under 14 um, and the channels between tiles
# and the lane east of the SRAMs are narrower or close to that, so rows
# shorter than that are kept (-row_min_width) and get an endcap tap at
# each end.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y) \
  -row_min_width 2.0
