# ======================================================================
# budget_unparsed.sed
# Slice budgets with one line in another form
# ======================================================================

s/^set_input_delay {\*}\$core_edge -min \([-0-9.]*\) \[get_ports {bist_start}\]$/set_input_delay -clock clk -min \1 [get_ports bist_start]/
