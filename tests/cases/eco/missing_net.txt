# ======================================================================
# missing_net.txt
# Spare input on a net that the top lacks
# ======================================================================

spare_8_7_nor2_0   Y  eco_case_and  -
spare_8_7_nor2_0   A  _04662_       spare_8_7_tie_lo
spare_8_7_nor2_0   B  _99999_       spare_8_7_tie_lo
