# ======================================================================
# layout_macro_overlap.tcl
# Slice macro placement with two lane macros overlapping
# ======================================================================

# Lane 1 goes to the foot of its column, where the column plan puts
# lane 0.
place_macro -macro_name u_lane1_lo.u_ram -location {0.54 30.0} -orientation MY -exact
