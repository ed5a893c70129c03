# ======================================================================
# scan_reorder.tcl
# Scan chains reordered along the clock tree leaves
# ======================================================================

# Two chain neighbours on different clock leaves see the skew between
# the leaves as a shift hold path, and most such pairs get hold buffers.
# Each chain keeps its members, its first and last flop, and every
# lockup latch with the flop that launches into it.

source [file join $flow_dir scan_common.tcl]

# ----------------------------------------------------------------------
# Chains as stitched
# ----------------------------------------------------------------------

# Chain element or input port behind a chain input, through buffers
proc chain_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port $bterm]
      }
    }
    set driver [output_iterm $net]
    if {$driver eq ""} {
      return {}
    }
    set inst [$driver getInst]
    if {[cell_kind [$inst getMaster]] ne "buffer"} {
      return [list element $inst]
    }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

proc is_lockup {inst} {
  return [string match scan_lockup_* [$inst getName]]
}

proc chain_input {inst} {
  return [$inst findITerm [expr {[is_lockup $inst] ? "D" : "SI"}]]
}

# Flops and lockup latches of each chain, from scan_in to scan_out
proc trace_chains {} {
  global scan_chain_count scan_chain_offset scan_flop_master

  set next {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] ne $scan_flop_master && ![is_lockup $inst]} {
      continue
    }
    set source [chain_source [chain_input $inst]]
    if {$source eq {}} {
      stop_flow "scan input of [$inst getName] traces to no chain element"
    }
    lassign $source kind object
    set key [expr {$kind eq "port" ? "port [$object getName]" : [$object getName]}]
    if {[dict exists $next $key]} {
      stop_flow "chain forks after $key into [[dict get $next $key] getName] and [$inst getName]"
    }
    dict set next $key $inst
  }

  set chains {}
  for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set bit [expr {$scan_chain_offset + $chain}]

    # Test mode gate behind scan_out
    set net  [[[block] findBTerm "scan_out\[$bit\]"] getNet]
    set gate ""
    for {set depth 0} {$depth < 64 && $gate eq ""} {incr depth} {
      set driver [output_iterm $net]
      if {$driver eq ""} {
        stop_flow "scan_out\[$bit\] has no driver"
      }
      set inst [$driver getInst]
      if {[cell_kind [$inst getMaster]] eq "buffer"} {
        set net [[$inst findITerm A] getNet]
      } else {
        set gate $inst
      }
    }
    set last [chain_source [$gate findITerm A]]
    if {[lindex $last 0] ne "element"} {
      stop_flow "the gate [$gate getName] of scan_out\[$bit\] is fed by no chain element"
    }

    set elements {}
    set key "port scan_in\[$bit\]"
    while {[dict exists $next $key]} {
      set inst [dict get $next $key]
      lappend elements $inst
      set key [$inst getName]
      if {[llength $elements] > 100000} {
        stop_flow "chain $chain does not end"
      }
    }
    if {[llength $elements] == 0 || [lindex $elements end] ne [lindex $last 1]} {
      stop_flow "chain $chain from scan_in\[$bit\] does not reach the gate of scan_out\[$bit\]"
    }
    lappend chains $elements
  }
  return $chains
}

# ----------------------------------------------------------------------
# Leaves and distances
# ----------------------------------------------------------------------

proc leaf_net {inst} {
  return [[[$inst findITerm CLK] getNet] getName]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A leaf that a port drives directly stands at the middle of its sinks.
proc leaf_point {leaf} {
  global leaf_points
  if {![dict exists $leaf_points $leaf]} {
    set net    [[block] findNet $leaf]
    set driver [output_iterm $net]
    if {$driver ne ""} {
      dict set leaf_points $leaf [centre [$driver getInst]]
    } else {
      set xs {}
      set ys {}
      foreach iterm [$net getITerms] {
        lassign [centre [$iterm getInst]] x y
        lappend xs $x
        lappend ys $y
      }
      dict set leaf_points $leaf [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
        [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
  }
  return [dict get $leaf_points $leaf]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Flop neighbours on different leaves, lockup latches left out
proc leaf_changes {elements} {
  set changes  0
  set previous ""
  foreach inst $elements {
    if {[is_lockup $inst]} {
      set previous ""
      continue
    }
    set leaf [leaf_net $inst]
    if {$previous ne "" && $leaf ne $previous} {
      incr changes
    }
    set previous $leaf
  }
  return $changes
}

proc chain_length {elements} {
  set length 0
  for {set index 1} {$index < [llength $elements]} {incr index} {
    incr length [distance [centre [lindex $elements $index-1]] [centre [lindex $elements $index]]]
  }
  return $length
}

# ----------------------------------------------------------------------
# Order within a segment
# ----------------------------------------------------------------------

# A segment runs between chain ends and lockup latches, and its units are
# single flops or synchronizer pairs. The leaf where the segment starts
# comes first and the leaf of its kept last unit comes last. Between
# them, the nearest leaf driver not yet visited is taken next, and within
# a leaf the nearest unit. A pair whose second stage is on another leaf
# closes its leaf, so that the next leaf can be that one.
proc order_segment {units keep_first start} {
  if {[llength $units] <= 2} {
    return $units
  }
  set ordered {}
  set point   $start
  set leaf    ""
  if {$keep_first} {
    set ordered [list [lindex $units 0]]
    set units   [lrange $units 1 end]
    set point   [centre [lindex $ordered 0 end]]
    set leaf    [leaf_net [lindex $ordered 0 end]]
  }
  set final    [lindex $units end]
  set units    [lrange $units 0 end-1]
  set end_leaf [leaf_net [lindex $final 0]]

  set groups {}
  foreach unit $units {
    dict lappend groups [leaf_net [lindex $unit 0]] $unit
  }

  while {[dict size $groups] > 0} {

    # Next leaf
    set open [dict keys $groups]
    if {[llength $open] > 1} {
      set open [lsearch -all -inline -exact -not $open $end_leaf]
    }
    if {$leaf ni $open} {
      set from [expr {$leaf eq "" ? $point : [leaf_point $leaf]}]
      set best ""
      foreach candidate [lsort $open] {
        set gap [distance $from [leaf_point $candidate]]
        if {$best eq "" || $gap < $best_gap} {
          set best     $candidate
          set best_gap $gap
        }
      }
      set leaf $best
    }
    set members [dict get $groups $leaf]
    dict unset groups $leaf

    # Units of the leaf
    set staying {}
    set leaving {}
    foreach unit $members {
      set exit_leaf [leaf_net [lindex $unit end]]
      if {$exit_leaf eq $leaf} {
        lappend staying $unit
      } elseif {[dict exists $groups $exit_leaf]} {
        lappend leaving $unit
      } else {
        set leaving [linsert $leaving 0 $unit]
      }
    }
    while {[llength $staying] > 0} {
      set nearest 0
      for {set index 1} {$index < [llength $staying]} {incr index} {
        if {[distance $point [centre [lindex $staying $index 0]]] <
            [distance $point [centre [lindex $staying $nearest 0]]]} {
          set nearest $index
        }
      }
      lappend ordered [lindex $staying $nearest]
      set point   [centre [lindex $staying $nearest end]]
      set staying [lreplace $staying $nearest $nearest]
    }
    foreach unit $leaving {
      lappend ordered $unit
      set point [centre [lindex $unit end]]
    }
    set leaf [leaf_net [lindex $ordered end end]]
  }

  lappend ordered $final
  return $ordered
}

# ----------------------------------------------------------------------
# New order
# ----------------------------------------------------------------------

set leaf_points {}
set old_chains  [trace_chains]
set new_chains  {}
foreach elements $old_chains {
  set reordered {}
  set segment   {}
  set start     {}
  set keep      1
  foreach inst [concat $elements [list ""]] {
    if {$inst ne "" && ![is_lockup $inst]} {
      lappend segment $inst
      continue
    }

    # Synchronizer pairs
    set units {}
    for {set index 0} {$index < [llength $segment]} {incr index} {
      set flop [lindex $segment $index]
      if {![is_first_stage $flop]} {
        lappend units [list $flop]
        continue
      }
      set second [lindex $segment $index+1]
      set wanted [regsub {_sync([./])first_stage} [$flop getName] {_sync\1data_out}]
      if {$second eq "" || [$second getName] ne $wanted} {
        stop_flow "synchronizer first stage [$flop getName] is not followed by its second stage"
      }
      lappend units [list $flop $second]
      incr index
    }

    set domains [lsort -unique [lmap flop $segment {clock_root [$flop findITerm CLK]}]]
    if {[llength $domains] > 1} {
      stop_flow "a chain segment mixes the clocks $domains without a lockup latch"
    }

    lappend reordered {*}[concat {*}[order_segment $units $keep $start]]
    if {$inst ne ""} {
      lappend reordered $inst
      set start [centre $inst]
    }
    set segment {}
    set keep    0
  }
  lappend new_chains $reordered
}

# ----------------------------------------------------------------------
# Reconnection
# ----------------------------------------------------------------------

set old_nets {}
set chain    0
foreach old $old_chains new $new_chains {
  for {set index 1} {$index < [llength $new]} {incr index} {
    set inst     [lindex $new $index]
    set previous [lindex $new $index-1]
    set position [lsearch -exact $old $inst]
    if {$position > 0 && [lindex $old $position-1] eq $previous} {
      continue
    }
    set iterm [chain_input $inst]
    lappend old_nets [[$iterm getNet] getName]
    $iterm disconnect
    if {[is_lockup $previous]} {
      $iterm connect [[$previous findITerm Q] getNet]
    } else {
      $iterm connect [chain_net $previous QN scan_chain_${chain}_$index]
    }
  }
  incr chain
}

# Buffers left without loads. Old nets are looked at only once every
# input is connected, because a net that one input leaves may gain
# another.
set released 0
foreach name [lsort -unique $old_nets] {
  set net [[block] findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set behind {}
  for {set probe $net} {$probe ne "NULL"} {} {
    lappend behind [$probe getName]
    set probe_driver [output_iterm $probe]
    if {$probe_driver eq "" || [cell_kind [[$probe_driver getInst] getMaster]] ne "buffer"} {
      break
    }
    set probe [[[$probe_driver getInst] findITerm A] getNet]
  }
  set driver [output_iterm $net]
  if {$driver ne "" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    remove_unloaded [$driver getInst]
  }
  foreach net_name $behind {
    set empty [[block] findNet $net_name]
    if {$empty ne "NULL" && [llength [$empty getITerms]] == 0 && [llength [$empty getBTerms]] == 0} {
      odb::dbNet_destroy $empty
      incr released
    }
  }
}

# ----------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------

set traced [trace_chains]
foreach planned $new_chains found $traced old $old_chains {
  set found_names [lmap inst $found {$inst getName}]
  if {$found_names ne [lmap inst $planned {$inst getName}]} {
    stop_flow "a reordered chain traces differently from its plan"
  }
  if {[lsort $found_names] ne [lsort [lmap inst $old {$inst getName}]]} {
    stop_flow "a reordered chain changed its members"
  }
}

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

set report_file [file join $report_dir 4_1_scan_reorder.rpt]
set report      [open $report_file w]
puts $report [format "%-6s %-4s %6s %8s %7s %7s %15s %14s %14s %13s" \
  chain bit flops lockups leaves pairs changes_before changes_after length_before length_after]
set totals {pairs 0 before 0 after 0 old_length 0.0 new_length 0.0}
set chain 0
foreach old $old_chains new $traced {
  set flops {}
  foreach inst $new {
    if {![is_lockup $inst]} {
      lappend flops $inst
    }
  }
  set lockups    [expr {[llength $new] - [llength $flops]}]
  set pairs      [expr {[llength $flops] - 1 - $lockups}]
  set leaves     [llength [lsort -unique [lmap inst $flops {leaf_net $inst}]]]
  set before     [leaf_changes $old]
  set after      [leaf_changes $new]
  set old_length [microns [chain_length $old]]
  set new_length [microns [chain_length $new]]
  puts $report [format "%-6d %-4d %6d %8d %7d %7d %15d %14d %14.1f %13.1f" $chain \
    [expr {$scan_chain_offset + $chain}] [llength $flops] $lockups $leaves $pairs $before $after \
    $old_length $new_length]
  dict incr totals pairs  $pairs
  dict incr totals before $before
  dict incr totals after  $after
  dict set totals old_length [expr {[dict get $totals old_length] + $old_length}]
  dict set totals new_length [expr {[dict get $totals new_length] + $new_length}]
  incr chain
}

set summary [format "scan reorder %s: %d of %d neighbour pairs on different leaves before, %d after,\
 scan wire %.0f um before, %.0f um after, %d nets released" $level [dict get $totals before] \
  [dict get $totals pairs] [dict get $totals after] [dict get $totals old_length] \
  [dict get $totals new_length] $released]
puts $report ""
puts $report $summary
close $report
puts $summary
