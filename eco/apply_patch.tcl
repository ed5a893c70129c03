# ======================================================================
# apply_patch.tcl
# Spare-cell netlist patch on the routed top
# ======================================================================

source [file join [file dirname [info script]] .. flow common.tcl]
source [file join $flow_dir route_settings.tcl]
source [file join $flow_dir spares.tcl]

set base_stage  $::env(ECO_BASE_STAGE)
set patch_file  $::env(ECO_PATCH)
set patch_stage 7_patch

load_stage_corners $base_stage
set_parasitics
set_layer_limits

# ----------------------------------------------------------------------
# Placement before the patch
# ----------------------------------------------------------------------

proc placement_snapshot {} {
  set cells {}
  foreach inst [[block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $cells
}

set placement_before [placement_snapshot]

# ----------------------------------------------------------------------
# Patch table
# ----------------------------------------------------------------------

# Lines read "instance pin net was", where was is the net that the pin is
# on before the line and a dash stands for no net. Each line is checked
# against the database as the lines before it left it, and nothing is
# changed until every line has passed.
set spare_masters {}
foreach {label master} $spare_cells {
  dict set spare_masters $label $master
}
set spare_pattern    {^(spare_\d+_\d+)_([a-z0-9_]+)$}
set revision_pattern {^(.*u_revision\.g_(?:low|high))\.u_(tie|other)$}

set faults        {}
set lines         {}
set pin_nets      {}
set new_nets      {}
set net_driver    {}
set net_gains     {}
set spares_used   {}
set revision_bits {}

proc patch_fault {number message} {
  global faults
  lappend faults "line $number: $message"
}

# The database escapes the brackets of names that the table writes plain.
proc plain_name {object} {
  return [string map {\\[ [ \\] ]} [$object getName]]
}

proc pin_net {iterm} {
  global pin_nets
  set key [plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]
  if {[dict exists $pin_nets $key]} {
    return [dict get $pin_nets $key]
  }
  set net [$iterm getNet]
  return [expr {$net eq "NULL" ? "-" : [plain_name $net]}]
}

proc net_known {name} {
  global new_nets
  return [expr {[dict exists $new_nets $name] || [[block] findNet $name] ne "NULL"}]
}

# The driver of a net as the lines so far leave it: an instance/pin, or
# a dash.
proc net_driver_now {name} {
  global net_driver
  if {[dict exists $net_driver $name]} {
    return [dict get $net_driver $name]
  }
  set net [[block] findNet $name]
  if {$net eq "NULL"} {
    return "-"
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]
    }
  }
  return "-"
}

set channel [open $patch_file]
set number 0
foreach text [split [read $channel] "\n"] {
  incr number
  set text [string trim [regsub {#.*$} $text ""]]
  if {$text eq ""} {
    continue
  }
  set fields [regexp -all -inline {\S+} $text]
  if {[llength $fields] != 4} {
    patch_fault $number "expected instance, pin, net and was, found '$text'"
    continue
  }
  lassign $fields inst_name pin_name net_name was_name

  set inst [[block] findInst $inst_name]
  if {$inst eq "NULL"} {
    patch_fault $number "no instance $inst_name"
    continue
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
    patch_fault $number "$inst_name has no signal pin $pin_name"
    continue
  }
  set key $inst_name/$pin_name
  if {[lsearch -exact -index 0 $lines $key] >= 0} {
    patch_fault $number "$key is listed twice"
    continue
  }
  set now    [pin_net $iterm]
  set output [$iterm isOutputSignal]
  set master [[$inst getMaster] getName]
  set spare  [expr {[regexp $spare_pattern $inst_name -> cluster label] && [dict exists $spare_masters $label]}]
  if {$spare && $now ne [expr {$output ? "-" : "${cluster}_tie_lo"}]} {
    patch_fault $number "spare pin $key is already used, on $now"
    continue
  }
  if {$now ne $was_name} {
    patch_fault $number "$key is on $now, not on $was_name"
    continue
  }

  # Spare cells
  if {$spare} {
    if {[dict get $spare_masters $label] ne $master} {
      patch_fault $number "$inst_name is a $master, not a spare [dict get $spare_masters $label]"
      continue
    }
    if {$output} {
      if {![string match eco_* $net_name] || [net_known $net_name]} {
        patch_fault $number "spare output $key must drive a new net named eco_*, not $net_name"
        continue
      }
      dict set new_nets $net_name {}
      dict set net_driver $net_name $key
    } else {
      if {$net_name eq "-" || ![net_known $net_name]} {
        patch_fault $number "no net $net_name"
        continue
      }
      set net [[block] findNet $net_name]
      if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} {
        patch_fault $number "spare input $key cannot take the supply net $net_name"
        continue
      }
      if {[dict exists $new_nets $net_name]} {
        dict lappend new_nets $net_name $key
      }
    }
    dict lappend spares_used $inst_name $pin_name

  # Revision tie cells
  } elseif {[regexp $revision_pattern $inst_name -> bit side]} {
    if {!$output} {
      patch_fault $number "$key is no tie output"
      continue
    }
    if {$side eq "tie"} {
      if {$net_name ne "-"} {
        patch_fault $number "the tie cell $inst_name can only release its net"
        continue
      }
      dict set net_driver $was_name "-"
    } else {
      set tie [[block] findInst $bit.u_tie]
      set tie_net [[output_iterm_of $tie] getNet]
      if {$tie_net eq "NULL" || $net_name ne [plain_name $tie_net]} {
        patch_fault $number "$inst_name can only take over the net of $bit.u_tie"
        continue
      }
      set old_net [$iterm getNet]
      if {$old_net ne "NULL" && ([llength [$old_net getITerms]] + [llength [$old_net getBTerms]] > 1 ||
                                 [dict exists $net_gains $was_name])} {
        patch_fault $number "$key already drives $was_name"
        continue
      }
      if {[net_driver_now $net_name] ne "-"} {
        patch_fault $number "$net_name is still driven by [net_driver_now $net_name]"
        continue
      }
      dict set net_driver $net_name $key
      lappend revision_bits [list $net_name $master]
    }

  # Loads that move onto new nets
  } else {
    if {$output} {
      patch_fault $number "$inst_name is not a spare cell, and its output $pin_name must stay"
      continue
    }
    if {![dict exists $new_nets $net_name]} {
      patch_fault $number "$inst_name is not a spare cell, so $pin_name can only move onto a net of the patch, not $net_name"
      continue
    }
    dict lappend new_nets $net_name $key
  }

  dict set pin_nets $key $net_name
  dict lappend net_gains $net_name $key
  lappend lines [list $key $inst $iterm $net_name $was_name]
}
close $channel

# Every new net is driven and loaded, every spare that drives one reads
# at least one net of the design, and no revision bit is left open.
dict for {net_name net_loads} $new_nets {
  if {[llength $net_loads] == 0} {
    lappend faults "$net_name drives nothing"
  }
}
dict for {inst_name pins} $spares_used {
  set inst   [[block] findInst $inst_name]
  set inputs 0
  set driven 0
  foreach pin $pins {
    if {[[$inst findITerm $pin] isOutputSignal]} {
      set driven 1
    } else {
      incr inputs
    }
  }
  set tie [string match TIE* [[$inst getMaster] getName]]
  if {!$driven || (!$tie && $inputs == 0)} {
    lappend faults "spare $inst_name is used without both an input and its output"
  }
}
dict for {net_name driver} $net_driver {
  if {$driver eq "-"} {
    lappend faults "$net_name is left without a driver"
  }
}
if {[llength $lines] == 0} {
  lappend faults "no connections in $patch_file"
}

foreach fault $faults {
  puts "patch: $fault"
}
if {[llength $faults] > 0} {
  stop_flow "[llength $faults] faults in $patch_file"
}
puts "patch: [llength $lines] connections checked"

# ----------------------------------------------------------------------
# Timing modes
# ----------------------------------------------------------------------

set ::clock_tree_built 1
read_timing_modes
add_macro_hold_margin $macro_hold_margin
add_port_hold_margin $port_hold_margin

# ----------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------

# Spares, revision cells and their nets are dont_touch, which blocks any
# connection, so the flag is lifted for each change and set again.
proc reconnect {iterm net_name} {
  set inst    [$iterm getInst]
  set old_net [$iterm getNet]
  set new_net [expr {$net_name eq "-" ? "NULL" : [[block] findNet $net_name]}]
  set held {}
  foreach object [list $inst $old_net $new_net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  if {$old_net ne "NULL"} {
    $iterm disconnect
  }
  if {$new_net ne "NULL"} {
    $iterm connect $new_net
  }
  foreach object $held {
    $object setDoNotTouch 1
  }
}

global_route -start_incremental

set touched {}
foreach line $lines {
  lassign $line key inst iterm net_name was_name
  if {$net_name ne "-" && [[block] findNet $net_name] eq "NULL"} {
    odb::dbNet_create [block] $net_name
  }
  reconnect $iterm $net_name
  foreach name [list $net_name $was_name] {
    if {$name ne "-"} {
      dict set touched $name 1
    }
  }
}

# The nets that lost a pin keep wires onto it, so they are routed again
# with the new ones. A net that the other tie cell of a revision bit
# left without pins is removed.
foreach name [dict keys $touched] {
  set net [[block] findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
    $net setDoNotTouch 0
    odb::dbNet_destroy $net
    dict unset touched $name
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "nets routed again: [dict size $touched]"
global_route -end_incremental

set drc_file [file join $report_dir ${patch_stage}_drc.rpt]
detailed_route -output_drc $drc_file -droute_end_iter $route_iterations -verbose 1
set route_violations [drt::detailed_route_num_drvs]
puts "detailed route: $route_violations violations"

set unrouted {}
foreach name [dict keys $touched] {
  set net [[block] findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted $name
  }
}
if {[llength $unrouted] > 0} {
  stop_flow "nets of the patch left without wires: [join $unrouted { }]"
}

# ----------------------------------------------------------------------
# Placement after the patch
# ----------------------------------------------------------------------

# The router may repair antennas with cells of its own, which a metal
# change cannot take, so any cell added, moved or resized stops the patch.
set placement_after [placement_snapshot]
set changed {}
dict for {name state} $placement_before {
  if {![dict exists $placement_after $name]} {
    lappend changed "$name removed"
  } elseif {[dict get $placement_after $name] ne $state} {
    lappend changed "$name changed from {$state} to {[dict get $placement_after $name]}"
  }
}
dict for {name state} $placement_after {
  if {![dict exists $placement_before $name]} {
    lappend changed "$name added as {$state}"
  }
}
foreach change [lrange $changed 0 19] {
  puts "placement: $change"
}
if {[llength $changed] > 0} {
  stop_flow "the patch changed [llength $changed] cells"
}
puts "placement: [dict size $placement_after] cells as before"

# ----------------------------------------------------------------------
# Patched database
# ----------------------------------------------------------------------

# The database and DEF are written before extraction, which drops the
# router's patches.
save_stage $patch_stage

set physical_cells {}
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    lappend physical_cells [$master getName]
  }
}
write_verilog -remove_cells [lsort -unique $physical_cells] $layout_dir/$patch_stage.v

# ----------------------------------------------------------------------
# Timing on extracted parasitics
# ----------------------------------------------------------------------

extract_routed $layout_dir/$patch_stage.spef
report_route_stage $patch_stage

# ----------------------------------------------------------------------
# Patch report
# ----------------------------------------------------------------------

set report_file [file join $report_dir ${patch_stage}_patch.rpt]
set channel [open $report_file w]
puts $channel "Patch [file tail $patch_file] on [[block] getName], stage $base_stage"
puts $channel ""

# Spare cells by type and by cluster
set by_type    {}
set by_cluster {}
foreach inst_name [lsort [dict keys $spares_used]] {
  regexp $spare_pattern $inst_name -> cluster label
  set inst [[block] findInst $inst_name]
  dict incr by_type [[$inst getMaster] getName]
  dict lappend by_cluster $cluster $label
}
puts $channel "Spare cells used: [dict size $spares_used] in [dict size $by_cluster] clusters"
puts $channel ""
puts $channel [format "%-24s %6s" master cells]
foreach master [lsort [dict keys $by_type]] {
  puts $channel [format "%-24s %6d" $master [dict get $by_type $master]]
}
puts $channel ""
puts $channel [format "%-14s %16s  %s" cluster "x y (um)" cells]
foreach cluster [lsort -dictionary [dict keys $by_cluster]] {
  set box [[[block] findInst ${cluster}_tielo] getBBox]
  puts $channel [format "%-14s %7.1f %8.1f  %s" $cluster [microns [$box xMin]] [microns [$box yMin]] \
    [join [lsort [dict get $by_cluster $cluster]] " "]]
}
puts $channel ""
puts $channel [format "%-48s %s" "revision net" "new driver"]
foreach bit [lsort -index 0 $revision_bits] {
  puts $channel [format "%-48s %s" {*}$bit]
}
puts $channel ""
puts $channel "Detailed route violations: $route_violations"
puts $channel ""

# Worst slack through each new net, setup at the slow corner and hold at
# the fast one
set patch_setup 1e9
set patch_hold  1e9
puts $channel [format "%-28s %12s %12s" net "setup $setup_corner" "hold $hold_corner"]
foreach net_name [lsort -dictionary [dict keys $new_nets]] {
  set slacks {}
  foreach {side scene} [list max $setup_corner min $hold_corner] {
    set paths [find_timing_paths -through [get_nets $net_name] -path_delay $side -scenes $scene -sort_by_slack]
    if {[llength $paths] == 0} {
      lappend slacks -
      continue
    }
    set slack [get_property [lindex $paths 0] slack]
    lappend slacks [format %.1f $slack]
    if {$side eq "max"} {
      set patch_setup [expr {min($patch_setup, $slack)}]
    } else {
      set patch_hold [expr {min($patch_hold, $slack)}]
    }
  }
  puts $channel [format "%-28s %12s %12s" $net_name {*}$slacks]
}
if {$patch_setup == 1e9 || $patch_hold == 1e9} {
  close $channel
  stop_flow "no timed path runs through the nets of the patch"
}
set top_setup [scene_slack $setup_corner max]
set top_hold  [tcl::mathfunc::min [scene_slack $setup_corner min] [scene_slack $hold_corner min]]
puts $channel ""
puts $channel [format "%-28s %12.1f %12.1f" "patched paths (worst)" $patch_setup $patch_hold]
puts $channel [format "%-28s %12.1f %12.1f" "whole top (worst)" $top_setup [scene_slack $hold_corner min]]
puts $channel ""
close $channel

set patch_nets [get_nets [dict keys $new_nets]]
tee -file $report_file -append [list report_checks -through $patch_nets -path_delay max \
  -scenes $setup_corner -group_path_count 3 -endpoint_path_count 1 -fields {fanout capacitance slew} -digits 1]
tee -file $report_file -append [list report_checks -through $patch_nets -path_delay min \
  -scenes $hold_corner -group_path_count 3 -endpoint_path_count 1 -fields {fanout capacitance slew} -digits 1]
puts "report $report_file"

puts [format "patch: %d spare cells, %d route violations, patched paths setup %.1f ps at %s and hold %.1f ps at %s" \
  [dict size $spares_used] $route_violations $patch_setup $setup_corner $patch_hold $hold_corner]
puts [format "top: setup WNS %.1f ps, hold WNS %.1f ps" $top_setup $top_hold]
