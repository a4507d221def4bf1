# ---------------------------------------------------------------------------
# stage_steps.tcl  a layout stage with instance lists between its steps
# ---------------------------------------------------------------------------
set step_index 0

proc write_step_list {label} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set path  [format "%s/step_%02d_%s.tsv" $::env(STAGE_DIR) $::step_index $label]
  set out   [open $path w]
  puts $out "instance\tcell\tx_um\ty_um"
  foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    puts $out [format "%s\t%s\t%.3f\t%.3f" [$inst getName] [[$inst getMaster] getName] \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  close $out
  utl::info FLW 130 "step $::step_index $label: [llength [$block getInsts]] instances"
  incr ::step_index
}

# Each step that can add or remove cells writes the instances after it.
# The stage script runs unchanged, and it repeats an earlier run of itself
# only at that run's thread count.
foreach command {global_placement buffer_ports repair_design repair_timing detailed_placement clock_tree_synthesis} {
  rename $command step_$command
  proc $command {args} [string map [list COMMAND $command] {
    if {$::step_index == 0} {
      write_step_list start
    }
    step_COMMAND {*}$args
    write_step_list COMMAND
  }]
}

source $::env(STEPS_STAGE)
