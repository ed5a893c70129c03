# ======================================================================
# hold_margins.tcl
# Hold slack by endpoint under one parasitics source
# ======================================================================

set scope      $::env(REPORT_SCOPE)
set source     $::env(REPORT_SOURCE)
set modes      $::env(REPORT_MODES)
set corner     $::env(REPORT_CORNER)
set layout_dir $::env(REPORT_LAYOUT)
set sdc_dir    $::env(REPORT_SDC_DIR)
set output_dir $::env(REPORT_OUTPUT)

set label      "hold margins $scope $source $corner"
set start_time [clock seconds]

proc report_failure {message} {
  global label
  puts "FAIL  $label: $message"
  exit 2
}

source [file join [file dirname [info script]] timing_scope.tcl]

if {$scope ni {slice top}} {
  report_failure "scope must be slice or top"
}
set level [dict get {slice dpi_slice top dpi_top} $scope]

# Each source times the stage database that the flow timed it on.
set stages {placement 4_2_cts_repair global_route 5_1_grt global_reroute 5_1_grt extracted 6_final signoff 6_final}
if {![dict exists $stages $source]} {
  report_failure "source must be one of [dict keys $stages]"
}
set stage [dict get $stages $source]

set_thread_count $::env(REPORT_THREADS)
file mkdir $output_dir

# ----------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------

# Layers, wire values and route adjustments come from the layout flow's
# own settings, so that the estimates are those its repairs saw.
set flow_dir [file join [file dirname [file normalize [info script]]] .. flow]
source [file join $flow_dir $level settings.tcl]
source [file join $flow_dir route_settings.tcl]

# ----------------------------------------------------------------------
# Kit and database
# ----------------------------------------------------------------------

set platform_dir $::env(PLATFORM_DIR)
set database     [file join $layout_dir $stage.odb]
set inputs       [list $database]
foreach mode $modes {
  lappend inputs [file join $sdc_dir $mode.sdc]
}
if {$scope eq "top"} {
  set views $::env(REPORT_SLICE_VIEWS)
  lappend inputs [file join $views dpi_slice.lef] [file join $views dpi_slice_[string tolower $corner].lib]
}
if {$source in {extracted signoff}} {
  set spef $::env(REPORT_SPEF)
  lappend inputs $spef
}
foreach input $inputs {
  if {![file readable $input]} {
    report_failure "missing input $input"
  }
}

define_corners $corner
read_kit $platform_dir $corner $macro_masters
if {$scope eq "top"} {
  read_lef [file join $views dpi_slice.lef]
  read_liberty [file join $views dpi_slice_[string tolower $corner].lib]
}
read_db $database
set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

# The first mode takes over the scene of the corner, and every other
# gets a scene of its own at that corner, as in the layout flow.
set libraries {}
foreach library [get_libs *] {
  lappend libraries [get_name $library]
}
set scenes {}
foreach mode $modes {
  set_mode $mode
  if {[llength $scenes] == 0} {
    dict set scenes $mode $corner
  } else {
    define_scene ${mode}_$corner -mode $mode -liberty $libraries
    dict set scenes $mode ${mode}_$corner
  }
}

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------

source $platform_dir/setRC.tcl
foreach {layer resistance} $extra_layer_rc {
  set_layer_rc -layer $layer -resistance $resistance
}
set_routing_layers -signal $signal_layers -clock $clock_layers

# Placement estimates take the clock wires on the tree's layer, as the
# repair after the tree did.
if {$source eq "placement"} {
  set_wire_rc -clock -layer $clock_wire_layer
}

# The route stage saves its last global route as guides, and the estimate
# on them gives the stage's own report. A database without guides, or the
# re-route source, is routed again here with the flow's capacity cuts,
# which does not give exactly the same routes.
set guided_nets 0
foreach net [$block getNets] {
  if {[llength [$net getGuides]] > 0} {
    incr guided_nets
  }
}
set routing "none"
if {$source eq "global_reroute" || ($source eq "global_route" && $guided_nets == 0)} {
  foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -allow_congestion
  set routing "routed again"
} elseif {$source eq "global_route"} {
  set routing "guides of $guided_nets nets"
}

proc load_parasitics {} {
  global source spef
  switch -- $source {
    placement      { estimate_parasitics -placement }
    global_route   -
    global_reroute { estimate_parasitics -global_routing }
    default        { read_spef $spef }
  }
}

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------

# The port budgets find their reference pins on the clock tree timed
# with these parasitics, which are loaded once more behind the SDC so
# that the loads it sets are timed too.
load_parasitics
foreach mode $modes {
  set_mode $mode
  read_scope_constraints [file join $sdc_dir $mode.sdc]
}
set_mode [lindex $modes 0]
load_parasitics

# ----------------------------------------------------------------------
# Endpoint classes
# ----------------------------------------------------------------------

set register_pattern {^(SDF|DFF|DHL|DLL|ICG|ASYNC)}

# SRAM inputs come first, then scan inputs (SI, SE, lockup latches and
# the slice's scan pins), then slice pins and ports. A register pin that
# an input port reaches first on its worst path counts as a port.
proc endpoint_class {name start} {
  global block macro_masters register_pattern
  set split [string last / $name]
  if {$split < 0} {
    return port
  }
  set inst [$block findInst [string range $name 0 [expr {$split - 1}]]]
  set pin  [string range $name [expr {$split + 1}] end]
  if {$inst eq "NULL"} {
    report_failure "endpoint $name is on no instance"
  }
  set master [[$inst getMaster] getName]
  if {$master in $macro_masters} {
    return sram
  }
  if {$master eq "dpi_slice"} {
    if {[regexp {^(scan_in|scan_en|test_mode)} $pin]} {
      return scan
    }
    return slice
  }
  if {[regexp $register_pattern $master] &&
      ($pin in {SI SE} || [string match scan_lockup* [$inst getName]])} {
    return scan
  }
  if {[string first / $start] < 0} {
    return port
  }
  return functional
}

# ----------------------------------------------------------------------
# Hold slack by endpoint
# ----------------------------------------------------------------------

# The worst hold path of each endpoint is taken in each mode. An endpoint
# that several clocks capture keeps its least slack.
proc worst_paths {scene args} {
  set slacks {}
  set starts {}
  foreach path_end [find_timing_paths -path_delay min -scenes $scene \
                      -group_path_count 10000000 -endpoint_path_count 1 {*}$args] {
    set name  [get_full_name [get_property $path_end endpoint]]
    set slack [get_property $path_end slack]
    if {![dict exists $slacks $name] || $slack < [dict get $slacks $name]} {
      dict set slacks $name $slack
      dict set starts $name [get_full_name [get_property $path_end startpoint]]
    }
  }
  return [list $slacks $starts]
}

# Paths launched by the SRAMs are kept apart too, because their clock to
# output delay comes from the typical view alone.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $macro_masters} {
    lappend sram_clocks [get_pins [$inst getName]/clk]
  }
}

foreach mode $modes {
  lassign [worst_paths [dict get $scenes $mode]] slacks starts
  if {[dict size $slacks] == 0} {
    report_failure "no hold endpoint in mode $mode"
  }
  set launched {}
  if {[llength $sram_clocks] > 0} {
    lassign [worst_paths [dict get $scenes $mode] -from $sram_clocks] launched
  }

  set output_file [file join $output_dir ${scope}_${source}_$mode.txt]
  set channel [open $output_file w]
  puts $channel "# Generated by scripts/hold_margins.tcl: hold slack of $scope at $corner, mode $mode, $source parasitics"
  puts $channel "session\t$scope\t$source\t$mode\t$corner\t$stage\t$routing"
  dict for {name slack} $slacks {
    set start [dict get $starts $name]
    puts $channel [format "endpoint\t%s\t%.3f\t%s\t%s" $name $slack [endpoint_class $name $start] $start]
  }
  dict for {name slack} $launched {
    puts $channel [format "launch\t%s\t%.3f" $name $slack]
  }
  puts $channel "end\t[dict size $slacks]\t[dict size $launched]"
  close $channel
  puts [format "records %s: %d endpoints, hold WNS %.2f ps" $output_file [dict size $slacks] \
    [tcl::mathfunc::min {*}[dict values $slacks]]]
}

puts "$label complete in [expr {[clock seconds] - $start_time}] s"
exit 0
