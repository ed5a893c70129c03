# ======================================================================
# clock_without_sinks.sdc
# Slice core clock defined on a port without sinks
# ======================================================================

# clk is created on bist_start, which feeds logic but no clock pin, so
# the clock tree report must stop on a clock without sinks.
create_clock -name clk -period 941.0 [get_ports bist_start]
