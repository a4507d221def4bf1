# ---------------------------------------------------------------------------
# eco.tcl  last repairs on the routed design and final views
# ---------------------------------------------------------------------------
set ::clock_tree_built 1
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/clock.tcl
set_extraction_rules_file $::env(RCX_RULES)
set_propagated_clock [all_clocks]

set stage_dir $::env(STAGE_DIR)
set block [ord::get_db_block]

# Wires that the repairs route again keep the trunk layers.
clock_trunk_rules
if {[info exists ::env(CLOCK_LAYERS_HOOK)]} {
  source $::env(CLOCK_LAYERS_HOOK)
}

# ---------------------------------------------------------------------------
# What is left
# ---------------------------------------------------------------------------
# The routing stage's extraction stands in for a new one here, because
# extraction would drop the router's patches from the database written
# below.
read_spef [file rootname $::env(STAGE_INPUT)].spef

set setup_worst [expr {min(0.0, [sta::worst_slack_scene [lindex [sta::scenes] 0] max] * 1e12)}]
set hold_worst 0.0
foreach scene [sta::scenes] {
  set hold_worst [expr {min($hold_worst, [sta::worst_slack_scene $scene min] * 1e12)}]
}
set slew_misses [sta::max_slew_violation_count]
set cap_misses  [sta::max_capacitance_violation_count]
# A trunk net with wire below the trunk layers more than 2 um from its pins
# is routed again under the trunk rule.
set trunk_level [[[ord::get_db_tech] findLayer [lindex [split $::env(CLOCK_TRUNK_LAYERS) -] 0]] getRoutingLevel]
set pin_access [expr {round(2.0 * [$block getDbUnitsPerMicron])}]

proc stray_trunk_nets {} {
  set block [ord::get_db_block]
  set stray {}
  foreach name [clock_trunk_nets] {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set pins {}
    foreach term [concat [$net getITerms] [$net getBTerms]] {
      set box [$term getBBox]
      lappend pins [list [expr {[$box xMin] - $::pin_access}] [expr {[$box yMin] - $::pin_access}] \
                         [expr {[$box xMax] + $::pin_access}] [expr {[$box yMax] + $::pin_access}]]
    }
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia] || [[$shape getTechLayer] getRoutingLevel] >= $::trunk_level} {
        continue
      }
      set near_pin 0
      foreach box $pins {
        lassign $box x0 y0 x1 y1
        if {[$shape xMin] >= $x0 && [$shape yMin] >= $y0 && [$shape xMax] <= $x1 && [$shape yMax] <= $y1} {
          set near_pin 1
          break
        }
      }
      if {!$near_pin} {
        lappend stray $net
        break
      }
    }
  }
  return $stray
}
set stray_trunks [stray_trunk_nets]

# Routed runs over the SRAMs
# A net whose routed wire runs over one SRAM for longer than MACRO_RUN_LIMIT
# needs a driver of strength 12 or more, as in the routing stage, which
# judged global routes only.
proc sram_run {net boxes} {
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  set longest 0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set run 0
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        continue
      }
      set dx [expr {[$shape xMax] - [$shape xMin]}]
      set dy [expr {[$shape yMax] - [$shape yMin]}]
      set half [expr {min($dx, $dy) / 2}]
      if {$dx >= $dy} {
        set across [expr {([$shape yMin] + [$shape yMax]) / 2}]
        set low  [expr {max($x0, [$shape xMin] + $half)}]
        set high [expr {min($x1, [$shape xMax] - $half)}]
        set inside [expr {$across >= $y0 && $across <= $y1}]
      } else {
        set across [expr {([$shape xMin] + [$shape xMax]) / 2}]
        set low  [expr {max($y0, [$shape yMin] + $half)}]
        set high [expr {min($y1, [$shape yMax] - $half)}]
        set inside [expr {$across >= $x0 && $across <= $x1}]
      }
      if {$inside && $high > $low} {
        incr run [expr {$high - $low}]
      }
    }
    set longest [expr {max($longest, $run)}]
  }
  return $longest
}

set sram_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend sram_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set run_limit [expr {round($::env(MACRO_RUN_LIMIT) * [$block getDbUnitsPerMicron])}]
set weak_runs {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getFirstOutput] eq "NULL" || [$net getWire] eq "NULL"} {
    continue
  }
  set master [[[$net getFirstOutput] getInst] getMaster]
  if {[regexp {^(BUF|INV)x(\d+)} [$master getName] -> kind strength] && $strength >= 12} {
    continue
  }
  set run [sram_run $net $sram_boxes]
  if {$run > $run_limit} {
    lappend weak_runs $net
    utl::info FLW 62 [format "%s runs %.1f um over an SRAM from %s" \
      [$net getName] [expr {double($run) / [$block getDbUnitsPerMicron]}] [$master getName]]
  }
}

# Clock nets whose routed slew at a sink exceeds CLOCK_SLEW_AIM, the clock
# transition bar less a margin, get their tree buffer one size up through
# the tree's cells. The clock-tree stage sized them on placement wires only.
proc clock_net_slew {net} {
  tcl::mathfunc::max 0.0 {*}[lmap iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max
  }]
}
set slow_clock_nets {}
foreach name [dict keys [clock_nets]] {
  set net [$block findNet $name]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  set size [lsearch -exact $::env(CTS_BUFFERS) [[$inst getMaster] getName]]
  if {$size < 0 || $size >= [llength $::env(CTS_BUFFERS)] - 1} {
    continue
  }
  set slew [clock_net_slew $net]
  if {$slew > $::env(CLOCK_SLEW_AIM)} {
    lappend slow_clock_nets $net
    utl::info FLW 67 [format "clock net %s reads %.1f ps at a sink, over the aim of %s ps" $name $slew $::env(CLOCK_SLEW_AIM)]
  }
}

# Pass-through runs that couple to a switching run on both sides over a long
# stretch, as flow/run_coupling.py finds them on the routed DEF, are routed
# again with twice the spacing on the layers of the runs, so that at least
# one neighbouring track stays free.
set coupled_runs {}
set coupled_file [open $::env(COUPLED_RUNS)]
foreach name [split [string trim [read $coupled_file]] \n] {
  if {$name eq ""} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 66 "coupled run $name of $::env(COUPLED_RUNS) is not a net of the routed design"
  }
  lappend coupled_runs $net
}
close $coupled_file
utl::info FLW 65 "[llength $coupled_runs] pass-through runs to route again with the spacing of RUN_SPACE"

with_output_to_variable drc_text {detailed_route -check_only -output_drc $stage_dir/drc_before.rpt}
set drc_markers [llength [regexp -all -inline {violation type:} [read [set file [open $stage_dir/drc_before.rpt]]][close $file]]]
utl::info FLW 60 [format "left on the routed design: setup %.1f ps, hold %.1f ps, %d slew and %d load misses, %d DRC markers, %d trunk nets off their layers, %d weak runs over the SRAMs, %d coupled runs, %d clock nets over the slew aim" \
  $setup_worst $hold_worst $slew_misses $cap_misses $drc_markers [llength $stray_trunks] [llength $weak_runs] [llength $coupled_runs] [llength $slow_clock_nets]]

# ---------------------------------------------------------------------------
# Repair round
# ---------------------------------------------------------------------------
# Cells are changed on the routed design, their nets are routed again, and
# the rest of the wiring stays. Fill leaves and returns around the edits.
# Hold is mended only where it fails, since padding here moves wires that
# were timed.
if {$setup_worst < 0 || $hold_worst < 0 || $slew_misses || $cap_misses || [llength $stray_trunks] || [llength $weak_runs] || [llength $coupled_runs] || [llength $slow_clock_nets]} {
  remove_fillers
  # The coupled runs lose their wires before the incremental session, so
  # that the session takes them as unrouted and keeps no part of them.
  foreach net $coupled_runs {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -start_incremental

  if {[llength $coupled_runs]} {
    if {[$block findNonDefaultRule RUN_SPACE] eq "NULL"} {
      create_ndr -name RUN_SPACE -spacing {M5:M7 *2}
    }
    # The runs are held from repair; the hold is lifted to mark them, and
    # again for the detailed route, which leaves held nets as they are.
    set coupled_held [dict create]
    foreach net $coupled_runs {
      assign_ndr -ndr RUN_SPACE -net [$net getName]
      dict set coupled_held [$net getName] [$net isDoNotTouch]
      $net setDoNotTouch 0
      set iterm [lindex [$net getITerms] end]
      $iterm disconnect
      $iterm connect $net
      $net setDoNotTouch [dict get $coupled_held [$net getName]]
    }
  }

  # A pin taken off and put back marks a stray trunk net for the global
  # router, and any old wire that the router keeps goes before the detailed
  # route.
  foreach net $stray_trunks {
    set iterm [lindex [$net getITerms] end]
    $iterm disconnect
    $iterm connect $net
  }

  # A weak buffer or inverter on a long run is swapped for a strong one. Any
  # other driver, such as an SRAM read-data pin, gets a BUFx12f just outside
  # the SRAM edge nearest the pin, so that the run is driven from there.
  set strengthened 0
  foreach net $weak_runs {
    set driver [$net getFirstOutput]
    set inst [$driver getInst]
    if {[regexp {^(BUF|INV)x\d+[a-z]*_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> kind flavour]} {
      replace_cell [$inst getName] [expr {$kind eq "BUF" ? "BUFx12f" : "INVx13"}]_ASAP7_75t_$flavour
      incr strengthened
      continue
    }
    set dbu [$block getDbUnitsPerMicron]
    set pin [$driver getBBox]
    set x [expr {double([$pin xCenter]) / $dbu}]
    set y [expr {double([$pin yCenter]) / $dbu}]
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      set edges [list \
        [list [expr {$x - double([$box xMin]) / $dbu}] [expr {double([$box xMin]) / $dbu - 1.5}] $y] \
        [list [expr {double([$box xMax]) / $dbu - $x}] [expr {double([$box xMax]) / $dbu + 1.5}] $y] \
        [list [expr {$y - double([$box yMin]) / $dbu}] $x [expr {double([$box yMin]) / $dbu - 1.5}]] \
        [list [expr {double([$box yMax]) / $dbu - $y}] $x [expr {double([$box yMax]) / $dbu + 1.5}]]]
      lassign [lindex [lsort -real -index 0 $edges] 0] -> x y
    }
    insert_buffer -net [$net getName] -buffer_cell BUFx12f_ASAP7_75t_R -location [list $x $y] \
      -buffer_name sram_run_buf_$strengthened -net_name sram_run_net_$strengthened
    incr strengthened
  }
  utl::info FLW 63 "$strengthened runs over the SRAMs given a strong driver"

  foreach net $slow_clock_nets {
    set inst [[$net getFirstOutput] getInst]
    set size [lsearch -exact $::env(CTS_BUFFERS) [[$inst getMaster] getName]]
    replace_cell [$inst getName] [lindex $::env(CTS_BUFFERS) [expr {$size + 1}]]
    utl::info FLW 68 "[$inst getName] sized up to [lindex $::env(CTS_BUFFERS) [expr {$size + 1}]] for [$net getName]"
  }

  # Repair leaves clock nets alone, so a clock gate whose output misses the
  # clock transition is given the next size.
  with_output_to_variable slew_text {report_check_types -max_slew -violators}
  set gates [lsort -unique [regexp -all -line -inline {^\S+(?=/GCLK\s)} $slew_text]]
  foreach gate $gates {
    set cell [get_cells [string map {[ \\[ ] \\]} $gate]]
    if {[regexp {^ICGx(\d+)_ASAP7_75t_(\w+)$} [get_property $cell ref_name] -> size flavour] && $size < 5} {
      replace_cell $cell ICGx[expr {$size + 1}]_ASAP7_75t_$flavour
    }
  }
  utl::info FLW 61 "[llength $gates] clock gates given the next size: [join $gates {, }]"

  unset_case_analysis [get_ports {scan_en scan_mode}]
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
  if {$setup_worst < 0} {
    repair_timing -setup -skip_pin_swap
  }
  if {$hold_worst < 0} {
    unset_case_analysis [get_ports scan_en]
    unset_dont_use $::env(HOLD_CELLS)
    repair_timing -hold -hold_margin 0 -hold_missed_only
    set_dont_use $::env(HOLD_CELLS)
    set_case_analysis 0 [get_ports scan_en]
  }
  detailed_placement
  global_route -end_incremental
  foreach net [concat $stray_trunks $coupled_runs] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  # The layout tool's hook, where it exists, routes the coupled runs first
  # and clear of their neighbours.
  foreach net $coupled_runs {
    $net setDoNotTouch 0
  }
  if {[info exists ::env(ECO_ROUTE_HOOK)]} {
    source $::env(ECO_ROUTE_HOOK)
  } else {
    detailed_route -output_drc $stage_dir/drc.rpt -verbose 1
  }
  foreach net $coupled_runs {
    $net setDoNotTouch [dict get $coupled_held [$net getName]]
  }

  # Trunk nets still below M6 in the crowded corner give up the doubled
  # spacing of CLOCK_TRUNK and are routed again on their layers alone,
  # because the wider rule finds no free M6 and M7 tracks there.
  for {set round 1} {1} {incr round} {
    set stray_trunks [stray_trunk_nets]
    utl::info FLW 64 "trunk round $round: [llength $stray_trunks] trunk nets off their layers"
    if {![llength $stray_trunks] || $round > 4} {
      break
    }
    global_route -start_incremental
    foreach net $stray_trunks {
      $net setNonDefaultRule NULL
      set iterm [lindex [$net getITerms] end]
      $iterm disconnect
      $iterm connect $net
    }
    global_route -end_incremental
    foreach net $stray_trunks {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    detailed_route -output_drc $stage_dir/drc.rpt -verbose 1
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
} elseif {$drc_markers} {
  detailed_route -output_drc $stage_dir/drc.rpt -verbose 1
}
check_placement -verbose

# ---------------------------------------------------------------------------
# Final views
# ---------------------------------------------------------------------------
# Verilog keeps nets and instances in one name space, so a net that shares
# its name with an instance (the scan enable tree has such pairs) is renamed.
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
  }
}

write_db      $stage_dir/final.odb
write_def     $stage_dir/final.def
write_verilog -remove_cells [concat $::env(TAP_CELL) $::env(FILL_CELLS)] $stage_dir/final.v

if {[info exists ::env(EXTRACT_HOOK)]} {
  source $::env(EXTRACT_HOOK)
} else {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
}
set report_dir $stage_dir
source $::env(FLOW_DIR)/report.tcl
clock_report $report_dir/clock_tree.rpt
