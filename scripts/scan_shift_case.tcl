#!/usr/bin/env tclsh
# ======================================================================
# scan_shift_case.tcl
# Scan chain fault applied to a copy of a netlist
# ======================================================================

# Usage: scan_shift_case.tcl NETLIST MEMBERS CASE OUTPUT
#
# MEMBERS is the flop list or the chain map that scan_shift_chains.tcl
# wrote for NETLIST. CASE holds one line:
#
#   swap CHAIN POSITION CHAIN POSITION   exchanges the SI nets of two flops
#   open CHAIN POSITION                  leaves the SI pin of one flop open
#   clock NAME DOMAIN                    moves flop NAME (without its
#                                        synthesis suffix) onto the clock
#                                        net of a flop of DOMAIN
#
# The clock case needs the chain map, which holds each flop's clock.

if {[llength $argv] != 4} {
  puts stderr "usage: scan_shift_case.tcl NETLIST MEMBERS CASE OUTPUT"
  exit 2
}
lassign $argv netlist members_file case_file output

proc read_file {name} {
  set channel [open $name]
  set text [read $channel]
  close $channel
  return $text
}

array set members {}
set domains {}
foreach line [split [read_file $members_file] \n] {
  if {[llength $line] == 3} {
    set members([lindex $line 0],[lindex $line 1]) [lindex $line 2]
  }
  if {[llength $line] == 6 && [lindex $line 2] eq "flop"} {
    lassign $line chain position - domain - name
    set members($chain,$position) $name
    lappend domains $name $domain
  }
}

set fault {}
foreach line [split [read_file $case_file] \n] {
  set line [string trim $line]
  if {$line ne "" && [string index $line 0] ne "#"} {
    set fault $line
  }
}

# ----------------------------------------------------------------------
# Pins of the named flops
# ----------------------------------------------------------------------

set text [read_file $netlist]

# Returns the character range of the SI net of a flop instance.
proc si_range {text chain position} {
  if {![info exists ::members($chain,$position)]} {
    puts stderr "scan_shift_case: chain $chain has no flop at position $position"
    exit 1
  }
  return [pin_range $text $::members($chain,$position) SI]
}

# Returns the character range of the net on a pin of an instance.
proc pin_range {text name pin} {
  set start [string first "\\$name " $text]
  if {$start < 0} {
    set start [string first " $name (" $text]
  }
  if {$start < 0} {
    puts stderr "scan_shift_case: instance $name not found"
    exit 1
  }
  set end [string first ";" $text $start]
  if {![regexp -indices -start $start "\\.$pin\\s*\\((\[^()\]*)\\)" $text -> net] || [lindex $net 0] > $end} {
    puts stderr "scan_shift_case: instance $name has no $pin pin"
    exit 1
  }
  return $net
}

# Returns the chain map's name of the flop NAME of the top module.
proc flop_named {name} {
  set found {}
  foreach {member domain} $::domains {
    if {$member eq $name || [string first "$name\$" $member] == 0} {
      lappend found $member
    }
  }
  if {[llength $found] != 1 || [string first / [lindex $found 0]] >= 0} {
    puts stderr "scan_shift_case: [llength $found] flops of the top module match $name"
    exit 1
  }
  return [lindex $found 0]
}

switch [lindex $fault 0] {
  swap {
    lassign $fault - chain_a position_a chain_b position_b
    set range_a [si_range $text $chain_a $position_a]
    set range_b [si_range $text $chain_b $position_b]
    set net_a [string range $text {*}$range_a]
    set net_b [string range $text {*}$range_b]
    # The later range is replaced first so that the earlier one stays valid.
    if {[lindex $range_a 0] > [lindex $range_b 0]} {
      set text [string replace $text {*}$range_a $net_b]
      set text [string replace $text {*}$range_b $net_a]
    } else {
      set text [string replace $text {*}$range_b $net_a]
      set text [string replace $text {*}$range_a $net_b]
    }
    puts "scan_shift_case: SI of chain $chain_a flop $position_a ($net_a) and chain $chain_b flop $position_b ($net_b) exchanged"
  }
  open {
    lassign $fault - chain position
    set range [si_range $text $chain $position]
    puts "scan_shift_case: SI of chain $chain flop $position ([string range $text {*}$range]) left open"
    set text [string replace $text {*}$range ""]
  }
  clock {
    lassign $fault - name domain
    set victim [flop_named $name]
    if {[dict get $domains $victim] eq $domain} {
      puts stderr "scan_shift_case: $victim is on $domain already"
      exit 1
    }
    set donor ""
    foreach {member member_domain} $domains {
      if {$member_domain eq $domain && [string first / $member] < 0} {
        set donor $member
        break
      }
    }
    if {$donor eq ""} {
      puts stderr "scan_shift_case: no flop of the top module is on $domain"
      exit 1
    }
    set range [pin_range $text $victim CLK]
    set net [string range $text {*}[pin_range $text $donor CLK]]
    puts "scan_shift_case: CLK of $victim ([string range $text {*}$range], [dict get $domains $victim]) moved to $net of $donor ($domain)"
    set text [string replace $text {*}$range $net]
  }
  default {
    puts stderr "scan_shift_case: unknown fault '$fault' in $case_file"
    exit 1
  }
}

set channel [open $output w]
puts -nonewline $channel $text
close $channel
