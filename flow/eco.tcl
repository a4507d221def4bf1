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
set stray_trunks {}
foreach name [clock_trunk_nets] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set pins {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend pins [list [expr {[$box xMin] - $pin_access}] [expr {[$box yMin] - $pin_access}] \
                       [expr {[$box xMax] + $pin_access}] [expr {[$box yMax] + $pin_access}]]
  }
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia] || [[$shape getTechLayer] getRoutingLevel] >= $trunk_level} {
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
      lappend stray_trunks $net
      break
    }
  }
}

with_output_to_variable drc_text {detailed_route -check_only -output_drc $stage_dir/drc_before.rpt}
set drc_markers [llength [regexp -all -inline {violation type:} [read [set file [open $stage_dir/drc_before.rpt]]][close $file]]]
utl::info FLW 60 [format "left on the routed design: setup %.1f ps, hold %.1f ps, %d slew and %d load misses, %d DRC markers, %d trunk nets off their layers" \
  $setup_worst $hold_worst $slew_misses $cap_misses $drc_markers [llength $stray_trunks]]

# ---------------------------------------------------------------------------
# Repair round
# ---------------------------------------------------------------------------
# Cells are changed on the routed design, their nets are routed again, and
# the rest of the wiring stays. Fill leaves and returns around the edits.
# Hold is mended only where it fails, since padding here moves wires that
# were timed.
if {$setup_worst < 0 || $hold_worst < 0 || $slew_misses || $cap_misses || [llength $stray_trunks]} {
  remove_fillers
  global_route -start_incremental

  # A pin taken off and put back marks a stray trunk net for the global
  # router, and any old wire that the router keeps goes before the detailed
  # route.
  foreach net $stray_trunks {
    set iterm [lindex [$net getITerms] end]
    $iterm disconnect
    $iterm connect $net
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
  foreach net $stray_trunks {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -output_drc $stage_dir/drc.rpt -verbose 1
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
