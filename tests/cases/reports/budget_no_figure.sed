# ======================================================================
# budget_no_figure.sed
# Budget records without any arrival at one slice pin
# ======================================================================

s/^\(pin\t[^\t]*\tscan_out\[3\]\toutput\t\)[^\t]*\t[^\t]*\t[^\t]*\t[^\t]*$/\1-\t-\t-\t-/
