# ======================================================================
# spares_pin_twice.sed
# Spare input on its own and the next cluster's tie-low net
# ======================================================================

s/^\(    - spare_1_0_tie_lo\) /\1 ( spare_0_0_nand2_0 A ) /
