# ======================================================================
# shift.sdc
# Slice constraints in scan shift
# ======================================================================

# ----------------------------------------------------------------------
# Core clock
# ----------------------------------------------------------------------

create_clock -name clk -period 10000.0 [get_ports clk]

set_clock_uncertainty -setup 300.0 [get_clocks clk]
set_clock_uncertainty -hold  8.0   [get_clocks clk]

# ----------------------------------------------------------------------
# Test inputs
# ----------------------------------------------------------------------

# The tester holds scan enable and test mode high for the whole shift.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------
# Environment and ports
# ----------------------------------------------------------------------

set constraints_dir [file dirname [info script]]

source [file join $constraints_dir environment.sdc]
source [file join $constraints_dir boundary.sdc]
