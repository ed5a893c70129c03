# ======================================================================
# compare_port_timing.tcl
# Port slacks of the hand-off constraints against the modes'
# ======================================================================

# Usage: tclsh scripts/compare_port_timing.tcl MODE TOLERANCE_PS OUTPUT
#          MODE_REPORT HANDOFF_REPORT
#
# Both inputs are reports of scripts/port_timing.tcl at one corner, with
# the mode constraints and with the hand-off constraints of that corner.
# Setup and hold of every port must agree within the tolerance.

if {[llength $argv] != 5} {
  puts "usage: tclsh compare_port_timing.tcl MODE TOLERANCE_PS OUTPUT MODE_REPORT HANDOFF_REPORT"
  exit 2
}

lassign $argv mode tolerance output_file mode_report handoff_report
set label    "handoff sdc $mode"
set verdicts {}

proc say {line} {
  global verdicts
  lappend verdicts $line
  puts $line
}

proc stop_compare {message} {
  global label
  puts "FAIL  $label: $message"
  exit 1
}

# Returns the corner and a dictionary "port side" -> {direction slack}.
proc read_report {file_name} {
  if {![file readable $file_name]} {
    stop_compare "missing report $file_name"
  }
  set channel [open $file_name]
  set lines [split [read $channel] "\n"]
  close $channel

  set corner ""
  set slacks {}
  set ended  0
  set number 0
  foreach line $lines {
    incr number
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {[regexp {^corner (\S+)$} $line -> corner]} {
      continue
    }
    if {[regexp {^(constraints|arrival) } $line]} {
      continue
    }
    if {[regexp {^port (\S+) (input|output) (max|min) (-|[-0-9.]+)$} $line -> port direction side slack]} {
      dict set slacks "$port $side" [list $direction $slack]
      continue
    }
    if {$line eq "end"} {
      set ended 1
      continue
    }
    stop_compare "unparsed line $file_name:$number: $line"
  }
  if {!$ended} {
    stop_compare "$file_name has no end line"
  }
  return [list $corner $slacks]
}

set names {max setup min hold}

set failed  0
set summary {}
lassign [read_report $mode_report] corner mode_slacks
lassign [read_report $handoff_report] handoff_corner handoff_slacks
if {$handoff_corner ne $corner} {
  stop_compare "reports of corners $corner and $handoff_corner given as one corner"
}
set keys [lsort -unique [concat [dict keys $mode_slacks] [dict keys $handoff_slacks]]]

foreach side {max min} {
  set check [dict get $names $side]
  set compared 0
  set missing  {}
  set faults   {}
  set lowest   ""
  set highest  ""
  set worst    {input {} output {}}

  foreach key $keys {
    lassign $key port key_side
    if {$key_side ne $side} {
      continue
    }
    if {![dict exists $mode_slacks $key] || ![dict exists $handoff_slacks $key]} {
      lappend missing "$port is in one report only"
      continue
    }
    lassign [dict get $mode_slacks $key] direction mode_slack
    lassign [dict get $handoff_slacks $key] handoff_direction handoff_slack
    if {$mode_slack eq "-" && $handoff_slack eq "-"} {
      continue
    }
    if {$mode_slack eq "-" || $handoff_slack eq "-"} {
      lappend missing "$port is timed by one set of constraints only ($mode_slack against $handoff_slack)"
      continue
    }
    incr compared
    set difference [expr {$handoff_slack - $mode_slack}]
    if {$lowest eq "" || $difference < $lowest} {
      set lowest $difference
    }
    if {$highest eq "" || $difference > $highest} {
      set highest $difference
    }
    if {abs($difference) > $tolerance} {
      lappend faults [format "%s %.2f ps against %.2f ps with the mode constraints" $port $handoff_slack $mode_slack]
    }
    set previous [dict get $worst $direction]
    if {$previous eq "" || $mode_slack < [lindex $previous 1]} {
      dict set worst $direction [list $port $mode_slack $handoff_slack]
    }
  }

  if {$compared == 0} {
    stop_compare "no $check slack of any port at $corner"
  }
  dict for {direction entry} $worst {
    if {$entry ne ""} {
      lassign $entry port mode_slack handoff_slack
      lappend summary [format "%-8s %-6s %-6s %-8s %-20s %10.2f %10.2f" \
        $mode $corner $check $direction $port $mode_slack $handoff_slack]
    }
  }
  set spread [format "differences %+.2f to %+.2f ps" $lowest $highest]
  if {[llength $missing] > 0} {
    foreach fault [lrange $missing 0 9] {
      say "  $fault"
    }
    say "FAIL  $label $corner $check: [llength $missing] ports are not timed alike"
    set failed 1
  } elseif {[llength $faults] > 0} {
    foreach fault [lrange $faults 0 9] {
      say "  $fault"
    }
    say "FAIL  $label $corner $check: [llength $faults] of $compared port slacks differ from the mode constraints' by more than $tolerance ps"
    set failed 1
  } else {
    say "pass  $label $corner $check: $compared port slacks within $tolerance ps of the mode constraints', $spread"
  }
}

set channel [open $output_file w]
puts $channel "# Worst port slack by check and direction, in ps, written by scripts/compare_port_timing.tcl"
puts $channel [format "%-8s %-6s %-6s %-8s %-20s %10s %10s" mode corner check ports port mode_sdc handoff_sdc]
foreach line $summary {
  puts $channel $line
}
puts $channel ""
foreach line $verdicts {
  puts $channel $line
}
close $channel

exit $failed
