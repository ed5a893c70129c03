# ======================================================================
# layout_core_small.tcl
# Slice settings with a fixed core narrower than the macro columns
# ======================================================================

source [file join [file dirname [info script]] .. .. flow dpi_slice settings.tcl]

set core_width 150.012
