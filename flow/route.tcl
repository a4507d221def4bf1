# ---------------------------------------------------------------------------
# route.tcl  global route, repair, detailed route and fill
# ---------------------------------------------------------------------------
set ::clock_tree_built 1
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/clock.tcl
set_extraction_rules_file $::env(RCX_RULES)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set stage_dir $::env(STAGE_DIR)
file mkdir $stage_dir/groute

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------
# Trunks keep their rule from the tree and get their layers again here, as
# a rule of each net where the hook of the layout tool can set one. A
# share of each layer is held back, because the detailed router otherwise
# takes long detours at the mouths of the SRAM channels. A route with
# overflow stops the stage.
clock_trunk_rules
if {[info exists ::env(CLOCK_LAYERS_HOOK)]} {
  source $::env(CLOCK_LAYERS_HOOK)
}
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_LAYER_ADJUSTMENT)
global_route -congestion_report_file $stage_dir/groute/congestion.rpt -verbose
estimate_parasitics -global_routing

set report_dir $stage_dir/groute
source $::env(FLOW_DIR)/report.tcl
clock_report $report_dir/clock_tree.rpt

# ---------------------------------------------------------------------------
# Repair on global routes
# ---------------------------------------------------------------------------
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
set_case_analysis 0 [get_ports {scan_en scan_mode}]

repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
unset_case_analysis [get_ports scan_en]
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -hold_missed_only
set_dont_use $::env(HOLD_CELLS)
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
set_case_analysis 0 [get_ports scan_en]

# ---------------------------------------------------------------------------
# Strong drivers on runs over the SRAMs
# ---------------------------------------------------------------------------
# A net whose global route runs over one SRAM for longer than
# MACRO_RUN_LIMIT gets a driver of strength 12 or more: a weaker buffer or
# inverter is swapped for one, and any other driver gets a BUFx12f behind it.
proc macro_run {net boxes} {
  set longest 0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set run 0
    foreach guide [$net getGuides] {
      set rect [$guide getBox]
      set dx [expr {min($x1, [$rect xMax]) - max($x0, [$rect xMin])}]
      set dy [expr {min($y1, [$rect yMax]) - max($y0, [$rect yMin])}]
      if {$dx > 0 && $dy > 0 && [[$guide getLayer] getRoutingLevel] > 1} {
        incr run [expr {max($dx, $dy)}]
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
set strengthened 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  if {[macro_run $net $sram_boxes] <= $run_limit} {
    continue
  }
  set driver [[$net getFirstOutput] getInst]
  set master [[$driver getMaster] getName]
  if {[regexp {^(BUF|INV)x(\d+)[a-z]*_ASAP7_75t_(\w+)$} $master -> kind strength flavour]} {
    if {$strength < 12} {
      replace_cell [$driver getName] [expr {$kind eq "BUF" ? "BUFx12f" : "INVx13"}]_ASAP7_75t_$flavour
      incr strengthened
    }
  } else {
    insert_buffer -net [$net getName] -buffer_cell BUFx12f_ASAP7_75t_R \
      -buffer_name strong_run_$strengthened -net_name strong_run_net_$strengthened
    incr strengthened
  }
}
utl::info FLW 51 "$strengthened runs over the SRAMs given a strong driver"

detailed_placement
check_placement -verbose
global_route -congestion_report_file $stage_dir/congestion.rpt
estimate_parasitics -global_routing

# ---------------------------------------------------------------------------
# Antennas and detailed route
# ---------------------------------------------------------------------------
set antennas [check_antennas]
utl::info FLW 50 "$antennas nets break antenna rules after global routing"

# The router is stopped after a set number of rounds: the last handful of
# markers outlasts every later round, and the ECO stage mends them.
detailed_route \
  -output_drc $stage_dir/drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -droute_end_iter $::env(ROUTE_END_ITERATION) \
  -verbose 1

check_antennas

# ---------------------------------------------------------------------------
# Fill and supplies
# ---------------------------------------------------------------------------
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------
# The database and DEF are written before extraction, which drops the
# router's patches.
write_db  $stage_dir/routed.odb
write_def $stage_dir/routed.def

if {[info exists ::env(EXTRACT_HOOK)]} {
  source $::env(EXTRACT_HOOK)
} else {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
}
write_spef $stage_dir/routed.spef

set report_dir $stage_dir
source $::env(FLOW_DIR)/report.tcl
clock_report $report_dir/clock_tree.rpt
