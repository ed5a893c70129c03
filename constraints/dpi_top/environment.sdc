# ======================================================================
# environment.sdc
# Top derates, input drivers and output loads
# ======================================================================

# ----------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The context and action macros have a typical view only, so every
# corner takes them with twice the derate of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x64]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x32]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram7_256x32]

# ----------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

set_load 5.0 [all_outputs]
