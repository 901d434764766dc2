# rx_port taps

# Cut the rows under the buffers and their keep-outs. Segments narrower than
# 14 um are dropped, because a short row beside a macro ends up without a tap.
cut_rows -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y) \
  -row_min_width 14

# Place end caps and taps
tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME)
