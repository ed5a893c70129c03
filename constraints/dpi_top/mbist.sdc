# ======================================================================
# mbist.sdc
# Top constraints with its MBIST controller running
# ======================================================================

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

create_clock -name clk  -period 941.0   [get_ports clk]
create_clock -name hclk -period 1876.0  [get_ports hclk]
create_clock -name tck  -period 20000.0 [get_ports tck]

set_clock_uncertainty -setup 28.3  [get_clocks clk]
set_clock_uncertainty -setup 56.3  [get_clocks hclk]
set_clock_uncertainty -setup 600.0 [get_clocks tck]
set_clock_uncertainty -hold  8.0   [get_clocks {clk hclk tck}]

# ----------------------------------------------------------------------
# Test inputs
# ----------------------------------------------------------------------

# Scan and test mode are static while MBIST runs. The top's own chains
# start at scan_in[7:0], whose only loads are scan inputs that a 0 on
# scan_en ignores, so they are held too.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]

# Each slice ANDs its scan outputs with test_mode, which its timing view
# cannot show, so they are held at 0 here as they are inside the slice.
set_case_analysis 0 [get_pins {u_slice*/scan_out[*]}]

# ----------------------------------------------------------------------
# MBIST controller
# ----------------------------------------------------------------------

# Holding the running flag of the top's own controller at 1 (its QN at
# 0) turns the context and action collars to the MBIST side. The slices'
# controllers are timed in their own mbist mode.
set_case_analysis 0 [get_pins {u_mbist.running*/QN}]

# ----------------------------------------------------------------------
# Environment, ports and crossings
# ----------------------------------------------------------------------

set constraints_dir [file dirname [info script]]

source [file join $constraints_dir environment.sdc]
source [file join $constraints_dir functional.sdc]
