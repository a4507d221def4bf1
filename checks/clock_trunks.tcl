# ---------------------------------------------------------------------------
# clock_trunks.tcl  clock trunk layers, SRAM clock drivers and transitions
# ---------------------------------------------------------------------------
# The trunk layers are still measured when extraction stops on the layout.
set extraction_fault ""
source [file join [file dirname [info script]] load.tcl]

if {$check_corner eq ""} {
  puts "FAIL CHECK_CORNER must name SS, TT or FF"
  exit 2
}

# Wire below M6 within this distance of a pin of its net is pin access.
set pin_access_um  2.0
set trunk_layers   {M6 M7}
set macro_clock_drive 16

# Transition bars of the constraints, in ps. The environment may lower a bar
# to see the check fail, but never raise it.
set bars [dict create clock 45.0 data 80.0]
foreach {group variable} {clock CHECK_CLOCK_TRANSITION_PS data CHECK_DATA_TRANSITION_PS} {
  if {![info exists ::env($variable)]} {
    continue
  }
  set bar $::env($variable)
  if {![string is double -strict $bar] || $bar <= 0 || $bar > [dict get $bars $group]} {
    puts "FAIL $variable=$bar must be a transition of at most [dict get $bars $group] ps"
    exit 2
  }
  dict set bars $group $bar
}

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
set level_of [dict create]
foreach port $clock_ports {
  set queue [list [list [[$block findBTerm $port] getNet] 0]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net level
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
        lappend queue [list [[$inst getFirstOutput] getNet] [expr {$level + 1}]]
        continue
      }
      set kind leaf
      if {[is_clock_gate $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend queue [list [[$inst findITerm GCLK] getNet] [expr {$level + 1}]]
      }
    }
    dict set kind_of  [$net getName] $kind
    dict set clock_of [$net getName] $port
    dict set level_of [$net getName] $level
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
  puts "clock_trunks $check_corner: FAIL"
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

if {$off_total > 0} {
  miss [format "%.1f um of trunk wire off M6 and M7 outside pin access, most on %s (%.1f um)" \
    [um $off_total] $worst_net [um $worst_off]]
} else {
  puts "ok   every trunk wire outside pin access is on M6 or M7"
}

# ---------------------------------------------------------------------------
# Transitions
# ---------------------------------------------------------------------------
# Clock pins are the inputs on the clock nets (sink pins and buffer inputs),
# grouped by clock and kind of net. Data pins are all other pins, and the
# ports other than the clock ports. An item is {slew name object net}.
proc add_slew {group object name net} {
  set slew [get_property $object slew_max]
  if {$slew ne ""} {
    dict lappend ::slews $group [list [expr {double($slew)}] $name $object $net]
  }
}

proc net_of {item} {
  lassign $item slew name object net
  expr {$net ne "" ? $net : [get_full_name [get_nets -of_objects $object]]}
}

proc group_bar {group} {
  dict get $::bars [expr {$group eq "data" ? "data" : "clock"}]
}

set groups {}
foreach port $clock_ports {
  lappend groups "$port trunk" "$port leaf"
}
lappend groups data
set slews [dict create]
foreach group $groups {
  dict set slews $group {}
}

set measured 0
if {$extraction_fault ne ""} {
  miss "no transitions at $check_corner, since extraction stopped ($extraction_fault)"
} elseif {!$tree_built} {
  miss "no transitions, since $check_db has no clock tree"
} else {
  set measured 1
  set on_clock_nets [dict create]
  dict for {name kind} $kind_of {
    set pins  [get_pins -of_objects [get_nets $name]]
    set count [llength [[$block findNet $name] getITerms]]
    if {[llength $pins] != $count} {
      miss "the timer finds [llength $pins] of the $count pins of clock net $name"
    }
    foreach pin $pins {
      set pin_name [get_full_name $pin]
      dict set on_clock_nets $pin_name 1
      if {[get_property $pin direction] eq "input"} {
        add_slew "[dict get $clock_of $name] $kind" $pin $pin_name $name
      }
    }
  }

  foreach pin [get_pins -hierarchical *] {
    set pin_name [get_full_name $pin]
    if {![dict exists $on_clock_nets $pin_name]} {
      add_slew data $pin $pin_name ""
    }
  }
  foreach port [get_ports *] {
    set port_name [get_full_name $port]
    if {$port_name ni $clock_ports} {
      add_slew data $port "$port_name (port)" [[[$block findBTerm $port_name] getNet] getName]
    }
  }

  # Slowest first
  foreach group $groups {
    dict set slews $group [lsort -real -decreasing -index 0 [dict get $slews $group]]
    if {![llength [dict get $slews $group]]} {
      miss "no transition found on the $group pins"
    }
  }
}

# ---------------------------------------------------------------------------
# Insertion
# ---------------------------------------------------------------------------
# Arrival at the rising-edge flops of each clock, midway between early and
# late as the port budgets take it, and the latest late arrival. SRAMs and
# clock gates are no sinks of the tree and stay out.
set insertion [dict create]
if {$measured} {
  foreach port $clock_ports {
    set sum 0.0
    set count 0
    set worst {}
    foreach pin [all_registers -rise_clock [get_clocks $port] -edge_triggered -clock_pins] {
      set cell [$pin instance]
      if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} {
        continue
      }
      set early [get_property $pin arrival_min_rise]
      set late  [get_property $pin arrival_max_rise]
      if {$early eq "" || $late eq ""} {
        continue
      }
      set sum [expr {$sum + ($early + $late) / 2.0}]
      incr count
      if {![llength $worst] || $late > [lindex $worst 0]} {
        set worst [list [expr {double($late)}] [get_full_name $pin]]
      }
    }
    if {!$count} {
      miss "no flop arrival of $port found"
      continue
    }
    dict set insertion $port [list $count [expr {$sum / $count}] {*}$worst]
  }
}

# Worst pin of the clock nets, and of the data
set clock_worst {}
set data_worst  [lindex [dict get $slews data] 0]
foreach group [lrange $groups 0 end-1] {
  set item [lindex [dict get $slews $group] 0]
  if {[llength $item] && (![llength $clock_worst] || [lindex $item 0] > [lindex $clock_worst 0])} {
    set clock_worst $item
  }
}

if {$measured} {
  puts ""
  puts "transitions at $check_corner, parasitics: $parasitics"
  puts [format "%-15s %7s %9s  %-48s %s" pins "bar ps" "worst ps" pin net]
  foreach group $groups {
    set item [lindex [dict get $slews $group] 0]
    if {[llength $item]} {
      puts [format "%-15s %7.1f %9.1f  %-48s %s" $group [group_bar $group] [lindex $item 0] [lindex $item 1] [net_of $item]]
    }
  }
}

foreach {kind item} [list clock $clock_worst data $data_worst] {
  if {![llength $item]} {
    continue
  }
  set bar [dict get $bars $kind]
  lassign $item slew name
  if {$slew > $bar} {
    miss [format "%s transition of %.1f ps over %.1f ps at %s, net %s" $kind $slew $bar $name [net_of $item]]
  } else {
    puts [format "ok   every %s transition at or below %.1f ps" $kind $bar]
  }
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
# Every trunk net worst first, then the slowest pins of each group
set shown 20
if {[info exists ::env(CHECK_REPORT)]} {
  set out [open $::env(CHECK_REPORT) w]
  puts $out [format "%-44s %-9s %8s %8s %10s  %s" net clock "M6/M7 %" "off um" "access um" "um by layer"]
  foreach row [lsort -integer -decreasing -index 4 $rows] {
    lassign $row name port lengths near_pins off
    puts $out [format "%-44s %-9s %8.1f %8.2f %10.2f  %s" $name $port [upper_share $lengths] [um $off] [um $near_pins] \
      [by_layer $lengths]]
  }

  if {$measured} {
    foreach group $groups {
      puts $out ""
      puts $out [format "%-20s %9s  %-50s %s" "$group pins" "slew ps" pin net]
      foreach item [lrange [dict get $slews $group] 0 [expr {$shown - 1}]] {
        lassign $item slew name
        puts $out [format "%-20s %9.1f%s %-50s %s" "" $slew [expr {$slew > [group_bar $group] ? "*" : " "}] $name [net_of $item]]
      }
    }
  }
  close $out
}

# ---------------------------------------------------------------------------
# Hand-off tables
# ---------------------------------------------------------------------------
# With CHECK_TRUNK_TABLE set, the trunk wire goes to its .layers file, this
# corner's clock transitions to its .transitions file, and the judgement of
# the trunk layers to its .verdict file. The hand-off's clock trunk report is
# put together from the files of SS, TT and FF.
proc layer_columns {lengths format} {
  join [lmap layer $::layers { format $format [um [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] : 0}]] }] ""
}

if {[info exists ::env(CHECK_TRUNK_TABLE)]} {
  set prefix $::env(CHECK_TRUNK_TABLE)
  set heads [join [lmap layer $layers { format %8s $layer }] ""]

  set out [open $prefix.layers w]
  puts $out "Trunk wire by clock, um (wire below M6 within $pin_access_um um of a pin of its net is pin access)"
  puts $out [format "%-10s %5s %s %9s %8s" clock nets $heads access "M6/M7 %"]
  foreach port $clock_ports {
    set lengths [dict create]
    set access 0
    set nets 0
    foreach row $rows {
      lassign $row name owner net_lengths near_pins
      if {$owner eq $port} {
        incr nets
        incr access $near_pins
        dict for {layer length} $net_lengths {
          dict incr lengths $layer $length
        }
      }
    }
    puts $out [format "%-10s %5d %s %9.1f %8.1f" $port $nets [layer_columns $lengths %8.1f] [um $access] \
      [upper_share $lengths]]
  }

  # Root first, by level of buffering, each clock in turn
  set ordered [lsort -dictionary -index 0 $rows]
  set ordered [lsort -command {apply {{a b} {
    expr {[dict get $::level_of [lindex $a 0]] - [dict get $::level_of [lindex $b 0]]}
  }}} $ordered]
  set ordered [lsort -command {apply {{a b} {
    expr {[lsearch $::clock_ports [lindex $a 1]] - [lsearch $::clock_ports [lindex $b 1]]}
  }}} $ordered]
  puts $out ""
  puts $out "Trunk nets, root first by level of buffering (behind clock gates too), um"
  puts $out [format "%-40s %-9s %5s %s %9s %8s" net clock level $heads access "M6/M7 %"]
  foreach row $ordered {
    lassign $row name port lengths near_pins
    puts $out [format "%-40s %-9s %5d %s %9.2f %8.1f" $name $port [dict get $level_of $name] \
      [layer_columns $lengths %8.2f] [um $near_pins] [upper_share $lengths]]
  }
  close $out

  set out [open $prefix.transitions w]
  puts $out [format "%-6s %-10s %8s %8s %6s  %-5s %s" corner clock "trunk ps" "leaf ps" "bar ps" "" "slowest clock pin"]
  foreach port $clock_ports {
    set trunk [lindex [dict get $slews "$port trunk"] 0]
    set leaf  [lindex [dict get $slews "$port leaf"] 0]
    set bar   [dict get $bars clock]
    if {!$measured || ![llength $trunk] || ![llength $leaf]} {
      puts $out [format "%-6s %-10s %8s %8s %6.1f  %-5s %s" $check_corner $port - - $bar "" "not measured"]
      continue
    }
    set slowest [expr {[lindex $trunk 0] >= [lindex $leaf 0] ? $trunk : $leaf}]
    puts $out [format "%-6s %-10s %8.1f %8.1f %6.1f  %-5s %s" $check_corner $port [lindex $trunk 0] [lindex $leaf 0] \
      $bar [expr {[lindex $slowest 0] > $bar ? "over" : "ok"}] [lindex $slowest 1]]
  }
  close $out

  set out [open $prefix.insertion w]
  puts $out [format "%-6s %-10s %6s %8s %8s  %s" corner clock flops "mean ps" "late ps" "latest flop"]
  dict for {port row} $insertion {
    lassign $row count mean late pin
    puts $out [format "%-6s %-10s %6d %8.1f %8.1f  %s" $check_corner $port $count $mean $late $pin]
  }
  close $out

  set out [open $prefix.verdict w]
  if {![llength $rows]} {
    puts $out "No clock trunk was measured, so the trunk layers are not known."
  } elseif {$off_total > 0} {
    puts $out [format "Not every clock trunk is on M6 and M7: %.1f um of trunk wire lies below M6 outside pin access, most on %s." \
      [um $off_total] $worst_net]
  } else {
    puts $out "Every clock trunk is on M6 and M7 apart from pin access."
  }
  close $out
}

puts [format "FIGURE clock_trunk_off_layer_um %.2f" [um $off_total]]
if {[llength $clock_worst]} {
  puts [format "FIGURE clock_transition_ps_%s %.1f" $check_corner [lindex $clock_worst 0]]
}
dict for {port row} $insertion {
  puts [format "FIGURE clock_insertion_mean_ps_%s_%s %.1f" $port $check_corner [lindex $row 1]]
  puts [format "FIGURE clock_insertion_late_ps_%s_%s %.1f" $port $check_corner [lindex $row 2]]
}
if {[llength $data_worst]} {
  puts [format "FIGURE data_transition_ps_%s %.1f" $check_corner [lindex $data_worst 0]]
}
puts "clock_trunks $check_corner: [expr {$misses ? "FAIL" : "pass"}]"
exit [expr {$misses ? 1 : 0}]
