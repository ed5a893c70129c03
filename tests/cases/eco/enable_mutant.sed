# ======================================================================
# enable_mutant.sed
# Evictions top-bit NOR reading bit 14 for bit 15
# ======================================================================

/spare_10_7_nor2_0/s/high_n\[15\]/high_n[14]/
