# ======================================================================
# scan_stitch.tcl
# Scan chains stitched by placement with lockup latches
# ======================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir scan_common.tcl]

load_stage 3_2_gpl

# ----------------------------------------------------------------------
# Scan flip-flops and their clocks
# ----------------------------------------------------------------------

set flops {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getName] ne $scan_flop_master} {
    continue
  }
  set clock [clock_root [$inst findITerm CLK]]
  set rank  [lsearch -exact $scan_clocks $clock]
  if {$rank < 0} {
    stop_flow "scan flip-flop [$inst getName] is clocked by '$clock'"
  }
  set box [$inst getBBox]
  lappend flops [list $inst $rank [expr {([$box xMin] + [$box xMax]) / 2}] \
    [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A synchronizer's first stage may feed nothing but its own second stage,
# in the chain as well. Each second stage therefore leaves the list and
# follows its first stage wherever that lands; a pair counts as two flops
# when the level is cut into chains.
set by_name {}
foreach item $flops {
  dict set by_name [[lindex $item 0] getName] $item
}
set followers {}
foreach item $flops {
  set inst [lindex $item 0]
  if {![is_first_stage $inst]} {
    continue
  }
  set second_name [regsub {_sync([./])first_stage} [$inst getName] {_sync\1data_out}]
  if {![dict exists $by_name $second_name]} {
    stop_flow "synchronizer first stage [$inst getName] has no scan second stage '$second_name'"
  }
  set second [dict get $by_name $second_name]
  if {[lindex $second 1] != [lindex $item 1]} {
    stop_flow "synchronizer stages [$inst getName] and $second_name are clocked differently"
  }
  dict set followers [$inst getName] $second
}
set second_names [lmap second [dict values $followers] {[lindex $second 0] getName}]
set flops [lmap item $flops {
  if {[[lindex $item 0] getName] in $second_names} continue
  set item
}]

proc item_weight {item followers} {
  return [expr {[dict exists $followers [[lindex $item 0] getName]] ? 2 : 1}]
}

# ----------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------

# Rows of flops are walked band by band, each band in the opposite
# direction to the one before it.
proc serpentine {items band upward} {
  set keyed {}
  foreach item $items {
    set band_index [expr {[lindex $item 3] / $band}]
    lappend keyed [list $band_index [lindex $item 2] $item]
  }
  set ordered {}
  set bands [lsort -integer -unique [lmap entry $keyed {lindex $entry 0}]]
  if {!$upward} {
    set bands [lreverse $bands]
  }
  set forward 1
  foreach band_index $bands {
    set members [lsearch -all -inline -integer -index 0 $keyed $band_index]
    set members [lsort -integer -index 1 [expr {$forward ? "-increasing" : "-decreasing"}] $members]
    foreach entry $members {
      lappend ordered [lindex $entry 2]
    }
    set forward [expr {!$forward}]
  }
  return $ordered
}

# The level is cut into as many strips as chains, with equal numbers of
# flops, and each strip becomes one chain. A chain runs north from the
# pins or, where its pins are on the south edge, north and back again.
set band       [database_units $scan_band_height]
set by_x       [lsort -integer -index 2 $flops]
set flop_count [tcl::mathop::+ {*}[lmap item $flops {item_weight $item $followers}]]
set chains     {}
set start      0
set placed     0
set target     0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  # Strips end where the running count of flops reaches this chain's
  # share of the whole, so that a pair never splits across two chains.
  incr target [expr {$flop_count / $scan_chain_count + ($chain < $flop_count % $scan_chain_count)}]
  set strip  {}
  while {$start < [llength $by_x] && ($placed < $target || $chain == $scan_chain_count - 1)} {
    set item [lindex $by_x $start]
    lappend strip $item
    incr placed [item_weight $item $followers]
    incr start
  }

  set groups {}
  for {set rank 0} {$rank < [llength $scan_clocks]} {incr rank} {
    set members [lsearch -all -inline -integer -index 1 $strip $rank]
    if {[llength $members] == 0} {
      continue
    }
    if {$scan_route eq "north"} {
      lappend groups [serpentine $members $band 1]
      continue
    }
    set middle [lindex [lsort -integer -index 2 $members] [expr {[llength $members] / 2}] 2]
    set west {}
    set east {}
    foreach item $members {
      if {[lindex $item 2] < $middle} {
        lappend west $item
      } else {
        lappend east $item
      }
    }
    lappend groups [concat [serpentine $west $band 1] [serpentine $east $band 0]]
  }

  # Each first stage is followed by its second stage. A chain then never
  # ends on a first stage, and no lockup latch or other flop reads one.
  set order {}
  foreach item [concat {*}$groups] {
    lappend order $item
    set name [[lindex $item 0] getName]
    if {[dict exists $followers $name]} {
      lappend order [dict get $followers $name]
    }
  }
  for {set index 0} {$index < [llength $order]} {incr index} {
    set inst [lindex $order $index 0]
    if {![is_first_stage $inst]} {
      continue
    }
    set next [lindex $order [expr {$index + 1}] 0]
    if {$next eq "" || [$next getName] ne [[lindex [dict get $followers [$inst getName]] 0] getName]} {
      stop_flow "chain $chain: synchronizer first stage [$inst getName] is not followed by its second stage"
    }
  }
  lappend chains $order
}

# ----------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------

proc place_beside {inst anchor} {
  set box [$anchor getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
}

# The gate that ends a chain drives a port, so it goes to the core edge
# next to that port's pin.
proc place_at_port {inst bterm} {
  set pin    [$bterm getBBox]
  set core   [[block] getCoreArea]
  set master [$inst getMaster]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set db            [ord::get_db]
set lockup        [$db findMaster $lockup_master]
set gate          [$db findMaster $scan_gate_master]
set test_mode_net [[[block] findBTerm test_mode] getNet]
set report_file   [file join $report_dir 3_3_scan_chains.rpt]
set report        [open $report_file w]
puts $report [format "%-6s %-6s %7s %8s  %-40s %s" chain bit flops lockups first last]

set lengths {}
set chain 0
foreach order $chains {
  set bit     [expr {$scan_chain_offset + $chain}]
  set net     [[[block] findBTerm "scan_in\[$bit\]"] getNet]
  set link    0
  set lockups 0
  set previous ""

  foreach item $order {
    lassign $item inst rank
    if {$previous ne "" && $rank != [lindex $previous 1]} {
      set source [lindex $previous 0]
      set latch  [odb::dbInst_create [block] $lockup scan_lockup_${chain}_$lockups]
      [$latch findITerm D]   connect $net
      [$latch findITerm CLK] connect [[$source findITerm CLK] getNet]
      set net [odb::dbNet_create [block] scan_lockup_${chain}_${lockups}_q]
      [$latch findITerm Q] connect $net
      place_beside $latch $source
      incr lockups
    }
    [$inst findITerm SI] connect $net
    set net [chain_net $inst QN scan_chain_${chain}_$link]
    set previous $item
    incr link
  }

  # The RTL ties each scan output low, so its driver and the tie cell
  # behind it are removed once they drive nothing else.
  set out_port [[block] findBTerm "scan_out\[$bit\]"]
  set out_net  [$out_port getNet]
  set driver   [output_iterm $out_net]
  if {$driver ne ""} {
    set old_driver [$driver getInst]
    $driver disconnect
    remove_unloaded $old_driver
  }
  set gate_inst [odb::dbInst_create [block] $gate scan_out_gate_$chain]
  [$gate_inst findITerm A] connect $net
  [$gate_inst findITerm B] connect $test_mode_net
  [$gate_inst findITerm Y] connect $out_net
  place_at_port $gate_inst $out_port

  lappend lengths [llength $order]
  puts $report [format "%-6d %-6d %7d %8d  %-40s %s" $chain $bit [llength $order] $lockups \
    [[lindex $order 0 0] getName] [[lindex $order end 0] getName]]
  incr chain
}

# ----------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------

set mean  [expr {double([tcl::mathop::+ {*}$lengths]) / [llength $lengths]}]
set worst 0.0
foreach length $lengths {
  set worst [expr {max($worst, abs($length - $mean) / $mean)}]
}
puts $report [format "mean length %.1f, largest deviation %.2f%%" $mean [expr {100 * $worst}]]
close $report
puts [format "scan chains: %d, mean length %.1f, largest deviation %.2f%%" \
  [llength $lengths] $mean [expr {100 * $worst}]]
if {$worst > $chain_balance} {
  stop_flow "scan chains differ from their mean by more than [expr {100 * $chain_balance}]%"
}

global_connect
save_stage 3_3_scan
