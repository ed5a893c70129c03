# ======================================================================
# shift.sdc
# Top constraints in scan shift
# ======================================================================

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

# The tester drives clk and hclk with one waveform, so the lockup
# latches between their chain segments are timed for hold.
create_clock -name clk  -period 10000.0 [get_ports clk]
create_clock -name hclk -period 10000.0 [get_ports hclk]
create_clock -name tck  -period 20000.0 [get_ports tck]

set_clock_uncertainty -setup 300.0 [get_clocks {clk hclk}]
set_clock_uncertainty -setup 600.0 [get_clocks tck]
set_clock_uncertainty -hold  8.0   [get_clocks {clk hclk tck}]

# ----------------------------------------------------------------------
# Test inputs
# ----------------------------------------------------------------------

# The tester holds scan enable and test mode high for the whole shift.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------
# Environment, ports and crossings
# ----------------------------------------------------------------------

set constraints_dir [file dirname [info script]]

source [file join $constraints_dir environment.sdc]
source [file join $constraints_dir test.sdc]
