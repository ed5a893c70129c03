# ======================================================================
# spares_input_moved.sed
# Spare input moved onto the next cluster's tie-low net
# ======================================================================

s/ ( spare_0_0_nand2_0 A )//
s/^\(    - spare_1_0_tie_lo\) /\1 ( spare_0_0_nand2_0 A ) /
