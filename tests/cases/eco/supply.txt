# ======================================================================
# supply.txt
# A spare input on the supply
# ======================================================================

spare_8_7_nor2_0   Y  eco_case_and  -
spare_8_7_nor2_0   A  VDD           spare_8_7_tie_lo
_09736_            A  eco_case_and  net2300
