# ======================================================================
# bad_line.txt
# A line without its previous net
# ======================================================================

spare_8_7_nor2_0   Y  eco_case_and
