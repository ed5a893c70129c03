# ======================================================================
# tap_update_rising.sed
# TAP update registers on the rising tck edge
# ======================================================================

s/always_ff @(negedge tck or negedge trst_n)/always_ff @(posedge tck or negedge trst_n)/
