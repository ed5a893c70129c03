# ======================================================================
# clock_tree.tcl
# Clock tree and timing repair after the tree
# ======================================================================

source [file join [file dirname [info script]] common.tcl]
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

# Every port that switches must meet a buffer or an inverter. Inputs go
# straight to their registers or gates and the scan outputs leave their
# test_mode gates, so each such port gets a buffer here.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

foreach bterm [[block] getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports || $net eq "NULL"} {
    continue
  }
  set meets_logic 0
  foreach iterm [$net getITerms] {
    if {![regexp $buffer_cell_pattern [[[$iterm getInst] getMaster] getName]]} {
      set meets_logic 1
    }
  }
  if {$meets_logic} {
    insert_buffer -net [get_nets [$net getName]] -buffer_cell $port_buffer \
      -buffer_name port_buffer -net_name port_net
    puts "port buffer on [$bterm getName]"
  }
}

# Setup repair on global routes took some of these buffers out again.
keep_port_nets $clock_ports

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

# The SRAM clock pins stay on the clock as sinks. The tree builder gives
# each macro a leaf of its own at the registers' latency, whereas macros
# hung on the nearest register leaves after the tree shared far leaves
# and skewed the tree by 630 ps.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer {*}$clock_tree_limits

# ----------------------------------------------------------------------
# Clock buffers beside the straps
# ----------------------------------------------------------------------

# A clock buffer draws about 30 times the current of a register. Where
# the tree put one at a row end beside a macro, 3.5 um from the nearest
# strap, the rails alone dropped 3.5 mV, so every clock buffer is moved
# onto the nearest vertical supply strap over the rows.
set macro_boxes {}
foreach inst [macro_instances] {
  set box [$inst getBBox]
  lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set straps {}
foreach swire [[[block] findNet $strap_net] getSWires] {
  foreach wire [$swire getWires] {
    if {[$wire isVia] || [[$wire getTechLayer] getName] ne $strap_layer} {
      continue
    }
    set x [expr {([$wire xMin] + [$wire xMax]) / 2}]
    set over_macro 0
    foreach box $macro_boxes {
      lassign $box x1 y1 x2 y2
      if {$x > $x1 && $x < $x2 && [$wire yMin] < $y2 && [$wire yMax] > $y1} {
        set over_macro 1
      }
    }
    if {!$over_macro} {
      lappend straps [list $x [$wire yMin] [$wire yMax]]
    }
  }
}

# A strap feeds a row only where it crosses the row's rails, so it must
# lie within the row that holds the buffer.
set rows {}
foreach row [[block] getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax]]
}

set core_x     [[[block] getCoreArea] xMin]
set site_width [[[lindex [[block] getRows] 0] getSite] getWidth]
set moved {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getName] ni $clock_buffers} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    continue
  }
  set box    [$inst getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  set half   [expr {([$box xMax] - [$box xMin]) / 2}]
  set best {}
  foreach row $rows {
    lassign $row row_x1 row_y row_x2
    if {$row_y != [$box yMin] || $centre < $row_x1 || $centre > $row_x2} {
      continue
    }
    foreach strap $straps {
      lassign $strap x y1 y2
      if {[$box yMin] >= $y1 && [$box yMax] <= $y2 && $x - $half >= $row_x1 && $x + $half <= $row_x2 &&
          ($best eq {} || abs($x - $centre) < abs($best - $centre))} {
        set best $x
      }
    }
  }
  if {$best ne {}} {
    set x [expr {$best - ([$box xMax] - [$box xMin]) / 2}]
    set x [expr {$core_x + round(double($x - $core_x) / $site_width) * $site_width}]
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus FIRM
    lappend moved $inst
  }
}
puts "clock buffers moved onto straps: [llength $moved]"

# The clock buffers stay where they are while the other cells make room.
detailed_placement
foreach inst $moved {
  $inst setPlacementStatus PLACED
}

source [file join $flow_dir scan_reorder.tcl]
save_stage 4_1_cts

# ----------------------------------------------------------------------
# Repair after the tree
# ----------------------------------------------------------------------

# The constraints are read again with the tree in place, so that the port
# budgets count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_timing_modes
add_macro_hold_margin $macro_hold_margin
add_port_hold_margin $port_hold_margin
estimate_parasitics -placement
report_route_stage 4_1_cts

# Setup repair can leave rebuffered bus nets over their slew limit, so
# the limits are repaired again after it. Hold waits for global routes,
# because placement estimates read hold far worse than the routes give.
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

detailed_placement
check_placement -verbose

global_connect
check_supplies 0
estimate_parasitics -placement
save_stage 4_2_cts_repair
report_route_stage 4_2_cts_repair
