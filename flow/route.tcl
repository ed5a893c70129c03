# ======================================================================
# route.tcl
# Global route, repair on routes and detailed route
# ======================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir route_settings.tcl]

load_stage_corners 4_2_cts_repair
set_parasitics
set ::clock_tree_built 1
read_timing_modes
add_macro_hold_margin $macro_hold_margin
add_port_hold_margin $port_hold_margin
set_layer_limits
set_dont_use $repair_dont_use

# ----------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------

foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set congestion_file [file join $report_dir 5_1_grt_congestion.rpt]
global_route -allow_congestion -congestion_report_file $congestion_file

# ----------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------

# Legalizes what a repair inserted or resized and ends the incremental
# route that the repair ran on.
proc end_repair_route {} {
  detailed_placement
  check_placement -verbose
  global_connect
  global_route -end_incremental
}

# Routes the repaired placement afresh, keeping the router's log for the
# overflow, and times it on the new routes.
proc route_afresh {} {
  global congestion_file route_log
  tee -variable route_log [list global_route -allow_congestion -verbose -congestion_report_file $congestion_file]
  estimate_parasitics -global_routing
}

estimate_parasitics -global_routing
global_route -start_incremental

repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin

repair_hold $hold_margin
end_repair_route

# ----------------------------------------------------------------------
# Judgement before detailed route
# ----------------------------------------------------------------------

# The repaired placement is routed afresh for the guides and judged on
# that route. Detailed routing starts only without overflow and with
# setup and hold near closure, because it can repair neither.
route_afresh

# The fresh route moves the wires that the hold repair was timed on. On
# the top, where the slice pins' hold targets sit near the SRAM inputs, it
# left one path 15 ps under the repair's margin, so hold beyond the gate
# below is repaired once more on the fresh route.
if {[tcl::mathfunc::min [scene_slack $setup_corner min] [scene_slack $hold_corner min]] < $route_least_hold} {
  global_route -start_incremental
  repair_hold $hold_margin
  end_repair_route
  route_afresh
}
save_stage 5_1_grt
report_route_stage 5_1_grt

if {![regexp {\nTotal\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $route_log -> overflow]} {
  stop_flow "global route printed no congestion total"
}
set setup_wns [scene_slack $setup_corner max]
set hold_wns  [tcl::mathfunc::min [scene_slack $setup_corner min] [scene_slack $hold_corner min]]
puts [format "global route: overflow %d, setup WNS %.1f ps, hold WNS %.1f ps" $overflow $setup_wns $hold_wns]
if {$overflow > 0} {
  stop_flow "global route leaves an overflow of $overflow, see $congestion_file"
}
if {$setup_wns < $route_least_wns || $hold_wns < $route_least_hold} {
  stop_flow "timing on global routes is too far from closure for detailed routing"
}

# ----------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------

set drc_file [file join $report_dir 5_2_route_drc.rpt]
detailed_route -output_drc $drc_file -droute_end_iter $route_iterations -verbose 1

puts "detailed route: [drt::detailed_route_num_drvs] violations"

# The database is written before extraction, which drops the router's
# patches.
save_stage 5_2_route

check_antennas -report_file [file join $report_dir 5_2_route_antenna.rpt]
extract_routed $layout_dir/5_2_route.spef
report_route_stage 5_2_route
