# ======================================================================
# place_repair.tcl
# Electrical repair and detailed placement after stitching
# ======================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir spares.tcl]

load_stage 3_3_scan
set_parasitics
read_constraints $::env(LAYOUT_SDC)
set_layer_limits
set_dont_use $dont_use_cells
keep_revision_bits

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

# Scan enable and test mode are freed from case analysis while the
# repair runs, because it leaves such nets unbuffered and they reach
# every scan flip-flop and every macro.
set test_ports [get_ports {scan_en test_mode}]
unset_case_analysis $test_ports
estimate_parasitics -placement
repair_design
set_case_analysis 0 $test_ports

repair_tie_fanout -separation 2.0 [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout -separation 2.0 [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]

# ----------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------

# The clusters come after the chains are stitched, so that no chain or
# repair sees them, and before legalization, which places around them.
insert_spare_clusters $spare_columns $spare_rows
place_revision_pairs

# ----------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------

detailed_placement
check_placement -verbose

global_connect
check_supplies 0
save_stage 3_4_place

# The netlist for equivalence leaves out the taps, which hold no logic.
write_verilog -remove_cells $tap_master $layout_dir/3_4_place.v
report_placement 3_4_place
