# ======================================================================
# finish.tcl
# Fill cells, final database, DEF and netlist
# ======================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir route_settings.tcl]

load_stage_corners 5_3_eco
set_parasitics
set ::clock_tree_built 1
read_timing_modes

# ----------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------

filler_placement $fill_cells
check_placement -verbose

global_connect
check_supplies 0

# ----------------------------------------------------------------------
# Final database
# ----------------------------------------------------------------------

set drc_file [file join $report_dir 6_final_drc.rpt]
drt::check_drc -output_file $drc_file

# The database and DEF are written before extraction, which drops the
# router's patches.
save_stage 6_final

# The netlist leaves out taps and fill, which hold no logic.
set physical_cells {}
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    lappend physical_cells [$master getName]
  }
}
write_verilog -remove_cells [lsort -unique $physical_cells] $layout_dir/6_final.v

extract_routed $layout_dir/6_final.spef
report_route_stage 6_final
