# ======================================================================
# top_views.tcl
# Routed top abstract and timing view for one corner
# ======================================================================

source [file join [file dirname [info script]] common.tcl]

set corner    $::env(LAYOUT_CORNER)
set views_dir $::env(TOP_VIEWS_DIR)
file mkdir $views_dir

load_stage 6_final $corner
set_parasitics

# ----------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------

# The port budgets count from the routed tree's mean arrival, and the
# clock stays propagated, so that every arc carries the top's own
# insertion delay.
set ::clock_tree_built 1
read_constraints $::env(TOP_VIEWS_SDC)
set_propagated_clock [all_clocks]
read_spef $layout_dir/6_final.spef

report_clock_latency -digits 1
report_checks -path_delay max -digits 1 -format end -group_path_count 3
report_checks -path_delay min -digits 1 -format end -group_path_count 3

# ----------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------

# Only this corner is loaded, because a session with several corners
# gives every view the slow corner's clock to output.
set library_name dpi_top_[string tolower $corner]
write_timing_model -library_name $library_name $views_dir/$library_name.lib

# ----------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/dpi_top.lef
}
