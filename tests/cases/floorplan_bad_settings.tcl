# ======================================================================
# floorplan_bad_settings.tcl
# Slice routing layers above the locked limit
# ======================================================================

set signal_layers M2-M7
