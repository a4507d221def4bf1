# ---------------------------------------------------------------------------
# equiv_netlist.tcl  placed netlist in functional form
# ---------------------------------------------------------------------------
# The scan outputs are stitched in the layout and tied off in the RTL, so
# they leave this copy; the scan enable is held at 0 by the check.
source $::env(FLOW_DIR)/setup.tcl

set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    $bterm disconnect
    odb::dbBTerm_destroy $bterm
  }
}

write_verilog -remove_cells $::env(TAP_CELL) $::env(STAGE_DIR)/$::env(DESIGN)_func.v
