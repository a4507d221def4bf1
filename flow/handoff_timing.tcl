# ---------------------------------------------------------------------------
# handoff_timing.tcl  derated timing of one mode and corner
# ---------------------------------------------------------------------------
set corner    $::env(HANDOFF_CORNER)
set mode      $::env(HANDOFF_MODE)
set sdc_file  $::env(HANDOFF_SDC)
set spef_file $::env(HANDOFF_SPEF)
set stage_dir $::env(STAGE_DIR)
set_thread_count $::env(NUM_THREADS)

# ---------------------------------------------------------------------------
# Libraries, design and parasitics
# ---------------------------------------------------------------------------
switch -- $corner {
  SS      { set cell_libs $::env(SLOW_LIB_FILES); set sides {max min} }
  FF      { set cell_libs $::env(FAST_LIB_FILES); set sides {min} }
  default { utl::error FLW 80 "HANDOFF_CORNER is '$corner', not SS or FF" }
}
foreach lib [concat $cell_libs $::env(MACRO_LIB_FILES)] {
  read_liberty $lib
}
read_db $::env(STAGE_INPUT)
read_spef $spef_file

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------
# The port budgets follow the propagated tree, and the derates and
# uncertainties are the constraints' own.
set ::clock_tree_built 1
utl::teeStringBegin
read_sdc $sdc_file
set sdc_messages [utl::teeStringEnd]
set unmatched [regexp -all -line -inline {^.*not found.*$} $sdc_messages]
if {[llength $unmatched]} {
  utl::error FLW 81 "$sdc_file names objects that do not exist:\n[join $unmatched \n]"
}
set_propagated_clock [all_clocks]

set source_file [open $sdc_file]
set margins [regexp -all -line -inline {^\s*set_(?:timing_derate|clock_uncertainty)\M.*$} [read $source_file]]
close $source_file

# ---------------------------------------------------------------------------
# Port groups by interface
# ---------------------------------------------------------------------------
# Every signal port other than a clock belongs to the first group that
# matches it.
set port_groups {
  phy_rx_*   input
  sch_*      input
  sch_*      output
  frm_*      output
  pt_in_*    input
  pt_out_*   output
  ring_in_*  input
  ring_out_* output
  scan_*     input
  scan_*     output
  *rst_n     input
}
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [$clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

set members [dict create]
set strays {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {$name in $clock_ports || $direction ni {input output}} {
    continue
  }
  set found 0
  foreach {pattern group_direction} $port_groups {
    if {$direction eq $group_direction && [string match $pattern $name]} {
      dict lappend members "$pattern $direction" $port
      set found 1
      break
    }
  }
  if {!$found} {
    lappend strays $name
  }
}
if {[llength $strays]} {
  utl::warn FLW 82 "[llength $strays] ports in no interface group: [lrange $strays 0 3]"
}

# The budget is the bound of set_max_delay where the port's worst path has
# one (the resets), and the port's external delay otherwise.
proc port_budget {port side direction} {
  set ends [expr {$direction eq "input" ? "-from" : "-to"}]
  with_output_to_variable text {report_checks $ends $port -path_delay $side -format full -digits 1}
  if {$direction eq "input" && [regexp -line {(-?[0-9.]+)\s+-?[0-9.]+\s+(max|min)_delay} $text -> bound kind]} {
    return "$kind [format %.0f $bound]"
  }
  if {[regexp -line "(-?\[0-9.\]+)\\s+-?\[0-9.\]+\\s+(?:\[v^\]\\s+)?$direction external delay" $text -> delay]} {
    return [format %.1f [expr {abs($delay)}]]
  }
  return "-"
}

proc port_clock {port side direction} {
  set ends [expr {$direction eq "input" ? "-from" : "-to"}]
  set path [lindex [find_timing_paths $ends $port -path_delay $side] 0]
  if {$path eq ""} {
    return "-"
  }
  set clock [expr {$direction eq "input" ? [$path startpoint_clock] : [$path endpoint_clock]}]
  expr {$clock eq "NULL" ? "-" : [get_name $clock]}
}

# ---------------------------------------------------------------------------
# One report a check
# ---------------------------------------------------------------------------
foreach side $sides {
  set check [dict get {max setup min hold} $side]
  set report_file $stage_dir/$check.rpt
  set out [open $report_file w]
  puts $out "$::env(DESIGN) $check timing, mode $mode, corner $corner"
  puts $out ""
  puts $out [format "%-13s %s" parasitics $spef_file]
  puts $out [format "%-13s %s" constraints $sdc_file]
  foreach line $margins {
    puts $out [format "%-13s %s" "" [string trim $line]]
  }

  # Slack and TNS by path group
  set worst [dict create]
  set total [dict create]
  set failing [dict create]
  set count [dict create]
  foreach end [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
    set group [$end path_group_name]
    if {$group ni [lmap clock [all_clocks] { get_name $clock }]} {
      set capture [$end endpoint_clock]
      set group "$group, [expr {$capture eq "NULL" ? "unclocked" : "to [get_name $capture]"}]"
    }
    set slack [expr {[$end slack] * 1e12}]
    if {![dict exists $worst $group]} {
      dict set worst $group $slack
      dict set total $group 0.0
      dict set failing $group 0
    }
    dict incr count $group
    dict set worst $group [expr {min($slack, [dict get $worst $group])}]
    if {$slack < 0} {
      dict set total $group [expr {[dict get $total $group] + $slack}]
      dict incr failing $group
    }
  }
  puts $out ""
  puts $out "Slack by clock (path group), ps"
  puts $out [format "%-24s %10s %12s %9s %9s" group "WNS" "TNS" failing endpoints]
  foreach group [lsort -dictionary [dict keys $worst]] {
    puts $out [format "%-24s %10.1f %12.1f %9d %9d" $group [dict get $worst $group] [dict get $total $group] \
      [dict get $failing $group] [dict get $count $group]]
  }

  # Ports against their budgets
  puts $out ""
  puts $out "Ports against their budgets, ps (slack of each port's worst path)"
  puts $out [format "%-11s %-6s %-9s %9s %6s %6s %9s %10s %7s  %s" ports dir clock budget count timed \
    "worst" "TNS" failing "worst port"]
  foreach {pattern direction} $port_groups {
    if {![dict exists $members "$pattern $direction"]} {
      continue
    }
    set ports [dict get $members "$pattern $direction"]
    set slacks {}
    foreach port $ports {
      set slack [get_property $port slack_$side]
      if {$slack ne "" && abs($slack) < 1e20} {
        lappend slacks [list $slack $port]
      }
    }
    if {![llength $slacks]} {
      puts $out [format "%-11s %-6s %-9s %9s %6d %6d %9s %10s %7s  %s" $pattern [dict get {input in output out} $direction] - - \
        [llength $ports] 0 - - - "not timed"]
      continue
    }
    set slacks [lsort -real -index 0 $slacks]
    lassign [lindex $slacks 0] worst_slack worst_port
    set negative 0
    set sum 0.0
    foreach item $slacks {
      if {[lindex $item 0] < 0} {
        incr negative
        set sum [expr {$sum + [lindex $item 0]}]
      }
    }
    puts $out [format "%-11s %-6s %-9s %9s %6d %6d %9.1f %10.1f %7d  %s" $pattern [dict get {input in output out} $direction] \
      [port_clock $worst_port $side $direction] [port_budget $worst_port $side $direction] [llength $ports] \
      [llength $slacks] $worst_slack $sum $negative [get_full_name $worst_port]]
  }

  puts $out ""
  puts $out "Five worst paths of clk"
  close $out
  report_checks -path_delay $side -path_group clk -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $report_file
  utl::info FLW 83 "$report_file written"
}
