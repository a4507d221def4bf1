# ---------------------------------------------------------------------------
# picture.tcl  picture of the final layout
# ---------------------------------------------------------------------------
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(STAGE_INPUT)

save_image -resolution 0.4 $::env(PICTURE)
