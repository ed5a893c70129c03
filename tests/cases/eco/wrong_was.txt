# ======================================================================
# wrong_was.txt
# The pin's present net is not the one named
# ======================================================================

spare_8_7_nor2_0   Y  eco_case_and  -
spare_8_7_nor2_0   A  _04662_       spare_8_8_tie_lo
spare_8_7_nor2_0   B  _04680_       spare_8_7_tie_lo
_09736_            A  eco_case_and  net2300
