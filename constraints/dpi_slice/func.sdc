# ======================================================================
# func.sdc
# Slice constraints in functional mode
# ======================================================================

# ----------------------------------------------------------------------
# Core clock
# ----------------------------------------------------------------------

create_clock -name clk -period 941.0 [get_ports clk]

set_clock_uncertainty -setup 28.3 [get_clocks clk]
set_clock_uncertainty -hold  8.0  [get_clocks clk]

# ----------------------------------------------------------------------
# Test inputs
# ----------------------------------------------------------------------

# Scan and test mode are static in functional operation, and the top
# ANDs every scan input of the slice with test_mode, so all are 0 here.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports {scan_in[*]}]

# ----------------------------------------------------------------------
# Environment and ports
# ----------------------------------------------------------------------

set constraints_dir [file dirname [info script]]

source [file join $constraints_dir environment.sdc]
source [file join $constraints_dir boundary.sdc]
