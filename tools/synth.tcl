# ---------------------------------------------------------------------------
# synth.tcl  gatesyn synthesis of dlrx
# ---------------------------------------------------------------------------
set out_dir $::env(SYNTH_DIR)
set top     $::env(DESIGN)

set_thread_count $::env(NUM_THREADS)

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------
# Cell libraries come first, because the first file sets the time unit (ps);
# the SRAM views, which are in ns, come last.
foreach lib $::env(SLOW_LIB_FILES) { read_liberty $lib }
foreach lib $::env(MACRO_LIB_FILES) { read_liberty $lib }
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }

# Scan twins and clock gates are placed by the flow, and DFFHQx4 and
# DFFLQx4 have no scan twin.
set_dont_use $::env(DONT_USE_CELLS)
set_dont_use $::env(SYNTH_DONT_USE_CELLS)

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------
read_rtl -top $top {*}$::env(RTL_FILES)

# Registers keep their names, places and polarity, so that the layout and
# the equivalence and sign-off checks pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units stay grouped by module for the cell report; logic is still optimised
# across their borders.
set_keep_hierarchy -all -across

read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Instantiated clock gates stay, also those whose enable is constant.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

# ---------------------------------------------------------------------------
# Synthesis and results
# ---------------------------------------------------------------------------
synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/stages

report_results                        > $out_dir/results.rpt
report_cell_usage                     > $out_dir/cells_by_module.rpt
report_cell_usage -flat               > $out_dir/cells.rpt
report_checks -path_count 20          > $out_dir/paths.rpt
report_estimate -path_count 4         > $out_dir/estimate.rpt
write_register_record -flat           $out_dir/registers.tsv
write_netlist -flat -paths            $out_dir/${top}_synth.v
