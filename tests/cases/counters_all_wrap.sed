# ======================================================================
# counters_all_wrap.sed
# Event counters that all wrap at all ones
# ======================================================================

s/HOLD_AT_FULL = 5'b10110/HOLD_AT_FULL = 5'b00000/
