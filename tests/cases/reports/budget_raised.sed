# ======================================================================
# budget_raised.sed
# Slice budgets with one pin beyond any top
# ======================================================================

s/^\(set_input_delay .* -min \)[-0-9.]*\( \[get_ports {win_complete}\]\)$/\1999.0\2/
