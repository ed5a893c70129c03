#!/usr/bin/env tclsh
# ======================================================================
# tap_registers.tcl
# TAP instructions and MBIST register map from the RTL
# ======================================================================

# Usage: tap_registers.tcl OUTPUT TAP_RTL CORE_RTL TOP_RTL SLICE_RTL TOP_NETLIST SLICE_NETLIST
#
# The values come from the RTL of the TAP controller, the core control
# unit, dpi_top and dpi_slice. The register and port widths are then
# counted in the routed netlists, in which registers keep their RTL names.
# Any statement that the parser does not recognise stops it with TAP
# ERROR, and nothing is written.

if {[llength $argv] != 7} {
  puts stderr "usage: tap_registers.tcl OUTPUT TAP_RTL CORE_RTL TOP_RTL SLICE_RTL TOP_NETLIST SLICE_NETLIST"
  exit 2
}
lassign $argv output tap_rtl core_rtl top_rtl slice_rtl top_netlist slice_netlist

proc fail {message} {
  puts "TAP ERROR: $message"
  exit 1
}

proc read_source {name} {
  if {![file readable $name]} {
    fail "cannot read $name"
  }
  set channel [open $name]
  set text [read $channel]
  close $channel
  regsub -all {/\*.*?\*/} $text {} text
  regsub -all -line {//.*$} $text {} text
  return $text
}

# Returns the bits of a sized literal, most significant first.
proc literal_bits {text} {
  set text [string trim $text]
  if {![regexp {^(\d+)'([bhd])([0-9a-fA-F]+)$} [string map {_ ""} $text] -> width base digits]} {
    fail "cannot parse the constant '$text'"
  }
  switch $base {
    b {
      if {![regexp {^[01]+$} $digits]} {
        fail "cannot parse the constant '$text'"
      }
      set value [expr "0b$digits"]
    }
    h {set value [expr "0x$digits"]}
    d {set value [scan $digits %d]}
  }
  if {$value >= (1 << $width)} {
    fail "the constant '$text' does not fit its width"
  }
  set bits ""
  for {set bit [expr {$width - 1}]} {$bit >= 0} {incr bit -1} {
    append bits [expr {($value >> $bit) & 1}]
  }
  return $bits
}

# Width of a declared signal, from its packed ranges. Bounds may use
# the integer localparams of the module.
proc signal_width {text name} {
  set pattern "(?:logic|input\\s+logic|output\\s+logic)\\s*((?:\\\[\[^\\\]\]+\\\]\\s*)*)\\m$name\\M\\s*\[,;)\]"
  if {![regexp $pattern $text -> ranges]} {
    fail "cannot find the declaration of $name"
  }
  set width 1
  foreach {- msb lsb} [regexp -all -inline {\[([^:\]]+):([^\]]+)\]} $ranges] {
    set width [expr {$width * ([evaluate $text $msb] - [evaluate $text $lsb] + 1)}]
  }
  return $width
}

proc evaluate {text expression} {
  foreach {- name value} [regexp -all -inline {localparam\s+int\s+(\w+)\s*=\s*(\d+)\s*;} $text] {
    set expression [regsub -all "\\m$name\\M" $expression $value]
  }
  if {![regexp {^[\d\s+*-]+$} $expression]} {
    fail "cannot evaluate the bound '$expression'"
  }
  return [expr $expression]
}

# Instances of a module as a dict of name and their port connections.
# Instance names start with u_ in this design.
proc instances {text} {
  set found [dict create]
  foreach statement [split $text ";"] {
    if {![regexp {\m(u_\w+)\s*\((\s*\..*)\)\s*$} $statement -> name body]} {
      continue
    }
    set connections [dict create]
    foreach {- port net} [regexp -all -inline {\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)} $body] {
      dict set connections $port [string trim $net]
    }
    dict set found $name $connections
  }
  return $found
}

# Name of the instance whose PORT is connected to NET.
proc connected {instances port net} {
  set names {}
  dict for {name connections} $instances {
    if {[dict exists $connections $port] && [dict get $connections $port] eq $net} {
      lappend names $name
    }
  }
  if {[llength $names] != 1} {
    fail "expected one instance with .$port ($net), found [llength $names]"
  }
  return [lindex $names 0]
}

# Net at PORT of instance NAME
proc port_net {instances name port} {
  if {![dict exists $instances $name $port]} {
    fail "cannot find .$port of $name"
  }
  return [dict get $instances $name $port]
}

set tap   [read_source $tap_rtl]
set core  [read_source $core_rtl]
set top   [read_source $top_rtl]
set slice [read_source $slice_rtl]

# ----------------------------------------------------------------------
# Instruction register and opcodes
# ----------------------------------------------------------------------

set instruction_length [signal_width $tap instruction_shift]
if {[signal_width $tap instruction] != $instruction_length} {
  fail "the instruction and its shift register differ in width"
}

set opcodes [dict create]
foreach {- name value} [regexp -all -inline {localparam\s+logic\s*\[[^\]]+\]\s*(INSTRUCTION_\w+)\s*=\s*([^;]+);} $tap] {
  set bits [literal_bits $value]
  if {[string length $bits] != $instruction_length} {
    fail "$name is [string length $bits] bits wide, the instruction register $instruction_length"
  }
  dict set opcodes $name $bits
}
set declared [regexp -all {localparam[^;]*\mINSTRUCTION_\w+\s*=} $tap]
if {$declared != [dict size $opcodes] || $declared == 0} {
  fail "parsed [dict size $opcodes] of $declared instruction constants"
}

if {![regexp {state\s*==\s*CAPTURE_IR\s*\)\s*begin\s*instruction_shift\s*<=\s*(\w+)\s*;} $tap -> capture_name]
    || ![dict exists $opcodes $capture_name]} {
  fail "cannot find the Capture-IR value"
}
set capture_bits [dict get $opcodes $capture_name]
dict unset opcodes $capture_name

if {![regexp {state\s*==\s*TEST_LOGIC_RESET\s*\)\s*begin\s*instruction\s*<=\s*(\w+)\s*;} $tap -> reset_name]
    || ![dict exists $opcodes $reset_name]} {
  fail "cannot find the instruction loaded in Test-Logic-Reset"
}

# Select lines decoded from the instruction
set selects [dict create]
foreach {- select name} [regexp -all -inline {assign\s+(select_\w+)\s*=\s*instruction\s*==\s*(\w+)\s*;} $tap] {
  if {![dict exists $opcodes $name]} {
    fail "$select decodes $name, which is no instruction constant"
  }
  dict set selects $select $name
}

# Data register of each select line, from the tdo multiplexer
set registers [dict create]
foreach {- select register} [regexp -all -inline {if\s*\((select_\w+)\)\s*begin\s*data_out\s*=\s*(\w+)\[0\]\s*;} $tap] {
  if {![dict exists $selects $select]} {
    fail "the multiplexer uses $select, which decodes no instruction"
  }
  dict set registers [dict get $selects $select] $register
}
if {[regexp -all {\mdata_out\s*=} $tap] != [dict size $registers] + 1
    || ![regexp {else\s+begin\s*data_out\s*=\s*(\w+)\s*;} $tap -> bypass_register]} {
  fail "cannot parse the data register multiplexer"
}
dict for {select name} $selects {
  if {![dict exists $registers $name]} {
    fail "$name selects no data register"
  }
}

# Opcodes in the order of their value, the other codes last
set table {}
dict for {name bits} $opcodes {
  if {[lsearch -exact -index 0 $table $bits] >= 0} {
    fail "opcode $bits is given twice"
  }
  if {![dict exists $registers $name]} {
    fail "$name is declared but selects no register"
  }
  set register [dict get $registers $name]
  lappend table [list $bits [string range $name 12 end] $register [signal_width $tap $register]]
}
set table [lsort -index 0 $table]
lappend table [list other BYPASS $bypass_register [signal_width $tap $bypass_register]]
if {"1[string repeat 1 [expr {$instruction_length - 1}]]" in [lmap row $table {lindex $row 0}]} {
  fail "the all-ones opcode must select BYPASS"
}

foreach row $table {
  lassign $row bits name register length
  dict set length_of $name $length
  dict set register_of $name $register
}

# The capture loads the IDCODE constant, or from release 1.3 its version
# field from the metal revision bits, each built with the constant's own
# bit, and the rest from the constant.
if {![regexp {state\s*==\s*CAPTURE_DR\s*\)\s*begin[^e]*?idcode_shift\s*<=\s*(\w+)\s*;} $tap -> idcode_name]} {
  if {![regexp {state\s*==\s*CAPTURE_DR\s*\)\s*begin[^e]*?idcode_shift\s*<=\s*\{\s*(\w+)\s*,\s*(\w+)\s*\[\s*27\s*:\s*0\s*\]\s*\}\s*;} \
          $tap -> version_name idcode_name]} {
    fail "cannot find the IDCODE value"
  }
  if {![regexp "revision_bit\\s*#\\s*\\(\\s*\\.VALUE\\s*\\(\\s*$idcode_name\\s*\\\[\\s*28\\s*\\+\\s*(\\w+)\\s*\\\]\\s*\\)\\s*\\)\\s*\\w+\\s*\\(\\s*\\.value\\s*\\(\\s*$version_name\\s*\\\[\\s*(\\w+)\\s*\\\]\\s*\\)\\s*\\)" \
          $tap -> value_index bit_index] || $value_index ne $bit_index} {
    fail "the IDCODE version $version_name is not built bit by bit from $idcode_name\[31:28\]"
  }
}
if {![regexp "localparam\\s+logic\\s*\\\[\[^\\\]\]+\\\]\\s*$idcode_name\\s*=\\s*(\[^;\]+);" $tap -> idcode_text]} {
  fail "cannot find the IDCODE value"
}
set idcode_bits [literal_bits $idcode_text]
if {[string length $idcode_bits] != [dict get $length_of IDCODE] || [string index $idcode_bits end] ne "1"} {
  fail "the IDCODE value must be [dict get $length_of IDCODE] bits with bit 0 set"
}
set idcode [format 0x%08X [expr "0b$idcode_bits"]]

# ----------------------------------------------------------------------
# MBIST_CTRL and the controllers
# ----------------------------------------------------------------------

set control_register [dict get $register_of MBIST_CTRL]
if {![regexp {assign\s+mbist_start\s*=\s*control\[(\d+)\]\s*;} $tap -> start_bit]
    || ![regexp {assign\s+mbist_select\s*=\s*control\[(\d+):(\d+)\]\s*;} $tap -> select_msb select_lsb]} {
  fail "cannot find the start and select bits of MBIST_CTRL"
}
if {![regexp "$control_register\\s*<=\\s*control\\s*;" $tap] || [signal_width $tap control] != [dict get $length_of MBIST_CTRL]} {
  fail "MBIST_CTRL does not capture its held register"
}

# The held register and the instruction load on the falling tck edge, in
# the process that holds their update.
foreach {name update} {control control_shift instruction instruction_shift} {
  set at [string first "$name <= $update;" $tap]
  set opened [string last "always_ff @(" [string range $tap 0 $at]]
  if {$at < 0 || $opened < 0 || ![string match "always_ff @(negedge tck*" [string range $tap $opened [expr {$opened + 40}]]]} {
    fail "$name is not loaded from $update on the falling edge of tck"
  }
}

# The core copies the synchronized select bits on the start edge and
# passes the copy to the controllers' start lines, and their done lines
# back, bit for bit.
if {![regexp {\{\s*mbist_select\s*,\s*mbist_start\s*\}} $core] || ![regexp {\{\s*select_seen\s*,\s*start_seen\s*\}} $core]
    || ![regexp {bist_select\s*<=\s*select_seen\s*;} $core]
    || ![regexp {bist_start\s*<=\s*bist_select\s*;} $core]
    || ![regexp {done_report\s*<=\s*bist_done\s*&\s*bist_select\M} $core]} {
  fail "cannot follow the select and done bits through the core control unit"
}

set top_instances   [instances $top]
set slice_instances [instances $slice]

# The slice's controller is u_mbist behind its pin registers.
if {[port_net $slice_instances u_mbist start] ne "bist_start_q" || ![regexp {bist_start_q\s*<=\s*bist_start\s*;} $slice]
    || [port_net $slice_instances u_mbist done] ne "mbist_done" || ![regexp {bist_done\s*<=\s*mbist_done\s*;} $slice]} {
  fail "cannot follow the start and done bits of the slice controller"
}

set controller_count [signal_width $top bist_start]
if {$controller_count != $select_msb - $select_lsb + 1} {
  fail "[expr {$select_msb - $select_lsb + 1}] select bits for $controller_count controllers"
}
set controllers {}
for {set index 0} {$index < $controller_count} {incr index} {
  set name ""
  dict for {instance connections} $top_instances {
    dict for {port net} $connections {
      if {$net eq "bist_start\[$index\]" && $port in {start bist_start}} {
        set name $instance
      }
    }
  }
  if {$name eq ""} {
    fail "bist_start\[$index\] reaches no controller"
  }
  if {[dict exists [dict get $top_instances $name] bist_start]} {
    set name $name/u_mbist
  }
  lappend controllers $name
}

# ----------------------------------------------------------------------
# MBIST_RESULT
# ----------------------------------------------------------------------

set result_register [dict get $register_of MBIST_RESULT]
if {![regexp "$result_register\\s*<=\\s*\\{\\s*mbist_results\\s*,\\s*mbist_done\\s*\\}\\s*;" $tap]} {
  fail "cannot find the Capture-DR value of MBIST_RESULT"
}
set done_width [signal_width $tap mbist_done]
if {[port_net $top_instances u_tap mbist_done] ne "done_seen"
    || [port_net $top_instances u_done_sync data_in] ne "done_report" || [port_net $top_instances u_done_sync data_out] ne "done_seen"} {
  fail "cannot follow the done bits from the core to the TAP"
}

# Result fields as {bit field owner}, from bit 0 up
set fields {}
for {set index 0} {$index < $done_width} {incr index} {
  set done_net "bist_done\[$index\]"
  set owner [connected $top_instances [expr {$index == 0 ? "done" : "bist_done"}] $done_net]
  if {[dict exists [dict get $top_instances $owner] bist_done]} {
    set owner $owner/u_mbist
  }
  if {$owner ne [lindex $controllers $index]} {
    fail "done bit $index comes from $owner, select bit $index goes to [lindex $controllers $index]"
  }
  lappend fields [list $index $index done $owner]
}

# Each 9-bit group of a result vector is {address, fail} of the macro whose
# bist_fail drives the fail bit of that group.
proc macro_groups {text instances vector fail_vector address_vector} {
  if {![regexp "$vector\\s*\\\[\\s*9\\s*\\*\\s*(\\w+)\\s*\\+:\\s*9\\s*\\\]\\s*<?=\\s*\\{\\s*$address_vector\\s*\\\[\\s*\\1\\s*\\\]\\s*,\\s*$fail_vector\\s*\\\[\\s*\\1\\s*\\\]\\s*\\}" $text]} {
    fail "cannot parse the packing of $vector"
  }
  set count [expr {[signal_width $text $vector] / 9}]
  set names {}
  for {set macro 0} {$macro < $count} {incr macro} {
    set name [connected $instances bist_fail "$fail_vector\[$macro\]"]
    if {[connected $instances bist_fail_address "$address_vector\[$macro\]"] ne $name} {
      fail "fail bit and address of macro $macro of $vector belong to different instances"
    }
    lappend names $name
  }
  return $names
}

set top_macros   [macro_groups $top $top_instances top_result top_fail top_fail_address]
set slice_macros [macro_groups $slice $slice_instances bist_result macro_fail macro_fail_address]

# mbist_results is a concatenation, most significant part first.
set parts [split [string trim [port_net $top_instances u_tap mbist_results] "{} "] ,]
set bit $done_width
set macro_total 0
foreach part [lreverse $parts] {
  set part [string trim $part]
  if {$part eq "top_result"} {
    set names $top_macros
  } elseif {[regexp {^slice_result\[(\d+)\]$} $part -> index]} {
    set slice_name [connected $top_instances bist_result $part]
    set names [lmap name $slice_macros {string cat $slice_name/ $name}]
  } else {
    fail "cannot parse the part '$part' of mbist_results"
  }
  foreach name $names {
    lappend fields [list $bit $bit fail $name]
    lappend fields [list [expr {$bit + 8}] [expr {$bit + 1}] address $name]
    incr bit 9
    incr macro_total
  }
}
if {$bit != [dict get $length_of MBIST_RESULT]} {
  fail "the result map covers $bit bits, MBIST_RESULT has [dict get $length_of MBIST_RESULT]"
}

# ----------------------------------------------------------------------
# Widths in the routed netlists
# ----------------------------------------------------------------------

proc netlist_text {name} {
  if {![file readable $name]} {
    fail "cannot read $name"
  }
  set channel [open $name]
  set text [read $channel]
  close $channel
  return $text
}

# Distinct bits of a register, counted from its flop instances
proc flop_bits {text register} {
  set pattern "\\\\[string map {. \\.} $register](\\\[\\d+\\\])?\\\$\\S*\\s+\\("
  set bits [lsort -unique [lmap {- index} [regexp -all -inline $pattern $text] {string cat x$index}]]
  return [llength $bits]
}

set top_text   [netlist_text $top_netlist]
set slice_text [netlist_text $slice_netlist]

set checks {}
foreach {name register} [list instruction u_tap.instruction_shift instruction u_tap.instruction] {
  lappend checks [list dpi_top $register $instruction_length [flop_bits $top_text $register]]
}
foreach row $table {
  lassign $row bits name register length
  lappend checks [list dpi_top u_tap.$register $length [flop_bits $top_text u_tap.$register]]
}
lappend checks [list dpi_top u_tap.control [dict get $length_of MBIST_CTRL] [flop_bits $top_text u_tap.control]]
lappend checks [list dpi_top "macros" [llength $top_macros] \
  [llength [lmap name $top_macros {if {[regexp "\\\\$name\\.u_ram\\s" $top_text]} {set name} continue}]]]
lappend checks [list dpi_top "slices" [expr {[llength $parts] - 1}] [regexp -all {\n\s*dpi_slice\s+u_slice\d+\s*\(} $top_text]]
lappend checks [list dpi_slice "macros" [llength $slice_macros] \
  [llength [lmap name $slice_macros {if {[regexp "\\\\$name\\.u_ram\\s" $slice_text]} {set name} continue}]]]
set result_port 0
regexp {output\s*\[(\d+):0\]\s*bist_result\s*;} $slice_text -> result_port
lappend checks [list dpi_slice "bist_result port" [expr {9 * [llength $slice_macros]}] [expr {$result_port + 1}]]

foreach check $checks {
  lassign $check level item expected found
  if {$expected != $found} {
    fail "$level $item: $found in the routed netlist, $expected in the RTL"
  }
}

# ----------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------

set lines {}
lappend lines "# dpi_top TAP instructions, registers and MBIST result map"
lappend lines "# Generated by scripts/tap_registers.tcl. Do not edit."
lappend lines "# Values from the RTL of the TAP controller, the core control unit,"
lappend lines "# dpi_top and dpi_slice. Widths checked against the routed netlists"
lappend lines "# of dpi_top and dpi_slice (lines 'netlist' below)."
lappend lines "#"
lappend lines "# Every register shifts from tdi towards bit 0, and bit 0 reaches tdo"
lappend lines "# first. tdo changes on the falling edge of tck."
lappend lines ""
lappend lines [format "%-20s %s" instruction_length $instruction_length]
lappend lines [format "%-20s %s" instruction_capture $capture_bits]
lappend lines [format "%-20s %s" instruction_reset [string range $reset_name 12 end]]
lappend lines [format "%-20s %s" idcode $idcode]
lappend lines ""
lappend lines "# Instructions"
lappend lines [format "# %-11s %-7s %-13s %-14s %s" "" opcode name register length]
foreach row $table {
  lappend lines [format "%-13s %-7s %-13s %-14s %d" instruction {*}$row]
}
lappend lines ""
lappend lines "# MBIST_CTRL fields (the falling tck edge in Update-DR loads the held register)"
lappend lines [format "# %-11s %-7s %-13s %s" "" bit field controller]
lappend lines [format "%-13s %-7d %-13s %s" control $start_bit start "every selected one, on a rising edge"]
for {set index 0} {$index < $controller_count} {incr index} {
  lappend lines [format "%-13s %-7d %-13s %s" control [expr {$select_lsb + $index}] select [lindex $controllers $index]]
}
lappend lines ""
lappend lines "# MBIST_RESULT fields: done per controller, then per macro the fail"
lappend lines "# bit and the first failing address ($macro_total macros)"
lappend lines [format "# %-11s %-7s %-13s %s" "" bits field "controller or macro"]
foreach field $fields {
  lassign $field msb lsb kind name
  set bits [expr {$msb == $lsb ? $msb : "$msb:$lsb"}]
  lappend lines [format "%-13s %-7s %-13s %s" result $bits $kind $name]
}
lappend lines ""
lappend lines "# Widths in the routed netlists, against the RTL"
lappend lines [format "# %-11s %-10s %-26s %s" "" level item "bits or instances"]
foreach check $checks {
  lassign $check level item expected found
  lappend lines [format "%-13s %-10s %-26s %d" netlist $level $item $found]
}

file mkdir [file dirname $output]
set channel [open $output w]
puts $channel [join $lines \n]
close $channel
puts "tap_registers: [llength $table] instructions, IDCODE $idcode, MBIST_RESULT [dict get $length_of MBIST_RESULT] bits for $macro_total macros, [llength $checks] netlist widths match"
