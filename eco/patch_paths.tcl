# ======================================================================
# patch_paths.tcl
# Worst paths through the patch nets, one corner
# ======================================================================

source [file join [file dirname [info script]] .. flow common.tcl]

set corner      $::env(LAYOUT_CORNER)
set stage       $::env(ECO_PATCH_STAGE)
set spef_file   $::env(ECO_PATCH_SPEF)
set report_file $::env(ECO_PATCH_REPORT)

if {![file exists $spef_file]} {
  stop_flow "no parasitics $spef_file"
}

load_stage $stage $corner

# ----------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------

# The functional mode alone, on the routed tree, with the extraction
# that the sign-off command made of this layout. The constraints are read
# without the flow's warning gate, because the case analysis on the test
# ports warns that the slice's timing model ties those pins.
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
read_spef $spef_file

# ----------------------------------------------------------------------
# Paths through the new nets
# ----------------------------------------------------------------------

set side [dict get {SS max FF min} $corner]
set label [dict get {max setup min hold} $side]

set patch_nets {}
foreach net [[block] getNets] {
  if {[string match eco_* [$net getName]]} {
    lappend patch_nets [$net getName]
  }
}
if {[llength $patch_nets] == 0} {
  stop_flow "no net of the patch (eco_*) in $stage"
}

set worst 1e9
set channel [open $report_file w]
puts $channel "$label slack at $corner through each net of the patch, $stage with [file tail $spef_file]"
puts $channel ""
foreach name [lsort -dictionary $patch_nets] {
  set paths [find_timing_paths -through [get_nets $name] -path_delay $side -sort_by_slack]
  if {[llength $paths] == 0} {
    puts $channel [format "%-32s %10s" $name -]
    continue
  }
  set slack [get_property [lindex $paths 0] slack]
  set worst [expr {min($worst, $slack)}]
  puts $channel [format "%-32s %10.1f" $name $slack]
}
close $channel

if {$worst == 1e9} {
  stop_flow "no timed path runs through the nets of the patch"
}
tee -file $report_file -append [list report_checks -through [get_nets $patch_nets] -path_delay $side \
  -group_path_count 1 -fields {fanout capacitance slew} -digits 1]
puts [format "patch paths %s %s: worst %.1f ps through %d nets" $label $corner $worst [llength $patch_nets]]
