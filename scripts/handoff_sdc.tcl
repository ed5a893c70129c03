# ======================================================================
# handoff_sdc.tcl
# Stand-alone mode constraints of the top for integration
# ======================================================================

# Usage: tclsh scripts/handoff_sdc.tcl MODE SDC SLOW_REPORT FAST_REPORT OUTPUT
#
# The reports are those of scripts/port_timing.tcl on the routed top with
# the mode's own constraints, at the slow and at the fast corner. The same
# report given twice makes the constraints of that one corner.

if {[llength $argv] != 5} {
  puts "usage: tclsh handoff_sdc.tcl MODE SDC SLOW_REPORT FAST_REPORT OUTPUT"
  exit 2
}
lassign $argv mode sdc_file slow_report fast_report output_file

set label "handoff sdc $mode"

proc stop_generator {message} {
  global label
  puts "FAIL  $label: $message"
  exit 1
}

proc read_lines {file_name} {
  if {![file readable $file_name]} {
    stop_generator "missing input $file_name"
  }
  set channel [open $file_name]
  set text [read $channel]
  close $channel
  return [split [string trimright $text "\n"] "\n"]
}

# ----------------------------------------------------------------------
# Reference arrivals
# ----------------------------------------------------------------------

# Returns the corner and a dictionary clock -> {register early late}.
proc read_arrivals {file_name} {
  set corner   ""
  set arrivals {}
  set ended    0
  foreach line [read_lines $file_name] {
    if {[regexp {^corner (\S+)$} $line -> value]} {
      set corner $value
    } elseif {[regexp {^arrival (\S+) (\S+) ([-0-9.]+) ([-0-9.]+)$} $line -> clock pin early late]} {
      dict set arrivals $clock [list $pin $early $late]
    } elseif {$line eq "end"} {
      set ended 1
    }
  }
  if {!$ended || $corner eq ""} {
    stop_generator "$file_name is incomplete"
  }
  return [list $corner $arrivals]
}

lassign [read_arrivals $slow_report] slow_corner slow_arrivals
lassign [read_arrivals $fast_report] fast_corner fast_arrivals

# ----------------------------------------------------------------------
# Constraint text
# ----------------------------------------------------------------------

# Clock of each variable set by at_mean_arrival, filled while reading.
set edges {}
set resolved 0

# The numbers of one budget: setup from the slow corner's late arrival,
# hold from the fast corner's early one.
proc resolve {command clock side budget} {
  global slow_arrivals fast_arrivals slow_corner fast_corner
  if {$side eq "max"} {
    set arrivals $slow_arrivals
    set corner   $slow_corner
    set index    2
  } else {
    set arrivals $fast_arrivals
    set corner   $fast_corner
    set index    1
  }
  if {![dict exists $arrivals $clock]} {
    stop_generator "no arrival of $clock at $corner"
  }
  set arrival [lindex [dict get $arrivals $clock] $index]
  if {$command eq "set_input_delay"} {
    return [expr {$budget + $arrival}]
  }
  return [expr {$budget - $arrival}]
}

# A file's own banner is left out, because the output has its own.
# Returns the number of lines that the banner and the blank lines after
# it take.
proc banner_length {lines} {
  if {![regexp {^# =+$} [lindex $lines 0]]} {
    return 0
  }
  set end [lsearch -regexp [lrange $lines 1 end] {^# =+$}]
  if {$end < 0} {
    return 0
  }
  set length [expr {$end + 2}]
  while {$length < [llength $lines] && [string trim [lindex $lines $length]] eq ""} {
    incr length
  }
  return $length
}

# Every line is copied as it stands, except the sourcing of neighbours
# (inlined), the sign-off helper (dropped) and the budgets against its
# mean arrival (resolved). Any other line that leans on the helper, the
# script's location or the environment stops the generator.
proc expand {file_name} {
  global edges resolved
  set output {}
  set lines  [read_lines $file_name]
  set number [banner_length $lines]
  foreach line [lrange $lines $number end] {
    incr number
    set text [string trim $line]
    if {[regexp {^set constraints_dir \[file dirname \[info script\]\]$} $text]} {
      continue
    }
    if {[regexp {^source \[file join \$constraints_dir (\S+)\]$} $text -> name]} {
      lappend output {*}[expand [file join [file dirname $file_name] $name]]
      continue
    }
    if {[regexp {^source /\S+/sdc\.tcl$} $text]} {
      continue
    }
    if {[regexp {^set (\w+) +\[at_mean_arrival (\w+)\]$} $text -> variable clock]} {
      dict set edges $variable $clock
      continue
    }
    if {[regexp {^(set_input_delay|set_output_delay)(\s+)\{\*\}\$(\w+) -(max|min) ([-0-9.]+)(\s+)(\S.*)$} \
           $line -> command gap variable side budget space targets]} {
      if {![dict exists $edges $variable]} {
        stop_generator "unparsed line $file_name:$number: $variable is no mean arrival: $line"
      }
      set clock  [dict get $edges $variable]
      set value  [format %.1f [resolve $command $clock $side $budget]]
      set column [expr {max([string length $budget] + [string length $space], [string length $value] + 1)}]
      lappend output "$command$gap-clock $clock -$side [format %-${column}s $value]$targets"
      incr resolved
      continue
    }
    if {[string index $text 0] ne "#" &&
        [regexp {\{\*\}|at_mean_arrival|mean_clock_arrival|info script|::env|\msource\M|/opt/|/work/|/var/|\\$} $text]} {
      stop_generator "unparsed line $file_name:$number: $line"
    }
    lappend output $line
  }
  return $output
}

set body [expand $sdc_file]
if {$resolved == 0} {
  stop_generator "$sdc_file sets no budget against a mean arrival"
}

# ----------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------

# The source is named as the project names it, never by a machine path.
set source_name [expr {[file pathtype $sdc_file] eq "relative" ? $sdc_file : [file tail $sdc_file]}]
set rule        [string repeat = 70]
set name        [file tail $output_file]

set header {}
lappend header "# $rule" "# $name" "# dpi_top constraints in mode $mode for integration" "# $rule"
lappend header "#"
lappend header "# Generated by scripts/handoff_sdc.tcl from $source_name"
lappend header "# and the files that it sources, with the routed clock arrivals."
lappend header "# Do not edit."
lappend header "#"
lappend header "# Each port budget counts from the arrival of its clock at the register"
lappend header "# nearest the clock's mean arrival, the late arrival in setup and the"
lappend header "# early one in hold. Here the arrivals are resolved to numbers:"
lappend header "#"
lappend header "#   input  -max  budget + late arrival at $slow_corner"
lappend header "#   input  -min  budget + early arrival at $fast_corner"
lappend header "#   output -max  budget - late arrival at $slow_corner"
lappend header "#   output -min  budget - early arrival at $fast_corner"
lappend header "#"
if {$slow_corner eq $fast_corner} {
  lappend header "# The ports are therefore timed as at sign-off, in setup and in hold,"
  lappend header "# at $slow_corner only. Each corner has a file of its own."
} else {
  lappend header "# The ports are therefore timed as at sign-off in setup at $slow_corner and"
  lappend header "# in hold at $fast_corner. Setup at $fast_corner and hold at $slow_corner take the other"
  lappend header "# corner's arrival and are not representative."
}
lappend header "#"
lappend header [format "# %-6s %-6s %9s %9s  %s" clock corner early_ps late_ps register]
set corner_arrivals [list $slow_corner $slow_arrivals]
if {$fast_corner ne $slow_corner} {
  lappend corner_arrivals $fast_corner $fast_arrivals
}
foreach clock [lsort -unique [dict values $edges]] {
  foreach {corner arrivals} $corner_arrivals {
    if {![dict exists $arrivals $clock]} {
      stop_generator "no arrival of $clock at $corner"
    }
    lassign [dict get $arrivals $clock] pin early late
    lappend header [format "# %-6s %-6s %9.1f %9.1f  %s" $clock $corner $early $late $pin]
  }
}
lappend header ""

set footer {}
lappend footer ""
lappend footer "# [string repeat - 70]"
lappend footer "# Routed clocks"
lappend footer "# [string repeat - 70]"
lappend footer ""
lappend footer "# The budgets count from the clock edge at the port, so every clock is"
lappend footer "# timed through its routed tree."
lappend footer "set_propagated_clock \[all_clocks\]"

# Runs of blank lines left by dropped lines are closed up.
set lines {}
foreach line [concat $header $body $footer] {
  if {$line eq "" && [llength $lines] > 0 && [lindex $lines end] eq ""} {
    continue
  }
  lappend lines $line
}

file mkdir [file dirname $output_file]
set channel [open $output_file.partial w]
puts $channel [join $lines "\n"]
close $channel
file rename -force $output_file.partial $output_file

puts "pass  $label: $resolved budgets resolved on [llength [dict keys $edges]] clocks, $output_file"
