# ======================================================================
# not_spare.txt
# Load of the design moved onto a design net
# ======================================================================

spare_8_7_nor2_0   Y  eco_case_and  -
spare_8_7_nor2_0   A  _04662_       spare_8_7_tie_lo
spare_8_7_nor2_0   B  _04680_       spare_8_7_tie_lo
_09736_            A  _02201_       net2300
