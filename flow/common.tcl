# ======================================================================
# common.tcl
# Kit loading, stage databases and common layout procedures
# ======================================================================

set platform_dir $::env(PLATFORM_DIR)
set level        $::env(LAYOUT_LEVEL)
set layout_dir   $::env(LAYOUT_DIR)
set flow_dir     [file dirname [file normalize [info script]]]
set report_dir   [file join $layout_dir reports]

file mkdir $layout_dir $report_dir

source $::env(LAYOUT_SETTINGS)

if {[info exists ::env(LAYOUT_THREADS)]} {
  set_thread_count $::env(LAYOUT_THREADS)
}

# ----------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------

set threshold_flavours {L R SL}
set liberty_flavours   {L LVT R RVT SL SLVT}

proc read_kit {corner} {
  global platform_dir threshold_flavours liberty_flavours macro_masters level

  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach flavour $threshold_flavours {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach master $macro_masters {
    read_lef $platform_dir/lef/$master.lef
  }

  set lib_dir $platform_dir/lib/NLDM
  foreach flavour $threshold_flavours {
    set vt [dict get $liberty_flavours $flavour]
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib.gz]] 0]
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }

  # The macros ship a typical view only, which serves every corner.
  foreach master $macro_masters {
    read_liberty $lib_dir/$master.lib
  }

  if {$level eq "dpi_top"} {
    read_lef $::env(SLICE_VIEWS)/dpi_slice.lef
    read_liberty $::env(SLICE_VIEWS)/dpi_slice_[string tolower $corner].lib
  }
}

proc set_parasitics {} {
  global platform_dir extra_layer_rc
  source $platform_dir/setRC.tcl
  foreach {layer resistance} $extra_layer_rc {
    set_layer_rc -layer $layer -resistance $resistance
  }
}

proc set_layer_limits {} {
  global signal_layers clock_layers
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

# ----------------------------------------------------------------------
# Stage databases
# ----------------------------------------------------------------------

proc load_stage {name {corner SS}} {
  global layout_dir
  read_kit $corner
  read_db $layout_dir/$name.odb
}

proc save_stage {name} {
  global layout_dir
  write_db  $layout_dir/$name.odb
  write_def $layout_dir/$name.def
  puts "stage $name saved in $layout_dir"
}

proc stop_flow {message} {
  puts "ERROR: $message"
  exit 1
}

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------

# Every warning that the constraints raise is taken as an error, so that
# a command that matches no object stops the flow instead of vanishing.
proc read_constraints {sdc_file} {
  tee -variable sdc_log [list read_sdc $sdc_file]
  set warnings [regexp -all -inline -line {^.*WARNING.*$} $sdc_log]
  if {[llength $warnings] > 0} {
    stop_flow "[llength $warnings] warnings in $sdc_file"
  }

  # Scan inputs are left out, because scan enable is held low by case
  # analysis outside the shift mode, which times them on its own. Input
  # ports that the design never reads (AHB burst and protection) are left
  # out too, since they end no path once their delays have a reference pin.
  tee -quiet -variable setup_log {check_setup -verbose -unconstrained_endpoints}
  set endpoints {}
  foreach line [split $setup_log "\n"] {
    if {[regexp {^\s+(\S+)$} $line -> pin] && ![string match */SI $pin]} {
      set port [get_ports -quiet $pin]
      if {[llength $port] > 0 && [get_property $port direction] eq "input"} {
        continue
      }
      lappend endpoints $pin
    }
  }
  if {[llength $endpoints] > 0} {
    puts "unconstrained endpoints: [join [lrange $endpoints 0 19] { }]"
    stop_flow "[llength $endpoints] unconstrained endpoints after $sdc_file"
  }

  tee -quiet -variable clock_log {check_setup -verbose -no_clock -generated_clocks -loops}
  if {[string trim $clock_log] ne ""} {
    stop_flow "unclocked registers, clocks or loops after $sdc_file"
  }
}

# ----------------------------------------------------------------------
# Netlist queries
# ----------------------------------------------------------------------

proc block {} {
  return [ord::get_db_block]
}

proc microns {value} {
  return [expr {double($value) / [[block] getDbUnitsPerMicron]}]
}

proc database_units {value} {
  return [expr {round($value * [[block] getDbUnitsPerMicron])}]
}

proc macro_instances {} {
  set macros {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  return $macros
}

# Input pins that a net reaches through buffers and inverters, each with
# the value it takes when the net is at value.
proc leaf_loads {net value} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV)} $master]} {
      set next [expr {[string match INV* $master] ? 1 - $value : $value}]
      set loads [concat $loads [leaf_loads [[output_iterm_of $inst] getNet] $next]]
    } else {
      lappend loads [$inst getName]/[[$iterm getMTerm] getName] $value
    }
  }
  return $loads
}

proc output_iterm_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  stop_flow "[$inst getName] has no output"
}

# A view has one minimum period for every mode, but the SRAM wrappers'
# test-mode read data is selected only while test_mode is 1, at the test
# modes' 10 ns period. The view is therefore timed with test_mode at 0
# on every load outside the cone of the scan outputs, which test_mode
# gates and whose arcs the top times in shift and capture.
proc deselect_test_bypass {} {
  set scan_cone {}
  foreach pin [get_fanin -to [get_ports scan_out*] -flat] {
    dict set scan_cone [get_full_name $pin] 1
  }
  set count 0
  foreach {name value} [leaf_loads [[block] findNet test_mode] 0] {
    if {[dict exists $scan_cone $name]} {
      continue
    }
    set_case_analysis $value [get_pins [string map {[ \\[ ] \\]} $name]]
    incr count
  }
  puts "test_mode held at 0 on $count loads outside the scan outputs' cone"
}

proc output_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The clock port behind a register's clock pin, traced back through
# buffers, inverters and clock gates.
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver [output_iterm $net]
    if {$driver eq ""} {
      return ""
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    switch -glob -- $master {
      ICG*    { set net [[$inst findITerm CLK] getNet] }
      BUF*    -
      HB*     -
      INV*    -
      CKINV*  { set net [[$inst findITerm A] getNet] }
      default { return "" }
    }
  }
  return ""
}

# The nets between the ports and their buffers are kept from later
# repairs, which would otherwise take some port buffers out again.
proc keep_port_nets {clock_ports} {
  set port_nets {}
  foreach bterm [[block] getBTerms] {
    if {[$bterm getNet] ne "NULL" && [$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $clock_ports} {
      lappend port_nets [[$bterm getNet] getName]
    }
  }
  set_dont_touch [get_nets $port_nets]
}

# ----------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------

proc connect_supply_nets {} {
  add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
  global_connect
  set_voltage_domain -name CORE -power VDD -ground VSS
}

proc add_grid_straps {grid straps} {
  foreach {layer width spacing pitch offset} $straps {
    add_pdn_stripe -grid $grid -layer $layer -width $width -spacing $spacing \
      -pitch $pitch -offset $offset
  }
}

proc add_grid_connections {grid connections} {
  foreach {layers cut_pitch} $connections {
    if {$cut_pitch > 0} {
      add_pdn_connect -grid $grid -layers $layers -cut_pitch $cut_pitch
    } else {
      add_pdn_connect -grid $grid -layers $layers
    }
  }
}

# ----------------------------------------------------------------------
# Supply check
# ----------------------------------------------------------------------

# Before detailed placement the cells are off their rails, so only the
# grid itself is checked there.
proc check_supplies {grid_only} {
  set open_pins 0
  foreach inst [[block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
        puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        incr open_pins
      }
    }
  }
  if {$open_pins > 0} {
    stop_flow "$open_pins supply pins are unconnected"
  }

  foreach net_name {VDD VSS} {
    if {$grid_only} {
      set result [catch {check_power_grid -net $net_name -floorplanning} message]
    } else {
      set result [catch {check_power_grid -net $net_name} message]
    }
    if {$result != 0} {
      stop_flow "supply net $net_name is not connected: $message"
    }
  }
}

# ----------------------------------------------------------------------
# Macro placement
# ----------------------------------------------------------------------

proc least_common_multiple {a b} {
  set x $a
  set y $b
  while {$y != 0} {
    set remainder [expr {$x % $y}]
    set x $y
    set y $remainder
  }
  return [expr {$a / $x * $b}]
}

# Grid for the y of a macro: the pitch of every horizontal layer that
# carries its signal pins, so that each pin meets a track.
proc macro_pin_grid {master} {
  set grid 1
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getDirection] eq "HORIZONTAL"} {
          set grid [least_common_multiple $grid [$layer getPitch]]
        }
      }
    }
  }
  return $grid
}

# Edge of an upright master that holds its signal pins, west or east.
proc macro_pin_side {master} {
  set sum   0
  set count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$mterm getBBox]
    incr sum [expr {[$box xMin] + [$box xMax]}]
    incr count 2
  }
  return [expr {$count > 0 && $sum / $count > [$master getWidth] / 2 ? "east" : "west"}]
}

proc inside_box {x y box} {
  lassign $box x1 y1 x2 y2
  return [expr {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2}]
}

proc check_macros {orientations} {
  set core        [[block] getCoreArea]
  set core_box    [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
  set site_width  [[[lindex [[block] getRows] 0] getSite] getWidth]
  set macros      [macro_instances]
  set faults      {}

  set boxes {}
  foreach inst $macros {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  foreach inst $macros box $boxes {
    set name [$inst getName]
    lassign $box x1 y1 x2 y2
    set orientation [$inst getOrient]

    if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
      lappend faults "$name is not fixed"
    }
    if {$orientation ni $orientations} {
      lappend faults "$name has orientation $orientation"
    }
    if {$x1 < [lindex $core_box 0] || $y1 < [lindex $core_box 1] ||
        $x2 > [lindex $core_box 2] || $y2 > [lindex $core_box 3]} {
      lappend faults "$name lies outside the core"
    }
    set pin_grid [macro_pin_grid [$inst getMaster]]
    if {($x1 - [lindex $core_box 0]) % $site_width != 0 || $y1 % $pin_grid != 0} {
      lappend faults "$name at [microns $x1] [microns $y1] is off the site or track grid"
    }

    set pin_side [macro_pin_side [$inst getMaster]]
    if {$orientation eq "MY"} {
      set pin_side [expr {$pin_side eq "west" ? "east" : "west"}]
    }
    set probe_x [expr {$pin_side eq "east" ? $x2 + [database_units 1.0] : $x1 - [database_units 1.0]}]
    set probe_y [expr {($y1 + $y2) / 2}]
    set facing_logic [inside_box $probe_x $probe_y $core_box]
    foreach other $boxes {
      if {[inside_box $probe_x $probe_y $other]} {
        set facing_logic 0
      }
    }
    if {!$facing_logic} {
      lappend faults "pins of $name face no channel"
    }

    foreach other_inst $macros other $boxes {
      if {$other_inst eq $inst} {
        continue
      }
      lassign $other ox1 oy1 ox2 oy2
      if {$x1 < $ox2 && $ox1 < $x2 && $y1 < $oy2 && $oy1 < $y2 && $name < [$other_inst getName]} {
        lappend faults "$name overlaps [$other_inst getName]"
      }
    }
  }

  foreach fault $faults {
    puts "macro placement: $fault"
  }
  if {[llength $faults] > 0} {
    stop_flow "[llength $faults] faults in the macro placement"
  }
  puts "macro placement: [llength $macros] macros legal"
}

proc add_macro_halos {halo} {
  set width [database_units $halo]
  foreach inst [macro_instances] {
    odb::dbBox_create $inst $width $width $width $width
  }
}

# Rows under the least width beside a macro would get no tap, so they are
# removed and covered by a placement blockage.
proc block_short_rows {least_width} {
  set removed 0
  foreach row [[block] getRows] {
    set box [$row getBBox]
    if {[microns [expr {[$box xMax] - [$box xMin]}]] < $least_width} {
      odb::dbBlockage_create [block] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      odb::dbRow_destroy $row
      incr removed
    }
  }
  puts "short rows blocked: $removed"
}

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

proc read_pin_order {file_name} {
  set bits {}
  set channel [open $file_name]
  foreach line [split [read $channel] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $line -> name first last]} {
      set step [expr {$last >= $first ? 1 : -1}]
      for {set bit $first} {$bit != $last + $step} {incr bit $step} {
        lappend bits "$name\[$bit\]"
      }
    } else {
      lappend bits $line
    }
  }
  close $channel
  return $bits
}

proc signal_ports {} {
  set names {}
  foreach bterm [[block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      lappend names [$bterm getName]
    }
  }
  return $names
}

proc check_pin_order {bits} {
  set faults {}
  set ports [signal_ports]
  foreach bit $bits {
    if {$bit ni $ports} {
      lappend faults "$bit is no port"
    }
  }
  foreach port $ports {
    set count [llength [lsearch -all -exact $bits $port]]
    if {$count != 1} {
      lappend faults "$port is listed $count times"
    }
  }
  foreach fault $faults {
    puts "pin order: $fault"
  }
  if {[llength $faults] > 0} {
    stop_flow "[llength $faults] faults in the pin order"
  }
}

# Free tracks of one layer along an edge, leaving out those under the
# supply straps of that layer.
proc free_tracks {layer_name low high straps} {
  set tech  [[ord::get_db] getTech]
  set layer [$tech findLayer $layer_name]
  set grid  [[block] findTrackGrid $layer]
  set core  [[block] getCoreArea]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set tracks [$grid getGridY]
    set origin [$core yMin]
  } else {
    set tracks [$grid getGridX]
    set origin [$core xMin]
  }
  set clearance [expr {[$layer getSpacing] + [$layer getWidth]}]

  set bands {}
  foreach {strap_layer width spacing pitch offset} $straps {
    if {$strap_layer ne $layer_name} {
      continue
    }
    set band_width [database_units [expr {2 * $width + $spacing}]]
    set band_pitch [database_units $pitch]
    set band_start [expr {$origin + [database_units $offset]}]
    lappend bands [list $band_start $band_width $band_pitch]
  }

  set free {}
  foreach track $tracks {
    if {$track < $low || $track > $high} {
      continue
    }
    set clear 1
    foreach band $bands {
      lassign $band start width pitch
      set phase [expr {($track - $start) % $pitch}]
      if {$phase < $width + $clearance || $phase > $pitch - $clearance} {
        set clear 0
      }
    }
    if {$clear} {
      lappend free $track
    }
  }
  return $free
}

# Pins go in the listed order at an even step along one edge, taking the
# layers in turn and the nearest free track of each.
proc place_edge_pins {bits edge layers margin straps} {
  set die    [[block] getDieArea]
  set length [database_units 0.6]
  if {$edge eq "right"} {
    set low  [expr {[$die yMin] + [database_units $margin]}]
    set high [expr {[$die yMax] - [database_units $margin]}]
  } else {
    set low  [expr {[$die xMin] + [database_units $margin]}]
    set high [expr {[$die xMax] - [database_units $margin]}]
  }

  set tracks {}
  set widths {}
  foreach layer $layers {
    lappend tracks [free_tracks $layer $low $high $straps]
    lappend widths [[[[ord::get_db] getTech] findLayer $layer] getWidth]
  }

  set count [llength $bits]
  set step  [expr {double($high - $low) / max(1, $count - 1)}]
  set index 0
  foreach bit $bits {
    set which  [expr {$index % [llength $layers]}]
    set layer  [lindex $layers $which]
    set free   [lindex $tracks $which]
    set target [expr {round($low + $index * $step)}]
    set nearest [lsearch -integer -sorted -bisect $free $target]
    set nearest [expr {max(0, $nearest)}]
    set next [expr {$nearest + 1}]
    if {$next < [llength $free] &&
        abs([lindex $free $next] - $target) < abs([lindex $free $nearest] - $target)} {
      set nearest $next
    }
    set track [lindex $free $nearest]
    lset tracks $which [lreplace $free $nearest $nearest]
    set width [lindex $widths $which]

    if {$edge eq "right"} {
      set location [list [microns [expr {[$die xMax] - $length / 2}]] [microns $track]]
      set size     [list [microns $length] [microns $width]]
    } else {
      set location [list [microns $track] [microns [expr {[$die yMin] + $length / 2}]]]
      set size     [list [microns $width] [microns $length]]
    }
    place_pin -pin_name $bit -layer $layer -location $location -pin_size $size
    incr index
  }
  puts "pins placed on the $edge edge: $count"
}

# ----------------------------------------------------------------------
# Placement report
# ----------------------------------------------------------------------

proc cell_kind {master} {
  if {[$master isBlock]} {
    return macro
  }
  if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    return tap
  }
  switch -glob -- [$master getName] {
    SDF*    -
    DFF*    { return flop }
    DLL*    -
    DHL*    { return latch }
    ICG*    { return clock_gate }
    BUF*    -
    HB*     { return buffer }
    INV*    { return inverter }
    TIE*    { return tie }
    default { return logic }
  }
}

proc report_placement {stage} {
  global report_dir

  set counts {}
  set areas  {}
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set kind   [cell_kind $master]
    set area   [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {![dict exists $counts $kind]} {
      dict set counts $kind 0
      dict set areas  $kind 0.0
    }
    dict incr counts $kind
    dict set areas $kind [expr {[dict get $areas $kind] + $area}]
  }
  set core      [[block] getCoreArea]
  set core_area [expr {[microns [expr {[$core xMax] - [$core xMin]}]] * [microns [expr {[$core yMax] - [$core yMin]}]]}]
  set used      0.0
  set cells     0
  dict for {kind area} $areas {
    set used [expr {$used + $area}]
  }

  set report_file [file join $report_dir $stage.rpt]
  set channel [open $report_file w]
  puts $channel "Placement of [[block] getName] at stage $stage"
  puts $channel ""
  puts $channel [format "%-12s %8s %12s" kind cells area_um2]
  foreach kind [lsort [dict keys $counts]] {
    puts $channel [format "%-12s %8d %12.1f" $kind [dict get $counts $kind] [dict get $areas $kind]]
    if {$kind ne "macro"} {
      incr cells [dict get $counts $kind]
    }
  }
  puts $channel [format "%-12s %8d" "cells" $cells]
  puts $channel [format "%-12s %8.1f um2" "core" $core_area]
  puts $channel [format "%-12s %8.1f %%  (cells, taps and macros over the core)" \
    "utilization" [expr {100.0 * $used / $core_area}]]
  puts $channel ""
  close $channel

  estimate_parasitics -placement
  tee -file $report_file -append {report_wns}
  tee -file $report_file -append {report_tns}
  tee -file $report_file -append {report_worst_slack -max}
  tee -file $report_file -append {report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format summary}

  set channel [open $report_file a]
  puts $channel [format "\n%-24s %d" "slew violations" [sta::max_slew_violation_count]]
  puts $channel [format "%-24s %d" "load violations" [sta::max_capacitance_violation_count]]
  puts $channel [format "%-24s %d\n" "fanout violations" [sta::max_fanout_violation_count]]
  close $channel

  # Congestion comes from a trial global route, run after the stage is
  # saved, so that the database keeps no routes.
  set congestion_file [file join $report_dir ${stage}_congestion.rpt]
  tee -file $report_file -append [list global_route -allow_congestion -verbose \
    -congestion_report_file $congestion_file]
}
