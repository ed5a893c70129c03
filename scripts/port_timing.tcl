# ======================================================================
# port_timing.tcl
# Port slacks and reference arrivals of the routed top
# ======================================================================

set platform_dir $::env(PLATFORM_DIR)
set corner       $::env(PORT_CORNER)
set sdc_file     $::env(PORT_SDC)
set def_file     $::env(PORT_DEF)
set spef_file    $::env(PORT_SPEF)
set slice_lef    $::env(PORT_SLICE_LEF)
set slice_lib    $::env(PORT_SLICE_LIB)
set report_file  $::env(PORT_REPORT)

set macro_masters {fakeram_256x128 fakeram_256x64 fakeram7_256x32}
set label         "port timing [file tail $sdc_file] $corner"
set start_time    [clock seconds]

proc stop_check {message} {
  global label
  puts "FAIL  $label: $message"
  exit 2
}

foreach input [list $sdc_file $def_file $spef_file $slice_lef $slice_lib] {
  if {![file readable $input]} {
    stop_check "missing input $input"
  }
}

# ----------------------------------------------------------------------
# Kit and layout
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] read_kit.tcl]
read_kit $platform_dir $corner $macro_masters
read_lef $slice_lef
read_liberty $slice_lib

read_def $def_file
read_spef $spef_file

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------

# Budgets against the routed tree's mean arrival take their reference
# register at this point, and the parasitics are read once more behind
# the constraints, because a load set after them is otherwise timed
# wrongly.
set ::clock_tree_built 1
tee -quiet -variable sdc_log [list read_sdc $sdc_file]
set warnings [regexp -all -inline -line {^.*(?:WARNING|Warning|ERROR|Error).*$} $sdc_log]
foreach warning $warnings {
  puts "constraints: $warning"
}
if {[llength $warnings] > 0} {
  stop_check "warnings in $sdc_file: [llength $warnings]"
}
set_propagated_clock [all_clocks]
read_spef $spef_file

# ----------------------------------------------------------------------
# Reference arrivals
# ----------------------------------------------------------------------

# Only constraints that count from the mean arrival name a reference
# register, and for those the arrival of its clock is what the port
# budgets start from: the late one in setup, the early one in hold.
set arrivals {}
if {[llength [info commands at_mean_arrival]] > 0} {
  foreach clock [lsort [lmap clock [all_clocks] {get_full_name $clock}]] {
    set words [at_mean_arrival $clock]
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} {
      stop_check "no reference register for $clock"
    }
    set pin [lindex $words $at+1]
    lappend arrivals [list $clock [get_full_name $pin] \
      [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
  }
}

# ----------------------------------------------------------------------
# Port slacks
# ----------------------------------------------------------------------

proc worst_slack {side direction port} {
  set from_to [expr {$direction eq "input" ? "-from" : "-to"}]
  set paths [find_timing_paths $from_to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  set worst ""
  foreach path $paths {
    set slack [expr {[$path slack] * 1e12}]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? "-" : [format %.2f $worst]}]
}

set lines {}
set timed 0
foreach port [lsort -dictionary [lmap port [get_ports *] {get_full_name $port}]] {
  set object    [get_ports $port]
  set direction [get_property $object direction]
  if {$direction ni {input output}} {
    continue
  }
  foreach side {max min} {
    set slack [worst_slack $side $direction $object]
    if {$slack ne "-"} {
      incr timed
    }
    lappend lines [list port $port $direction $side $slack]
  }
}
if {$timed == 0} {
  stop_check "no port path is constrained"
}

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

set channel [open $report_file.partial w]
puts $channel "# Port slacks of dpi_top in ps, written by scripts/port_timing.tcl"
puts $channel "constraints $sdc_file"
puts $channel "corner $corner"
foreach arrival $arrivals {
  lassign $arrival clock pin early late
  puts $channel [format "arrival %s %s %.2f %.2f" $clock $pin $early $late]
}
foreach line $lines {
  puts $channel [join $line " "]
}
puts $channel "end"
close $channel
file rename -force $report_file.partial $report_file

puts "$label: [llength $arrivals] reference registers, $timed port slacks, [expr {[llength $lines] - $timed}] without a path"
puts "$label complete in [expr {[clock seconds] - $start_time}] s"
