# ======================================================================
# floorplan_bad_top.sed
# Placed top with a turned slice and a split synchronizer
# ======================================================================

/^    - u_slice3 /s/) FN + HALO/) N + HALO/
s/u_ahb\.u_status_sync\.data_out\\\[0\\\]/u_ahb.u_status_sync.data_kept\\[0\\]/g
