# ======================================================================
# slice_views.tcl
# Slice abstract and timing view for one corner
# ======================================================================

source [file join [file dirname [info script]] common.tcl]

set corner    $::env(LAYOUT_CORNER)
set views_dir $::env(SLICE_VIEWS)
file mkdir $views_dir

load_stage 3_4_place $corner
set_parasitics
read_constraints $::env(SLICE_VIEWS_SDC)
deselect_test_bypass

# ----------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------

# Each corner is written in a session of its own, because a session with
# several corners gives every view the slow corner's clock to output.
set library_name dpi_slice_[string tolower $corner]
estimate_parasitics -placement
write_timing_model -library_name $library_name $views_dir/$library_name.lib

# ----------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/dpi_slice.lef
}
