# ======================================================================
# route_hooks.tcl
# Layout tool options for the clock tree and routing
# ======================================================================

# The tree builder spends skew on timing unless a limit bounds it.
set clock_tree_limits [list -max_skew $clock_max_skew -max_sink_slew $clock_sink_slew]

# The slices' pins under case analysis in the func mode raise STA-3793,
# which would stop the stage that reads the constraints.
suppress_message STA 3793

# The hold repair pads ends that already meet the margin and aims past it
# at those that miss, which took about half of the slice's hold buffers.
set hold_repair_options [list -hold_missed_only -hold_beyond 0]
