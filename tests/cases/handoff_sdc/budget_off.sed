# ======================================================================
# budget_off.sed
# Hand-off constraints with one stream input's budget lost
# ======================================================================

# s_axis_tvalid then arrives at the clock edge in setup, far earlier
# than sign-off times it, so the comparison at SS must fail.
$a\
set_input_delay -clock clk -max 0.0 [get_ports s_axis_tvalid]
