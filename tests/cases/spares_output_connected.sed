# ======================================================================
# spares_output_connected.sed
# Spare output on its cluster's tie-low net
# ======================================================================

s/^\(    - spare_0_0_tie_lo\) /\1 ( spare_0_0_nand2_0 Y ) /
