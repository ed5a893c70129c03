# ----------------------------------------------------------------------
# synth.tcl
# Synthesis of one level to ASAP7 cells
# ----------------------------------------------------------------------

set top     $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_DIR)

file mkdir $out_dir

# ----------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------

# The first file sets the time unit (ps), so the macros' views come last.
foreach lib_file $::env(SYNTH_LIBS) {
  read_liberty $lib_file
}

# DFFHQx4 has no scan twin, so flops must come out as DFFHQN cells,
# which the layout flow swaps for SDFHx1.
set_dont_use $::env(SYNTH_DONT_USE)

set_thread_count $::env(SYNTH_THREADS)

# ----------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------

set rtl_options [list -top $top]
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend rtl_options -blackbox $module
}
read_rtl {*}$rtl_options {*}$::env(SYNTH_FILES)

# ----------------------------------------------------------------------
# Registers and kept cells
# ----------------------------------------------------------------------

# Registers keep their RTL names and polarity, and constant or equal
# ones stay, so that sign-off's check of the RTL can pair them with the
# netlist.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------

# The SDC sources the sign-off helper for its port budgets.
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Port budgets count from the mean clock arrival at the registers, so
# the estimate must not charge the depth of the clock tree to them.
set_clock_latency 0 [all_clocks]

# Instantiated clock gates stay even where their enable is constant.
# Every kit gate sits as u_icg inside the clock_gate wrapper.
set clock_gates [get_cells -hierarchical -quiet *u_icg]
if {[llength $clock_gates] > 0} {
  set_dont_touch $clock_gates
}

# Each metal revision bit keeps its two tie cells, the one that drives it
# and the one of the other value whose output stays open.
set revision_ties [get_cells -hierarchical -quiet *u_revision*]
if {[llength $revision_ties] > 0} {
  set_dont_touch $revision_ties
}

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

# Paths are built 5% longer than the SDC's derate says, as room for
# what the scan swap and placement lose.
set_layout_estimate -figures {derate 0.05}

synthesize -stages $out_dir/stages

write_netlist $out_dir/synth.v

# ----------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------

report_results                   > $out_dir/timing.rpt
report_wns                      >> $out_dir/timing.rpt
report_tns                      >> $out_dir/timing.rpt
report_checks -path_count 20 -format end >> $out_dir/timing.rpt
report_checks -path_count 5     >> $out_dir/timing.rpt
report_estimate -path_count 4    > $out_dir/estimate.rpt

# ----------------------------------------------------------------------
# Cell counts
# ----------------------------------------------------------------------

report_cell_usage -flat > $out_dir/cells_by_type.rpt

proc dict_value {values key default} {
  if {[dict exists $values $key]} {
    return [dict get $values $key]
  }
  return $default
}

proc cell_group {cell_name} {
  switch -glob -- $cell_name {
    fakeram*  { return macro }
    ICG*      { return clock_gate }
    DFF*      { return flop }
    SDF*      { return flop }
    DLL*      { return latch }
    DHL*      { return latch }
    TIE*      { return tie }
    BUF*      { return buffer }
    HB*       { return buffer }
    INV*      { return inverter }
    default   { return logic }
  }
}

proc vt_flavour {cell_name} {
  switch -glob -- $cell_name {
    *_ASAP7_75t_SL { return SLVT }
    *_ASAP7_75t_L  { return LVT }
    *_ASAP7_75t_R  { return RVT }
    default        { return none }
  }
}

set group_count [dict create]
set group_area  [dict create]
set vt_count    [dict create]
set unit_flops  [dict create]
set total_count 0
set total_area  0.0

foreach cell [get_cells *] {
  set cell_name [get_property $cell ref_name]
  set area      [get_property $cell area]
  set group     [cell_group $cell_name]

  # Hardened blocks have no Liberty area yet.
  if {$cell_name in $::env(SYNTH_BLACKBOXES)} {
    set group block
    set area  0.0
  }

  dict incr group_count $group
  dict set group_area $group [expr {[dict_value $group_area $group 0.0] + $area}]
  incr total_count
  set total_area [expr {$total_area + $area}]

  set flavour [vt_flavour $cell_name]
  if {$flavour ne "none"} {
    dict incr vt_count $flavour
  }

  if {$group eq "flop"} {
    set unit [lindex [split [get_full_name $cell] .] 0]
    if {![string match u_* $unit]} {
      set unit (own)
    }
    dict incr unit_flops $unit
  }
}

set std_count [expr {$total_count - [dict_value $group_count macro 0] - [dict_value $group_count block 0]}]

set report [open $out_dir/cells.rpt w]
puts $report "Level $top"
puts $report ""
puts $report [format "%-12s %8s %12s" group cells area_um2]
foreach group [lsort [dict keys $group_count]] {
  puts $report [format "%-12s %8d %12.2f" $group [dict get $group_count $group] [dict get $group_area $group]]
}
puts $report [format "%-12s %8d %12.2f" total $total_count $total_area]
puts $report [format "%-12s %8d %12.2f" standard $std_count \
  [expr {$total_area - [dict_value $group_area macro 0.0]}]]
puts $report ""
puts $report [format "%-12s %8s %8s" flavour cells share]
foreach flavour {LVT RVT SLVT} {
  set count [dict_value $vt_count $flavour 0]
  set share [expr {$std_count > 0 ? 100.0 * $count / $std_count : 0.0}]
  puts $report [format "%-12s %8d %7.1f%%" $flavour $count $share]
}
puts $report ""
puts $report [format "%-24s %8s" unit flops]
foreach unit [lsort [dict keys $unit_flops]] {
  puts $report [format "%-24s %8d" $unit [dict get $unit_flops $unit]]
}
close $report
