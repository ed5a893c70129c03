# ======================================================================
# floorplan_bad_top.sed
# Placed top with a slice whose pins face away from the spine
# ======================================================================

/^    - u_slice3 /s/) FN + HALO/) N + HALO/
