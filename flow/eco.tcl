# ======================================================================
# eco.tcl
# Timing repair on the routed slice with incremental routing
# ======================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir route_settings.tcl]

load_stage_corners 5_2_route
set_parasitics
set ::clock_tree_built 1
read_timing_modes
add_macro_hold_margin $macro_hold_margin
add_port_hold_margin $port_hold_margin
set_layer_limits
set_dont_use $repair_dont_use

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------

# Sign-off's parasitics of an earlier run on the same routes are taken
# where they are given (ECO_PARASITICS, one SPEF for each corner in
# order), because they are the parasitics that sign-off times. A file
# read for one corner annotates one scene, so it is read for the scene of
# every mode at that corner. Read for the functional scene alone, it left
# the test modes' scenes without wires: on the routed slice of run r17
# their hold at FF read -31.6 ps, against +8.3 ps with every scene read.
if {[info exists ::env(ECO_PARASITICS)] && $::env(ECO_PARASITICS) ne ""} {
  foreach corner $timing_corners spef $::env(ECO_PARASITICS) {
    foreach scene [corner_scenes $corner] {
      read_spef -corner $scene $spef
    }
  }
} else {
  extract_routed [file join $layout_dir 5_2_route.spef]
}
report_route_stage 5_3_eco_before

set setup_wns [scene_slack $setup_corner max]
set hold_wns  [tcl::mathfunc::min [scene_slack $setup_corner min] [scene_slack $hold_corner min]]
set violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] +
                      [sta::max_fanout_violation_count]}]
puts [format "routed: setup WNS %.1f ps, hold WNS %.1f ps, %d limit violations" $setup_wns $hold_wns $violations]

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

# The pins of every signal net are noted before the repair, so that only
# the nets that it changes lose their wires and are routed again.
proc net_pins {} {
  set pins {}
  foreach net [[block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set box  [$inst getBBox]
      lappend names [list [$inst getName] [[$iterm getMTerm] getName] [$box xMin] [$box yMin]]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# Sign-off's extraction read hold a few ps below this one, so the repair
# starts wherever slack is under the margins, not only where it fails.
if {$setup_wns < $eco_setup_margin || $hold_wns < $eco_hold_margin || $violations > 0} {
  set masters_before {}
  foreach inst [[block] getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
  }
  set pins_before [net_pins]
  global_route -start_incremental

  if {$eco_free_test_ports} {
    set test_ports [get_ports {scan_en test_mode}]
    set_mode func
    unset_case_analysis $test_ports
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
    set_case_analysis 0 $test_ports
  } else {
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  }
  repair_timing -setup -setup_margin $eco_setup_margin

  repair_hold $eco_hold_margin

  # Cells that the repair left alone are locked, so that legalization
  # moves only the new and resized ones.
  set locked {}
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters_before $name] &&
        [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  check_placement -verbose
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect

  set changed 0
  dict for {name pins} [net_pins] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
      set wire [[[block] findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr changed
    }
  }
  puts "nets routed again: $changed"
  global_route -end_incremental

  set drc_file [file join $report_dir 5_3_eco_drc.rpt]
  detailed_route -output_drc $drc_file -droute_end_iter $route_iterations -verbose 1
  puts "detailed route: [drt::detailed_route_num_drvs] violations"
}

# ----------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------

# The database is written before extraction, which drops the router's
# patches.
save_stage 5_3_eco
extract_routed [file join $layout_dir 5_3_eco.spef]
report_route_stage 5_3_eco
