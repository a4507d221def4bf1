# ---------------------------------------------------------------------------
# original_nets.tcl  synthesized nets at their placed positions
# ---------------------------------------------------------------------------
source $::env(FLOW_DIR)/setup.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Placed positions
# ---------------------------------------------------------------------------
set placed [dict create]
set def_file [open $::env(ORIGINAL_PLACED)]
while {[gets $def_file line] >= 0 && ![string match "COMPONENTS *" $line]} {}
while {[gets $def_file line] >= 0 && ![string match "END COMPONENTS*" $line]} {
  if {[regexp {^\s*-\s+(\S+)\s+\S+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} $line -> name x y orient]} {
    dict set placed $name [list $x $y $orient]
  }
}
close $def_file
if {![dict size $placed]} {
  utl::error FLW 131 "$::env(ORIGINAL_PLACED) has no placed components"
}

# The pass-through run drivers are kept from repair, and a dropped inverter
# may drive one, so the marks go first.
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

# ---------------------------------------------------------------------------
# Buffers and inverters that placement took out
# ---------------------------------------------------------------------------
# The placer drops the buffers and inverters of synthesis and buffers the
# nets anew, so their loads join the net before them here too.
proc signal_nets {inst} {
  set in_net  "NULL"
  set out_net "NULL"
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set in_net [$iterm getNet]
    } elseif {[$iterm isOutputSignal]} {
      set out_net [$iterm getNet]
    }
  }
  list $in_net $out_net
}

set dropped 0
set moved {}
foreach inst [$block getInsts] {
  if {[dict exists $placed [$inst getName]] || [[$inst getMaster] isBlock]} {
    continue
  }
  if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
    lappend moved $inst
    continue
  }
  lassign [signal_nets $inst] in_net out_net
  if {$in_net eq "NULL"} {
    utl::error FLW 132 "dropped [$inst getName] has no input net"
  }
  if {$out_net ne "NULL"} {
    foreach iterm [$out_net getITerms] {
      if {[$iterm getInst] ne $inst} {
        $iterm disconnect
        $iterm connect $in_net
      }
    }
    foreach bterm [$out_net getBTerms] {
      $bterm disconnect
      $bterm connect $in_net
    }
  }
  odb::dbInst_destroy $inst
  if {$out_net ne "NULL"} {
    odb::dbNet_destroy $out_net
  }
  incr dropped
}

# ---------------------------------------------------------------------------
# Cells to their places
# ---------------------------------------------------------------------------
set orients {N R0 S R180 FN MY FS MX W R90 E R270 FW MX90 FE MY90}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] && [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lassign [dict get $placed $name] x y orient
    $inst setOrient [dict get $orients $orient]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
}

# Logic that the setup repair rebuilt has no place of its own, and stands at
# the middle of the cells it connects.
foreach inst $moved {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell ne $inst && [dict exists $placed [$cell getName]]} {
        lassign [$cell getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {![llength $xs]} {
    utl::error FLW 135 "[$inst getName] is not placed and connects to no placed cell"
  }
  $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  $inst setPlacementStatus PLACED
}
utl::info FLW 133 "[dict size $placed] placed, $dropped buffers and inverters taken out, [llength $moved] cells put among their loads"

# ---------------------------------------------------------------------------
# Nets
# ---------------------------------------------------------------------------
# The constraints hold the scan enable and scan mode by case analysis, which
# leaves their nets untimed, and the repairs free them, so they are freed
# here too.
unset_case_analysis [get_ports {scan_en scan_mode}]

# The first driver above a net that is not a buffer or an inverter, or the
# input port
proc source_of {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] PORT]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list "" ""]
    }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    lassign [signal_nets $inst] in_net
    if {![regexp {^(BUF|INV|HB)} $cell] || $in_net eq "NULL"} {
      return [list "[$inst getName]/[[$driver getMTerm] getName]" $cell]
    }
    set net $in_net
  }
  return [list "" ""]
}

proc port_of {bterm} {
  get_ports [string map {[ \\[ ] \\]} [$bterm getName]]
}

proc worst_slews {} {
  set worst [dict create]
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set slew 0.0
    foreach iterm [$net getITerms] {
      set value [get_property [sta::db_to_sta_pin $iterm] slew_max]
      if {$value ne ""} {
        set slew [expr {max($slew, $value)}]
      }
    }
    foreach bterm [$net getBTerms] {
      set value [get_property [port_of $bterm] slew_max]
      if {$value ne ""} {
        set slew [expr {max($slew, $value)}]
      }
    }
    dict set worst [$net getName] $slew
  }
  return $worst
}

estimate_parasitics -placement
set scene [sta::cmd_scene]
set with_wires [worst_slews]

set out [open $::env(STAGE_DIR)/original_nets.tsv w]
puts $out [join {net driver driver_cell sinks pin_cap_ff wire_cap_ff x_min_um y_min_um x_max_um y_max_um slew_ps pin_slew_ps source source_cell} \t]
set sink_list [open $::env(STAGE_DIR)/original_sinks.tsv w]
puts $sink_list [join {sink net} \t]
set rows {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver ""
  set driver_cell ""
  set sinks 0
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    lappend xs $x
    lappend ys $y
    if {[$iterm isOutputSignal]} {
      set driver "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      set driver_cell [[[$iterm getInst] getMaster] getName]
    } else {
      incr sinks
      puts $sink_list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]\t[$net getName]"
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$bterm getIoType] eq "INPUT"} {
      set driver [$bterm getName]
      set driver_cell PORT
    } else {
      incr sinks
    }
  }
  if {$driver eq "" || !$sinks} {
    continue
  }
  set sta_net [sta::db_net_to_sta $net]
  lappend rows [list [$net getName] $driver $driver_cell $sinks \
    [format %.3f [expr {[$sta_net pin_capacitance $scene max] * 1e15}]] \
    [format %.3f [expr {[$sta_net wire_capacitance $scene max] * 1e15}]] \
    [format %.3f [expr {double([tcl::mathfunc::min {*}$xs]) / $dbu}]] \
    [format %.3f [expr {double([tcl::mathfunc::min {*}$ys]) / $dbu}]] \
    [format %.3f [expr {double([tcl::mathfunc::max {*}$xs]) / $dbu}]] \
    [format %.3f [expr {double([tcl::mathfunc::max {*}$ys]) / $dbu}]] \
    [format %.2f [dict get $with_wires [$net getName]]]]
}

# Pins alone: wires with no resistance and next to no capacitance, since
# the estimate refuses a capacitance of 0.
set_wire_rc -signal -resistance 0 -capacitance 1e-6
estimate_parasitics -placement
set pins_only [worst_slews]

foreach row $rows {
  set net [$block findNet [lindex $row 0]]
  puts $out [join [concat $row [format %.2f [dict get $pins_only [lindex $row 0]]] [source_of $net]] \t]
}
close $out
close $sink_list
utl::info FLW 134 "[llength $rows] nets written to $::env(STAGE_DIR)/original_nets.tsv"
