# ======================================================================
# scan_common.tcl
# Chain procedures shared by stitching and reordering
# ======================================================================

# ----------------------------------------------------------------------
# Synchronizers
# ----------------------------------------------------------------------

proc is_first_stage {inst} {
  return [regexp {_sync[./]first_stage} [$inst getName]]
}

# ----------------------------------------------------------------------
# Chain connections
# ----------------------------------------------------------------------

# Net on an output pin, created under the given name where the pin has
# none.
proc chain_net {inst pin name} {
  set iterm [$inst findITerm $pin]
  set net   [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] $name]
    $iterm connect $net
  }
  return $net
}

# A buffer, inverter, tie or logic cell that drives nothing is removed,
# and so is every driver behind it that is left driving nothing.
proc remove_unloaded {inst} {
  if {[cell_kind [$inst getMaster]] ni {buffer inverter tie logic}} {
    return
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        return
      }
    } else {
      lappend inputs $net
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    set driver [output_iterm $net]
    if {$driver ne "" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      remove_unloaded [$driver getInst]
    }
  }
}
