# ======================================================================
# top_netlist_control_bit.sed
# Top netlist with one MBIST_CTRL shift bit renamed
# ======================================================================

# The flop stays in place under another name, so the register counts
# one bit less than the RTL declares.
s/\\u_tap\.control_shift\[5\]\$_DFFE_PP_ /\\u_tap.control_spare$_DFFE_PP_ /
