# ======================================================================
# input_only.txt
# A spare that reads a net and drives none
# ======================================================================

spare_8_7_nor2_0   A  _04662_       spare_8_7_tie_lo
