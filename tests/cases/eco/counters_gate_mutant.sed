# ======================================================================
# counters_gate_mutant.sed
# Counter hold gate without the high half's top bit
# ======================================================================

s/(&count_high\[index\])/(\&count_high[index][14:0])/
