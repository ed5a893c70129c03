# ======================================================================
# layout_macro_outside.tcl
# Slice macro placement beyond the north edge of the core
# ======================================================================

place_macro -macro_name u_lane2_lo.u_ram -location {0.54 600.0} -orientation MY -exact
