# ---------------------------------------------------------------------------
# setup.tcl  libraries, design and constraints of a stage
# ---------------------------------------------------------------------------
set_thread_count $::env(NUM_THREADS)

# Cell libraries first: the first sets the units (ps, fF). Stages that name
# corners read SS and FF, each with the SRAMs' only view.
if {[info exists ::env(CORNERS)]} {
  define_corners {*}$::env(CORNERS)
  foreach corner $::env(CORNERS) libs [list $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES)] {
    foreach lib [concat $libs $::env(MACRO_LIB_FILES)] {
      read_liberty -corner $corner $lib
    }
  }
} else {
  foreach lib [concat $::env(SLOW_LIB_FILES) $::env(MACRO_LIB_FILES)] {
    read_liberty $lib
  }
}

if {[file extension $::env(STAGE_INPUT)] eq ".odb"} {
  read_db $::env(STAGE_INPUT)
} else {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  read_verilog $::env(STAGE_INPUT)
  link_design $::env(DESIGN)
}

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------
# A query in the SDC that finds nothing is only a warning to the timer, so
# the warnings are caught and the stage stops on them.
utl::teeStringBegin
read_sdc $::env(SDC_FILE)
set sdc_messages [utl::teeStringEnd]
set unmatched [regexp -all -line -inline {^.*not found.*$} $sdc_messages]
if {[llength $unmatched]} {
  utl::error FLW 1 "$::env(SDC_FILE) names objects that do not exist:\n[join $unmatched \n]"
}

source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
