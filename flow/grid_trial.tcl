# ---------------------------------------------------------------------------
# grid_trial.tcl  supply grid of other settings on a routed layout
# ---------------------------------------------------------------------------
# The grid is rebuilt from pdn.tcl on the routed layout, for the drop
# analysis only. Its new via stacks are not checked against the signal
# wires, so the result is no layout to build on.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(STAGE_INPUT)

# ---------------------------------------------------------------------------
# Old grid out, new grid in
# ---------------------------------------------------------------------------
set block [ord::get_db_block]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  # The old grid's pins would stand in the way of the new straps.
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      odb::dbBPin_destroy $pin
    }
  }
}
source $::env(FLOW_DIR)/pdn.tcl

write_def $::env(STAGE_DIR)/grid.def
