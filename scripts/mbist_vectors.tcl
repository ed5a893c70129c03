#!/usr/bin/env tclsh
# ======================================================================
# mbist_vectors.tcl
# MBIST run through the TAP as tester vectors
# ======================================================================

# Usage: mbist_vectors.tcl TAP_FILE OUTPUT
#
# TAP_FILE is the register file written by tap_registers.tcl. Every line
# of OUTPUT after the header is one tck period, and the file ends with a
# line that gives the number of periods and of compared tdo bits.

if {[llength $argv] != 2} {
  puts stderr "usage: mbist_vectors.tcl TAP_FILE OUTPUT"
  exit 2
}
lassign $argv tap_file output

proc fail {message} {
  puts "VECTORS ERROR: $message"
  exit 1
}

# Periods in ps. The reset is long enough for 20 ns of trst_n and four
# cycles of each other clock.
set clk_period  941
set hclk_period 1876
set tck_period  20000
set reset_time  20000

# The Interface specification gives at most 2,640 core cycles from the
# Update-DR to done. The wait adds about 14% to that.
set run_wait 3000

# ----------------------------------------------------------------------
# TAP register file
# ----------------------------------------------------------------------

if {![file readable $tap_file]} {
  fail "cannot read $tap_file"
}
set channel [open $tap_file]
set tap_lines [split [read $channel] \n]
close $channel

set opcodes  [dict create]
set lengths  [dict create]
set controls {}
set results  {}
foreach line $tap_lines {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  set words [regexp -all -inline {\S+} $line]
  switch [lindex $words 0] {
    instruction_length  {set instruction_length [lindex $words 1]}
    instruction_capture {set instruction_capture [lindex $words 1]}
    instruction_reset   {set instruction_reset [lindex $words 1]}
    idcode              {set idcode [lindex $words 1]}
    instruction {
      lassign $words - bits name register length
      dict set opcodes $name $bits
      dict set lengths $name $length
    }
    control {lappend controls [lrange $words 1 end]}
    result  {lappend results [lrange $words 1 end]}
    netlist {}
    default {fail "cannot parse the line '$line' of $tap_file"}
  }
}
foreach name {instruction_length instruction_capture instruction_reset idcode} {
  if {![info exists $name]} {
    fail "$tap_file gives no $name"
  }
}
foreach name {IDCODE MBIST_CTRL MBIST_RESULT} {
  if {![dict exists $opcodes $name]} {
    fail "$tap_file gives no $name instruction"
  }
}
if {$instruction_reset ne "IDCODE"} {
  fail "the TAP resets to $instruction_reset, the sequence reads IDCODE first"
}

# Pairs of value and label for the bits of a register, bit 0 first
proc labelled {values name} {
  set bits  {}
  set index 0
  foreach value $values {
    lappend bits [list $value "$name\[$index\]"]
    incr index
  }
  return $bits
}

set idcode_value [expr {$idcode}]
set idcode_bits {}
for {set bit 0} {$bit < [dict get $lengths IDCODE]} {incr bit} {
  lappend idcode_bits [expr {($idcode_value >> $bit) & 1}]
}
set idcode_bits [labelled $idcode_bits IDCODE]
set capture_bits [labelled [lreverse [split $instruction_capture ""]] "IR capture"]

# MBIST_CTRL value that starts every controller, and the one that ends
set control_length [dict get $lengths MBIST_CTRL]
set start_value [lrepeat $control_length 0]
foreach field $controls {
  lassign $field bit kind
  if {$bit >= $control_length} {
    fail "MBIST_CTRL bit $bit is outside the register"
  }
  lset start_value $bit 1
}
if {[lsearch -exact -index 1 $controls start] < 0 || [lsearch -all -exact -index 1 $controls select] eq ""} {
  fail "$tap_file gives no start or select bits of MBIST_CTRL"
}
set stop_value [lrepeat $control_length 0]

# Expected MBIST_RESULT after a passing run: done set, every fail bit
# and address 0
set result_length [dict get $lengths MBIST_RESULT]
set expected_result [lrepeat $result_length {}]
foreach field $results {
  lassign $field bits kind name
  lassign [split $bits :] msb lsb
  if {$lsb eq ""} {
    set lsb $msb
  }
  for {set bit $lsb} {$bit <= $msb} {incr bit} {
    if {$bit >= $result_length || [lindex $expected_result $bit] ne ""} {
      fail "MBIST_RESULT bit $bit is outside the register or given twice"
    }
    set label [expr {$kind eq "address" ? "address\[[expr {$bit - $lsb}]\] $name" : "$kind $name"}]
    lset expected_result $bit [list [expr {$kind eq "done"}] "MBIST_RESULT\[$bit\] $label"]
  }
}
if {[lsearch -exact $expected_result {}] >= 0} {
  fail "MBIST_RESULT bit [lsearch -exact $expected_result {}] has no field"
}
set done_count [llength [lsearch -all -exact -index 1 $results done]]

# ----------------------------------------------------------------------
# TAP state machine
# ----------------------------------------------------------------------

# Next state for tms 0 and tms 1
set next_state {
  Test-Logic-Reset {Run-Test/Idle    Test-Logic-Reset}
  Run-Test/Idle    {Run-Test/Idle    Select-DR-Scan}
  Select-DR-Scan   {Capture-DR       Select-IR-Scan}
  Capture-DR       {Shift-DR         Exit1-DR}
  Shift-DR         {Shift-DR         Exit1-DR}
  Exit1-DR         {Pause-DR         Update-DR}
  Pause-DR         {Pause-DR         Exit2-DR}
  Exit2-DR         {Shift-DR         Update-DR}
  Update-DR        {Run-Test/Idle    Select-DR-Scan}
  Select-IR-Scan   {Capture-IR       Test-Logic-Reset}
  Capture-IR       {Shift-IR         Exit1-IR}
  Shift-IR         {Shift-IR         Exit1-IR}
  Exit1-IR         {Pause-IR         Update-IR}
  Pause-IR         {Pause-IR         Exit2-IR}
  Exit2-IR         {Shift-IR         Update-IR}
  Update-IR        {Run-Test/Idle    Select-DR-Scan}
}

set state    Test-Logic-Reset
set vectors  {}
set compared 0

# One tck period. TDO is the expected value at the rising edge, or X.
proc period {tms tdi tdo wait note} {
  global state vectors compared next_state
  set label $state
  if {$note ne ""} {
    append label " $note"
  }
  lappend vectors [list $tms $tdi $tdo $wait $label]
  if {$tdo ne "X"} {
    incr compared
  }
  set state [lindex [dict get $next_state $state] $tms]
}

proc expect_state {name} {
  if {$::state ne $name} {
    fail "the sequence is in $::state where $name was planned"
  }
}

# From Run-Test/Idle through a shift state back to Run-Test/Idle. SHIFT_IN
# and EXPECTED hold one {value label} pair per bit, bit 0 first.
proc scan {kind shift_in expected {wait 0} {update_note ""}} {
  expect_state Run-Test/Idle
  period 1 0 X 0 ""
  if {$kind eq "IR"} {
    period 1 0 X 0 ""
  }
  period 0 0 X 0 ""
  period 0 0 X 0 ""
  set last [expr {[llength $expected] - 1}]
  for {set bit 0} {$bit <= $last} {incr bit} {
    lassign [lindex $expected $bit] value label
    period [expr {$bit == $last}] [lindex $shift_in $bit] $value 0 $label
  }
  period 1 0 X 0 ""
  period 0 0 X $wait $update_note
  expect_state Run-Test/Idle
}

proc load_instruction {name} {
  set bits [dict get $::opcodes $name]
  set shift_in {}
  for {set bit 0} {$bit < [string length $bits]} {incr bit} {
    lappend shift_in [string index $bits end-$bit]
  }
  scan IR $shift_in $::capture_bits 0 "loads $name"
}

# ----------------------------------------------------------------------
# Sequence
# ----------------------------------------------------------------------

# Reset and Run-Test/Idle
for {set count 0} {$count < 5} {incr count} {
  period 1 0 X 0 ""
}
period 0 0 X 0 ""
expect_state Run-Test/Idle

# IDCODE, selected by the reset
scan DR [lrepeat [dict get $lengths IDCODE] 0] $idcode_bits

# Start every controller. The present MBIST_CTRL value, 0 after the
# reset, is shifted out.
load_instruction MBIST_CTRL
scan DR $start_value [labelled [lrepeat $control_length 0] MBIST_CTRL] $run_wait "starts the run, then wait $run_wait core cycles"
set start_line [llength $vectors]

# Result of every macro
load_instruction MBIST_RESULT
scan DR [lrepeat $result_length 0] $expected_result
set result_line [llength $vectors]

# Clear start before the next run. The held value reads back.
load_instruction MBIST_CTRL
scan DR $stop_value [labelled $start_value MBIST_CTRL]

# Core cycles from the Update-DR that starts the run to the end of the
# result scan, by the periods alone
set core_cycles [expr {$run_wait + int(ceil(($result_line - $start_line + 0.5) * $tck_period / double($clk_period)))}]

# ----------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------

set lines {}
lappend lines "# dpi_top MBIST through the TAP, tester vectors"
lappend lines "# Generated by scripts/mbist_vectors.tcl from the TAP register file"
lappend lines "# (dpi_top_tap.txt, written by scripts/tap_registers.tcl). Do not edit."
lappend lines "#"
lappend lines "# Clocks, in ps. clk and hclk run from time 0 with the first half"
lappend lines "# period low. tck is held low through the reset and the waits."
lappend lines [format "%-6s %-6s %6d" clock clk $clk_period]
lappend lines [format "%-6s %-6s %6d" clock hclk $hclk_period]
lappend lines [format "%-6s %-6s %6d" clock tck $tck_period]
lappend lines "#"
lappend lines "# Reset, in ps. rst_n, hresetn and trst_n are low from time 0 with"
lappend lines "# tms = 1 and tdi = 0, and are released together at this time, where"
lappend lines "# cycle 1 begins. tms stays 1 for the first 5 cycles."
lappend lines [format "%-6s %-6s %6d" reset "" $reset_time]
lappend lines "#"
lappend lines "# Other inputs are held for the whole sequence: test_mode, scan_en,"
lappend lines "# scan_in, s_axis_tvalid, s_axis_tdata, s_axis_tlast, s_axis_tuser,"
lappend lines "# ahb_hsel, ahb_haddr, ahb_htrans, ahb_hwrite, ahb_hburst, ahb_hprot"
lappend lines "# and ahb_hwdata at 0, ahb_hsize at 2, ahb_hready and m_res_ready at 1."
lappend lines "#"
lappend lines "# Each line is one tck period: tms and tdi are applied at its start with"
lappend lines "# tck low, tck rises at half the period (P, a return-to-zero pulse) and"
lappend lines "# tdo is compared just before that edge (X: not compared). tdo changes"
lappend lines "# on the falling edge of tck. After the period, tck stays low for WAIT"
lappend lines "# clk cycles. The comment names the TAP state at the rising edge and"
lappend lines "# the register bit on tdo."
lappend lines "#"
lappend lines "# Sequence: reset, IDCODE read, MBIST_CTRL with start and every select"
lappend lines "# bit set, wait, MBIST_RESULT read with every controller done and every"
lappend lines "# macro passing, MBIST_CTRL cleared. The Update-DR that starts the run"
lappend lines "# and the end of the result scan are $core_cycles core cycles apart."
lappend lines "#"
lappend lines [format "# %5s %-3s %-3s %-3s %-3s %-5s  %s" cycle tck tms tdi tdo wait "TAP state, bit"]
set cycle 0
foreach vector $vectors {
  lassign $vector tms tdi tdo wait label
  incr cycle
  lappend lines [format "%7d %-3s %-3s %-3s %-3s %-5d  # %s" $cycle P $tms $tdi $tdo $wait $label]
}
lappend lines [format "%-6s %6d %6d" end $cycle $compared]

file mkdir [file dirname $output]
set channel [open $output w]
puts $channel [join $lines \n]
close $channel
puts "mbist_vectors: $cycle tck cycles, $compared compared tdo bits, $done_count controllers, run wait $run_wait core cycles"
