# ======================================================================
# floorplan_bad_slice.sed
# Placed slice with a turned macro, lost keep-out, all-SLVT cells
# ======================================================================

/^    - u_lane3_lo\.u_ram /s/) N + HALO/) S + HALO/
/^    - u_vec_lo\.u_ram /s/ + HALO [0-9 ]*//
/SDFH/!s/_ASAP7_75t_L /_ASAP7_75t_SL /
