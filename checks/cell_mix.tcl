# ---------------------------------------------------------------------------
# cell_mix.tcl  SLVT share, hold buffer area and utilization
# ---------------------------------------------------------------------------
set slvt_max_pct        35.0
set hold_area_max_pct    8.0
set start_target_pct    53.0
set start_tolerance_pct  1.0

set misses 0
proc miss {text} {
  puts "MISS $text"
  incr ::misses
}

# Utilization counts standard cells and macros over the core, as the
# floorplan sizes it. Taps, fill and decap cells stay out.
proc is_fill {master} {
  expr {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [string match DECAP* [$master getName]]}
}

proc utilization {block} {
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_fill $master]} {
      set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
    }
  }
  set core [$block getCoreArea]
  expr {100.0 * $area / ([$core dx] * double([$core dy]))}
}

# ---------------------------------------------------------------------------
# Starting utilization, from the floorplan
# ---------------------------------------------------------------------------
set floorplan $::env(CHECK_FLOORPLAN)
if {![file readable $floorplan]} {
  puts "FAIL no floorplan database at $floorplan"
  exit 2
}
read_db $floorplan
set start_pct [utilization [ord::get_db_block]]
ord::clear

source [file join [file dirname [info script]] load.tcl]
set final_pct [utilization $block]

# ---------------------------------------------------------------------------
# Threshold flavours and hold buffers
# ---------------------------------------------------------------------------
# Hold buffers are the cells that hold repair names hold<N>, and every delay
# cell (HB*), wherever it came from.
set count   [dict create R 0 L 0 SL 0]
set area    [dict create R 0.0 L 0.0 SL 0.0]
set hold_count 0
set hold_area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [is_fill $master]} {
    continue
  }
  if {![regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} {
    continue
  }
  set cell_area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  dict incr count $flavour
  dict set area $flavour [expr {[dict get $area $flavour] + $cell_area}]
  if {[regexp {^hold[0-9]+$} [$inst getName]] || [string match HB* [$master getName]]} {
    incr hold_count
    set hold_area [expr {$hold_area + $cell_area}]
  }
}

set cells [tcl::mathop::+ {*}[dict values $count]]
set total_area [tcl::mathop::+ {*}[dict values $area]]
set slvt_pct [expr {100.0 * [dict get $count SL] / $cells}]
set hold_pct [expr {100.0 * $hold_area / $total_area}]

puts [format "%-24s %8s %8s %10s" "" cells "%" "area um2"]
foreach flavour {R L SL} name {RVT LVT SLVT} {
  puts [format "%-24s %8d %8.1f %10.1f" $name [dict get $count $flavour] \
    [expr {100.0 * [dict get $count $flavour] / $cells}] [dict get $area $flavour]]
}
puts [format "%-24s %8d %8.1f %10.1f" "hold buffers" $hold_count $hold_pct $hold_area]
puts [format "%-24s %8d %8s %10.1f" "cells (no taps or fill)" $cells "" $total_area]
puts [format "%-24s %17.1f%%" "starting utilization" $start_pct]
puts [format "%-24s %17.1f%%" "final utilization" $final_pct]
puts ""

# ---------------------------------------------------------------------------
# Bars
# ---------------------------------------------------------------------------
if {$slvt_pct > $slvt_max_pct} {
  miss [format "SLVT cells are %.1f%% of all cells, over %.0f%%" $slvt_pct $slvt_max_pct]
} else {
  puts [format "ok   SLVT %.1f%% of cells, at most %.0f%%" $slvt_pct $slvt_max_pct]
}
if {$hold_pct >= $hold_area_max_pct} {
  miss [format "hold buffers take %.1f%% of the cell area, not under %.0f%%" $hold_pct $hold_area_max_pct]
} else {
  puts [format "ok   hold buffers %.1f%% of the cell area, under %.0f%%" $hold_pct $hold_area_max_pct]
}
if {abs($start_pct - $start_target_pct) > $start_tolerance_pct} {
  miss [format "starting utilization %.1f%%, outside %.0f%% +- %.0f" $start_pct $start_target_pct $start_tolerance_pct]
} else {
  puts [format "ok   starting utilization %.1f%%, within %.0f%% +- %.0f" $start_pct $start_target_pct $start_tolerance_pct]
}

puts [format "FIGURE hold_buffer_area_pct %.2f" $hold_pct]
puts "cell_mix: [expr {$misses ? "FAIL" : "pass"}]"
exit [expr {$misses ? 1 : 0}]
