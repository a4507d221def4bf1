# ---------------------------------------------------------------------------
# report.tcl  timing, area and cell figures of a placed stage
# ---------------------------------------------------------------------------
if {![info exists report_dir]} {
  set report_dir $::env(STAGE_DIR)
}
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report_dir/setup_paths.rpt
report_checks -path_delay min -group_path_count 3 -digits 1 > $report_dir/hold_paths.rpt
report_check_types -max_slew -max_capacitance -violators > $report_dir/electrical.rpt

# ---------------------------------------------------------------------------
# Slack by path group, and the worst paths with their depth
# ---------------------------------------------------------------------------
set worst [dict create]
set total [dict create]
foreach end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
  set group [$end path_group_name]
  set slack [expr {[$end slack] * 1e12}]
  if {![dict exists $worst $group]} {
    dict set worst $group $slack
    dict set total $group 0.0
  }
  dict set worst $group [expr {min($slack, [dict get $worst $group])}]
  if {$slack < 0} {
    dict set total $group [expr {[dict get $total $group] + $slack}]
  }
}

set summary [open $report_dir/timing_summary.rpt w]
puts $summary [format "%-14s %10s %12s" group "WNS (ps)" "TNS (ps)"]
dict for {group slack} $worst {
  puts $summary [format "%-14s %10.1f %12.1f" $group $slack [dict get $total $group]]
}

puts $summary "\nCorner    setup WNS   hold WNS"
foreach scene [sta::scenes] {
  set name [$scene name]
  set worst [lmap side {max min} { expr {[sta::worst_slack_scene $scene $side] * 1e12} }]
  puts $summary [format "%-8s %10.1f %10.1f" $name {*}$worst]
}

puts $summary "\nWorst paths"
puts $summary [format "%-9s %8s %6s %6s  %s" group "slack" cells logic "start -> end"]
foreach end [find_timing_paths -path_delay max -group_path_count 10 -sort_by_slack] {
  set first [[$end startpoint] instance]
  set last  [[$end pin] instance]
  set cells {}
  foreach pin [[$end path] pins] {
    set inst [$pin instance]
    if {$inst ne "NULL" && $inst ne $first && $inst ne $last && $inst ni $cells} {
      lappend cells $inst
    }
  }
  set logic [llength [lmap inst $cells {
    if {[regexp {^(BUF|INV)} [get_property [$inst cell] name]]} continue
    set inst
  }]]
  puts $summary [format "%-9s %8.1f %6d %6d  %s -> %s" [$end path_group_name] [expr {[$end slack] * 1e12}] \
    [llength $cells] $logic [get_full_name [$end startpoint]] [get_full_name [$end pin]]]
}

# ---------------------------------------------------------------------------
# Cells, threshold flavours and utilization
# ---------------------------------------------------------------------------
# Hold buffers carry the repair's name prefix.
set counts [dict create R 0 L 0 SL 0 tap 0 hold 0]
set cell_area 0.0
set macro_area 0.0
set hold_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL} || [string match DECAP* [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    dict incr counts hold
    set hold_area [expr {$hold_area + $area}]
  }
  if {[$master getType] eq "CORE_WELLTAP"} {
    dict incr counts tap
  } elseif {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} {
    dict incr counts $flavour
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
set placed [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]

puts $summary "\nCells"
puts $summary [format "%-26s %10d" "placed cells (no taps)" $placed]
foreach flavour {R L SL} name {RVT LVT SLVT} {
  set count [dict get $counts $flavour]
  puts $summary [format "%-26s %10d %6.1f%%" $name $count [expr {100.0 * $count / $placed}]]
}
puts $summary [format "%-26s %10d" "taps" [dict get $counts tap]]
puts $summary [format "%-26s %10d %6.1f%% of cell area" "hold buffers" [dict get $counts hold] [expr {100.0 * $hold_area / $cell_area}]]
puts $summary [format "%-26s %10.1f um2" "cell area" $cell_area]
puts $summary [format "%-26s %10.1f um2" "macro area" $macro_area]
puts $summary [format "%-26s %10.1f um2 (%.2f x %.2f um)" "core" $core_area [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
puts $summary [format "%-26s %10.1f%%" "utilization" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
close $summary
