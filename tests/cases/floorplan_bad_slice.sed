# ======================================================================
# floorplan_bad_slice.sed
# Placed slice with a turned macro and a lost keep-out
# ======================================================================

/^    - u_lane3_lo\.u_ram /s/) N + HALO/) S + HALO/
/^    - u_vec_lo\.u_ram /s/ + HALO [0-9 ]*//
