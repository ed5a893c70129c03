#!/usr/bin/env tclsh
# ======================================================================
# scan_shift_chains.tcl
# Scan chains traced through a stitched netlist
# ======================================================================

# Usage: scan_shift_chains.tcl TOP OUTPUT_DIR NETLIST...
#
# Instances of a module from another of the netlists are traced into.
# The exit status is 1 when a chain is open, forks, loops, ends at another
# bit than it starts, a scan flip-flop is on no chain, a chain member's
# clock does not trace to a clock port of TOP, or a chain changes clock
# without a lockup latch.
#
# Besides the report, OUTPUT_DIR gets members.txt (chain, position and
# name of each flip-flop), chains.args (lengths and polarities as
# plusargs) and chain_map.txt, which the scan bench reads. Each line of
# chain_map.txt is one chain member in shift order from scan_in:
#
#   CHAIN POSITION KIND DOMAIN SOURCE NAME
#
# KIND is flop or lockup (a lockup latch holds no position, so its
# POSITION is -1), and DOMAIN the clock port of TOP. SOURCE names what
# reaches the flop's D input through logic besides scan flops, tie cells
# and the inputs of TOP, joined by '+': macro (a macro output), register
# (a register off the chains) or open (an undriven net); it is logic when
# there is none of them.

if {[llength $argv] < 3} {
  puts stderr "usage: scan_shift_chains.tcl TOP OUTPUT_DIR NETLIST..."
  exit 2
}
set top        [lindex $argv 0]
set output_dir [lindex $argv 1]
set netlists   [lrange $argv 2 end]

# Gates that a chain may pass, with their data output and inversion
set pass_cells {
  {^(BUF|HB)\w*}   Y  0
  {^INV\w*}        Y  1
  {^AND\d\w*}      Y  0
  {^NAND\d\w*}     Y  1
  {^(DLL|DHL)\w*}  Q  0
}

# Gates that a clock may pass, with their clock input and inversion
set clock_cells {
  {^(BUF|HB)\w*}     A    0
  {^(INV|CKINV)\w*}  A    1
  {^ICG\w*}          CLK  0
}

# Output pins of the kit's cells and of the macros
set output_pins {Y Q QN GCLK CON SN H L rd_out}

# Macro outputs are X until the macro is read, which test_mode prevents.
set macro_pattern {^fakeram}

# Layout repair can put long buffer chains on the paths to and from ports.
set search_depth 64

# ----------------------------------------------------------------------
# Netlist reader
# ----------------------------------------------------------------------

proc net_name {text} {
  set text [string trim $text]
  if {[string index $text 0] eq "\\"} {
    set text [string range $text 1 end]
  }
  return $text
}

# Splits a connection into single-bit nets, most significant first.
proc bit_nets {module text} {
  set text [string trim $text]
  if {$text eq ""} {
    return {}
  }
  if {[string index $text 0] eq "\{"} {
    set nets {}
    foreach part [split [string range $text 1 end-1] ,] {
      lappend nets {*}[bit_nets $module $part]
    }
    return $nets
  }
  set name [net_name $text]
  if {[dict exists $::buses $module $name]} {
    lassign [dict get $::buses $module $name] msb lsb
    set nets {}
    set step [expr {$msb >= $lsb ? -1 : 1}]
    for {set bit $msb} {$bit != $lsb + $step} {incr bit $step} {
      lappend nets "$name\[$bit\]"
    }
    return $nets
  }
  return [list $name]
}

# Instances, pins and loads are kept in arrays keyed by module.
set ports [dict create]
set buses [dict create]
array set modules {}
array set cells {}
array set pins {}
array set loads {}
array set members_of {}
array set pins_of {}

foreach netlist $netlists {
  set channel [open $netlist]
  set text [read $channel]
  close $channel
  regsub -all {/\*.*?\*/} $text {} text
  regsub -all -line {//.*$} $text {} text

  foreach body [lrange [split [string map [list endmodule \x01] $text] \x01] 0 end-1] {
    if {![regexp {module\s+(\S+)\s*(?:\([^;]*\))?\s*;(.*)$} $body -> module statements]} {
      continue
    }
    dict set ports $module {}
    dict set buses $module {}
    set instances {}
    foreach statement [split $statements {;}] {
      set statement [string trim $statement]
      if {$statement eq ""} {
        continue
      }
      if {[regexp {^(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s*)?(.*)$} $statement -> kind msb lsb names]} {
        foreach name [split $names ,] {
          set name [net_name $name]
          if {$msb ne ""} {
            dict set buses $module $name [list $msb $lsb]
          }
          if {$kind ne "wire"} {
            dict set ports $module $name [list $kind $msb $lsb]
          }
        }
        continue
      }
      if {[regexp {^assign\s+(.*?)\s*=\s*(.*)$} $statement -> target source]} {
        lappend instances [list assign "assign $target" [list Y $target A $source]]
        continue
      }
      if {[regexp {^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> cell inst connections]} {
        set pin_text {}
        foreach {- pin net} [regexp -all -inline {\.(\w+)\s*\(([^()]*)\)} $connections] {
          lappend pin_text $pin $net
        }
        lappend instances [list $cell [net_name $inst] $pin_text]
      }
    }
    set modules($module) 1
    set members_of($module) {}
    foreach instance $instances {
      lassign $instance cell inst pin_text
      set cells($module|$inst) $cell
      lappend members_of($module) $inst
      foreach {pin net} $pin_text {
        set nets [bit_nets $module $net]
        if {[llength $nets] == 1 && ![dict exists $buses $module [net_name $net]]} {
          set pins($module|$inst|$pin) [lindex $nets 0]
          lappend pins_of($module|$inst) $pin
          lappend loads($module|[lindex $nets 0]) [list $inst $pin]
          continue
        }
        # Bus pins of an instance are numbered from the connection's end.
        set bit [expr {[llength $nets] - 1}]
        foreach single $nets {
          set pins($module|$inst|$pin\[$bit\]) $single
          lappend pins_of($module|$inst) "$pin\[$bit\]"
          lappend loads($module|$single) [list $inst "$pin\[$bit\]"]
          incr bit -1
        }
      }
    }
  }
}

# Drivers of each net. Block outputs are known from the child module's
# ports, so this waits until every netlist is read.
array set drivers {}
foreach key [array names pins] {
  lassign [split $key |] module inst pin
  regexp {^([^\[]+)} $pin -> base
  set cell $cells($module|$inst)
  if {$cell eq "assign"} {
    set output [expr {$base eq "Y"}]
  } elseif {[info exists modules($cell)]} {
    set output [expr {[dict exists $ports $cell $base] && [lindex [dict get $ports $cell $base] 0] eq "output"}]
  } else {
    set output [expr {$base in $output_pins}]
  }
  if {$output} {
    set drivers($module|$pins($key)) [list $inst $pin]
  }
}

if {![info exists modules($top)]} {
  puts stderr "scan_shift_chains: module $top is not in the netlists"
  exit 1
}

# ----------------------------------------------------------------------
# Chain search
# ----------------------------------------------------------------------

proc pin_net {module inst pin} {
  if {[info exists ::pins($module|$inst|$pin)]} {
    return $::pins($module|$inst|$pin)
  }
  return ""
}

proc pass_cell {cell} {
  foreach {pattern output inversion} $::pass_cells {
    if {[regexp $pattern $cell]} {
      return [list $output $inversion]
    }
  }
  return {}
}

proc scan_port {module net} {
  if {![regexp {^([^\[]+)} $net -> base]} {
    return 0
  }
  if {$base ne "scan_out" || ![dict exists $::ports $module $base]} {
    return 0
  }
  return [expr {[lindex [dict get $::ports $module $base] 0] eq "output"}]
}

# Returns every scan element that a net reaches through pass gates:
# {kind inversions lockups target}, kind being flop, block or port, and
# lockups the latches passed on the way.
proc reachable {module net depth inversions lockups} {
  set found {}
  if {$depth == 0} {
    array unset ::seen
  }
  if {[info exists ::seen($net)]} {
    return $found
  }
  set ::seen($net) 1
  if {[scan_port $module $net]} {
    lappend found [list port $inversions $lockups $net]
  }
  if {$depth > $::search_depth || ![info exists ::loads($module|$net)]} {
    return $found
  }
  foreach load $::loads($module|$net) {
    lassign $load inst pin
    set cell $::cells($module|$inst)
    if {$cell eq "assign"} {
      if {$pin eq "A"} {
        lappend found {*}[reachable $module [pin_net $module $inst Y] $depth $inversions $lockups]
      }
      continue
    }
    if {[info exists ::modules($cell)]} {
      if {[string match {scan_in\[*\]} $pin]} {
        lappend found [list block $inversions $lockups [list $inst $pin]]
      }
      continue
    }
    if {$pin eq "SI"} {
      lappend found [list flop $inversions $lockups $inst]
      continue
    }
    set pass [pass_cell $cell]
    if {$pass eq ""} {
      continue
    }
    lassign $pass output inversion
    if {$pin eq $output || $pin eq "CLK"} {
      continue
    }
    set latch [regexp {^(DLL|DHL)} $cell]
    if {$latch && $pin ne "D"} {
      continue
    }
    set next [pin_net $module $inst $output]
    set passed $lockups
    if {$latch} {
      lappend passed $inst
    }
    if {$next ne ""} {
      lappend found {*}[reachable $module $next [expr {$depth + 1}] \
        [expr {$inversions + $inversion}] $passed]
    }
  }
  return $found
}

# Walks one chain from a net to a scan_out port of the module.
# Returns {flops inversions lockups end problem members}. Every flop and
# latch passed is also added to the list named by ENTRIES as {kind module
# path instance}.
proc walk {module net path entries} {
  upvar $entries listed
  set flops      0
  set inversions 0
  set lockups    0
  set members    {}
  set visited    [dict create]
  while {1} {
    set found [reachable $module $net 0 0 {}]
    if {[llength $found] == 0} {
      return [list $flops $inversions $lockups "" "open after [llength $members] flops at net $path$net" $members]
    }
    if {[llength $found] > 1} {
      set targets [lmap item $found {lindex $item 3}]
      return [list $flops $inversions $lockups "" "net $path$net reaches [llength $found] scan elements: $targets" $members]
    }
    lassign [lindex $found 0] kind extra_inversions extra_lockups target
    incr inversions $extra_inversions
    incr lockups [llength $extra_lockups]
    foreach latch $extra_lockups {
      lappend listed [list lockup $module $path $latch]
    }
    switch $kind {
      port {
        return [list $flops $inversions $lockups $target "" $members]
      }
      flop {
        if {[dict exists $visited $target]} {
          return [list $flops $inversions $lockups "" "loop at $path$target" $members]
        }
        dict set visited $target 1
        incr flops
        lappend members $path$target
        lappend listed [list flop $module $path $target]
        set net [pin_net $module $target QN]
        if {$net ne ""} {
          incr inversions
        } else {
          set net [pin_net $module $target Q]
        }
        if {$net eq ""} {
          return [list $flops $inversions $lockups "" "scan flip-flop $path$target drives nothing" $members]
        }
      }
      block {
        lassign $target inst pin
        set child $::cells($module|$inst)
        set ::parent($path$inst/) [list $module $inst $path]
        lassign [walk $child $pin "$path$inst/" listed] child_flops child_inversions child_lockups child_end problem child_members
        incr flops $child_flops
        incr inversions $child_inversions
        incr lockups $child_lockups
        lappend members {*}$child_members
        if {$problem ne ""} {
          return [list $flops $inversions $lockups "" $problem $members]
        }
        set net [pin_net $module $inst $child_end]
        if {$net eq ""} {
          return [list $flops $inversions $lockups "" "$path$inst/$child_end is not connected" $members]
        }
      }
    }
  }
}

# Scan flip-flops of a module and the blocks inside it
proc scan_flop_count {module} {
  set count 0
  foreach inst $::members_of($module) {
    set cell $::cells($module|$inst)
    if {[info exists ::modules($cell)]} {
      incr count [scan_flop_count $cell]
    } elseif {[info exists ::pins($module|$inst|SI)] || [regexp {^SDF} $cell]} {
      incr count
    }
  }
  return $count
}

# ----------------------------------------------------------------------
# Clocks and data sources of chain members
# ----------------------------------------------------------------------

proc input_port {module net} {
  regexp {^([^\[]+)} $net -> base
  return [expr {[dict exists $::ports $module $base] && [lindex [dict get $::ports $module $base] 0] eq "input"}]
}

proc clock_cell {cell} {
  foreach {pattern input inversion} $::clock_cells {
    if {[regexp $pattern $cell]} {
      return [list $input $inversion]
    }
  }
  return {}
}

# Follows a clock net back through the tree to an input port of the
# module. Returns {kind name inversions}, kind being port, cell (a gate
# that no clock may pass) or open.
proc clock_trace {module net} {
  set inversions 0
  for {set depth 0} {$depth <= $::search_depth} {incr depth} {
    if {[input_port $module $net]} {
      return [list port $net $inversions]
    }
    if {![info exists ::drivers($module|$net)]} {
      return [list open $net $inversions]
    }
    lassign $::drivers($module|$net) inst pin
    set cell $::cells($module|$inst)
    if {$cell eq "assign"} {
      set net [pin_net $module $inst [string map {Y A} $pin]]
      continue
    }
    set pass [clock_cell $cell]
    if {$pass eq ""} {
      return [list cell "$inst ($cell)" $inversions]
    }
    lassign $pass input inversion
    incr inversions $inversion
    set net [pin_net $module $inst $input]
  }
  return [list open $net $inversions]
}

# Clock of a chain member as {port inversions problem}, followed from its
# own module up through the blocks around it to the top.
proc member_clock {module path inst} {
  set net [pin_net $module $inst CLK]
  set inversions 0
  while {1} {
    lassign [clock_trace $module $net] kind name extra
    incr inversions $extra
    if {$kind ne "port"} {
      return [list "" $inversions "clock of $path$inst reaches $kind $path$name"]
    }
    if {$path eq ""} {
      return [list $name $inversions ""]
    }
    lassign $::parent($path) module block path
    set net [pin_net $module $block $name]
  }
}

# Sources that reach a net through logic: macro for a macro output, port
# NAME for an input port of the module, open for an undriven net. Scan
# flops and tie cells hold known values and end the search.
proc cone {module net} {
  if {[info exists ::cone($module|$net)]} {
    return $::cone($module|$net)
  }
  set ::cone($module|$net) {}
  if {[input_port $module $net]} {
    set sources [list [list port $net]]
  } elseif {![info exists ::drivers($module|$net)]} {
    set sources {open}
  } else {
    lassign $::drivers($module|$net) inst pin
    set cell $::cells($module|$inst)
    set sources {}
    if {$cell eq "assign"} {
      set sources [cone $module [pin_net $module $inst [string map {Y A} $pin]]]
    } elseif {[info exists ::modules($cell)]} {
      foreach source [cone $cell $pin] {
        if {[lindex $source 0] eq "port"} {
          lappend sources {*}[cone $module [pin_net $module $inst [lindex $source 1]]]
        } else {
          lappend sources $source
        }
      }
    } elseif {[regexp $::macro_pattern $cell]} {
      set sources {macro}
    } elseif {[regexp {^(SDF|TIE)} $cell]} {
      set sources {}
    } elseif {[regexp {^(DFF|DHL|DLL|ICG)} $cell]} {
      set sources {register}
    } else {
      foreach input $::pins_of($module|$inst) {
        if {$input ne $pin} {
          lappend sources {*}[cone $module $::pins($module|$inst|$input)]
        }
      }
    }
  }
  set ::cone($module|$net) [lsort -unique $sources]
  return $::cone($module|$net)
}

# Sources of a flop's D input, with the ports of its blocks followed up
# to the top, whose inputs the bench holds constant.
proc member_sources {module path inst} {
  set pending [lmap source [cone $module [pin_net $module $inst D]] {list $source $path}]
  set sources {}
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] source where
    set pending [lrange $pending 1 end]
    if {[lindex $source 0] ne "port"} {
      lappend sources $source
    } elseif {$where ne ""} {
      lassign $::parent($where) parent block outer_path
      foreach outer [cone $parent [pin_net $parent $block [lindex $source 1]]] {
        lappend pending [list $outer $outer_path]
      }
    }
  }
  return [lsort -unique $sources]
}

# ----------------------------------------------------------------------
# Chains of the top module
# ----------------------------------------------------------------------

if {![dict exists $buses $top scan_in]} {
  puts stderr "scan_shift_chains: $top has no scan_in bus"
  exit 1
}
lassign [dict get $buses $top scan_in] msb lsb

file mkdir $output_dir
set report   [open [file join $output_dir chains.rpt] w]
set listing  [open [file join $output_dir members.txt] w]
set plusargs [open [file join $output_dir chains.args] w]
set map_file [file join $output_dir chain_map.txt]
set map      [open $map_file w]
puts $report [format "%-6s %-13s %7s %8s %-10s %s" chain end flops lockups polarity first/last]
puts $plusargs "+chain_map=$map_file"

set failures 0
set chained  0
set domains  [dict create]
for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
  set entries {}
  lassign [walk $top "scan_in\[$bit\]" "" entries] flops inversions lockups end problem members
  set polarity [expr {$inversions % 2 ? "inverting" : "true"}]
  if {$problem eq "" && $end ne "scan_out\[$bit\]"} {
    set problem "scan_in\[$bit\] ends at $end"
  }
  puts $report [format "%-6d %-13s %7d %8d %-10s %s" $bit [expr {$end eq "" ? "-" : $end}] \
    $flops $lockups $polarity "[lindex $members 0] [lindex $members end]"]
  # A chain in error is still passed on as far as it was traced, so that
  # the simulation judges it on its own.
  if {$problem ne ""} {
    puts $report "CHAIN ERROR $bit: $problem"
    puts "CHAIN ERROR $bit: $problem"
    incr failures
  }
  incr chained $flops
  puts $plusargs "+chain_length_$bit=$flops +chain_invert_$bit=[expr {$inversions % 2}]"
  set position 0
  foreach member $members {
    puts $listing "$bit $position $member"
    incr position
  }

  # Map of the chain for the capture check. A change of clock between
  # two flops needs a lockup latch between them.
  set position 0
  set previous ""
  set latched  0
  foreach entry $entries {
    lassign $entry kind module path inst
    lassign [member_clock $module $path $inst] domain clock_inversions clock_problem
    if {$clock_problem ne ""} {
      puts "CHAIN ERROR $bit: $clock_problem"
      incr failures
      set domain unknown
    } elseif {$clock_inversions % 2} {
      puts "CHAIN ERROR $bit: $path$inst is clocked by the falling edge of $domain"
      incr failures
    }
    if {$kind eq "lockup"} {
      puts $map "$bit -1 lockup $domain logic $path$inst"
      set latched 1
      continue
    }
    set sources [member_sources $module $path $inst]
    set source [expr {[llength $sources] ? [join $sources +] : "logic"}]
    puts $map "$bit $position flop $domain $source $path$inst"
    if {$previous ne "" && $domain ne [lindex $previous 1] && !$latched} {
      puts "CHAIN ERROR $bit: [lindex $previous 0] ([lindex $previous 1]) drives $path$inst ($domain) without a lockup latch"
      incr failures
    }
    dict incr domains $domain
    set previous [list $path$inst $domain]
    set latched  0
    incr position
  }
}
close $report
close $listing
close $plusargs
close $map

set scan_flops [scan_flop_count $top]
if {$chained != $scan_flops} {
  puts "CHAIN ERROR: $chained of $scan_flops scan flip-flops are on the chains"
  incr failures
}
set clocks [join [lmap {domain count} $domains {string cat "$count on $domain"}] ", "]
puts "scan_shift_chains: [expr {abs($msb - $lsb) + 1}] chains of $top traced, $chained of $scan_flops scan flip-flops ($clocks), $failures in error"
exit [expr {$failures > 0}]
