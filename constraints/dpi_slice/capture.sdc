# ======================================================================
# capture.sdc
# Slice constraints in scan capture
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

# Test mode stays high through capture. Scan enable is left free, so its
# fall before the capture edge and its rise after it are timed at every
# scan flip-flop and clock gate.
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------
# Environment and ports
# ----------------------------------------------------------------------

set constraints_dir [file dirname [info script]]

source [file join $constraints_dir environment.sdc]
source [file join $constraints_dir boundary.sdc]
