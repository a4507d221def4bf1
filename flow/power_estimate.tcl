# ---------------------------------------------------------------------------
# power_estimate.tcl  workload power of a stage's database at TT
# ---------------------------------------------------------------------------
set_thread_count $::env(NUM_THREADS)

foreach lib [concat $::env(TYPICAL_LIB_FILES) $::env(MACRO_LIB_FILES)] {
  read_liberty $lib
}
read_db $::env(STAGE_INPUT)
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)

# Before the tree the clocks are ideal, and the clock group holds the gates
# alone.
set tree_built 0
foreach clock_port {clk phy_clk ring_clk} {
  set net [[[ord::get_db_block] findBTerm $clock_port] getNet]
  if {[llength [$net getITerms]] < 8} {
    set tree_built 1
  }
}
if {$tree_built} {
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

source $::env(POWER_PROFILE_HOOK)

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------
report_power > $::env(STAGE_DIR)/power.rpt

set table [open $::env(STAGE_DIR)/instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] eq "NULL"} {
    continue
  }
  set power [sta::instance_power $inst [sta::cmd_scene]]
  puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] {*}$power] \t]
}
close $table
