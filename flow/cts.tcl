# ---------------------------------------------------------------------------
# cts.tcl  clock trees, SRAM clock buffers and repair at SS and FF
# ---------------------------------------------------------------------------
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/clock.tcl
source $::env(FLOW_DIR)/scan.tcl
set_extraction_rules_file $::env(RCX_RULES)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set report_dir $::env(STAGE_DIR)

# ---------------------------------------------------------------------------
# SRAM clock pins off the tree
# ---------------------------------------------------------------------------
# The tree builder would put the SRAMs on a macro tree of their own and
# clock them well before their registers, so their pins leave the net here
# and join the register tree below, each through its own buffer.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm clk]
    lappend sram_clocks $inst [$iterm getNet]
    $iterm disconnect
  }
}

# ---------------------------------------------------------------------------
# Clock gates with their registers
# ---------------------------------------------------------------------------
# The placer leaves each gate beside the logic of its enable, up to 40 um
# from its registers, where the RTL's ICGx1 then needs three or four levels
# of buffers to reach them. Each gate moves to the middle of its registers
# and takes a stronger cell of the same function.
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {$count} {
    replace_cell [$inst getName] $::env(CTS_GATE_CELL)
    $inst setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
  }
}
detailed_placement

# ---------------------------------------------------------------------------
# Trees
# ---------------------------------------------------------------------------
estimate_parasitics -placement
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

clock_tree_synthesis \
  -buf_list  $::env(CTS_BUFFERS) \
  -root_buf  $::env(CTS_ROOT_BUFFER) \
  -max_skew  $::env(CTS_MAX_SKEW) \
  -max_slew  $::env(CTS_MAX_SLEW) \
  -apply_ndr none
report_cts -out_file $report_dir/cts.rpt

# ---------------------------------------------------------------------------
# Spare flops held
# ---------------------------------------------------------------------------
# The spare flops stay free until the trees stand, because the tree builder
# stops on a flop held by dont_touch. From here on repair must leave them.
set spare_flops {}
foreach inst [$block getInsts] {
  if {[string match "$::env(SPARE_PREFIX)*" [$inst getName]] && [[$inst getMaster] isSequential]} {
    lappend spare_flops [$inst getName]
  }
}
set_dont_touch $spare_flops
utl::info FLW 45 "[llength $spare_flops] spare flops held from repair"

# ---------------------------------------------------------------------------
# SRAM clock buffers
# ---------------------------------------------------------------------------
# Each SRAM clock pin hangs from the input net of the nearest buffer that
# clocks registers and that its old net reaches through buffers alone, so
# that it keeps its clock and polarity. A buffer of its own next to the pin
# then puts it at the depth of the registers around it; buffers that feed
# clock gates stand higher in the tree and are passed over.
proc leaf_buffers {net} {
  set found {}
  set todo [list $net]
  while {[llength $todo]} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    set leaf 0
    set buffers {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match BUF* [$master getName]]} {
        lappend buffers $inst
      } elseif {[$master isSequential] && [$master findMTerm GCLK] eq "NULL"} {
        set leaf 1
      }
    }
    set driver [$net getFirstOutput]
    if {$leaf && $driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      lappend found [$driver getInst]
    }
    foreach inst $buffers {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend todo [$out getNet]
        }
      }
    }
  }
  return $found
}

set index 0
foreach {inst net} $sram_clocks {
  set iterm [$inst findITerm clk]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set nearest ""
  set best 0
  foreach buffer [leaf_buffers $net] {
    foreach term [$buffer getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
        lassign [$buffer getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$nearest eq "" || $distance < $best} {
          set nearest $term
          set best $distance
        }
      }
    }
  }
  if {$nearest eq ""} {
    utl::error FLW 42 "no leaf buffer behind [$net getName] found for [$inst getName]"
  }
  $iterm connect [$nearest getNet]

  # The buffer stands a site or two off the pin, outside the halo.
  set side [expr {[[$inst getBBox] xMin] + [[$inst getBBox] xMax] < 2 * $pin_x ? 1 : -1}]
  set x [expr {($pin_x + $side * round(($::env(MACRO_HALO) + 0.5) * $dbu)) / double($dbu)}]
  set y [expr {$pin_y / double($dbu)}]
  set buffer [insert_buffer -buffer_cell $::env(CTS_MACRO_BUFFER) \
    -load_pins [get_pins [$inst getName]/clk] -location [list $x $y] \
    -buffer_name clkbuf_sram_$index -net_name clknet_sram_$index]
  utl::info FLW 43 [format "%s clock from %s, %.1f um away" [$inst getName] [[$nearest getNet] getName] [expr {$best / double($dbu)}]]
  incr index
}
set_dont_touch [get_cells clkbuf_sram_*]
detailed_placement

# The SRAM buffers load nets that the tree sized without them, so each
# clock buffer whose net then misses the slew aim steps up through the
# tree's cells until it meets it.
estimate_parasitics -placement
proc net_slew {net} {
  tcl::mathfunc::max 0.0 {*}[lmap iterm [$net getITerms] {
    get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max
  }]
}
foreach name [dict keys [clock_nets]] {
  set net [$block findNet $name]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  set size [lsearch -exact $::env(CTS_BUFFERS) [[$inst getMaster] getName]]
  if {$size < 0 || [string match clkbuf_sram_* [$inst getName]]} {
    continue
  }
  while {[net_slew $net] > $::env(CTS_MAX_SLEW) && $size < [llength $::env(CTS_BUFFERS)] - 1} {
    incr size
    replace_cell [$inst getName] [lindex $::env(CTS_BUFFERS) $size]
    utl::info FLW 44 [format "%s sized up to %s for %s" [$inst getName] [lindex $::env(CTS_BUFFERS) $size] $name]
  }
}
detailed_placement

# The clock gates at their registers and the leaf buffers sized up for slew
# above leave gated branches late against free ones, so the trees are
# evened out once more where the layout tool's hook can do it.
if {[info exists ::env(CLOCK_BALANCE_HOOK)]} {
  estimate_parasitics -placement
  source $::env(CLOCK_BALANCE_HOOK)
  detailed_placement
}

# Scan chains along the clock trees
scan_reorder

# ---------------------------------------------------------------------------
# Port budgets after the tree
# ---------------------------------------------------------------------------
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

clock_trunk_rules
estimate_parasitics -placement
clock_report $report_dir/clock_tree.rpt
write_db $::env(STAGE_DIR)/tree.odb

# ---------------------------------------------------------------------------
# Repair at SS and FF
# ---------------------------------------------------------------------------
# The scan enable is freed for the electrical repair as in placement, and
# for hold, so that the shift paths into the scan inputs get their hold
# buffers too. Setup is repaired in functional mode alone.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
set_case_analysis 0 [get_ports {scan_en scan_mode}]

repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

# The delay cells, barred elsewhere for their thin pins, give hold repair
# about three times the delay of a BUFx2 for the same area. Their weak
# outputs need the electrical repair once more.
unset_case_analysis [get_ports scan_en]
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_dont_use $::env(HOLD_CELLS)
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

detailed_placement
optimize_mirroring
global_connect
check_placement -verbose
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------
write_db  $::env(STAGE_DIR)/cts.odb
write_def $::env(STAGE_DIR)/cts.def

source $::env(FLOW_DIR)/report.tcl
clock_report $report_dir/clock_tree.rpt
