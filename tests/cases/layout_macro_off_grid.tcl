# ======================================================================
# layout_macro_off_grid.tcl
# Slice macro placement with one macro off the track grid
# ======================================================================

# 103.25 um is no multiple of the 0.048 um M4 pitch, so the pins miss
# their tracks.
place_macro -macro_name u_lane1_lo.u_ram -location {0.54 103.25} -orientation MY -exact
