# ======================================================================
# views.sdc
# Top constraints for the delivered timing views
# ======================================================================

# This file stands in a folder of its own, because the layout stages take
# every constraint file of the top's folder as their input.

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
# Ports
# ----------------------------------------------------------------------

# One view serves the chip in every mode, so scan_en, test_mode and
# scan_in stay free and every arc is kept. Drivers and derates are left
# to the chip, because a driving cell here would be counted into every
# arc and a derate would be applied twice. The slices' scan outputs are
# held at 0 as they are inside each slice, which its view cannot show.
set_case_analysis 0 [get_pins {u_slice*/scan_out[*]}]

source [file join [file dirname [info script]] .. functional.sdc]

# The test ports take the stream's budget against clk, so that their arcs
# are timed at full speed in the view. The tester drives them at 10 ns.
set test_inputs  [get_ports {scan_en test_mode scan_in[*]}]
set test_outputs [get_ports scan_out[*]]

set_input_delay  {*}$core_edge -max 376.0 $test_inputs
set_input_delay  {*}$core_edge -min 0.0   $test_inputs
set_output_delay {*}$core_edge -max 376.0 $test_outputs
set_output_delay {*}$core_edge -min 0.0   $test_outputs
