# ======================================================================
# flat_timing.tcl
# Flat timing of the top with every slice copy
# ======================================================================

set platform_dir  $::env(PLATFORM_DIR)
set mode          $::env(FLAT_MODE)
set corner        $::env(FLAT_CORNER)
set sdc_file      $::env(FLAT_SDC)
set top_netlist   $::env(FLAT_TOP_NETLIST)
set slice_netlist $::env(FLAT_SLICE_NETLIST)
set top_spef      $::env(FLAT_SPEF_TOP)
set slice_spef    $::env(FLAT_SPEF_SLICE)
set report_dir    $::env(FLAT_REPORT_DIR)
set path_count    $::env(FLAT_PATHS)

set top_level     dpi_top
set slice_level   dpi_slice
set macro_masters {fakeram_256x128 fakeram_256x64 fakeram7_256x32}
set label         "flat timing $mode $corner"
set report_file   [file join $report_dir ${mode}_$corner.rpt]

set start_time    [clock seconds]

set_thread_count $::env(FLAT_THREADS)
file mkdir $report_dir

proc stop_check {message} {
  global label
  puts "FAIL  $label: $message"
  puts "FLAT TIMING FAIL"
  exit 2
}

foreach input [list $sdc_file $top_netlist $slice_netlist $top_spef $slice_spef] {
  if {![file readable $input]} {
    stop_check "missing input $input"
  }
}

# ----------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] read_kit.tcl]
read_kit $platform_dir $corner $macro_masters

# ----------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------

read_verilog $slice_netlist
read_verilog $top_netlist
if {[catch {link_design -hier $top_level} message]} {
  stop_check "link of $top_level failed: $message"
}

# A cell without a timing view would be an empty box that cuts its
# paths, so only taps, fill and decap may go without one.
set missing {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[dict exists $missing $name]} {
    continue
  }
  if {[llength [get_lib_cells -quiet */$name]] == 0 &&
      [$master getType] ni {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    dict set missing $name [$inst getName]
  }
}
dict for {name inst} $missing {
  puts "no timing view for $name (instance $inst)"
}
if {[dict size $missing] > 0} {
  stop_check "cells without a timing view: [dict size $missing]"
}

# The link gives each copy after the first a module name of its own.
set slice_copies {}
foreach cell [get_cells *] {
  set module [get_property $cell ref_name]
  if {[get_property $cell is_hierarchical] &&
      ($module eq $slice_level || [string match ${slice_level}_* $module])} {
    lappend slice_copies [get_full_name $cell]
  }
}
if {[llength $slice_copies] == 0} {
  stop_check "$top_level holds no copy of $slice_level"
}
puts "slice copies: [join [lsort $slice_copies] { }]"

# ----------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------

proc read_parasitics {} {
  global top_spef slice_spef slice_copies
  read_spef $top_spef
  foreach copy $slice_copies {
    read_spef -path $copy $slice_spef
  }
}

# The SDC finds its port budgets' reference pins on the extracted tree,
# and the parasitics are read once more behind it, because loads that the
# SDC sets after them would otherwise be timed wrongly.
read_parasitics

# The timer takes the parasitics in on its first search, which also
# tells of nets that they leave out or do not join up.
tee -quiet -variable parasitics_log {report_worst_slack -max}
set warnings [regexp -all -inline -line {^.*(?:WARNING|ERROR|Error).*$} $parasitics_log]
set warnings [lsearch -all -inline -not $warnings {*STA-9770*}]
foreach warning $warnings {
  puts "parasitics: $warning"
}
if {[llength $warnings] > 0} {
  stop_check "warnings on the parasitics: [llength $warnings]"
}

# Port budgets count from the mean arrival of the routed tree.
set ::clock_tree_built 1
tee -variable sdc_log [list read_sdc $sdc_file]
set warnings [regexp -all -inline -line {^.*(?:WARNING|Warning|ERROR|Error).*$} $sdc_log]
foreach warning $warnings {
  puts "constraints: $warning"
}
if {[llength $warnings] > 0} {
  stop_check "warnings in $sdc_file: [llength $warnings]"
}
set_propagated_clock [all_clocks]

# The slice's own constraints give its SRAMs, which have a typical view
# only, twice the derate of the cells, and the top's cannot name them.
set slice_macros [get_lib_cells -quiet */fakeram_256x128]
if {[llength $slice_macros] > 0} {
  set_timing_derate -early -cell_delay 0.90 $slice_macros
  set_timing_derate -late  -cell_delay 1.10 $slice_macros
}

read_parasitics

# ----------------------------------------------------------------------
# Completeness
# ----------------------------------------------------------------------

# Unannotated drivers are allowed only where they drive nothing, such
# as a spare output of an adder cell.
tee -quiet -variable annotation_log {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation_log -> unannotated]} {
  stop_check "no parasitic annotation report"
}
set open_loads 0
foreach {line name} [regexp -all -inline -line {^\s+(\S+)$} $annotation_log] {
  foreach net [get_nets -quiet -of_objects [get_pins -quiet $name]] {
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $loads] > 0} {
      puts "no parasitics on [get_full_name $net], which drives [llength $loads] pins"
      incr open_loads
    }
  }
}
if {$open_loads > 0} {
  stop_check "loaded nets without parasitics: $open_loads"
}

tee -quiet -variable clock_log {check_setup -verbose -no_clock}
set unclocked [llength [regexp -all -inline -line {^\s+\S+$} $clock_log]]
if {$unclocked > 0} {
  puts $clock_log
  stop_check "register clock pins without a clock: $unclocked"
}

# Input ports that the design never reads end no path, and are the only
# unconstrained endpoints allowed.
tee -quiet -variable endpoint_log {check_setup -verbose -unconstrained_endpoints}
set unconstrained 0
foreach {line name} [regexp -all -inline -line {^\s+(\S+)$} $endpoint_log] {
  set port [get_ports -quiet $name]
  if {[llength $port] > 0 && [get_property $port direction] eq "input"} {
    continue
  }
  puts "unconstrained endpoint $name"
  incr unconstrained
}
if {$unconstrained > 0} {
  stop_check "unconstrained endpoints: $unconstrained"
}

# ----------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------

proc picoseconds {seconds} {
  return [expr {$seconds * 1e12}]
}

# Setup counts every late check (setup, recovery, gating, maximum delay)
# and hold every early one.
set sides {setup max hold min}
set results {}
foreach {side delay} $sides {
  set worst   [sta::worst_slack_cmd $delay]
  set total   [sta::total_negative_slack_cmd $delay]
  set failing [sta::endpoint_violation_count $delay]
  if {$worst > 1.0} {
    stop_check "no constrained $side paths"
  }
  dict set results $side [list [picoseconds $worst] [picoseconds $total] $failing]
}

# ----------------------------------------------------------------------
# Paths by level
# ----------------------------------------------------------------------

# Worst slack of paths inside one slice, from the top into a slice, from
# a slice out to the top and within the top, to set flat timing beside
# the timing of each level alone.
set clock_gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]

set slice_registers {}
set top_registers   {}
foreach cell [concat [all_registers -cells] $clock_gates] {
  set name [get_full_name $cell]
  set copy [lindex [split $name /] 0]
  if {$copy in $slice_copies && [string first / $name] > 0} {
    dict lappend slice_registers $copy $cell
  } else {
    lappend top_registers $cell
  }
}
set all_slice_registers [concat {*}[dict values $slice_registers]]
set top_sources [concat $top_registers [all_inputs -no_clocks]]
set top_sinks   [concat $top_registers [all_outputs]]

proc worst_path {delay from to} {
  set paths [find_timing_paths -path_delay $delay -from $from -to $to \
    -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    return "-"
  }
  return [format %.1f [picoseconds [[lindex $paths 0] slack]]]
}

set classes {}
foreach {side delay} $sides {
  set inside {}
  dict for {copy registers} $slice_registers {
    set slack [worst_path $delay $registers $registers]
    if {$slack ne "-"} {
      lappend inside $slack
    }
  }
  dict set classes $side inside_slice [expr {[llength $inside] ? [tcl::mathfunc::min {*}$inside] : "-"}]
  dict set classes $side top_to_slice [worst_path $delay $top_sources $all_slice_registers]
  dict set classes $side slice_to_top [worst_path $delay $all_slice_registers $top_sinks]
  dict set classes $side top_only     [worst_path $delay $top_sources $top_sinks]
}

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

set channel [open $report_file w]
puts $channel "Flat timing of $top_level, mode $mode, corner $corner"
puts $channel ""
puts $channel [format "%-20s %s" constraints $sdc_file]
puts $channel [format "%-20s %s" "top netlist" $top_netlist]
puts $channel [format "%-20s %s" "slice netlist" $slice_netlist]
puts $channel [format "%-20s %s" "top parasitics" $top_spef]
puts $channel [format "%-20s %s" "slice parasitics" $slice_spef]
puts $channel [format "%-20s %s" "slice copies" [join [lsort $slice_copies] { }]]
puts $channel [format "%-20s %d" "unannotated drivers" $unannotated]
puts $channel [format "%-20s %d" "unclocked registers" $unclocked]
puts $channel [format "%-20s %d" "unconstrained ends" $unconstrained]
puts $channel ""
puts $channel [format "%-8s %12s %12s %10s" check wns_ps tns_ps failing]
dict for {side result} $results {
  lassign $result worst total failing
  puts $channel [format "%-8s %12.1f %12.1f %10d" $side $worst $total $failing]
}
puts $channel ""
puts $channel [format "%-8s %14s %14s %14s %14s" check inside_slice top_to_slice slice_to_top top_only]
dict for {side class} $classes {
  puts $channel [format "%-8s %14s %14s %14s %14s" $side {*}[dict values $class]]
}
puts $channel ""
close $channel

tee -quiet -file $report_file -append {report_clock_skew -digits 1}
tee -quiet -file $report_file -append {report_clock_skew -hold -digits 1}
foreach delay {max min} {
  tee -quiet -file $report_file -append [list report_checks -path_delay $delay -digits 1 \
    -group_path_count $path_count -endpoint_path_count 1 -format end]
}
foreach delay {max min} {
  tee -quiet -file $report_file -append [list report_checks -path_delay $delay -digits 1 \
    -group_path_count 1 -endpoint_path_count 1 -fields {slew capacitance fanout}]
}
tee -quiet -file $report_file -append {report_parasitic_annotation -report_unannotated}
tee -quiet -file $report_file -append {check_setup -verbose -no_clock -unconstrained_endpoints}

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

dict for {side class} $classes {
  puts "compare  $label $side: inside slice [dict get $class inside_slice] ps,\
top to slice [dict get $class top_to_slice] ps, slice to top [dict get $class slice_to_top] ps,\
top only [dict get $class top_only] ps"
}

set failed 0
dict for {side result} $results {
  lassign $result worst total failing
  set line [format "%s WNS %.1f ps, TNS %.1f ps, %d failing endpoints" $side $worst $total $failing]
  if {$worst < 0.0 || $failing > 0} {
    puts "FAIL  $label: $line"
    set failed 1
  } else {
    puts "pass  $label: $line"
  }
}
puts "report $report_file"
if {$failed} {
  puts "FLAT TIMING FAIL"
}
puts "$label complete in [expr {[clock seconds] - $start_time}] s"
exit $failed
