# ---------------------------------------------------------------------------
# clock.tcl  clock network queries, trunk rule and tree report
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Trunk and leaf nets
# ---------------------------------------------------------------------------
# A clock net that drives only buffers and inverters belongs to a trunk; a
# net that reaches a register, a clock gate or an SRAM is a leaf. The walk
# goes on through buffers, inverters and clock gates, from each clock port.
proc clock_is_repeater {master} {
  regexp {^(BUF|INV|CKINV)} [$master getName]
}

proc clock_nets {{clocks ""}} {
  set block [ord::get_db_block]
  set kinds [dict create]
  set todo {}
  if {$clocks eq ""} {
    set clocks [all_clocks]
  }
  foreach clock [get_clocks $clocks] {
    foreach source [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $source]]
      if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
        lappend todo [$bterm getNet]
      }
    }
  }
  while {[llength $todo]} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    if {[dict exists $kinds [$net getName]]} {
      continue
    }
    set kind trunk
    set next {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[clock_is_repeater $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend next [$out getNet]
          }
        }
        continue
      }
      set kind leaf
      if {[$master findMTerm GCLK] ne "NULL"} {
        set out [$inst findITerm GCLK]
        if {[$out getNet] ne "NULL"} {
          lappend next [$out getNet]
        }
      }
    }
    dict set kinds [$net getName] $kind
    lappend todo {*}$next
  }
  return $kinds
}

proc clock_trunk_nets {} {
  set trunks {}
  dict for {name kind} [clock_nets] {
    if {$kind eq "trunk"} {
      lappend trunks $name
    }
  }
  return $trunks
}

# ---------------------------------------------------------------------------
# Trunk rule
# ---------------------------------------------------------------------------
# Trunks take twice the spacing on M6 and M7, and the global router keeps
# clock nets that reach no register pin to those layers. A wider trunk is
# written at the least width anyway, because the cuts under it cannot grow.
proc clock_trunk_rules {} {
  set block [ord::get_db_block]
  if {[$block findNonDefaultRule CLOCK_TRUNK] eq "NULL"} {
    create_ndr -name CLOCK_TRUNK -spacing {M6:M7 *2}
  }
  set trunks [clock_trunk_nets]
  foreach name $trunks {
    assign_ndr -ndr CLOCK_TRUNK -net $name
  }
  lassign [split $::env(CLOCK_TRUNK_LAYERS) -] low high
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $low-$high
  utl::info FLW 40 "[llength $trunks] clock trunk nets on $low-$high with rule CLOCK_TRUNK"
  return $trunks
}

# ---------------------------------------------------------------------------
# Tree report
# ---------------------------------------------------------------------------
# Latency and skew at each corner, the slowest clock pin edge at SS, the
# trunk nets, and the SRAM clock pins against the registers of their clock.
proc clock_report {file} {
  set out [open $file w]
  foreach scene [sta::scenes] {
    set name [$scene name]
    puts $out "Corner $name"
    foreach command [list \
        [list report_clock_latency -corner $name -digits 1] \
        [list report_clock_skew -corner $name -digits 1] \
        [list report_clock_skew -hold -corner $name -digits 1]] {
      with_output_to_variable text $command
      puts $out $text
    }
  }

  set worst 0.0
  set worst_pin ""
  foreach pin [get_pins -hierarchical -filter "is_clock == 1 && direction == input"] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  puts $out [format "Slowest clock pin edge %.1f ps at %s" $worst $worst_pin]

  # Routed trunk wire by layer; vias are left out.
  set trunks [clock_trunk_nets]
  set lengths [dict create]
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  foreach name $trunks {
    set wire [[[ord::get_db_block] findNet $name] getWire]
    if {$wire eq "NULL"} {
      continue
    }
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {![$shape isVia]} {
        set layer [[$shape getTechLayer] getName]
        set length [expr {max([$shape getDX], [$shape getDY]) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
        if {[dict exists $lengths $layer]} {
          set length [expr {$length + [dict get $lengths $layer]}]
        }
        dict set lengths $layer $length
      }
    }
  }
  puts $out "Trunk nets [llength $trunks]"
  dict for {layer length} $lengths {
    puts $out [format "  %-4s %9.1f um" $layer $length]
  }
  foreach name [lsort -dictionary $trunks] {
    set rule [[[ord::get_db_block] findNet $name] getNonDefaultRule]
    puts $out [format "  %-40s %s" $name [expr {$rule eq "NULL" ? "-" : [$rule getName]}]]
  }

  puts $out "SRAM clock pins"
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set pin [get_pins [$inst getName]/clk]
    set driver [[[[$inst findITerm clk] getNet] getFirstOutput] getInst]
    puts $out [format "  %-34s %-26s %7.1f ps" [$inst getName] [[$driver getMaster] getName] \
      [expr {[get_property $pin arrival_max_rise] * 1.0}]]
  }
  close $out
}
