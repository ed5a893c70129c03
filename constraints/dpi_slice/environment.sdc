# ======================================================================
# environment.sdc
# Slice derates and input drivers
# ======================================================================

# ----------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The lane and vector macros have a typical view only, so every corner
# takes them with twice the derate of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# ----------------------------------------------------------------------
# Drivers
# ----------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
