# ======================================================================
# hold_buffers.tcl
# Hold buffers of one routed level by protected endpoint
# ======================================================================

set scope       $::env(REPORT_SCOPE)
set mode        $::env(REPORT_MODE)
set corner      $::env(REPORT_CORNER)
set sdc_file    $::env(REPORT_SDC)
set output_file $::env(REPORT_OUTPUT)
set pattern     $::env(HOLD_BUFFER_PATTERN)

set label       "hold buffers $scope $mode $corner"
set start_time  [clock seconds]

proc report_failure {message} {
  global label
  puts "FAIL  $label: $message"
  exit 2
}

source [file join [file dirname [info script]] timing_scope.tcl]

if {$scope ni {slice top}} {
  report_failure "scope must be slice or top"
}
set_thread_count $::env(REPORT_THREADS)
file delete $output_file
load_scope $scope $corner $sdc_file

# ----------------------------------------------------------------------
# Cells by role
# ----------------------------------------------------------------------

# Buffers and inverters are passed on the way to the sinks. A sink is
# sorted by the pin it is: SRAM inputs, scan inputs (SI, SE and lockup
# latches), data pins of registers and clock gates, slice pins at the
# top, and output ports.
set pass_pattern     {^(BUF|HB|INV)}
set register_pattern {^(SDF|DFF|DHL|DLL|ICG|ASYNC)}
set macros           [concat $slice_macros $top_macros]

proc sink_class {inst pin} {
  global macros register_pattern slice_level
  set master [[$inst getMaster] getName]
  if {$master in $macros} {
    return sram
  }
  if {$master eq $slice_level} {
    if {[regexp {^(scan_in|scan_en|test_mode)} $pin]} {
      return scan
    }
    return slice
  }
  if {[regexp $register_pattern $master]} {
    if {$pin in {SI SE} || [string match scan_lockup* [$inst getName]]} {
      return scan
    }
    return functional
  }
  return logic
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# ----------------------------------------------------------------------
# Hold buffers
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set hold_buffers {}
foreach inst [$block getInsts] {
  if {[regexp $pattern [$inst getName]]} {
    if {![regexp $pass_pattern [[$inst getMaster] getName]]} {
      report_failure "[$inst getName] matches $pattern but is a [[$inst getMaster] getName]"
    }
    lappend hold_buffers $inst
  }
}
if {[llength $hold_buffers] == 0} {
  report_failure "no instance matches $pattern, so there are no hold buffers to sort"
}
puts "hold buffers: [llength $hold_buffers]"

# ----------------------------------------------------------------------
# Sinks and sources
# ----------------------------------------------------------------------

# Each buffer's fan-out is followed through buffers to its sinks. A
# sink in logic stands for the timing endpoints that it reaches in any
# mode, so arcs that case analysis cuts are followed too. The register
# endpoints that this mode's case analysis cuts off from the buffer are
# kept apart, which is how the test-mode bypass is told: its paths are
# cut wherever test_mode is 0.
set records {}
set endpoints {}
foreach buffer $hold_buffers {
  set tags {}
  set traced  {}
  set enabled {}
  set pending [list [output_net $buffer]]
  set seen {}
  while {[llength $pending] > 0} {
    set net     [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend tags [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin  [[$iterm getMTerm] getName]
      if {[regexp $pass_pattern [[$inst getMaster] getName]]} {
        lappend pending [output_net $inst]
        continue
      }
      set class [sink_class $inst $pin]
      set name  "[$inst getName]/$pin"
      if {$class ne "logic"} {
        lappend tags [list $class $name]
        dict set enabled $name 1
        continue
      }
      set reached 0
      foreach end [get_fanout -from [get_pins $name] -endpoints_only -flat -trace_arcs all] {
        set end_name [get_full_name $end]
        set split    [string last / $end_name]
        if {$split < 0} {
          lappend tags [list port $end_name]
        } else {
          set end_inst  [$block findInst [string range $end_name 0 [expr {$split - 1}]]]
          set end_class [sink_class $end_inst [string range $end_name [expr {$split + 1}] end]]
          lappend tags [list $end_class $end_name]
          if {$end_class eq "functional"} {
            dict set traced $end_name 1
          }
        }
        incr reached
      }
      if {$reached == 0} {
        report_failure "[$buffer getName] feeds $name, which reaches no timing endpoint"
      }
      foreach end [get_fanout -from [get_pins $name] -endpoints_only -flat -trace_arcs enabled] {
        dict set enabled [get_full_name $end] 1
      }
    }
  }
  if {[llength $tags] == 0} {
    report_failure "[$buffer getName] reaches no sink"
  }

  # A buffer behind an input port, or at the top behind a slice output,
  # through buffers alone protects a boundary path.
  set source  ""
  set net     [[$buffer findITerm A] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports] > 0 && [[lindex $ports 0] getIoType] eq "INPUT"} {
      set source port
      break
    }
    set driver [driver_iterm $net]
    if {$driver eq ""} {
      break
    }
    set driver_master [[$driver getInst] getMaster]
    if {[$driver_master getName] eq $slice_level} {
      set source slice
      break
    }
    if {![regexp $pass_pattern [$driver_master getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {$source ne ""} {
    set retagged {}
    foreach tag $tags {
      lassign $tag class name
      if {$class eq "functional"} {
        set class $source
      }
      lappend retagged [list $class $name]
    }
    set tags $retagged
  }

  set cut {}
  dict for {name unused} $traced {
    if {![dict exists $enabled $name]} {
      lappend cut $name
    }
  }

  set master [$buffer getMaster]
  set area   [expr {[$master getWidth] * [$master getHeight] / double([$block getDbUnitsPerMicron])**2}]
  lappend records [list [$buffer getName] [$master getName] $area [lsort -unique $tags] [lsort $cut]]
  foreach tag $tags {
    dict set endpoints [lindex $tag 1] 1
  }
}

# ----------------------------------------------------------------------
# Hold slack with and without the buffers
# ----------------------------------------------------------------------

proc endpoint_object {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 0} {
    set pin [get_ports -quiet $name]
  }
  if {[llength $pin] == 0} {
    report_failure "endpoint $name not found"
  }
  return $pin
}

set slack_with {}
dict for {name unused} $endpoints {
  dict set slack_with $name [pin_value [endpoint_object $name] slack_min]
}

# The estimate without the buffers gives each of them zero delay and
# keeps its wires and the loads that its driver sees.
foreach buffer $hold_buffers {
  set name [$buffer getName]
  set_assigned_delay -cell -from [get_pins $name/A] -to [get_pins $name/Y] 0.0
}
set slack_without {}
dict for {name unused} $endpoints {
  dict set slack_without $name [pin_value [endpoint_object $name] slack_min]
}

# ----------------------------------------------------------------------
# Records
# ----------------------------------------------------------------------

set channel [open $output_file w]
puts $channel "# Generated by scripts/hold_buffers.tcl: hold buffers of $scope, mode $mode, corner $corner"
puts $channel "session\t$scope\t$mode\t$corner"
foreach record $records {
  lassign $record name master area tags cut
  set fields {}
  foreach tag $tags {
    lappend fields [join $tag :]
  }
  puts $channel [format "buffer\t%s\t%s\t%.5f\t%s\t%s" $name $master $area [join $fields " "] \
    [expr {[llength $cut] > 0 ? [join $cut " "] : "-"}]]
}
dict for {name slack} $slack_with {
  set without [dict get $slack_without $name]
  puts $channel "endpoint\t$name\t[expr {$slack eq {} ? {-} : [format %.2f $slack]}]\t[expr {$without eq {} ? {-} : [format %.2f $without]}]"
}
puts $channel "end\t[llength $records]\t[dict size $endpoints]"
close $channel

puts "records $output_file: [llength $records] buffers, [dict size $endpoints] endpoints"
puts "$label complete in [expr {[clock seconds] - $start_time}] s"
exit 0
