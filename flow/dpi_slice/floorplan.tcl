# ======================================================================
# floorplan.tcl
# Slice outline, macro columns, taps and pins
# ======================================================================

source [file join [file dirname [info script]] .. common.tcl]

read_kit SS
read_verilog $::env(LAYOUT_NETLIST)
link_design $design_name
set_parasitics
read_constraints $::env(LAYOUT_SDC)

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------

# The core is the one frozen with the RTL, because the die area goals
# hold both outlines. It is not derived again from the netlist, since
# every added cell would then grow the slice and with it the top.
set db           [ord::get_db]
set tap          [$db findMaster $tap_master]
set row_height   [microns [$tap getHeight]]

set macro_area   0.0
set cell_area    0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set area   [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

puts "Outline"
puts [format "  %-34s %10.1f um2" "macros" $macro_area]
puts [format "  %-34s %10.1f um2" "cells at synthesis" $cell_area]
puts [format "  %-34s %10.3f x %.3f um" "core, fixed" $core_width $core_height]
puts [format "  %-34s %10.1f %%" "utilization at synthesis" \
  [expr {100.0 * ($macro_area + $cell_area) / ($core_width * $core_height)}]]

# ----------------------------------------------------------------------
# Macro columns
# ----------------------------------------------------------------------

set macros       [macro_instances]
set macro_master [[lindex $macros 0] getMaster]
set macro_width  [microns [$macro_master getWidth]]
set macro_height [microns [$macro_master getHeight]]

# Macro rows sit on the M4 track pitch, so that the pins of every macro
# meet a track, and the gap is rounded to that pitch.
set site         [[lindex [$db getLibs] 0] findSite $site_name]
set site_width   [microns [$site getWidth]]
set track_pitch  [microns [[[$db getTech] findLayer M4] getPitch]]
set column_step  [expr {$track_pitch * round(($macro_height + $macro_gap) / $track_pitch)}]
set column_height [expr {2 * $column_step + $macro_height}]
# One spare site between back-to-back columns, because a gap of less
# than 0.072 um breaks the M4 spacing of the macros' wide supply pins.
set column_pitch [expr {$site_width * (ceil($macro_width / $site_width) + 1)}]

set least_width  [expr {6 * $column_pitch + 3 * $channel_min_width + $port_strip_width}]
set least_height [expr {$column_height + 2 * $macro_halo}]
set row_step     [expr {8 * $row_height}]
if {$core_width < $least_width || $core_height < $least_height} {
  stop_flow [format "the core (%.3f x %.3f um) does not hold the macro columns (%.3f x %.3f um)" \
    $core_width $core_height $least_width $least_height]
}
if {abs($core_width / $site_width - round($core_width / $site_width)) > 1e-6 ||
    abs($core_height / $row_step - round($core_height / $row_step)) > 1e-6} {
  stop_flow "the core is off the site and row grid"
}
set channel_width [expr {$site_width * floor(($core_width - 6 * $column_pitch - $port_strip_width) / 3.0 / $site_width)}]

puts [format "  %-34s %10.3f um" "logic channel" $channel_width]
puts [format "  %-34s %10.3f um" "port strip" [expr {$core_width - 6 * $column_pitch - 3 * $channel_width}]]

# The margin keeps the rails and straps at the core's edge inside the die.
set die_width  [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] \
  [expr {$core_margin + $core_height}]] -site $site_name
source $platform_dir/openRoad/make_tracks.tcl

# Columns from west to east. Each channel has a mirrored column on its
# west side and an upright one on its east side, so all pins face it.
set column_x {}
set x $core_margin
foreach step [list [expr {$column_pitch + $channel_width}] $column_pitch \
                   [expr {$column_pitch + $channel_width}] $column_pitch \
                   [expr {$column_pitch + $channel_width}] 0] {
  lappend column_x $x
  set x [expr {$x + $step}]
}
set column_orientation {MY R0 MY R0 MY R0}
set column_bottom [expr {$track_pitch * round(($core_margin + ($core_height - $column_height) / 2.0) / $track_pitch)}]

# Macros that a placement file puts by hand keep its place.
if {[info exists ::env(LAYOUT_MACRO_PLACEMENT)] && $::env(LAYOUT_MACRO_PLACEMENT) ne ""} {
  puts "macro placement file $::env(LAYOUT_MACRO_PLACEMENT)"
  source $::env(LAYOUT_MACRO_PLACEMENT)
}

# The west channel gathers lo lanes 0 to 5, the east channel hi lanes 0
# to 5, and the centre channel lanes 6 and 7 with both vector macros,
# which face each other in the middle row.
foreach inst $macros {
  set name [$inst getName]
  if {[$inst isPlaced]} {
    continue
  }
  if {[regexp {u_vec_(lo|hi)[./]u_ram$} $name -> half]} {
    set lane vector
  } elseif {![regexp {u_lane([0-7])_(lo|hi)[./]u_ram$} $name -> lane half]} {
    stop_flow "macro $name has no place in the column plan"
  }

  if {$lane eq "vector" || $lane >= 6} {
    set column [expr {$half eq "lo" ? 2 : 3}]
    set row    [expr {$lane eq "vector" ? 1 : ($lane == 6 ? 0 : 2)}]
  } elseif {$half eq "lo"} {
    set column [expr {$lane < 3 ? 0 : 1}]
    set row    [expr {$lane % 3}]
  } else {
    set column [expr {$lane < 3 ? 5 : 4}]
    set row    [expr {$lane % 3}]
  }

  set x [lindex $column_x $column]
  set y [expr {$column_bottom + $row * $column_step}]
  set orientation [lindex $column_orientation $column]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  puts [format "  %-24s column %d row %d  %8.3f %8.3f  %s" $name $column $row $x $y $orientation]
}

check_macros $macro_orientations

# ----------------------------------------------------------------------
# Keep-outs, short rows and taps
# ----------------------------------------------------------------------

add_macro_halos $macro_halo
cut_rows -endcap_master $tap_master -halo_width_x $macro_halo -halo_width_y $macro_halo
block_short_rows $tap_row_min_width
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $tap_row_min_width

# ----------------------------------------------------------------------
# Pins on the spine edge
# ----------------------------------------------------------------------

set pin_bits [read_pin_order [file join $flow_dir $pin_order_file]]
check_pin_order $pin_bits
place_edge_pins $pin_bits right $pin_layers $pin_edge_margin $core_straps

set_layer_limits
save_stage 2_1_floorplan
