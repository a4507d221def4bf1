# ---------------------------------------------------------------------------
# handoff.tcl  block views of one corner for the chip level
# ---------------------------------------------------------------------------
set corner    $::env(HANDOFF_CORNER)
set stage_dir $::env(STAGE_DIR)
set view      $stage_dir/$::env(DESIGN)

# ---------------------------------------------------------------------------
# Libraries and design
# ---------------------------------------------------------------------------
# Each session loads one corner alone. With both loaded, the FF view would
# take the SS clock-to-output delays.
switch -- $corner {
  SS      { set cell_libs $::env(SLOW_LIB_FILES) }
  FF      { set cell_libs $::env(FAST_LIB_FILES) }
  default { utl::error FLW 70 "HANDOFF_CORNER is '$corner', not SS or FF" }
}
foreach lib [concat $cell_libs $::env(MACRO_LIB_FILES)] {
  read_liberty $lib
}
read_db $::env(STAGE_INPUT)

# ---------------------------------------------------------------------------
# Abstract and netlist
# ---------------------------------------------------------------------------
# Both are written ahead of extraction, which drops the router's patches
# from the wiring held in memory.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $view.lef
  write_verilog -remove_cells [concat $::env(TAP_CELL) $::env(FILL_CELLS)] $view.v
}

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef ${view}_$corner.spef
read_spef  ${view}_$corner.spef

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------
# The input drivers are left out, so that the chip level applies its own.
# OpenROAD's write_timing_model would otherwise count the clock port's
# driver into every arc of the view.
set source_file [open $::env(SDC_FILE)]
set lines [split [read $source_file] \n]
close $source_file
set drivers [lsearch -all -inline -regexp $lines {^\s*set_driving_cell\M}]
set sdc_copy ${view}_func_no_drivers.sdc
set copy_file [open $sdc_copy w]
puts -nonewline $copy_file [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}] \n]
close $copy_file
utl::info FLW 71 "$sdc_copy leaves out [llength $drivers] set_driving_cell lines"

# The port budgets follow the propagated tree.
set ::clock_tree_built 1
utl::teeStringBegin
read_sdc $sdc_copy
set sdc_messages [utl::teeStringEnd]
set unmatched [regexp -all -line -inline {^.*not found.*$} $sdc_messages]
if {[llength $unmatched]} {
  utl::error FLW 72 "$sdc_copy names objects that do not exist:\n[join $unmatched \n]"
}
set_propagated_clock [all_clocks]

# Slack at this corner, for the log
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ---------------------------------------------------------------------------
# Timing model
# ---------------------------------------------------------------------------
write_timing_model -library_name $::env(DESIGN)_$corner -cell_name $::env(DESIGN) ${view}_$corner.lib
