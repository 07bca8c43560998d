# pibc taps and end caps

# ASAP7 needs every cell within 30 um of a tap along both of its wells. Taps
# 25 um apart in a checkerboard meet that, and the end caps give every short
# row beside a macro a tap of its own.
tapcell -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
