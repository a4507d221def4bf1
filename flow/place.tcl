# ---------------------------------------------------------------------------
# place.tcl  global placement, scan chains, repair, detailed placement
# ---------------------------------------------------------------------------
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/scan.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ---------------------------------------------------------------------------
# Pass-through stages
# ---------------------------------------------------------------------------
# The first stage stands in the strip below the write-data column and the
# second in the strip above it, both under the bus pins over W1 and W2, so
# that each stage drives one run over the macros on M5. Like the pins, they
# keep clear of the mouth of channel A.
set wdata {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend wdata [list [$inst getName] $inst]
  }
}
set wdata [lmap entry [lsort -dictionary -index 0 $wdata] { lindex $entry 1 }]
set bus_box_west [expr {[[[lindex $wdata 1] getBBox] xMin] + round($::env(PASSTHRU_INSET) * $dbu)}]
set bus_box_east [[[lindex $wdata 2] getBBox] xMax]
set column_south [[[lindex $wdata 1] getBBox] yMin]
set column_north [[[lindex $wdata 1] getBBox] yMax]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]

# A strip is widened about the bus where it is too low to hold its stage at
# half density.
foreach {stage y0 y1} [list \
    stage_south [$core yMin] [expr {$column_south - $halo}] \
    stage_north [expr {$column_north + $halo}] [$core yMax]] {
  set flops {}
  set flop_area 0.0
  foreach inst [$block getInsts] {
    if {[string match "u_passthru.$stage*" [$inst getName]]} {
      lappend flops $inst
      set master [$inst getMaster]
      set flop_area [expr {$flop_area + [$master getWidth] * double([$master getHeight])}]
    }
  }
  if {![llength $flops]} {
    utl::error FLW 30 "no pass-through flops match u_passthru.$stage"
  }
  set x0 $bus_box_west
  set x1 $bus_box_east
  set spare [expr {2.0 * $flop_area / ($y1 - $y0) - ($x1 - $x0)}]
  if {$spare > 0} {
    set x0 [expr {max([$core xMin], $x0 - round($spare / 2))}]
    set x1 [expr {min([$core xMax], $x1 + round($spare / 2))}]
  }
  set region [odb::dbRegion_create $block pt_$stage]
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region pt_$stage]
  foreach inst $flops {
    $group addInst $inst
  }
  utl::info FLW 31 [format "pass-through %s: %d flops in %.2f x %.2f um" $stage [llength $flops] \
    [expr {($x1 - $x0) / double($dbu)}] [expr {($y1 - $y0) / double($dbu)}]]
}

# ---------------------------------------------------------------------------
# Pass-through runs
# ---------------------------------------------------------------------------
# The inverter between the two stages drives the run over the macros. It is
# made strong and kept from repair for the rest of the flow, because repair
# otherwise hangs the run on buffers in channel A beside W1, where the
# crossing nets need the tracks, or shrinks the inverter and moves it to the
# north strip, which leaves the run to the flop. It joins the south stage's
# group, and after global placement it is put at the top of the south strip
# below its north flop.
set runs {}
foreach inst [$block getInsts] {
  if {![string match "u_passthru.stage_north*" [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm D] getNet]
  set driver [[$net getFirstOutput] getInst]
  if {![regexp {^INVx\d+[a-z]*_ASAP7_75t_\w+$} [[$driver getMaster] getName]]} {
    utl::error FLW 33 "pass-through run [$net getName] is driven by [[$driver getMaster] getName], not an inverter"
  }
  replace_cell [$driver getName] $::env(PASSTHRU_DRIVER)_ASAP7_75t_$::env(PASSTHRU_DRIVER_VT)
  set_dont_touch [list [$driver getName] [$net getName]]
  [$block findGroup pt_stage_south] addInst $driver
  lappend runs [$driver getName] [$net getName] [$inst getName]
}
utl::info FLW 34 "[expr {[llength $runs] / 3}] pass-through runs driven by $::env(PASSTHRU_DRIVER)"

# ---------------------------------------------------------------------------
# Global placement and scan chains
# ---------------------------------------------------------------------------
# The scan enable gets a tree of its own once the flops have places, so the
# placer must not buffer it first.
# The placer's own buffering is taken back before it is kept: repair then
# buffers the nets on their final places, and only those that need it.
# Kept, it stayed in full wherever setup met at placement, some 1,200
# buffers more than where setup repair reworked the nets.
set_dont_touch [get_nets -of_objects [get_ports scan_en]]
global_placement -timing_driven -keep_resize_below_overflow 0 -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)
unset_dont_touch [get_nets -of_objects [get_ports scan_en]]

scan_stitch
scan_enable_tree
global_placement -incremental -timing_driven -keep_resize_below_overflow 0 -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------
# Inserted while the density limits still stand, since the spares keep out
# of them as well.
source $::env(FLOW_DIR)/spares.tcl
spares_insert $::env(STAGE_DIR)/spares.tsv $::env(STAGE_DIR)/spares_congestion.rpt

# The density limits of the floorplan guide global placement only. The
# legalizer takes them for hard blockages over the taps and end caps, so
# they are removed here.
set limits 0
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
    incr limits
  }
}
utl::info FLW 35 "$limits density limits removed after global placement"

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set run_y [expr {$column_south - $halo - $row_height}]
foreach {driver net flop} $runs {
  set x [lindex [[$block findInst $flop] getLocation] 0]
  set x [expr {max($bus_box_west, min($bus_box_east - $halo, $x))}]
  [$block findInst $driver] setLocation $x $run_y
}

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------
estimate_parasitics -placement

# The functional constraints hold scan_en and scan_mode by case analysis,
# which would leave their nets, the largest in the block, without buffers.
# They are freed for the electrical repair only. The pass-through stages
# stand at their pins, so their ports go without a buffer, which would only
# add a stage that switches in every cycle.
unset_case_analysis [get_ports {scan_en scan_mode}]
set passthru_port_nets [get_nets -of_objects [get_ports {pt_in_* pt_out_*}]]
set_dont_touch $passthru_port_nets
buffer_ports
unset_dont_touch $passthru_port_nets
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# The scan-enable tree is constant in both modes, so setup repair has
# nothing to gain on it and is kept off it.
lassign [scan_enable_tree_objects] scan_enable_nets scan_enable_buffers
set_dont_touch [concat [get_nets $scan_enable_nets] [get_cells $scan_enable_buffers]]
repair_timing -setup
unset_dont_touch [concat [get_nets $scan_enable_nets] [get_cells $scan_enable_buffers]]

# ---------------------------------------------------------------------------
# Detailed placement and checks
# ---------------------------------------------------------------------------
# Legalizing moves some cells far from their drivers, so the electrical
# repair runs once more on the legal places.
detailed_placement
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose

foreach net {VDD VSS} {
  check_power_grid -net $net
}

estimate_parasitics -placement
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops
set unconstrained [utl::teeStringEnd]

# A spare flop's clock pin stays tied until a change uses the flop, so its
# pins have no clock and no constraint by design and are left out here.
set unconstrained [spares_leave_out $unconstrained]

if {[string trim $unconstrained] ne ""} {
  utl::error FLW 32 "the constraints leave endpoints or clocks open:\n$unconstrained"
}

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------
write_db      $::env(STAGE_DIR)/placed.odb
write_def     $::env(STAGE_DIR)/placed.def
write_verilog -remove_cells $::env(TAP_CELL) $::env(STAGE_DIR)/placed.v

source $::env(FLOW_DIR)/report.tcl
