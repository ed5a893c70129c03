# ======================================================================
# global_place.tcl
# Timing- and routability-driven global placement
# ======================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 3_1_scan_swap
set_parasitics
read_constraints $::env(LAYOUT_SDC)
set_layer_limits
set_dont_use $dont_use_cells

global_placement -timing_driven -routability_driven -density $place_density

global_connect
check_supplies 1
save_stage 3_2_gpl
report_placement 3_2_gpl
