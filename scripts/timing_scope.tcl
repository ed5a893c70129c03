# ======================================================================
# timing_scope.tcl
# Routed slice, top or whole hierarchy loaded for timing
# ======================================================================

# A scope is slice (the slice alone), top (the top with the slice's
# timing views) or flat (the top with every slice copy). The caller
# defines report_failure before sourcing this file. Warnings of the
# constraints stop the session, but for the message numbers listed in
# REPORT_TOLERATED.

set top_level     dpi_top
set slice_level   dpi_slice
set slice_macros  {fakeram_256x128}
set top_macros    {fakeram_256x64 fakeram7_256x32}

proc scope_input {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    report_failure "$name is not set"
  }
  return $::env($name)
}

proc require_files {files} {
  foreach input $files {
    if {![file readable $input]} {
      report_failure "missing input $input"
    }
  }
}

# ----------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] read_kit.tcl]

# ----------------------------------------------------------------------
# Scope
# ----------------------------------------------------------------------

proc read_scope_parasitics {parasitics} {
  foreach {copy spef} $parasitics {
    if {$copy eq ""} {
      read_spef $spef
    } else {
      read_spef -path $copy $spef
    }
  }
}

# Loads the netlists and parasitics of a scope and reads its constraints
# with the clocks propagated. Returns the slice copies of a flat scope.
proc load_scope {scope corner sdc_file} {
  global top_level slice_level slice_macros top_macros

  set platform_dir [scope_input PLATFORM_DIR]
  set slice_copies {}

  switch -- $scope {
    slice {
      set netlist [scope_input REPORT_SLICE_NETLIST]
      set spef    [scope_input REPORT_SLICE_SPEF]
      require_files [list $sdc_file $netlist $spef]
      read_kit $platform_dir $corner $slice_macros
      read_verilog $netlist
      if {[catch {link_design $slice_level} message]} {
        report_failure "link of $slice_level failed: $message"
      }
      set parasitics [list {} $spef]
    }
    top {
      set netlist [scope_input REPORT_TOP_NETLIST]
      set spef    [scope_input REPORT_TOP_SPEF]
      set views   [scope_input REPORT_SLICE_VIEWS]
      set view    [file join $views ${slice_level}_[string tolower $corner].lib]
      require_files [list $sdc_file $netlist $spef $view [file join $views $slice_level.lef]]
      read_kit $platform_dir $corner $top_macros
      read_lef [file join $views $slice_level.lef]
      read_liberty $view
      read_verilog $netlist
      if {[catch {link_design $top_level} message]} {
        report_failure "link of $top_level failed: $message"
      }
      set parasitics [list {} $spef]
    }
    flat {
      set top_netlist   [scope_input REPORT_TOP_NETLIST]
      set slice_netlist [scope_input REPORT_SLICE_NETLIST]
      set top_spef      [scope_input REPORT_TOP_SPEF]
      set slice_spef    [scope_input REPORT_SLICE_SPEF]
      require_files [list $sdc_file $top_netlist $slice_netlist $top_spef $slice_spef]
      read_kit $platform_dir $corner [concat $slice_macros $top_macros]
      read_verilog $slice_netlist
      read_verilog $top_netlist
      if {[catch {link_design -hier $top_level} message]} {
        report_failure "link of $top_level failed: $message"
      }

      # The link gives each copy after the first a module name of its own.
      foreach cell [get_cells *] {
        set module [get_property $cell ref_name]
        if {[get_property $cell is_hierarchical] &&
            ($module eq $slice_level || [string match ${slice_level}_* $module])} {
          lappend slice_copies [get_full_name $cell]
        }
      }
      if {[llength $slice_copies] == 0} {
        report_failure "$top_level holds no copy of $slice_level"
      }
      set parasitics [list {} $top_spef]
      foreach copy $slice_copies {
        lappend parasitics $copy $slice_spef
      }
    }
    default {
      report_failure "unknown scope $scope"
    }
  }

  # The SDC finds its port budgets' reference pins on the extracted tree,
  # and the parasitics are read once more behind it, because loads that
  # the SDC sets after them would otherwise be timed wrongly.
  read_scope_parasitics $parasitics

  read_scope_constraints $sdc_file
  read_scope_parasitics $parasitics
  return [lsort $slice_copies]
}

# Reads one mode's constraints with the clocks propagated. Port budgets
# count from the mean arrival of the routed tree.
proc read_scope_constraints {sdc_file} {
  set ::clock_tree_built 1
  tee -variable sdc_log [list read_sdc $sdc_file]
  set warnings [regexp -all -inline -line {^.*(?:WARNING|Warning|ERROR|Error).*$} $sdc_log]
  if {[info exists ::env(REPORT_TOLERATED)]} {
    foreach tolerated $::env(REPORT_TOLERATED) {
      set warnings [lsearch -all -inline -not $warnings "*$tolerated*"]
    }
  }
  if {[llength $warnings] > 0} {
    foreach warning $warnings {
      puts "constraints: $warning"
    }
    report_failure "warnings in $sdc_file: [llength $warnings]"
  }
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------
# Values
# ----------------------------------------------------------------------

# Pin properties come in the time unit of the first library, which is
# ps for this kit. An unconstrained or untimed pin gives no number.
proc pin_value {pin property} {
  if {[catch {get_property $pin $property} value] || ![string is double -strict $value] ||
      abs($value) > 1e9} {
    return ""
  }
  return $value
}
