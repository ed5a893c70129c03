# ======================================================================
# missing_pin.txt
# A NOR2 has no pin C
# ======================================================================

spare_8_7_nor2_0   Y  eco_case_and  -
spare_8_7_nor2_0   A  _04662_       spare_8_7_tie_lo
spare_8_7_nor2_0   C  _04680_       spare_8_7_tie_lo
