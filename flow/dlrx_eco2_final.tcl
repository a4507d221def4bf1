# ---------------------------------------------------------------------------
# dlrx_eco2_final.tcl  database and netlist of the spliced DEF
# ---------------------------------------------------------------------------
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(STAGE_INPUT)

set stage_dir $::env(STAGE_DIR)
write_db      $stage_dir/final.odb
write_verilog -remove_cells [concat $::env(TAP_CELL) $::env(FILL_CELLS)] $stage_dir/final.v
