# ======================================================================
# pdn.tcl
# Slice power grid with supply pins on M6
# ======================================================================

source [file join [file dirname [info script]] .. common.tcl]

load_stage 2_1_floorplan
connect_supply_nets

# ----------------------------------------------------------------------
# Rails and straps over the core
# ----------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layers
foreach layer $rail_layers {
  add_pdn_stripe -grid core -layer $layer -width $rail_width -followpins
}
add_grid_straps core $core_straps
add_grid_connections core $core_connections

# ----------------------------------------------------------------------
# Straps over the macros
# ----------------------------------------------------------------------

# M5 straps cross the M4 supply pins of every macro and rise to the M6
# straps of the core grid. The grid's halo is kept inside the row halo,
# so that the core straps still reach the rails beside each macro.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters \
  -halo [lrepeat 4 $macro_grid_halo]
add_grid_straps macros $macro_straps
add_grid_connections macros $macro_connections

pdngen

check_supplies 1
save_stage 2_2_pdn
