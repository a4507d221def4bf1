# ---------------------------------------------------------------------------
# spare_eco_timing.tcl  timing round on the written ECO database
# ---------------------------------------------------------------------------
# A session of its own reads the database as written, so that extraction
# here cannot touch the wiring that the sign-off reads.
set ::clock_tree_built 1
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/clock.tcl
set_propagated_clock [all_clocks]

if {[info exists ::env(EXTRACT_HOOK)]} {
  source $::env(EXTRACT_HOOK)
} else {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
}
set report_dir $::env(STAGE_DIR)
source $::env(FLOW_DIR)/report.tcl
clock_report $report_dir/clock_tree.rpt

# ---------------------------------------------------------------------------
# The changed nets
# ---------------------------------------------------------------------------
# Slew of every changed net at its sinks, and the worst setup and
# hold through its driver, against the stage's aims.
set block [ord::get_db_block]
set file [open $::env(ECO_CHANGED_NETS)]
set names [split [string trim [read $file]] \n]
close $file

set report [open $report_dir/changed_nets.rpt w]
puts $report [format "%-32s %5s %9s %10s %10s" net pins "slew ps" "setup ps" "hold ps"]
set misses 0
foreach name $names {
  set net [$block findNet $name]
  set slew 0.0
  set driver ""
  foreach iterm [$net getITerms] {
    set pin [get_pins [string map {[ \\[ ] \\]} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
    if {[$iterm isInputSignal]} {
      set slew [expr {max($slew, [get_property $pin slew_max] )}]
    } elseif {[$iterm isOutputSignal]} {
      set driver $pin
    }
  }
  if {$driver eq ""} {
    puts $report [format "%-32s %5d %9.1f %10s %10s" $name [llength [$net getITerms]] $slew - -]
    continue
  }
  set setup [get_property $driver slack_max]
  set hold  [get_property $driver slack_min]
  set setup [expr {$setup eq "INF" ? "-" : [format %.1f [expr {$setup}]]}]
  set hold  [expr {$hold  eq "INF" ? "-" : [format %.1f [expr {$hold}]]}]
  if {$slew > $::env(ECO_SLEW_AIM) || ($setup ne "-" && $setup < $::env(ECO_SETUP_AIM)) || ($hold ne "-" && $hold < $::env(ECO_HOLD_AIM))} {
    incr misses
  }
  puts $report [format "%-32s %5d %9.1f %10s %10s" $name [llength [$net getITerms]] $slew $setup $hold]
}
close $report
utl::info FLW 231 "$misses of [llength $names] changed nets miss the slew, setup or hold aim"
