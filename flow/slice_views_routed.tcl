# ======================================================================
# slice_views_routed.tcl
# Routed slice abstract and timing view for one corner
# ======================================================================

source [file join [file dirname [info script]] common.tcl]

set corner    $::env(LAYOUT_CORNER)
set views_dir $::env(SLICE_VIEWS)
file mkdir $views_dir

load_stage 6_final $corner
set_parasitics

# ----------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------

# The port budgets count from the routed tree's mean arrival, and the
# clock stays propagated, so that every arc carries the slice's own
# insertion delay for the top's tree to balance against.
set ::clock_tree_built 1
read_constraints $::env(SLICE_VIEWS_SDC)
deselect_test_bypass
set_propagated_clock [all_clocks]
read_spef $layout_dir/6_final.spef

report_clock_latency -digits 1
report_checks -path_delay max -digits 1 -format end -group_path_count 3
report_checks -path_delay min -digits 1 -format end -group_path_count 3

# ----------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------

# Only this corner is loaded, because a session with several corners
# gives every view the slow corner's clock to output.
set library_name dpi_slice_[string tolower $corner]
write_timing_model -library_name $library_name $views_dir/$library_name.lib

# ----------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------

# An IR solve at the top takes a block's supply current at the middle of
# each of its pin shapes, whereas the slice draws its current along the
# whole of every M6 strap. The straps are therefore written as pieces,
# each long enough to cross two of the top's M7 straps (5.4 um pitch).
set supply_pin_piece 10.8

if {$corner eq "SS"} {
  set piece [database_units $supply_pin_piece]
  foreach net_name {VDD VSS} {
    set bterm  [[block] findBTerm $net_name]
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      odb::dbBPin_destroy $bpin
    }
    foreach shape $shapes {
      lassign $shape layer x1 y1 x2 y2
      set along_x [expr {$x2 - $x1 >= $y2 - $y1}]
      set length  [expr {$along_x ? $x2 - $x1 : $y2 - $y1}]
      set count   [expr {max(1, $length / $piece)}]
      for {set index 0} {$index < $count} {incr index} {
        set start [expr {$index * $length / $count}]
        set end   [expr {($index + 1) * $length / $count}]
        set bpin  [odb::dbBPin_create $bterm]
        if {$along_x} {
          odb::dbBox_create $bpin $layer [expr {$x1 + $start}] $y1 [expr {$x1 + $end}] $y2
        } else {
          odb::dbBox_create $bpin $layer $x1 [expr {$y1 + $start}] $x2 [expr {$y1 + $end}]
        }
        $bpin setPlacementStatus FIRM
      }
    }
    puts "$net_name: [llength $shapes] pin shapes written as [llength [$bterm getBPins]] pieces"
  }
  write_abstract_lef -bloat_occupied_layers $views_dir/dpi_slice.lef
}
