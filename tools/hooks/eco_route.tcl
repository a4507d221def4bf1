# ---------------------------------------------------------------------------
# eco_route.tcl  laypnr's detailed route of the ECO stage
# ---------------------------------------------------------------------------
# The pass-through runs that the stage routes again for coupling go first.
# Without timing, laypnr's first nets keep to their guides' layers and keep
# clear of the wires beside them; the other changed nets follow as usual.
set first_names [lmap net $::coupled_runs {$net getName}]
if {[llength $first_names]} {
  detailed_route -output_drc $::stage_dir/drc.rpt -verbose 1 -first_nets $first_names -no_timing
} else {
  detailed_route -output_drc $::stage_dir/drc.rpt -verbose 1
}
