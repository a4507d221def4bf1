# ---------------------------------------------------------------------------
# floorplan.tcl  outline, macros, pins, taps, grid and scan swap
# ---------------------------------------------------------------------------
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/scan.tcl

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [$site getWidth]
set row_height [$site getHeight]

proc um {value} { expr {$value / double($::dbu)} }
proc dbu {value} { expr {round($value * $::dbu)} }
proc snap {value grid} { expr {int($value / $grid) * $grid} }

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------
# The core was sized at RTL freeze and is now given as fixed figures, so
# that a change of cell area moves neither the rows nor the macro column.
# Flops count at the area of their scan twins for the utilization report.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if {$twin ne "" && ![scan_is_excluded $inst]} {
    set master [$db findMaster $twin]
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set core_height [dbu $::env(CORE_HEIGHT)]
set core_width  [dbu $::env(CORE_WIDTH)]
if {$core_height % (2 * $row_height) || $core_width % $site_width} {
  utl::error FLW 22 "core $::env(CORE_WIDTH) x $::env(CORE_HEIGHT) um is not an even number of rows by whole sites"
}
set margin      [snap [dbu $::env(CORE_MARGIN)] [expr {$row_height * 2}]]

initialize_floorplan \
  -site      $::env(PLACE_SITE) \
  -die_area  [list 0 0 [um [expr {$core_width + 2 * $margin}]] [um [expr {$core_height + 2 * $margin}]]] \
  -core_area [list [um $margin] [um $margin] [um [expr {$core_width + $margin}]] [um [expr {$core_height + $margin}]]]
source $::env(MAKE_TRACKS)

set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
utl::info FLW 20 [format "core %.2f x %.2f um, cells %.1f um2, macros %.1f um2, starting utilization %.1f%%" \
  [um $core_width] [um $core_height] $cell_area $macro_area \
  [expr {100.0 * ($cell_area + $macro_area) * $dbu * $dbu / ($core_width * $core_height)}]]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
# The write-data macros stand as two mirrored pairs (W0 MY, W1 R0, W2 MY,
# W3 R0), each pair with its pins facing a channel, and W1 and W2 back to
# back. The staging macros are stacked east of W3 and mirrored, so that their
# pins face the release logic.
proc macros_of {master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}
set wdata [macros_of fakeram_256x128]
set stage [macros_of fakeram_256x64]
if {[llength $wdata] != 4 || [llength $stage] != 2} {
  utl::error FLW 21 "expected four fakeram_256x128 and two fakeram_256x64, found $wdata $stage"
}
set wdata_master [[$block findInst [lindex $wdata 0]] getMaster]
set stage_master [[$block findInst [lindex $stage 0]] getMaster]
set wdata_width  [$wdata_master getWidth]
set column_height [$wdata_master getHeight]

# A macro's lower edge lies on a row and on the M4 track grid, so that the
# pins on its west edge meet the tracks.
set m4 [[$db getTech] findLayer M4]
set m4_pitch [$m4 getPitch]
proc on_macro_grid {y} {
  set y [expr {$::core_y0 + int(($y - $::core_y0) / $::row_height) * $::row_height}]
  while {$y % $::m4_pitch != 0} {
    incr y $::row_height
  }
  return $y
}

# The lowest place at or above y that is on a row and on the M4 grid.
proc on_macro_grid_above {y} {
  set rows [expr {int(ceil(($y - $::core_y0) / double($::row_height)))}]
  return [on_macro_grid [expr {$::core_y0 + $rows * $::row_height}]]
}

# A channel needs a vertical M3 track for every signal and clock pin of the
# two macros that face it. The supply vias take more, which the floorplan
# check counts.
set m3_pitch [[[$db getTech] findLayer M3] getPitch]
set facing_pins 0
foreach mterm [$wdata_master getMTerms] {
  if {[$mterm getSigType] in {SIGNAL CLOCK}} {
    incr facing_pins 2
  }
}
set channel [snap [dbu $::env(WDATA_CHANNEL)] $site_width]
if {$channel < $facing_pins * $m3_pitch} {
  utl::error FLW 26 [format "channels of %.2f um hold fewer M3 tracks than the %d pins that face them" \
    [um $channel] $facing_pins]
}
utl::info FLW 27 [format "channels %.2f um for %d facing pins (%.2f um of M3 tracks)" \
  [um $channel] $facing_pins [um [expr {$facing_pins * $m3_pitch}]]]

set column_y [on_macro_grid [expr {$core_y0 + ($core_height - $column_height) / 2}]]
set back_gap [snap [dbu $::env(WDATA_BACK_GAP)] $site_width]
set stage_gap [snap [dbu $::env(STAGE_GAP)] $site_width]
set column_x [expr {$core_x0 + [snap [expr {$::env(MACRO_COLUMN_START) * $core_width}] $site_width]}]

set w0_x $column_x
set w1_x [expr {$w0_x + $wdata_width + $channel}]
set w2_x [expr {$w1_x + $wdata_width + $back_gap}]
set w3_x [expr {$w2_x + $wdata_width + $channel}]
set s_x  [expr {$w3_x + $wdata_width + $stage_gap}]
set s0_y [on_macro_grid_above [expr {$column_y + [$stage_master getHeight] + [dbu $::env(STAGE_STACK_GAP)]}]]

set placements [list \
  [lindex $wdata 0] $w0_x $column_y MY \
  [lindex $wdata 1] $w1_x $column_y R0 \
  [lindex $wdata 2] $w2_x $column_y MY \
  [lindex $wdata 3] $w3_x $column_y R0 \
  [lindex $stage 0] $s_x  $s0_y MY \
  [lindex $stage 1] $s_x  $column_y MY]
foreach {name x y orientation} $placements {
  place_macro -macro_name $name -location [list [um $x] [um $y]] -orientation $orientation -exact
  [$block findInst $name] setPlacementStatus FIRM
  utl::info FLW 22 [format "macro %-34s %-2s at %8.3f %8.3f" $name $orientation [um $x] [um $y]]
}

# The macros must lie inside the core and apart from each other.
set boxes {}
foreach {name x y orientation} $placements {
  set box [[$block findInst $name] getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::error FLW 23 "macro $name lies outside the core"
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
        [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
      utl::error FLW 24 "macros $name and $other overlap"
    }
  }
  lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------
# The pass-through bus enters and leaves above W1 and W2, inset from the
# mouth of channel A, where the crossing nets turn. The framer pins
# take the north edge west of it, the ring the north edge east of it, and
# scan and resets the south edge west of it. The core clock stands just
# east of it, the nearest the south edge lets the root come to the middle.
proc port_names {pattern} {
  lmap port [get_ports $pattern] { get_full_name $port }
}
set bus_west [format %.3f [expr {[um $w1_x] + $::env(PASSTHRU_INSET)}]]
set bus_east [format %.3f [um [expr {$w2_x + $wdata_width}]]]
set die_east [format %.3f [um [[$block getDieArea] xMax]]]

set clock_pin_east [format %.3f [expr {$bus_east + $::env(CLOCK_PIN_SPAN)}]]

# Since release 1.3 every pin keeps the place that release 1.2 gave it, so
# that the chip's wiring to the block stays as it is. Each place is checked
# against the side and span below, where the pins were first placed.
set pin_sides [dict create]
foreach {names side from to} [list \
    [concat [port_names phy_rx_*] phy_clk] left 0 Inf \
    [port_names sch_*] right 0 Inf \
    [port_names frm_*] top 0 $bus_west \
    [port_names pt_out_*] top $bus_west $bus_east \
    [concat [port_names ring_in_*] [port_names ring_out_*] ring_clk] top $bus_east $die_east \
    [port_names pt_in_*] bottom $bus_west $bus_east \
    [concat [port_names scan_*] rst_n phy_rst_n ring_rst_n] bottom 0 $bus_west \
    clk bottom $bus_east $clock_pin_east] {
  foreach name $names {
    dict set pin_sides $name [list $side $from $to]
  }
}

set placed {}
set table [open $::env(PIN_TABLE)]
while {[gets $table line] >= 0} {
  if {[lindex $line 0] ne "pin"} {
    continue
  }
  lassign $line - name - use layer x0 y0 x1 y1
  if {$use in {POWER GROUND}} {
    continue
  }
  if {![dict exists $pin_sides $name]} {
    utl::error FLW 47 "$::env(PIN_TABLE) places $name, which is no port of the design"
  }
  lassign [dict get $pin_sides $name] side from to
  set along [expr {$side eq "left" || $side eq "right" ? ($y0 + $y1) / 2.0 : ($x0 + $x1) / 2.0}]
  if {$along < $from || $along > $to} {
    utl::error FLW 48 "$name stands at $along um, outside its span $from to $to on the $side edge"
  }
  place_pin -pin_name $name -layer $layer -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] \
    -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
  lappend placed $name
}
close $table
set unplaced {}
foreach name [dict keys $pin_sides] {
  if {$name ni $placed} {
    lappend unplaced $name
  }
}
if {[llength $unplaced]} {
  utl::error FLW 49 "$::env(PIN_TABLE) leaves [llength $unplaced] ports without a place, such as [lindex $unplaced 0]"
}
utl::info FLW 50 "[llength $placed] pins placed as $::env(PIN_TABLE) gives them"

# ---------------------------------------------------------------------------
# Taps and keep-outs
# ---------------------------------------------------------------------------
# Rows stop a halo short of each macro. The slivers left between W1 and W2
# and between W3 and the staging macros are dropped, since they would hold
# cells out of reach of a tap.
tapcell \
  -distance        $::env(TAP_DISTANCE) \
  -tapcell_master  $::env(TAP_CELL) \
  -endcap_master   $::env(TAP_CELL) \
  -halo_width_x    $::env(MACRO_HALO) \
  -halo_width_y    $::env(MACRO_HALO) \
  -row_min_width   $::env(ROW_MIN_WIDTH)

# Short rows in the channels get their taps from the end caps; a row that
# ends up with none stops the flow.
set tapped {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(TAP_CELL)} {
    lassign [$inst getLocation] x y
    dict lappend tapped $y $x
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  set found 0
  if {[dict exists $tapped [$box yMin]]} {
    foreach x [dict get $tapped [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set found 1
        break
      }
    }
  }
  if {!$found} {
    utl::error FLW 25 "row [$row getName] at [um [$box xMin]] [um [$box yMin]] has no tap"
  }
}

# ---------------------------------------------------------------------------
# Density limits
# ---------------------------------------------------------------------------
# Each channel gets a limit in the strips at its two mouths and in a band
# along the pin edge of the macro east of it (W1, W3). The mouths reach on
# over that macro as far as the pass-through stages start.
set halo [dbu $::env(MACRO_HALO)]
set mouth [dbu $::env(MOUTH_LENGTH)]
set edge [dbu $::env(EDGE_WIDTH)]
set column_top [expr {$column_y + $column_height}]
foreach {west_x east_x} [list [expr {$w0_x + $wdata_width}] $w1_x [expr {$w2_x + $wdata_width}] $w3_x] {
  foreach {y0 y1} [list [expr {$column_y - $mouth}] $column_y $column_top [expr {$column_top + $mouth}]] {
    create_blockage -region [list [um $west_x] [um $y0] [expr {[um $east_x] + $::env(PASSTHRU_INSET)}] [um $y1]] \
      -max_density $::env(MOUTH_DENSITY)
  }
  create_blockage -region [list [um [expr {$east_x - $halo - $edge}]] [um $column_y] [um [expr {$east_x - $halo}]] [um $column_top]] \
    -max_density $::env(EDGE_DENSITY)
}

# ---------------------------------------------------------------------------
# Scan flops and power grid
# ---------------------------------------------------------------------------
scan_swap
source $::env(FLOW_DIR)/pdn.tcl

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------
write_db  $::env(STAGE_DIR)/floorplan.odb
write_def $::env(STAGE_DIR)/floorplan.def
