# ======================================================================
# views.sdc
# Slice constraints for the timing views of the top
# ======================================================================

# ----------------------------------------------------------------------
# Core clock
# ----------------------------------------------------------------------

create_clock -name clk -period 941.0 [get_ports clk]

set_clock_uncertainty -setup 28.3 [get_clocks clk]
set_clock_uncertainty -hold  8.0  [get_clocks clk]

# ----------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------

# One view serves the top in every mode, so scan_en, test_mode and
# scan_in stay free and every arc of the slice is kept. Drivers and
# derates are left to the top, because a driving cell here would be
# counted into every arc and a derate would be applied twice.
source [file join [file dirname [info script]] boundary.sdc]
