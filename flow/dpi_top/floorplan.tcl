# ======================================================================
# floorplan.tcl
# Top outline, slices around the spine, macros and pins
# ======================================================================

source [file join [file dirname [info script]] .. common.tcl]

read_kit SS
read_verilog $::env(LAYOUT_NETLIST)
link_design $design_name
set_parasitics
read_constraints $::env(LAYOUT_SDC)

# ----------------------------------------------------------------------
# Slice view against the pin order
# ----------------------------------------------------------------------

set db     [ord::get_db]
set slice  [$db findMaster $slice_master]
set placed {}
foreach mterm [$slice getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$mterm getBBox]
  lappend placed [list [$mterm getName] [expr {[$box yMin] + [$box yMax]}]]
}
set view_order [lmap entry [lsort -integer -index 1 $placed] {lindex $entry 0}]
set file_order [read_pin_order [file join $flow_dir $slice_pin_order_file]]
if {$view_order ne $file_order} {
  stop_flow "the slice view's pins are not in the order of $slice_pin_order_file"
}
puts "slice view: [llength $view_order] pins in the order of $slice_pin_order_file"

# ----------------------------------------------------------------------
# Outline from the slices
# ----------------------------------------------------------------------

set site        [[lindex [$db getLibs] 0] findSite $site_name]
set site_width  [microns [$site getWidth]]
set row_height  [microns [$site getHeight]]
set slice_width  [microns [$slice getWidth]]
set slice_height [microns [$slice getHeight]]

# Slices sit on the common pitch of their pin layers, so that every slice
# pin meets a track of the top.
set slice_grid  [microns [macro_pin_grid $slice]]
set spine_left  [expr {$core_margin + $slice_width}]
set east_slices [expr {$core_margin + $site_width * ceil(($slice_width + $spine_width) / $site_width)}]
set core_width  [expr {$east_slices + $slice_width - $core_margin}]
set south_y     [expr {$slice_grid * ceil(($core_margin + $south_strip_height) / $slice_grid)}]
set north_y     [expr {$slice_grid * ceil(($south_y + $slice_height + $slice_gap) / $slice_grid)}]
set core_height [expr {$row_height * ceil(($north_y + $slice_height - $core_margin) / $row_height)}]
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]

puts "Outline derivation"
puts [format "  %-34s %10.3f x %.3f um" "slice" $slice_width $slice_height]
puts [format "  %-34s %10.3f um" "spine" [expr {$east_slices - $spine_left}]]
puts [format "  %-34s %10.3f um" "gap between slices" [expr {$north_y - $south_y - $slice_height}]]
puts [format "  %-34s %10.3f um" "south strip" [expr {$south_y - $core_margin}]]
puts [format "  %-34s %10.3f x %.3f um" "die" $die_width $die_height]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] \
  [expr {$core_margin + $core_height}]] -site $site_name
source $platform_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------

# Macros that a placement file puts by hand keep its place.
if {[info exists ::env(LAYOUT_MACRO_PLACEMENT)] && $::env(LAYOUT_MACRO_PLACEMENT) ne ""} {
  puts "macro placement file $::env(LAYOUT_MACRO_PLACEMENT)"
  source $::env(LAYOUT_MACRO_PLACEMENT)
}

# Slices 0 and 1 stand west of the spine and 2 and 3 east of it, each
# pair south to north. The east pair is mirrored so that every pin edge
# faces the spine.
foreach inst [macro_instances] {
  if {[[$inst getMaster] getName] ne $slice_master || [$inst isPlaced]} {
    continue
  }
  regexp {u_slice(\d)} [$inst getName] -> index
  set east [expr {$index / 2}]
  set x    [expr {$east ? $east_slices : $core_margin}]
  set y    [expr {$index % 2 ? $north_y : $south_y}]
  set orientation [expr {$east ? "MY" : "R0"}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  puts [format "  %-24s %8.3f %8.3f  %s" [$inst getName] $x $y $orientation]
}

# ----------------------------------------------------------------------
# Context and action macros
# ----------------------------------------------------------------------

# The context macro stands at the west side of the spine level with the
# gap between the slices, the action macro of each slice beside it on
# that slice's side and tier. Only the halo separates them from the
# slices, so that the logic channel between them stays wide enough for
# tapped rows.
set track_pitch [microns [[[$db getTech] findLayer M4] getPitch]]
set gap_centre  [expr {($south_y + $slice_height + $north_y) / 2.0}]
set west_x      [expr {$core_margin + $site_width * ceil(($spine_left + $macro_halo - $core_margin) / $site_width)}]

set context [lsearch -inline -regexp [lmap inst [macro_instances] {$inst getName}] {u_ctx[./]u_ram$}]
set context_height [microns [[[[block] findInst $context] getMaster] getHeight]]
set context_bottom [expr {$track_pitch * round(($gap_centre - $context_height / 2.0) / $track_pitch)}]
set context_top    [expr {$context_bottom + $context_height}]

foreach inst [macro_instances] {
  set master [$inst getMaster]
  if {[$master getName] eq $slice_master || [$inst isPlaced]} {
    continue
  }
  set width  [microns [$master getWidth]]
  set height [microns [$master getHeight]]
  set name   [$inst getName]
  if {$name eq $context} {
    set x $west_x
    set y $context_bottom
    set orientation MY
  } elseif {[regexp {u_act(\d)[./]u_ram$} $name -> index]} {
    set east [expr {$index / 2}]
    set x [expr {$east ? $core_margin + $site_width * floor(($east_slices - $macro_halo - $width - $core_margin) / $site_width) : $west_x}]
    if {$index % 2} {
      set y [expr {$track_pitch * ceil(($context_top + $macro_gap) / $track_pitch)}]
    } else {
      set y [expr {$track_pitch * floor(($context_bottom - $macro_gap - $height) / $track_pitch)}]
    }
    set orientation [expr {$east ? "R0" : "MY"}]
  } else {
    stop_flow "macro $name has no place in the spine"
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  puts [format "  %-24s %8.3f %8.3f  %s" $name $x $y $orientation]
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
# Pins on the south edge
# ----------------------------------------------------------------------

set pin_bits [read_pin_order [file join $flow_dir $pin_order_file]]
check_pin_order $pin_bits
place_edge_pins $pin_bits bottom $pin_layers $pin_edge_margin $core_straps

set_layer_limits
save_stage 2_1_floorplan
