# ======================================================================
# pdn.tcl
# Top power grid from M1 to M9 joining the slices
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
# Slices
# ----------------------------------------------------------------------

# Each slice brings its supply out as M6 straps, which the M7 straps of
# the core grid cross and join.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells $slice_master
add_grid_connections slices $slice_connections

# ----------------------------------------------------------------------
# Context and action macros
# ----------------------------------------------------------------------

define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters \
  -halo [lrepeat 4 $macro_grid_halo]
add_grid_straps macros $macro_straps
add_grid_connections macros $macro_connections

pdngen

check_supplies 1
save_stage 2_2_pdn
