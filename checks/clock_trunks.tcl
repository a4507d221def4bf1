# ---------------------------------------------------------------------------
# clock_trunks.tcl  clock trunk layers and macro clock drivers
# ---------------------------------------------------------------------------
source [file join [file dirname [info script]] load.tcl]

# Wire below M6 within this distance of a pin of its net is pin access.
set pin_access_um  2.0
set trunk_layers   {M6 M7}
set macro_clock_drive 16

set misses 0
proc miss {text} {
  puts "MISS $text"
  incr ::misses
}

# ---------------------------------------------------------------------------
# Clock networks
# ---------------------------------------------------------------------------
# Each net reached from a clock port through buffers, inverters and clock
# gates belongs to that clock. A net that feeds buffers and inverters alone
# is a trunk net, also behind a gate; one that reaches a register, a gate or
# an SRAM is a leaf net.
set kind_of  [dict create]
set clock_of [dict create]
foreach port $clock_ports {
  set queue [list [[$block findBTerm $port] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $kind_of [$net getName]]} {
      continue
    }
    set kind trunk
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[is_buffer $master]} {
        lappend queue [[$inst getFirstOutput] getNet]
        continue
      }
      set kind leaf
      if {[is_clock_gate $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend queue [[$inst findITerm GCLK] getNet]
      }
    }
    dict set kind_of  [$net getName] $kind
    dict set clock_of [$net getName] $port
  }
}

puts [format "%-10s %8s %8s" clock trunk leaf]
foreach port $clock_ports {
  set counts [dict create trunk 0 leaf 0]
  dict for {name kind} $kind_of {
    if {[dict get $clock_of $name] eq $port} {
      dict incr counts $kind
    }
  }
  puts [format "%-10s %8d %8d" $port [dict get $counts trunk] [dict get $counts leaf]]
}

# ---------------------------------------------------------------------------
# Macro clock pins (review finding BU-5)
# ---------------------------------------------------------------------------
# Each SRAM clock pin is the only load of its net, and a buffer of drive 16
# or more (BUFx16f, BUFx24) drives it.
set shared {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set net [[$inst findITerm clk] getNet]
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[$iterm getInst] getMaster]
    } else {
      incr loads
    }
  }
  set drive 0
  if {$driver ne ""} {
    regexp {^BUFx([0-9]+)} [$driver getName] -> drive
  }
  if {$loads != 1 || $drive < $macro_clock_drive || [llength [$net getBTerms]]} {
    set by [expr {$driver eq "" ? "the port" : [$driver getName]}]
    lappend shared "[$inst getName] ($loads loads, $by)"
  }
}
if {[llength $shared]} {
  miss "[llength $shared] SRAM clock pins without a BUFx16f or larger of their own: [join [lrange $shared 0 1] {, }][expr {[llength $shared] > 2 ? ", ..." : ""}]"
} else {
  puts "ok   every SRAM clock pin has a BUFx16f or larger of its own"
}

# ---------------------------------------------------------------------------
# Trunk wires by layer
# ---------------------------------------------------------------------------
if {!$routed} {
  miss "$check_db has no routed wires, so the trunk layers cannot be measured"
  puts "clock_trunks: FAIL"
  exit 1
}

set access [expr {round($pin_access_um * $dbu)}]
set trunk_level [[[ord::get_db_tech] findLayer [lindex $trunk_layers 0]] getRoutingLevel]
set shape  [odb::dbShape]
set itr    [odb::dbWireShapeItr]
set layers {M1 M2 M3 M4 M5 M6 M7}
set rows   {}
set off_total 0
set worst_net ""
set worst_off 0

# Lengths are counted in database units, by layer and without pin access.
dict for {name kind} $kind_of {
  if {$kind ne "trunk"} {
    continue
  }
  set net  [$block findNet $name]
  set port [dict get $clock_of $name]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    miss "trunk net $name has no wire"
    continue
  }

  set pins {}
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    set box [$term getBBox]
    lappend pins [list [expr {[$box xMin] - $access}] [expr {[$box yMin] - $access}] \
                       [expr {[$box xMax] + $access}] [expr {[$box yMax] + $access}]]
  }

  set lengths [dict create]
  set near_pins 0
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      continue
    }
    set layer [$shape getTechLayer]
    set dx [expr {[$shape xMax] - [$shape xMin]}]
    set dy [expr {[$shape yMax] - [$shape yMin]}]
    set length [expr {max($dx, $dy) - min($dx, $dy)}]

    set near_pin 0
    if {[$layer getRoutingLevel] < $trunk_level} {
      foreach box $pins {
        lassign $box x0 y0 x1 y1
        if {[$shape xMin] >= $x0 && [$shape yMin] >= $y0 && [$shape xMax] <= $x1 && [$shape yMax] <= $y1} {
          set near_pin 1
          break
        }
      }
    }
    if {$near_pin} {
      incr near_pins $length
    } else {
      dict incr lengths [$layer getName] $length
      incr total($port,[$layer getName]) $length
    }
  }

  set off 0
  dict for {layer length} $lengths {
    if {$layer ni $trunk_layers} {
      incr off $length
    }
  }
  lappend rows [list $name $port $lengths $near_pins $off]
  incr off_total $off
  if {$off > $worst_off} {
    set worst_off $off
    set worst_net $name
  }
}

proc um {length} {
  expr {$length / double($::dbu)}
}

proc by_layer {lengths} {
  set parts {}
  foreach layer $::layers {
    if {[dict exists $lengths $layer]} {
      lappend parts [format "%s %.2f" $layer [um [dict get $lengths $layer]]]
    }
  }
  join $parts ", "
}

proc upper_share {lengths} {
  set sum 0
  set upper 0
  dict for {layer length} $lengths {
    incr sum $length
    if {$layer in $::trunk_layers} {
      incr upper $length
    }
  }
  expr {$sum ? 100.0 * $upper / $sum : 0.0}
}

puts ""
puts [format "%-10s %s %9s" "trunk um" [join [lmap layer $layers { format %8s $layer }] ""] "M6/M7 %"]
foreach port $clock_ports {
  set lengths [dict create]
  foreach layer $layers {
    dict set lengths $layer [expr {[info exists total($port,$layer)] ? $total($port,$layer) : 0}]
  }
  puts [format "%-10s %s %9.1f" $port [join [lmap layer $layers { format %8.1f [um [dict get $lengths $layer]] }] ""] \
    [upper_share $lengths]]
}

# Every trunk net, worst first
if {[info exists ::env(CHECK_REPORT)]} {
  set out [open $::env(CHECK_REPORT) w]
  puts $out [format "%-44s %-9s %8s %8s %10s  %s" net clock "M6/M7 %" "off um" "access um" "um by layer"]
  foreach row [lsort -integer -decreasing -index 4 $rows] {
    lassign $row name port lengths near_pins off
    puts $out [format "%-44s %-9s %8.1f %8.2f %10.2f  %s" $name $port [upper_share $lengths] [um $off] [um $near_pins] \
      [by_layer $lengths]]
  }
  close $out
}

if {$off_total > 0} {
  miss [format "%.1f um of trunk wire off M6 and M7 outside pin access, most on %s (%.1f um)" \
    [um $off_total] $worst_net [um $worst_off]]
} else {
  puts "ok   every trunk wire outside pin access is on M6 or M7"
}
puts [format "FIGURE clock_trunk_off_layer_um %.2f" [um $off_total]]
puts "clock_trunks: [expr {$misses ? "FAIL" : "pass"}]"
exit [expr {$misses ? 1 : 0}]
