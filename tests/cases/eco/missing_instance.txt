# ======================================================================
# missing_instance.txt
# A spare cluster that the top does not hold
# ======================================================================

spare_8_7_nor2_0   Y  eco_case_and  -
spare_8_7_nor2_0   A  _04662_       spare_8_7_tie_lo
spare_8_7_nor2_0   B  _04680_       spare_8_7_tie_lo
spare_8_7_nand2_0  Y  eco_case_nand -
spare_8_7_nand2_0  A  eco_case_and  spare_8_7_tie_lo
spare_99_9_inv_0   A  eco_case_nand spare_99_9_tie_lo
