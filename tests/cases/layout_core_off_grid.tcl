# ======================================================================
# layout_core_off_grid.tcl
# Slice settings with a fixed core height off the row grid
# ======================================================================

source [file join [file dirname [info script]] .. .. flow dpi_slice settings.tcl]

set core_height 292.000
