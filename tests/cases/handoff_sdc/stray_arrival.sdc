# ======================================================================
# stray_arrival.sdc
# Stream budget computed from the mean arrival in place
# ======================================================================

create_clock -name clk -period 941.0 [get_ports clk]

# The sum is taken in the session that reads this file, so the hand-off
# generator cannot resolve it and must stop.
set_input_delay [expr {[mean_clock_arrival clk] + 376.0}] -clock clk [get_ports s_axis_tvalid]
