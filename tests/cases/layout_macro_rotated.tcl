# ======================================================================
# layout_macro_rotated.tcl
# Slice macro placement with a lane macro mirrored about x
# ======================================================================

place_macro -macro_name u_lane0_lo.u_ram -location {0.54 9.264} -orientation MX -exact
