# ======================================================================
# tight_clock.sdc
# Functional constraints with a core clock too fast
# ======================================================================

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

# The core clock runs at 600 ps, far below the 941 ps that the layout
# was built for, so the flat timing check must report setup failures.
create_clock -name clk  -period 600.0   [get_ports clk]
create_clock -name hclk -period 1876.0  [get_ports hclk]
create_clock -name tck  -period 20000.0 [get_ports tck]

set_clock_uncertainty -setup 28.3  [get_clocks clk]
set_clock_uncertainty -setup 56.3  [get_clocks hclk]
set_clock_uncertainty -setup 600.0 [get_clocks tck]
set_clock_uncertainty -hold  8.0   [get_clocks {clk hclk tck}]

# ----------------------------------------------------------------------
# Test inputs
# ----------------------------------------------------------------------

set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_case_analysis 0 [get_pins {u_slice*/scan_out[*]}]

# ----------------------------------------------------------------------
# Environment, ports and crossings
# ----------------------------------------------------------------------

set constraints_dir [file join [file dirname [info script]] .. .. .. constraints dpi_top]

source [file join $constraints_dir environment.sdc]
source [file join $constraints_dir functional.sdc]
