# ======================================================================
# spare_output_name.txt
# A spare output onto a net of the design
# ======================================================================

spare_8_7_nor2_0   Y  _02200_       -
spare_8_7_nor2_0   A  _04662_       spare_8_7_tie_lo
spare_8_7_nor2_0   B  _04680_       spare_8_7_tie_lo
