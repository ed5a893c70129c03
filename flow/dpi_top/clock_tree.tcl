# ======================================================================
# clock_tree.tcl
# Top clock trees and timing repair after them
# ======================================================================

source [file join [file dirname [info script]] .. common.tcl]
source [file join $flow_dir route_settings.tcl]

load_stage_corners 3_4_place
set_parasitics
set_wire_rc -clock -layer $clock_wire_layer
set_mode func
read_constraints $::env(LAYOUT_SDC)
set_layer_limits
set_dont_use $repair_dont_use

# ----------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------

set clock_ports {}
set port_clocks {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
    dict set port_clocks [get_full_name $source] [get_name $clock]
  }
}

# Every port that switches gets a buffer, which later repairs keep. Ports
# held by case analysis are left out by buffer_ports, so each of these
# whose net meets anything but a buffer or an inverter gets one of its
# own, as do the slice outputs that the top wires straight to scan_out.
buffer_ports -inputs -outputs -buffer_cell $port_buffer

set port_buffers 0
foreach bterm [[block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} {
    continue
  }
  set unbuffered 0
  foreach iterm [$net getITerms] {
    if {![regexp $buffer_cell_pattern [[[$iterm getInst] getMaster] getName]]} {
      set unbuffered 1
    }
  }
  if {$unbuffered} {
    insert_buffer -net [get_nets [$net getName]] -buffer_cell $port_buffer \
      -buffer_name port_buffer -net_name port_net
    incr port_buffers
  }
}
puts "port buffers beside those of buffer_ports: $port_buffers"

# Setup repair rebuilt the AND gates behind some scan inputs and took
# their buffers out, so the nets between ports and buffers are kept as
# they are. The buffers themselves may still be sized.
keep_port_nets $clock_ports

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

# Every mode is loaded before the tree is built, so that the builder sees
# the shift and capture paths between clk and hclk.
read_timing_modes

# ----------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------

# The tree builder would give the context and action macros a macro tree
# of their own, clocked well ahead of the registers around them. Their
# clock pins leave the clock here and are fed from the register tree
# once it stands.
set sram_pins {}
foreach inst [macro_instances] {
  if {[[$inst getMaster] getName] ni $macro_masters} {
    continue
  }
  set iterm [$inst findITerm clk]
  set net   [$iterm getNet]
  if {$net eq "NULL"} {
    stop_flow "[$inst getName] has no clock"
  }
  lappend sram_pins [list $iterm [$net getName]]
  $iterm disconnect
}
puts "SRAM clock pins taken off the tree: [llength $sram_pins]"

# ----------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------

# clk, hclk and tck get a tree each. The slices are sinks whose views
# carry their own insertion delay, which the builder balances against
# the top's registers.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer {*}$clock_tree_limits

# A clock with very few registers can be left without a tree, so any
# register still on a clock port gets a buffer between them.
foreach port $clock_ports {
  set net [[block] findNet $port]
  foreach iterm [$net getITerms] {
    if {![regexp $buffer_cell_pattern [[[$iterm getInst] getMaster] getName]]} {
      insert_buffer -net [get_nets $port] -buffer_cell $clock_root_buffer \
        -buffer_name ${port}_root -net_name ${port}_root_net
      puts "clock $port had no tree, a root buffer was added"
      break
    }
  }
}

# ----------------------------------------------------------------------
# Scan clocks in step
# ----------------------------------------------------------------------

# clk must reach the slices' inner registers, so its tree is far deeper
# than that of hclk. The tester drives both with one waveform in shift
# and capture, so buffers are added at the root of hclk until its
# registers' mean arrival meets that of clk at the slow corner.
set ::clock_tree_built 1
estimate_parasitics -placement

set reference_clock [lindex $scan_clocks 0]
set reference_mean  [mean_clock_arrival $reference_clock $setup_corner]
set delay_buffer    [lindex $clock_buffers 0]
foreach clock [lrange $scan_clocks 1 end] {
  set port  [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
  set gap   [expr {$reference_mean - [mean_clock_arrival $clock $setup_corner]}]
  set step  0.0
  set added 0
  while {$gap > $step / 2 && $added < 64} {
    insert_buffer -net [get_nets $port] -buffer_cell $delay_buffer \
      -buffer_name ${clock}_delay -net_name ${clock}_delay_net
    estimate_parasitics -placement
    set next_gap [expr {$reference_mean - [mean_clock_arrival $clock $setup_corner]}]
    set step     [expr {$gap - $next_gap}]
    set gap      $next_gap
    incr added
  }
  puts [format "clock %s: %d delay buffers at its root, mean arrival %.1f ps from that of %s" \
    $clock $added [expr {-$gap}] $reference_clock]
}

# ----------------------------------------------------------------------
# SRAM clock pins back on the tree
# ----------------------------------------------------------------------

# The nets that feed a clock leaf through buffers alone, from the leaf's
# own input up to the macro's old clock net.
proc tree_branch {net root} {
  set branch {}
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [output_iterm $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return {}
    }
    set net [[[$driver getInst] findITerm A] getNet]
    lappend branch $net
    if {[$net getName] eq $root} {
      return $branch
    }
  }
  return {}
}

proc scene_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene $pin}
  if {![regexp {\(\S+ \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    stop_flow "no rising clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}

proc update_routes {} {
  global_route -end_incremental
  estimate_parasitics -global_routing
}

set register_leaves {}
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(ICG|BUF|HB|INV)} [$master getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" && $net ne "NULL" && [output_iterm $net] ne ""} {
      lappend register_leaves [$net getName]
    }
  }
}

# Each macro gets a buffer of its own beside a driver in the branch of
# the nearest register leaf. The branch level is the one at which the
# macro's clock arrives nearest the registers' mean, because the action
# macros at the north end of the spine stand over 100 um from any
# register and a leaf there would clock them late.
#
# The arrivals are judged on a trial global route. A placement estimate
# prices the buffer's long wire to such a macro at the signal wire
# values, whatever the clock wire layer, and gave it two and a half times
# the delay it has once routed on M7. Judged that way, the macros were
# clocked over 100 ps ahead of the registers after routing.
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion

set sram_buffer [lindex $clock_buffers 0]
foreach entry $sram_pins {
  lassign $entry iterm root
  set inst  [$iterm getInst]
  set pin   [get_pins [$inst getName]/clk]
  set box   [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

  set branch {}
  set nearest 0
  foreach name [lsort -unique $register_leaves] {
    set net [[block] findNet $name]
    set driver_box [[[output_iterm $net] getInst] getBBox]
    set distance [expr {abs([$driver_box xMin] - $pin_x) + abs([$driver_box yMin] - $pin_y)}]
    set candidate [tree_branch $net $root]
    if {[llength $candidate] > 0 && ($branch eq {} || $distance < $nearest)} {
      set branch  $candidate
      set nearest $distance
    }
  }
  if {$branch eq {}} {
    stop_flow "no register leaf of $root for [$inst getName]"
  }

  global_route -start_incremental
  $iterm connect [lindex $branch 0]
  set buffer [[block] findInst [get_full_name [insert_buffer -buffer_cell $sram_buffer -load_pins $pin \
    -buffer_name sram_clock_buffer -net_name sram_clock_net]]]
  set input [$buffer findITerm A]
  update_routes
  if {![dict exists $port_clocks $root]} {
    stop_flow "[$inst getName] is clocked from $root, which is no clock port"
  }
  set target [mean_clock_arrival [dict get $port_clocks $root] $setup_corner]

  set best_net   ""
  set best_error 0.0
  foreach net $branch {
    if {[output_iterm $net] eq ""} {
      break
    }
    set driver_box [[[output_iterm $net] getInst] getBBox]
    global_route -start_incremental
    $buffer setLocation [$driver_box xMin] [$driver_box yMin]
    $input disconnect
    $input connect $net
    update_routes
    set error [expr {[scene_arrival $pin $setup_corner] - $target}]
    if {$best_net eq "" || abs($error) < abs($best_error)} {
      set best_net   $net
      set best_error $error
    }
    if {$error < 0} {
      break
    }
  }
  set driver_box [[[output_iterm $best_net] getInst] getBBox]
  global_route -start_incremental
  $buffer setLocation [$driver_box xMin] [$driver_box yMin]
  $input disconnect
  $input connect $best_net
  update_routes
  puts [format "SRAM clock %s/clk fed from %s, %+.1f ps from the registers' mean on global routes" \
    [$inst getName] [$best_net getName] $best_error]
}

# The trial routes are dropped before the database is saved, and the
# routing stage routes every net afresh.
foreach net [[block] getNets] {
  $net clearGuides
}
estimate_parasitics -placement

detailed_placement
check_placement -verbose
source [file join $flow_dir scan_reorder.tcl]
save_stage 4_1_cts

# ----------------------------------------------------------------------
# Repair after the tree
# ----------------------------------------------------------------------

# The constraints are read again with the tree in place, so that the port
# budgets count from the registers' mean clock arrival.
read_timing_modes
add_macro_hold_margin $macro_hold_margin
add_port_hold_margin $port_hold_margin
estimate_parasitics -placement
report_route_stage 4_1_cts

# Scan enable is held by case analysis in most modes, so its tree is
# repaired with the case ports included.
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -case_ports
repair_timing -setup -setup_margin $setup_margin
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -case_ports

detailed_placement
check_placement -verbose

global_connect
check_supplies 0
estimate_parasitics -placement
save_stage 4_2_cts_repair
report_route_stage 4_2_cts_repair

# ----------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------

set scan_buffers 0
set scan_fanout  0
set pending [list [[block] findNet scan_en]]
while {[llength $pending] > 0} {
  set net     [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set loads   0
  foreach iterm [$net getITerms] {
    incr loads [$iterm isInputSignal]
  }
  set scan_fanout [expr {max($scan_fanout, $loads)}]
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![regexp $buffer_cell_pattern [$master getName]] || ![$iterm isInputSignal]} {
      continue
    }
    incr scan_buffers
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
}
puts "scan_en tree: $scan_buffers buffers, largest fanout $scan_fanout"
