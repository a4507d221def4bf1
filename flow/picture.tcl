# ---------------------------------------------------------------------------
# picture.tcl  picture of the final layout
# ---------------------------------------------------------------------------
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(STAGE_INPUT)

# Fill and the M8 and M9 mesh hide the cells and wires below them.
gui::set_display_controls "Layers/M8" visible false
gui::set_display_controls "Layers/M9" visible false
gui::set_display_controls "Layers/V8" visible false
gui::set_display_controls "Instances/Physical/Fill cell" visible false
save_image -resolution 0.25 $::env(PICTURE)
