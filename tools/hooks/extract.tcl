# ---------------------------------------------------------------------------
# extract.tcl  extraction of routed parasitics for timing
# ---------------------------------------------------------------------------
# The layout tool's timing form of the extraction keeps the parasitics for
# the timer and repair that follow.
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
