# ======================================================================
# layout_sdc_unconstrained.sdc
# Slice constraints with a clock and no port budgets
# ======================================================================

create_clock -name clk -period 941.0 [get_ports clk]
