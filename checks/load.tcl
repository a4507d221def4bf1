# ---------------------------------------------------------------------------
# load.tcl  database, corner libraries and parasitics of a check
# ---------------------------------------------------------------------------
set check_db     $::env(CHECK_DB)
set check_corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : ""}]
set check_spef   [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]

if {![file readable $check_db]} {
  puts "FAIL no database at $check_db"
  exit 2
}

# ---------------------------------------------------------------------------
# Libraries of the corner
# ---------------------------------------------------------------------------
# The build names the SS views only. The kit's TT and FF views have the same
# names with the corner swapped; the SRAMs have one view for every corner.
if {$check_corner ne ""} {
  if {$check_corner ni {SS TT FF}} {
    puts "FAIL unknown corner '$check_corner'"
    exit 2
  }
  foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty [string map [list _SS_ _${check_corner}_] $lib]
  }
  foreach lib $::env(MACRO_LIB_FILES) {
    read_liberty $lib
  }
}

# ---------------------------------------------------------------------------
# Database
# ---------------------------------------------------------------------------
if {[file extension $check_db] eq ".odb"} {
  read_db $check_db
} else {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  read_def $check_db
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc is_buffer {master} {
  regexp {^(BUF|INV|CKINV|HB)} [$master getName]
}

proc is_clock_gate {master} {
  expr {[$master findMTerm GCLK] ne "NULL"}
}

# Routed: some signal net carries wires.
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

# A clock tree is built when the clock ports feed buffers and nothing else.
set clock_ports {clk phy_clk ring_clk}
set tree_built 1
foreach port $clock_ports {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {![is_buffer [[$iterm getInst] getMaster]]} {
      set tree_built 0
    }
  }
}

# ---------------------------------------------------------------------------
# Constraints and parasitics
# ---------------------------------------------------------------------------
if {$check_corner ne ""} {
  set ::clock_tree_built $tree_built
  read_sdc $::env(SDC_FILE)
  if {$tree_built} {
    set_propagated_clock [all_clocks]
  }
  source $::env(SET_RC_TCL)

  # A SPEF given wins over extraction, and a design without wires gets the
  # placement estimate.
  if {$check_spef ne ""} {
    read_spef $check_spef
    set parasitics "SPEF $check_spef"
  } elseif {$routed} {
    set spef [file rootname $check_db]_$check_corner.spef
    if {[info exists ::env(CHECK_REPORT)]} {
      set spef [file join [file dirname $::env(CHECK_REPORT)] extracted_$check_corner.spef]
    }

    # Extraction stops on a layout with opens or shorts. A script that sets
    # extraction_fault before loading takes this as a miss and goes on
    # without parasitics, and every other script fails here.
    if {[catch {extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules} fault]} {
      if {![info exists extraction_fault]} {
        puts "FAIL no parasitics, since extraction of $check_db stopped ($fault)"
        exit 2
      }
      set extraction_fault $fault
      set parasitics "none, extraction stopped ($fault)"
    } else {
      write_spef $spef
      read_spef $spef
      file delete $spef
      set parasitics "extracted"
    }
  } else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
  }
}
