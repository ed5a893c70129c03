# ======================================================================
# budget_no_figure.sed
# Budget records without any arrival at one slice pin
# ======================================================================

s/^\(pin\t[^\t]*\twin_complete\tinput\t\)[^\t]*\t[^\t]*\t[^\t]*\t[^\t]*$/\1-\t-\t-\t-/
