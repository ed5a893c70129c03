# ======================================================================
# scan_swap.tcl
# Plain flip-flops replaced by scan flip-flops
# ======================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 2_2_pdn

# ----------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------

# SDFHx1 has the pins of DFFHQNx1 plus SE and SI, so each register is
# rebuilt under its own name with D, QN and CLK on the same nets. Only
# registers on a scan clock are swapped, which keeps the TAP's off.
set scan_master [[ord::get_db] findMaster $scan_flop_master]
set scan_enable [[[block] findBTerm scan_en] getNet]

set flops {}
foreach inst [[block] getInsts] {
  if {[string match DFFHQN* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

set swapped 0
set kept    0
foreach inst $flops {
  set clock [clock_root [$inst findITerm CLK]]
  if {$clock ni $scan_clocks} {
    incr kept
    continue
  }

  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create [block] $scan_master $name]
  foreach pin {CLK D QN} {
    set net [dict get $nets $pin]
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

global_connect
puts "scan swap: $swapped flip-flops swapped, $kept kept off the scan clocks"

save_stage 3_1_scan_swap
