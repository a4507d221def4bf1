# ---------------------------------------------------------------------------
# macro_spans.tcl  unbuffered wire runs over the SRAMs and their drivers
# ---------------------------------------------------------------------------
source [file join [file dirname [info script]] load.tcl]

# Review finding BU-3: a run over the macros longer than this needs a
# buffer or inverter of drive 12 or more. At SS these drive at least as hard
# as BUFx12f (0.55 ps/fF at the largest loads), and INVx11 and below do not.
set span_limit_um  40.0
set strong_drive   12
set shown 10

# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------
# A net is one unbuffered run, and its length is that of its wire over the
# outline of one SRAM, the longest over the six. A routed net counts its wire
# segments; without wires, the straight line from the driver to each load is
# clipped to the outline and the longest load counts.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Length of the segment (x0, y0)-(x1, y1) inside the box, by clipping.
proc clipped {x0 y0 x1 y1 box} {
  lassign $box left bottom right top
  set low 0.0
  set high 1.0
  foreach {delta start min max} [list [expr {$x1 - $x0}] $x0 $left $right [expr {$y1 - $y0}] $y0 $bottom $top] {
    if {$delta == 0} {
      if {$start < $min || $start > $max} {
        return 0.0
      }
      continue
    }
    set enter [expr {($min - $start) / double($delta)}]
    set leave [expr {($max - $start) / double($delta)}]
    if {$enter > $leave} {
      lassign [list $enter $leave] leave enter
    }
    set low  [expr {max($low, $enter)}]
    set high [expr {min($high, $leave)}]
  }
  if {$high <= $low} {
    return 0.0
  }
  expr {($high - $low) * hypot($x1 - $x0, $y1 - $y0)}
}

proc over_macros {x0 y0 x1 y1} {
  lmap box $::macros { clipped $x0 $y0 $x1 $y1 $box }
}

proc add_lists {a b} {
  lmap x $a y $b { expr {$x + $y} }
}

proc touches_macro {box} {
  foreach macro $::macros {
    lassign $macro left bottom right top
    if {[$box xMin] < $right && [$box xMax] > $left && [$box yMin] < $top && [$box yMax] > $bottom} {
      return 1
    }
  }
  return 0
}

set shape [odb::dbShape]
set itr   [odb::dbWireShapeItr]
set runs  {}
set estimated 0
set clock_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set driver ""
  set by ""
  set clock_source 0
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
      set by [[[$iterm getInst] getMaster] getName]
      set clock_source [is_clock_gate [[$iterm getInst] getMaster]]
    } else {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set driver $bterm
      set by "port [$bterm getName]"
      set clock_source [expr {[$bterm getName] in $clock_ports}]
    } else {
      lappend loads $bterm
    }
  }
  if {$driver eq "" || ![llength $loads]} {
    continue
  }

  # Before the tree the clock ports and gates drive their sinks directly,
  # and these nets wait for the tree.
  if {!$tree_built && $clock_source} {
    incr clock_nets
    continue
  }

  set length 0.0
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    if {![touches_macro [$wire getBBox]]} {
      continue
    }
    set per_macro [lmap box $macros { expr 0.0 }]
    $itr begin $wire
    while {[$itr next $shape]} {
      if {[$shape isVia]} {
        continue
      }
      set dx [expr {[$shape xMax] - [$shape xMin]}]
      set dy [expr {[$shape yMax] - [$shape yMin]}]
      set half [expr {min($dx, $dy) / 2.0}]
      if {$dx >= $dy} {
        set y [expr {([$shape yMin] + [$shape yMax]) / 2.0}]
        set per_macro [add_lists $per_macro [over_macros [expr {[$shape xMin] + $half}] $y [expr {[$shape xMax] - $half}] $y]]
      } else {
        set x [expr {([$shape xMin] + [$shape xMax]) / 2.0}]
        set per_macro [add_lists $per_macro [over_macros $x [expr {[$shape yMin] + $half}] $x [expr {[$shape yMax] - $half}]]]
      }
    }
    set length [tcl::mathfunc::max {*}$per_macro]
  } else {
    set estimated 1
    set from [$driver getBBox]
    foreach load $loads {
      set to [$load getBBox]
      set length [tcl::mathfunc::max $length {*}[over_macros [$from xCenter] [$from yCenter] [$to xCenter] [$to yCenter]]]
    }
  }
  set length [expr {$length / $dbu}]
  if {$length <= 0.0} {
    continue
  }

  set strong [expr {[regexp {^(BUF|INV|CKINV)[A-Z]*x([0-9]+)} $by -> kind drive] && $drive >= $strong_drive}]
  lappend runs [list [$net getName] $length $by $strong]
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
# The transition at each long run's slowest load is shown at the corner asked
# for, marked where it passes the data limit. Sign-off's electrical check
# judges transitions, so they fail nothing here.
set slew_limit_ps 80.0

proc load_slew {name} {
  set worst ""
  foreach pin [get_pins -of_objects [get_nets $name] -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && ($worst eq "" || $slew > $worst)} {
      set worst $slew
    }
  }
  return $worst
}

proc slew_text {slew} {
  if {$slew eq ""} {
    return "-"
  }
  format "%.1f%s" $slew [expr {$slew > $::slew_limit_ps ? "*" : " "}]
}

set source [expr {$routed ? "routed wires" : "straight lines from driver to load (no wires yet)"}]
if {$routed && $estimated} {
  set source "routed wires, straight lines for unrouted nets"
}
puts "runs over the SRAMs from $source, transitions at $check_corner ($parasitics)"
if {$clock_nets} {
  puts "$clock_nets clock nets left out, since the clock tree is not built"
}

# Long runs, weak drivers first and each group longest first
set weak {}
set strong {}
foreach run [lsort -real -decreasing -index 1 $runs] {
  lassign $run name length by is_strong
  if {$length <= $span_limit_um} {
    continue
  }
  if {$is_strong} {
    lappend strong [list $name $length $by $is_strong [load_slew $name]]
  } else {
    lappend weak [list $name $length $by $is_strong [load_slew $name]]
  }
}
set long [concat $weak $strong]
puts [format "%d nets run over the SRAMs, %d of them over %.0f um, %d of these without a strong driver" \
  [llength $runs] [llength $long] $span_limit_um [llength $weak]]

if {[llength $long]} {
  puts [format "%-44s %8s %-24s %8s" net "run um" driver "slew ps"]
}
foreach run [lrange $long 0 [expr {$shown - 1}]] {
  lassign $run name length by is_strong slew
  puts [format "%-44s %8.1f %-24s %8s  %s" $name $length $by [slew_text $slew] [expr {$is_strong ? "ok" : "MISS"}]]
}
if {[llength $long] > $shown} {
  puts "... [expr {[llength $long] - $shown}] more in the report"
}
set slow 0
foreach run $long {
  if {[lindex $run 4] ne "" && [lindex $run 4] > $slew_limit_ps} {
    incr slow
  }
}
if {$slow} {
  puts [format "long runs with a load slower than %.0f ps (*): %d" $slew_limit_ps $slow]
}

# Every run, longest first
if {[info exists ::env(CHECK_REPORT)]} {
  set out [open $::env(CHECK_REPORT) w]
  puts $out [format "%-44s %8s %-24s %8s" net "run um" driver "slew ps"]
  foreach run $long {
    lassign $run name length by is_strong slew
    puts $out [format "%-44s %8.1f %-24s %8s  %s" $name $length $by [slew_text $slew] [expr {$is_strong ? "ok" : "MISS"}]]
  }
  foreach run [lsort -real -decreasing -index 1 $runs] {
    lassign $run name length by
    if {$length <= $span_limit_um} {
      puts $out [format "%-44s %8.1f %-24s" $name $length $by]
    }
  }
  close $out
}

puts "FIGURE weak_macro_runs [llength $weak]"
puts "macro_spans: [expr {[llength $weak] ? "FAIL" : "pass"}]"
exit [expr {[llength $weak] ? 1 : 0}]
