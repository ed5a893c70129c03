# ======================================================================
# route_settings.tcl
# Clock tree, routing, finish and ECO settings by stage
# ======================================================================

# ----------------------------------------------------------------------
# Corners and modes
# ----------------------------------------------------------------------

# Repairs see every mode, because the test modes time paths that the
# functional mode holds still, such as the scan chains and the MBIST
# paths into the SRAMs.
set setup_corner         SS
set hold_corner          FF
set timing_corners       {SS FF}
set timing_modes         {func mbist shift capture}

# ----------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------

set port_buffer          BUFx2_ASAP7_75t_L
set buffer_cell_pattern  {^(BUF|HB|INV)}

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

set clock_buffers        {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer    BUFx12_ASAP7_75t_L
set clock_wire_layer     M5
set clock_max_skew       30.0
set clock_sink_slew      50.0
set strap_net            VDD
set strap_layer          M5

# Limits on skew and sink slew are options of the layout tool beyond
# OpenROAD's, so its hook file turns them into options of the tree.
set clock_tree_limits    {}

# ----------------------------------------------------------------------
# Repair after the tree
# ----------------------------------------------------------------------

# The SRAM wrappers' test-mode multiplexer adds a cell to every read
# path, and the setup repair aims past it so that the read paths keep
# the slack they had without it. At 60 ps the slice signed off between
# 101.7 and 116.4 ps over three layouts (builds r17a to r17c), at 80 ps
# at 117.4 ps (build r17d).
set slew_margin          10
set cap_margin           10
set setup_margin         80.0

# Hold is repaired on global routes and finished in the ECO stage on
# extracted parasitics, each with the margin that covers its parasitics'
# error against sign-off's. The SRAM clock pins take a hold uncertainty
# of their own in place of the constraints' 8 ps, which covers their
# typical-only view. The specification derives all three.
set hold_margin          7.0
set macro_hold_margin    21.0

# The registers that capture input ports take a hold uncertainty of their
# own as well. The port budgets count from the register nearest the mean
# clock arrival, which the flow and sign-off pick each on its own
# extraction: on the slice of build r17b their picks differed by 8.7 ps,
# and an input path that the ECO stage left at 8 ps missed by 0.1 ps.
set port_hold_margin     17.0

# Setup repair may take SLVT cells onto critical paths and hold repair
# may take RVT buffers, but neither takes the other flavour.
set repair_dont_use      {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* *_ASAP7_75t_R}
set hold_dont_use        {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* *_ASAP7_75t_SL}

# Options of the hold repair beyond OpenROAD's come from the hook file.
set hold_repair_options  {}

# ----------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------

# The vertical layers keep a smaller cut, because gcells that straddle
# the edges of the macro columns went over a cut of 0.25. M5 carries the
# read data up the channels beside the slice's hi-lane columns, where one
# gcell edge went one track over a cut of 0.15. M6 crosses the pin edges
# of the slice's columns with the wires of the SRAM wrappers' test-mode
# fold, where single gcells went one track over a cut of 0.25.
#                        layer  capacity cut
set route_adjustments   {M2     0.25
                         M3     0.15
                         M4     0.25
                         M5     0.10
                         M6     0.15}
set route_least_wns     -20.0
set route_least_hold    -5.0

# ----------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------

set route_iterations     64

# ----------------------------------------------------------------------
# Finish
# ----------------------------------------------------------------------

set fill_cells           {DECAPx*_ASAP7_75t_* FILLER*_ASAP7_75t_*}

# ----------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------

set eco_hold_margin      8.0

# A level may ask the ECO stage's setup repair for a wider margin, and may
# free the test ports from case analysis in its electrical repair.
if {![info exists eco_setup_margin]} {
  set eco_setup_margin   10.0
}
if {![info exists eco_free_test_ports]} {
  set eco_free_test_ports 0
}

# ----------------------------------------------------------------------
# Layout tool hooks
# ----------------------------------------------------------------------

if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
  source $::env(LAYOUT_HOOKS)
}

# ----------------------------------------------------------------------
# Sessions of stages 4 to 6
# ----------------------------------------------------------------------

# The stages after placement time every corner in one session, so that
# repairs see setup at the slow corner and hold at both.
proc load_stage_corners {name} {
  global platform_dir threshold_flavours liberty_flavours macro_masters level layout_dir timing_corners

  define_corners {*}$timing_corners
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach flavour $threshold_flavours {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach master $macro_masters {
    read_lef $platform_dir/lef/$master.lef
  }
  if {$level eq "dpi_top"} {
    read_lef $::env(SLICE_VIEWS)/dpi_slice.lef
  }

  set lib_dir $platform_dir/lib/NLDM
  foreach corner $timing_corners {
    foreach flavour $threshold_flavours {
      set vt [dict get $liberty_flavours $flavour]
      foreach group {AO INVBUF OA SIMPLE} {
        read_liberty -corner $corner [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib.gz]] 0]
      }
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    foreach master $macro_masters {
      read_liberty -corner $corner $lib_dir/$master.lib
    }
    if {$level eq "dpi_top"} {
      read_liberty -corner $corner $::env(SLICE_VIEWS)/dpi_slice_[string tolower $corner].lib
    }
  }

  read_db $layout_dir/$name.odb
}

proc corner_libraries {corner} {
  global macro_masters
  set names {}
  foreach library [get_libs *] {
    set name [get_name $library]
    if {[string match *_${corner}_* $name] || [string match *_[string tolower $corner] $name] ||
        $name in $macro_masters} {
      lappend names $name
    }
  }
  return [lsort -unique $names]
}

# The scene that times a mode at a corner: the functional mode takes over
# the scenes of the corners, and each test mode has one of its own.
proc scene_name {mode corner} {
  return [expr {$mode eq "func" ? $corner : "${mode}_$corner"}]
}

# The scenes that time one corner, one for each mode.
proc corner_scenes {corner} {
  global timing_modes
  set scenes {}
  foreach mode $timing_modes {
    lappend scenes [scene_name $mode $corner]
  }
  return $scenes
}

# The functional constraints are read strictly, the test modes as they
# are, each into a mode of its own with a scene at every corner. Called
# once the tree is built, the port budgets follow its mean arrival.
proc read_timing_modes {} {
  global timing_modes timing_corners

  # The first mode named takes over the scenes of the corners.
  set_mode func

  set sdc_dir [file dirname $::env(LAYOUT_SDC)]
  foreach mode $timing_modes {
    if {$mode eq "func"} {
      continue
    }
    set_mode $mode
    foreach corner $timing_corners {
      set scene [scene_name $mode $corner]
      if {[sta::find_scene $scene] eq "NULL"} {
        define_scene $scene -mode $mode -liberty [corner_libraries $corner]
      }
    }
    read_sdc [file join $sdc_dir $mode.sdc]
  }

  set_mode func
  read_constraints $::env(LAYOUT_SDC)

  # The top's hold targets at the slice pins raise hold requirements only,
  # and only in the layout's own sessions.
  global hold_floor_sdc
  if {[info exists hold_floor_sdc] && $hold_floor_sdc ne ""} {
    set floor_file [file join $sdc_dir $hold_floor_sdc]
    if {![file exists $floor_file]} {
      stop_flow "the hold targets $floor_file are missing"
    }
    foreach mode $timing_modes {
      set_mode $mode
      read_sdc $floor_file
    }
    set_mode func
  }
}

# Hold at the SRAM inputs gets a margin of its own as a clock
# uncertainty of the session, because the SRAMs have a typical view only.
proc add_macro_hold_margin {margin} {
  global macro_masters
  set pins {}
  foreach inst [macro_instances] {
    if {[[$inst getMaster] getName] in $macro_masters} {
      lappend pins [get_pins [$inst getName]/clk]
    }
  }
  foreach mode [get_modes] {
    set_mode [get_name $mode]
    set_clock_uncertainty -hold $margin $pins
  }
  set_mode func
}

proc add_port_hold_margin {margin} {
  set ports {}
  foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ni {scan_en test_mode}} {
      lappend ports $port
    }
  }
  set pins {}
  foreach end [get_fanout -from $ports -endpoints_only -flat] {
    set name  [get_full_name $end]
    set split [string last / $name]
    if {$split > 0 && [string range $name [expr {$split + 1}] end] in {D ENA}} {
      lappend pins [get_pins [string map {[ \\[ ] \\]} [string range $name 0 [expr {$split - 1}]]]/CLK]
    }
  }
  puts "port hold margin at [llength $pins] registers"
  foreach mode [get_modes] {
    set_mode [get_name $mode]
    set_clock_uncertainty -hold $margin $pins
  }
  set_mode func
}

# Hold is repaired with RVT buffers and never at the cost of the worst
# setup slack, because a hold buffer on a shared branch had taken 22 ps
# from the slice's worst setup path.
proc repair_hold {margin} {
  global repair_dont_use hold_dont_use setup_margin setup_corner hold_repair_options
  set setup_floor [tcl::mathfunc::max $setup_margin [scene_slack $setup_corner max]]
  puts [format "hold repair to %.1f ps, keeping setup slack above %.1f ps" $margin $setup_floor]
  unset_dont_use $repair_dont_use
  set_dont_use $hold_dont_use
  repair_timing -hold -hold_margin $margin -setup_margin $setup_floor {*}$hold_repair_options
  unset_dont_use $hold_dont_use
  set_dont_use $repair_dont_use
}

proc scene_slack {scene side} {
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $side]]
}

proc scene_tns {scene} {
  return [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] max]]
}

# Parasitics extracted from the routes with the platform's rules, written
# as SPEF and read back for the session's timing
proc extract_routed {spef} {
  global platform_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
}

# Cells, utilization, slack of every scene and limit violations of a
# stage, with routed wire length once there are routes.
proc report_route_stage {stage} {
  global report_dir setup_corner hold_corner

  set counts {}
  set area  0.0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
      dict incr counts fill
      continue
    }
    dict incr counts [cell_kind $master]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set core      [[block] getCoreArea]
  set core_area [expr {[microns [expr {[$core xMax] - [$core xMin]}]] * [microns [expr {[$core yMax] - [$core yMin]}]]}]

  set report_file [file join $report_dir $stage.rpt]
  set channel [open $report_file w]
  puts $channel "Stage $stage of [[block] getName]"
  puts $channel ""
  puts $channel [format "%-12s %8s" kind cells]
  set cells 0
  foreach kind [lsort [dict keys $counts]] {
    puts $channel [format "%-12s %8d" $kind [dict get $counts $kind]]
    if {$kind ni {macro fill}} {
      incr cells [dict get $counts $kind]
    }
  }
  puts $channel [format "%-12s %8d  (without macros and fill)" cells $cells]
  puts $channel [format "%-12s %8.1f %%  (cells, taps and macros over the core)" \
    utilization [expr {100.0 * $area / $core_area}]]
  puts $channel ""
  puts $channel [format "%-16s %10s %12s %10s" scene setup_wns setup_tns hold_wns]
  foreach scene [get_scenes] {
    set name [get_name $scene]
    puts $channel [format "%-16s %10.1f %12.1f %10.1f" $name \
      [scene_slack $name max] [scene_tns $name] [scene_slack $name min]]
  }
  puts $channel ""
  puts $channel [format "%-24s %d" "slew violations" [sta::max_slew_violation_count]]
  puts $channel [format "%-24s %d" "load violations" [sta::max_capacitance_violation_count]]
  puts $channel [format "%-24s %d" "fanout violations" [sta::max_fanout_violation_count]]
  puts $channel ""
  close $channel

  tee -file $report_file -append [list report_clock_latency -scenes $setup_corner -digits 1]
  tee -file $report_file -append [list report_clock_skew -scenes $setup_corner -digits 1]
  tee -file $report_file -append [list report_clock_skew -hold -scenes $hold_corner -digits 1]
  foreach {side scene} [list max $setup_corner min $setup_corner min $hold_corner] {
    tee -file $report_file -append [list report_checks -path_delay $side -scene $scene \
      -group_path_count 5 -endpoint_path_count 1 -format end]
  }
  tee -file $report_file -append {report_wire_length -summary}
  puts "report $report_file"
}
