# ======================================================================
# not_spare_output.txt
# The output of a cell of the design moved
# ======================================================================

spare_8_7_nor2_0   Y  eco_case_and  -
spare_8_7_nor2_0   A  _04662_       spare_8_7_tie_lo
spare_8_7_nor2_0   B  _04680_       spare_8_7_tie_lo
_09724_            Y  eco_case_and  _04582_
