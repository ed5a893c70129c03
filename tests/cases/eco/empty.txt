# ======================================================================
# empty.txt
# No connections
# ======================================================================

