# ----------------------------------------------------------------------
# bench_mbist_short_run.sed
# Ends every March C- run after its fifth element
# ----------------------------------------------------------------------

# Applied to a copy of the MBIST controller, the mbist run must end with BENCH FAIL.
s/assign run_end            = element_end \&\& (element == LAST_ELEMENT);/assign run_end            = element_end \&\& (element == 3'd4);/
