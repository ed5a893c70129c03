# ======================================================================
# layout_supply_open.tcl
# Slice settings whose rails never reach the straps
# ======================================================================

source [file join [file dirname [info script]] .. .. flow dpi_slice settings.tcl]

# Without the M2 to M5 vias, every rail and the supply pins of every
# standard cell on it are cut off from the M6 supply pins.
set core_connections {{M1 M2} 0
                      {M5 M6} 0}
