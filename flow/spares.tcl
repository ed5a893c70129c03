# ======================================================================
# spares.tcl
# Spare cell clusters and metal revision pairs
# ======================================================================

# Cluster contents, west to east in one row
set spare_cells {
  nand2_0 NAND2xp5_ASAP7_75t_L
  nand2_1 NAND2xp5_ASAP7_75t_L
  nand2_2 NAND2xp5_ASAP7_75t_L
  nor2_0  NOR2xp33_ASAP7_75t_L
  nor2_1  NOR2xp33_ASAP7_75t_L
  nor2_2  NOR2xp33_ASAP7_75t_L
  inv_0   INVx2_ASAP7_75t_L
  inv_1   INVx2_ASAP7_75t_L
  aoi22   AOI22xp5_ASAP7_75t_L
  oai22   OAI22xp5_ASAP7_75t_L
  xor2    XOR2xp5_ASAP7_75t_L
  buf     BUFx4_ASAP7_75t_L
  tielo   TIELOx1_ASAP7_75t_L
  tiehi   TIEHIx1_ASAP7_75t_L
}

# ----------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------

# Columns are {x first_y last_y count} and rows {y first_x last_x count},
# in microns. Points that coincide are taken once.
proc spare_points {columns rows} {
  set points {}
  foreach column $columns {
    lassign $column x first last count
    for {set index 0} {$index < $count} {incr index} {
      set y [expr {$count > 1 ? $first + ($last - $first) * $index / ($count - 1.0) : $first}]
      lappend points [list [format %.2f $x] [format %.2f $y]]
    }
  }
  foreach row $rows {
    lassign $row y first last count
    for {set index 0} {$index < $count} {incr index} {
      set x [expr {$count > 1 ? $first + ($last - $first) * $index / ($count - 1.0) : $first}]
      lappend points [list [format %.2f $x] [format %.2f $y]]
    }
  }
  return [lsort -unique $points]
}

# ----------------------------------------------------------------------
# Free row space
# ----------------------------------------------------------------------

# Macros with their halos, hardened blocks, taps, fixed cells and hard
# blockages, in database units.
proc placement_obstacles {} {
  global tap_master
  set boxes {}
  foreach inst [[block] getInsts] {
    set status [$inst getPlacementStatus]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] eq $tap_master || $status in {FIRM FIXED COVER LOCKED}} {
      set box [$inst getBBox]
      set halo [$inst getHalo]
      if {$halo ne "NULL" && $halo ne ""} {
        lappend boxes [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
          [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
      } else {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach blockage [[block] getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

# Free spans of a row between the obstacles that cross it.
proc row_free_spans {row obstacles} {
  set box [$row getBBox]
  set low  [$box yMin]
  set high [$box yMax]
  set cuts {}
  foreach obstacle $obstacles {
    lassign $obstacle x0 y0 x1 y1
    if {$y1 > $low && $y0 < $high} {
      lappend cuts [list $x0 $x1]
    }
  }
  set spans {}
  set start [$box xMin]
  foreach cut [lsort -integer -index 0 $cuts] {
    lassign $cut x0 x1
    if {$x0 > $start} {
      lappend spans [list $start [expr {min($x0, [$box xMax])}]]
    }
    set start [expr {max($start, $x1)}]
  }
  if {$start < [$box xMax]} {
    lappend spans [list $start [$box xMax]]
  }
  return $spans
}

# The legal origin nearest to a centre point for a group of this width,
# as {row x cost}, or an empty list.
proc nearest_free_origin {x y width obstacles} {
  set best {}
  set best_cost 1e30
  foreach row [[block] getRows] {
    set box [$row getBBox]
    set row_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distance_y [expr {abs($row_y - $y)}]
    if {$distance_y >= $best_cost} {
      continue
    }
    set site [[$row getSite] getWidth]
    set origin [$box xMin]
    foreach span [row_free_spans $row $obstacles] {
      lassign $span low high
      set low  [expr {$origin + int(ceil(double($low - $origin) / $site)) * $site}]
      set high [expr {$origin + int(floor(double($high - $origin) / $site)) * $site - $width}]
      if {$high < $low} {
        continue
      }
      set left [expr {$origin + round(double($x - $width / 2 - $origin) / $site) * $site}]
      set left [expr {min(max($left, $low), $high)}]
      set cost [expr {$distance_y + abs($left + $width / 2 - $x)}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list $row $left $cost]
      }
    }
  }
  return $best
}

# Places instances side by side from the origin, fixed, and returns the
# box that they take.
proc place_side_by_side {insts row left} {
  set box [$row getBBox]
  set x $left
  foreach inst $insts {
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus FIRM
    set x [expr {$x + [[$inst getMaster] getWidth]}]
  }
  return [list $left [$box yMin] $x [$box yMax]]
}

proc group_width {masters} {
  set width 0
  foreach master $masters {
    incr width [$master getWidth]
  }
  return $width
}

# ----------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------

# Every input of a cluster is tied low by its own tie cell, and every
# output is left open, so that the cluster holds no load on the design.
proc insert_spare_clusters {columns rows} {
  global spare_cells
  set db [ord::get_db]
  set masters {}
  foreach {label name} $spare_cells {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      stop_flow "spare master $name is not in the libraries"
    }
    lappend masters $master
  }
  set width [group_width $masters]
  set points [spare_points $columns $rows]
  set xs [lsort -real -unique [lmap point $points {lindex $point 0}]]
  set ys [lsort -real -unique [lmap point $points {lindex $point 1}]]
  set obstacles [placement_obstacles]
  set count 0
  foreach point $points {
    lassign $point x y
    set column [lsearch -exact -real $xs $x]
    set row_index [lsearch -exact -real $ys $y]
    set prefix spare_${row_index}_${column}
    set place [nearest_free_origin [database_units $x] [database_units $y] $width $obstacles]
    if {$place eq ""} {
      stop_flow "no free row space for spare cluster $prefix at ($x, $y)"
    }
    lassign $place row left cost
    if {[microns $cost] > 20.0} {
      stop_flow "spare cluster $prefix lands [format %.1f [microns $cost]] um from its grid point ($x, $y)"
    }
    set insts {}
    foreach {label name} $spare_cells master $masters {
      set inst [odb::dbInst_create [block] $master ${prefix}_$label]
      if {$inst eq "NULL"} {
        stop_flow "spare instance ${prefix}_$label could not be created"
      }
      lappend insts $inst
    }
    set tie_net [odb::dbNet_create [block] ${prefix}_tie_lo]
    foreach inst $insts {
      set master_name [[$inst getMaster] getName]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ne "SIGNAL"} {
          continue
        }
        if {[$mterm getIoType] eq "INPUT" || ([string match TIELO* $master_name] && [$mterm getName] eq "L")} {
          $iterm connect $tie_net
        }
      }
    }
    foreach inst $insts {
      $inst setDoNotTouch 1
    }
    $tie_net setDoNotTouch 1
    lappend obstacles [place_side_by_side $insts $row $left]
    incr count
  }
  puts "spare clusters: $count of [expr {[llength $spare_cells] / 2}] cells, [llength $xs] columns, [llength $ys] rows"
  return $count
}

# ----------------------------------------------------------------------
# Revision pairs
# ----------------------------------------------------------------------

# Both tie cells of each revision bit and the net of the bit are kept
# out of the repairs, which would otherwise split the tie per load.
proc keep_revision_bits {} {
  set count 0
  foreach inst [[block] getInsts] {
    if {[regexp {u_revision\.g_(low|high)\.u_(tie|other)$} [$inst getName]]} {
      $inst setDoNotTouch 1
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
          $net setDoNotTouch 1
        }
      }
      incr count
    }
  }
  return $count
}

# The tie cell that drives a revision bit and the one of the other value
# stand side by side where the placer put the first.
proc place_revision_pairs {} {
  set obstacles [placement_obstacles]
  set count 0
  foreach inst [[block] getInsts] {
    if {![regexp {^(.*u_revision\.g_(low|high))\.u_tie$} [$inst getName] -> prefix]} {
      continue
    }
    set other [[block] findInst $prefix.u_other]
    if {$other eq "NULL"} {
      stop_flow "revision bit $prefix has no tie cell of the other value"
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set pair [list $inst $other]
    set place [nearest_free_origin $x $y [group_width [lmap cell $pair {$cell getMaster}]] $obstacles]
    if {$place eq ""} {
      stop_flow "no free row space for revision bit $prefix"
    }
    lassign $place row left cost
    foreach cell $pair {
      $cell setDoNotTouch 1
    }
    lappend obstacles [place_side_by_side $pair $row $left]
    incr count
  }
  puts "revision pairs: $count"
  return $count
}
