#!/usr/bin/env tclsh
# ======================================================================
# scan_chain_list.tcl
# Scan chains of one level in shift order
# ======================================================================

# Usage: scan_chain_list.tcl TOP OUTPUT WORK_DIR NETLIST...
#
# The chains are traced by scan_shift_chains.tcl into WORK_DIR, and any
# fault that the trace reports stops the list. A chain that passes
# through a block of another netlist is listed at this level as the
# block's pins, and the block's own trace must hold the same members
# under those pins.

if {[llength $argv] < 4} {
  puts stderr "usage: scan_chain_list.tcl TOP OUTPUT WORK_DIR NETLIST..."
  exit 2
}
set top      [lindex $argv 0]
set output   [lindex $argv 1]
set work_dir [lindex $argv 2]
set netlists [lrange $argv 3 end]

set trace_script [file join [file dirname [info script]] scan_shift_chains.tcl]

proc fail {message} {
  puts "SCAN LIST ERROR: $message"
  exit 1
}

# Runs the trace of one module and returns its chains as a dict of bit
# and {polarity members}, each member {kind domain name}.
proc trace {module} {
  set folder [file join $::work_dir $module]
  file mkdir $folder
  if {[catch {exec [info nameofexecutable] $::trace_script $module $folder {*}$::netlists 2>@1} log]} {
    foreach line [split $log \n] {
      if {[string match "CHAIN ERROR*" $line] || [string match "scan_shift_chains*" $line]} {
        puts $line
      }
    }
    fail "the trace of $module reports faults ($folder)"
  }
  puts [lindex [split [string trim $log] \n] end]

  set chains [dict create]
  set channel [open [file join $folder chains.rpt]]
  foreach line [lrange [split [read $channel] \n] 1 end] {
    if {[regexp {^(\d+)\s+scan_out\[(\d+)\]\s+\d+\s+\d+\s+(true|inverting)\s} $line -> bit end polarity]} {
      if {$bit != $end} {
        fail "chain $bit of $module ends at scan_out\[$end\]"
      }
      dict set chains $bit [list $polarity {}]
    } elseif {[string trim $line] ne ""} {
      fail "cannot parse the chain report line '$line' of $module"
    }
  }
  close $channel

  set channel [open [file join $folder chain_map.txt]]
  foreach line [split [read $channel] \n] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {[llength $line] != 6 || ![dict exists $chains [lindex $line 0]]} {
      fail "cannot parse the chain map line '$line' of $module"
    }
    lassign $line bit position kind domain source name
    set members [lindex [dict get $chains $bit] 1]
    lappend members [list $kind $domain $name]
    dict set chains $bit [list [lindex [dict get $chains $bit] 0] $members]
  }
  close $channel
  if {[dict size $chains] == 0} {
    fail "the trace of $module found no chain"
  }
  return $chains
}

# ----------------------------------------------------------------------
# Cells of each instance
# ----------------------------------------------------------------------

# Cell of every instance, keyed by module and instance name
array set cell_of {}
foreach netlist $netlists {
  if {![file readable $netlist]} {
    fail "cannot read $netlist"
  }
  set channel [open $netlist]
  set module ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*module\s+(\w+)} $line -> module]} {
      continue
    }
    if {[regexp {^\s*(\w+)\s+\\?(\S+)\s*\(} $line -> cell name] && $cell ni {module input output inout wire assign}} {
      set cell_of($module|$name) $cell
    }
  }
  close $channel
}

# Active edge or transparent level of a chain element's cell
proc timing_of {cell} {
  switch -regexp -- $cell {
    {^(ASYNC_)?(SDF|DFF)(ASR)?H}  {return rising}
    {^(ASYNC_)?(SDF|DFF)(ASR)?L}  {return falling}
    {^DLL}                        {return low}
    {^DHL}                        {return high}
  }
  fail "cell $cell has no known clock edge"
}

# ----------------------------------------------------------------------
# Chains of the level and of its blocks
# ----------------------------------------------------------------------

set chains [trace $top]

# A member named PATH/NAME sits in the block instance PATH of TOP.
set block_chains [dict create]
set block_module [dict create]
dict for {bit chain} $chains {
  foreach member [lindex $chain 1] {
    set name [lindex $member 2]
    set slash [string first / $name]
    if {$slash < 0} {
      continue
    }
    set block [string range $name 0 [expr {$slash - 1}]]
    if {![info exists cell_of($top|$block)]} {
      fail "block $block of $top is not in the netlists"
    }
    set module $cell_of($top|$block)
    dict set block_module $block $module
    if {![dict exists $block_chains $module]} {
      dict set block_chains $module [trace $module]
    }
  }
}

# Each chain as a list of rows: {first last kind domain timing cell name}
# for an element, {first last block instance in out count chain module}
# for a run of members inside a block.
set rows [dict create]
set totals [dict create flops 0 lockups 0]
dict for {bit chain} $chains {
  lassign $chain polarity members
  set chain_rows {}
  set position 0
  set index 0
  while {$index < [llength $members]} {
    lassign [lindex $members $index] kind domain name
    set slash [string first / $name]
    if {$slash < 0} {
      if {![info exists cell_of($top|$name)]} {
        fail "chain $bit member $name is not in the netlist of $top"
      }
      set cell $cell_of($top|$name)
      if {$kind eq "lockup"} {
        lappend chain_rows [list - - lockup $domain [timing_of $cell] $cell $name]
        dict incr totals lockups
      } else {
        lappend chain_rows [list $position $position flop $domain [timing_of $cell] $cell $name]
        dict incr totals flops
        incr position
      }
      incr index
      continue
    }

    # The block's chain that starts with this member must match the run
    # of members under the same instance.
    set block [string range $name 0 $slash]
    set module [dict get $block_module [string range $block 0 end-1]]
    set found ""
    dict for {block_bit block_chain} [dict get $block_chains $module] {
      set first [lindex [lindex $block_chain 1] 0]
      if {"$block[lindex $first 2]" eq $name} {
        set found $block_bit
      }
    }
    if {$found eq ""} {
      fail "chain $bit enters $block at $name, where no chain of $module starts"
    }
    set inner [lindex [dict get $block_chains $module $found] 1]
    set flops 0
    foreach item $inner {
      lassign $item inner_kind inner_domain inner_name
      if {[lindex $members $index 2] ne "$block$inner_name" || [lindex $members $index 0] ne $inner_kind} {
        fail "chain $bit leaves chain $found of $module at [lindex $members $index 2]"
      }
      if {$inner_kind eq "flop"} {
        incr flops
      } else {
        dict incr totals lockups
      }
      incr index
    }
    if {$flops == 0} {
      fail "chain $found of $module holds no flip-flop"
    }
    lappend chain_rows [list $position [expr {$position + $flops - 1}] block [string range $block 0 end-1] \
      "scan_in\[$found\]" "scan_out\[$found\]" $flops $found $module]
    dict incr totals flops $flops
    incr position $flops
  }
  dict set rows $bit [list $polarity $position [llength [lsearch -all -index 2 $chain_rows lockup]] $chain_rows]
}

# ----------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------

set lines {}
lappend lines "# $top scan chains in shift order"
lappend lines "# Generated by scripts/scan_chain_list.tcl from the routed netlist of $top"
if {[dict size $block_chains] > 0} {
  lappend lines "# and of [join [dict keys $block_chains] {, }], traced by scripts/scan_shift_chains.tcl. Do not edit."
} else {
  lappend lines "# traced by scripts/scan_shift_chains.tcl. Do not edit."
}
lappend lines "#"
lappend lines "# [dict size $rows] chains, [dict get $totals flops] flip-flops, [dict get $totals lockups] lockup latches."
lappend lines "# Each chain line gives its ports, its length in flip-flops, its lockup"
lappend lines "# latches at this level and its polarity (inverting: scan_out gives the"
lappend lines "# complement of the bit shifted in at scan_in). The lines below it list"
lappend lines "# the elements from scan_in to scan_out. Position 0 is the flip-flop"
lappend lines "# next to scan_in. Each element gives its clock port and the edge that"
lappend lines "# shifts it, or for a lockup latch the clock level at which it is"
lappend lines "# transparent. Instance names are those of the netlist, without the"
lappend lines "# Verilog escape."
if {[dict size $block_chains] > 0} {
  lappend lines "#"
  lappend lines "# A block line gives the positions that a chain spends inside a block"
  lappend lines "# instance, the instance's pins where it enters and leaves, and the"
  lappend lines "# chain of the block's own list that it runs through."
}
dict for {bit row} $rows {
  lassign $row polarity length lockups chain_rows
  lappend lines ""
  lappend lines [format "chain %-3d scan_in\[%d\] scan_out\[%d\] length %d lockups %d polarity %s" \
    $bit $bit $bit $length $lockups $polarity]
  foreach chain_row $chain_rows {
    if {[lindex $chain_row 2] eq "block"} {
      lassign $chain_row first last - instance in out count block_bit module
      lappend lines [format "  %-9s %-6s %-10s %s to %s, %s chain %d, %d flip-flops" \
        $first-$last block $instance $in $out $module $block_bit $count]
    } else {
      lassign $chain_row first - kind domain timing cell name
      lappend lines [format "  %-9s %-6s %-5s %-7s %-24s %s" $first $kind $domain $timing $cell $name]
    }
  }
}

file mkdir [file dirname $output]
set channel [open $output w]
puts $channel [join $lines \n]
close $channel
puts "scan_chain_list: [dict size $rows] chains of $top, [dict get $totals flops] flip-flops, [dict get $totals lockups] lockup latches"
