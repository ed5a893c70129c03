# ======================================================================
# boundary.sdc
# Slice port loads and budgets at the pins
# ======================================================================

# ----------------------------------------------------------------------
# Loads
# ----------------------------------------------------------------------

set_load 5.0 [all_outputs]

# ----------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------

# Every slice input is registered at its pin and every output comes
# straight from a register, so the top takes 60% of the period on its
# side of each boundary path and the slice keeps the other 40%.
source /opt/signoff/sdc.tcl

set core_edge     [at_mean_arrival clk]
set core_period   [get_property [get_clocks clk] period]
set outside_delay [expr {0.6 * $core_period}]
set slice_inputs  [all_inputs -no_clocks]
set slice_outputs [all_outputs]

set_input_delay  {*}$core_edge -max $outside_delay $slice_inputs
set_input_delay  {*}$core_edge -min 0.0            $slice_inputs
set_output_delay {*}$core_edge -max $outside_delay $slice_outputs
set_output_delay {*}$core_edge -min 0.0            $slice_outputs

# ----------------------------------------------------------------------
# Hold budgets
# ----------------------------------------------------------------------

# The top's paths into and out of each slice are not 0 ps long, so the
# minimum delays of most pins are raised to what the routed top gives,
# less a margin. The file is generated, and its header names the run.
source [file join [file dirname [info script]] hold_budgets.sdc]
