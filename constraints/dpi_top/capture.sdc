# ======================================================================
# capture.sdc
# Top constraints in scan capture
# ======================================================================

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

# The tester drives clk and hclk with one waveform. A capture cycle
# pulses only one of them, and timing both together covers either.
create_clock -name clk  -period 10000.0 [get_ports clk]
create_clock -name hclk -period 10000.0 [get_ports hclk]
create_clock -name tck  -period 20000.0 [get_ports tck]

set_clock_uncertainty -setup 300.0 [get_clocks {clk hclk}]
set_clock_uncertainty -setup 600.0 [get_clocks tck]
set_clock_uncertainty -hold  8.0   [get_clocks {clk hclk tck}]

# ----------------------------------------------------------------------
# Test inputs
# ----------------------------------------------------------------------

# Test mode stays high through capture. Scan enable is left free, so its
# fall before the capture edge and its rise after it are timed at every
# scan flip-flop and clock gate.
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------
# SRAM inputs
# ----------------------------------------------------------------------

# test_mode holds the chip enable (ce_in) of every macro low, so the
# macros ignore their address, write enable and write data pins and the
# hold checks there are dropped. Setup at these pins stays timed, and the
# scan shift and capture simulations fail if any ce_in leaves 0.
set_false_path -hold -to [get_pins {u_*.u_ram/addr_in[*] u_*.u_ram/we_in u_*.u_ram/wd_in[*]}]

# ----------------------------------------------------------------------
# Environment, ports and crossings
# ----------------------------------------------------------------------

set constraints_dir [file dirname [info script]]

source [file join $constraints_dir environment.sdc]
source [file join $constraints_dir test.sdc]
