# ---------------------------------------------------------------------------
# dlrx_eco1.tcl  functional ECO dlrx-eco1 on the routed release 1.1
# ---------------------------------------------------------------------------
set ::clock_tree_built 1
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/clock.tcl
set_extraction_rules_file $::env(RCX_RULES)
set_propagated_clock [all_clocks]

set stage_dir $::env(STAGE_DIR)
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

clock_trunk_rules
if {[info exists ::env(CLOCK_LAYERS_HOOK)]} {
  source $::env(CLOCK_LAYERS_HOOK)
}

# ---------------------------------------------------------------------------
# Start state
# ---------------------------------------------------------------------------
# Every start cell is recorded with its master, place and status, so that
# the stage can show at its end that none moved, and put back the fill
# cells that no new cell displaced.
proc is_fill {inst} {
  expr {[lsearch -exact $::env(FILL_CELLS) [[$inst getMaster] getName]] >= 0}
}

set start_cells [dict create]
set start_fill  {}
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  set record [list [[$inst getMaster] getName] $x $y [$inst getOrient] [$inst getPlacementStatus]]
  if {[is_fill $inst]} {
    lappend start_fill [list [$inst getName] {*}$record]
  } else {
    dict set start_cells [$inst getName] $record
  }
}
utl::info FLW 100 "start: [dict size $start_cells] cells and [llength $start_fill] fill cells"

# ---------------------------------------------------------------------------
# Names
# ---------------------------------------------------------------------------
# The database keeps the brackets of register names escaped, as the netlist
# of synthesis writes them.
proc db_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc find_inst {name} {
  set inst [$::block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    set inst [$::block findInst $name]
  }
  if {$inst eq "NULL"} {
    utl::error FLW 101 "no instance $name in the start database"
  }
  return $inst
}

proc find_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 102 "[$inst getName] has no pin $pin"
  }
  return $iterm
}

# Nets whose pins change are routed again.
set touched [dict create]
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] 1
  }
}

proc attach {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

# ---------------------------------------------------------------------------
# The patch: cone cells, changed and added registers
# ---------------------------------------------------------------------------
source $::env(ECO1_CONES_FILE)

global_route -start_incremental
remove_fillers

set added_cells {}
foreach entry $eco_cells {
  lassign $entry name master origin
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  if {$inst eq "NULL"} {
    utl::error FLW 103 "cannot create $name of $master"
  }
  lappend added_cells $inst
}

# An added register becomes the scan twin of the flop that synthesis gave it.
set added_flops {}
foreach entry $eco_registers_added {
  lassign $entry name master
  if {![regexp {^DFFHQN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} $master -> size flavour]} {
    utl::error FLW 104 "added register $name is a $master, which has no scan twin here"
  }
  set inst [odb::dbInst_create $block [$db findMaster SDFH${size}_${flavour}] [db_name $name]]
  lappend added_cells $inst
  lappend added_flops $inst
}

proc new_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
  }
  return $net
}

set tie_count 0
proc source_net {spec} {
  lassign $spec kind first second
  switch $kind {
    new {
      return [new_net $first]
    }
    port {
      set bterm [$::block findBTerm $first]
      if {$bterm eq "NULL"} {
        utl::error FLW 105 "no port $first"
      }
      return [$bterm getNet]
    }
    pin {
      set iterm [find_iterm [find_inst $first] $second]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "eco1_output_[incr ::tie_count]"]
        $iterm connect $net
      }
      return $net
    }
    constant {
      set master [expr {$first ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]
      set index [incr ::tie_count]
      set tie [odb::dbInst_create $::block [$::db findMaster $master] eco1_tie_$index]
      set net [odb::dbNet_create $::block eco1_tie_net_$index]
      [lindex [$tie getITerms] [lsearch -exact [lmap t [$tie getITerms] {[$t getMTerm] getName}] [expr {$first ? "H" : "L"}]]] connect $net
      lappend ::added_cells $tie
      return $net
    }
  }
  utl::error FLW 106 "unknown source $spec"
}

# The data pins of changed registers leave their old cones here.
set old_inputs {}
foreach entry $eco_pins {
  lassign $entry name pin kind first second
  if {[string match eco1_cell_* $name]} {
    set inst [$block findInst $name]
  } else {
    set inst [find_inst $name]
  }
  set iterm [find_iterm $inst $pin]
  if {[$iterm getNet] ne "NULL"} {
    lappend old_inputs [$iterm getNet]
  }
  attach $iterm [source_net [list $kind $first $second]]
}
utl::info FLW 107 "patch: [llength $eco_cells] cone cells, [llength $eco_registers_changed] changed and [llength $eco_registers_added] added registers"

# ---------------------------------------------------------------------------
# Dead gates
# ---------------------------------------------------------------------------
# A logic cell none of whose outputs drives a pin or a port is removed, and
# so on back along the old cones, repair buffers included. Registers, clock
# gates and macros stay.
proc is_sweepable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [is_fill $inst]} {
    return 0
  }
  if {[$inst isDoNotTouch]} {
    return 0
  }
  set outputs 0
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    if {[$mterm getName] in {CLK GCLK}} {
      return 0
    }
    if {![$iterm isOutputSignal]} {
      continue
    }
    incr outputs
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} {
      return 0
    }
  }
  return [expr {$outputs > 0}]
}

set swept {}
set candidates {}
foreach net $old_inputs {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    lappend candidates [$driver getInst]
  }
}
while {[llength $candidates]} {
  set next {}
  foreach inst [lsort -unique $candidates] {
    if {[catch {$inst getName}] || ![is_sweepable $inst]} {
      continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        $iterm disconnect
        if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
          dict unset ::touched [$net getName]
          odb::dbNet_destroy $net
        }
      } else {
        lappend inputs $net
      }
    }
    lappend swept [list [$inst getName] [[$inst getMaster] getName]]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        touch [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach net $inputs {
      set driver [$net getFirstOutput]
      if {$driver ne "NULL"} {
        lappend next [$driver getInst]
      }
    }
  }
  set candidates $next
}
utl::info FLW 108 "[llength $swept] dead cells removed"

# ---------------------------------------------------------------------------
# First places of the new cells
# ---------------------------------------------------------------------------
# Each new cell starts at the mean place of the pins it connects to, new
# cells counted at their last estimate, which settles in a few rounds.
proc pin_xy {iterm} {
  set inst [$iterm getInst]
  if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
    return [dict get $::estimate [$inst getName]]
  }
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set regs_x 0
set regs_y 0
set regs_count 0
foreach name $eco_registers_changed {
  lassign [[find_inst $name] getLocation] x y
  incr regs_x $x
  incr regs_y $y
  incr regs_count
}
set estimate [dict create]
foreach inst $added_cells {
  dict set estimate [$inst getName] [list [expr {$regs_x / $regs_count}] [expr {$regs_y / $regs_count}]]
}
for {set round 0} {$round < 20} {incr round} {
  foreach inst $added_cells {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst} {
          continue
        }
        lassign [pin_xy $other] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    if {$count} {
      dict set estimate [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}

# ---------------------------------------------------------------------------
# Clock of the added registers
# ---------------------------------------------------------------------------
# Each added register joins the nearest leaf net of the core clock that
# already clocks registers of the same unit without a clock gate on the way
# from the clock port.
proc leaf_is_ungated {net} {
  for {set level 0} {$level < 32} {incr level} {
    if {[llength [$net getBTerms]]} {
      return [expr {[[lindex [$net getBTerms] 0] getName] eq "clk"}]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return 0
    }
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
        set input $iterm
      }
    }
    if {$input eq "" || [$input getNet] eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

set unit [lindex [split [lindex $eco_registers_changed 0] .] 0]
set leaves [dict create]
foreach inst [$block getInsts] {
  if {![string match "$unit.*" [$inst getName]] || [lsearch -exact $added_flops $inst] >= 0} {
    continue
  }
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    continue
  }
  set net [$clock getNet]
  if {![dict exists $leaves [$net getName]]} {
    if {![leaf_is_ungated $net]} {
      continue
    }
    dict set leaves [$net getName] {}
  }
  dict lappend leaves [$net getName] $inst
}
if {![dict size $leaves]} {
  utl::error FLW 109 "no ungated clk leaf net clocks a register of $unit"
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

set clock_choice {}
foreach inst $added_flops {
  set here [dict get $estimate [$inst getName]]
  set best ""
  foreach {leaf registers} $leaves {
    set sum_x 0
    set sum_y 0
    foreach register $registers {
      lassign [pin_xy [$register findITerm CLK]] x y
      incr sum_x $x
      incr sum_y $y
    }
    set centre [list [expr {$sum_x / [llength $registers]}] [expr {$sum_y / [llength $registers]}]]
    set gap [distance $here $centre]
    if {$best eq "" || $gap < $best_gap} {
      set best $leaf
      set best_gap $gap
    }
  }
  attach [$inst findITerm CLK] [$block findNet $best]
  lappend clock_choice "[$inst getName] on $best"
}
utl::info FLW 110 "clocks: [join $clock_choice {, }]"

# ---------------------------------------------------------------------------
# Scan chain
# ---------------------------------------------------------------------------
# The added registers go into one clk chain as a run, ahead of the unit's
# register nearest to them, and take that register's scan enable. The run
# holds an even number of flops where the patch adds an even number, so the
# chain keeps its polarity.
set centre_x 0
set centre_y 0
foreach inst $added_flops {
  lassign [dict get $estimate [$inst getName]] x y
  incr centre_x $x
  incr centre_y $y
}
set centre [list [expr {$centre_x / [llength $added_flops]}] [expr {$centre_y / [llength $added_flops]}]]

set successor ""
foreach {leaf registers} $leaves {
  foreach register $registers {
    set scan_in [$register findITerm SI]
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
      continue
    }
    set gap [distance $centre [pin_xy $scan_in]]
    if {$successor eq "" || $gap < $successor_gap} {
      set successor $register
      set successor_gap $gap
    }
  }
}
if {$successor eq ""} {
  utl::error FLW 111 "no register of $unit is on a clk scan chain"
}
set link      [[$successor findITerm SI] getNet]
set enable    [[$successor findITerm SE] getNet]
set link_from [pin_xy [$link getFirstOutput]]

# Order of the run: each next flop is the nearest to the last.
set run {}
set left $added_flops
set last $link_from
while {[llength $left]} {
  set best ""
  foreach inst $left {
    set gap [distance $last [dict get $estimate [$inst getName]]]
    if {$best eq "" || $gap < $best_gap} {
      set best $inst
      set best_gap $gap
    }
  }
  lappend run $best
  set left [lsearch -all -inline -not -exact $left $best]
  set last [dict get $estimate [$best getName]]
}

foreach inst $run {
  attach [$inst findITerm SI] $link
  attach [$inst findITerm SE] $enable
  set output [$inst findITerm QN]
  set link [$output getNet]
  if {$link eq "NULL"} {
    set link [odb::dbNet_create $block "[$inst getName]_scan"]
    $output connect $link
    touch $link
  }
}
attach [$successor findITerm SI] $link
utl::info FLW 112 "scan: [llength $run] flops ahead of [$successor getName], enable [$enable getName]"

# ---------------------------------------------------------------------------
# Legal places
# ---------------------------------------------------------------------------
# Start cells are locked while the new cells are legalized into free sites.
foreach inst $added_cells {
  lassign [dict get $estimate [$inst getName]] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement -max_displacement {30 10}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    $inst setPlacementStatus [lindex [dict get $start_cells [$inst getName]] 4]
  }
}

# No start cell may have moved or changed its master.
proc check_start_cells {when} {
  set changed {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $::start_cells $name]} {
      continue
    }
    lassign [dict get $::start_cells $name] master x y orient
    lassign [$inst getLocation] now_x now_y
    if {$now_x != $x || $now_y != $y || [$inst getOrient] ne $orient || [[$inst getMaster] getName] ne $master} {
      lappend changed "$name ($master at $x $y, now [[$inst getMaster] getName] at $now_x $now_y)"
    }
  }
  if {[llength $changed]} {
    utl::error FLW 113 "$when: [llength $changed] start cells moved or changed: [join [lrange $changed 0 9] {, }]"
  }
}
check_start_cells "legalization"

# ---------------------------------------------------------------------------
# Routing of the changed nets
# ---------------------------------------------------------------------------
# The old wires of every net whose pins changed go before the router takes
# them up again, and the rest of the wiring stays.
proc route_touched {} {
  foreach name [dict keys $::touched] {
    set net [$::block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::stage_dir/drc.rpt -verbose 1
}
route_touched
utl::info FLW 114 "[dict size $touched] nets routed again"

# ---------------------------------------------------------------------------
# Timing of the routed change
# ---------------------------------------------------------------------------
set judged 0
proc extract_and_judge {} {
  if {[info exists ::env(EXTRACT_HOOK)]} {
    source $::env(EXTRACT_HOOK)
  } else {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
  }
  set ::setup_worst [expr {[sta::worst_slack_scene [lindex [sta::scenes] 0] max] * 1e12}]
  set ::hold_worst 1e9
  foreach scene [sta::scenes] {
    set ::hold_worst [expr {min($::hold_worst, [sta::worst_slack_scene $scene min] * 1e12)}]
  }
  unset_case_analysis [get_ports scan_en]
  foreach scene [sta::scenes] {
    set ::hold_worst [expr {min($::hold_worst, [sta::worst_slack_scene $scene min] * 1e12)}]
  }
  set_case_analysis 0 [get_ports scan_en]
  set ::slew_misses [sta::max_slew_violation_count]
  set ::cap_misses  [sta::max_capacitance_violation_count]
  report_check_types -max_slew -max_capacitance -violators > $::stage_dir/electrical_[incr ::judged].rpt
  utl::info FLW 115 [format "routed change: setup %.1f ps, hold %.1f ps (shift included), %d slew and %d load misses" \
    $::setup_worst $::hold_worst $::slew_misses $::cap_misses]
}
extract_and_judge

# ---------------------------------------------------------------------------
# Repair round
# ---------------------------------------------------------------------------
# Start cells keep their size and place: repair may only buffer their nets
# and size the new cells. The margins are the targets themselves, which lie
# below release 1.1's own slack, so that only new or changed paths are
# repaired. Sizing can shift a neighbour to make room, so the
# start cells are locked for the whole round. The targets are those of the sign-off plus the
# flow's margins.
proc net_pins {} {
  set pins [dict create]
  foreach net [$::block getNets] {
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
  }
  return $pins
}

set setup_goal [expr {double($::env(ECO1_SETUP_TARGET))}]
set hold_goal  [expr {double($::env(ECO1_HOLD_TARGET))}]
for {set round 1} {$round <= 2} {incr round} {
  if {$setup_worst >= $setup_goal && $hold_worst >= $hold_goal && !$slew_misses && !$cap_misses} {
    break
  }
  set before [net_pins]
  global_route -start_incremental
  set start_names [dict keys $start_cells]
  foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
      $inst setDoNotTouch 1
      $inst setPlacementStatus LOCKED
    }
  }
  unset_case_analysis [get_ports {scan_en scan_mode}]
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
  if {$setup_worst < $setup_goal} {
    repair_timing -setup -skip_pin_swap -skip_cell_moves -setup_margin $setup_goal
  }
  unset_case_analysis [get_ports scan_en]
  unset_dont_use $::env(HOLD_CELLS)
  repair_timing -hold -skip_cell_moves -hold_margin $hold_goal -hold_missed_only
  set_dont_use $::env(HOLD_CELLS)
  set_case_analysis 0 [get_ports scan_en]
  foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
      $inst setDoNotTouch 0
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement -max_displacement {30 10}
  foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
      $inst setPlacementStatus [lindex [dict get $start_cells [$inst getName]] 4]
    }
  }
  set after [net_pins]
  foreach {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      dict set touched $name 1
    }
  }
  check_start_cells "repair round $round"
  route_touched
  extract_and_judge
}

# ---------------------------------------------------------------------------
# Fill
# ---------------------------------------------------------------------------
# The start's fill cells come back where no new cell stands, with their
# names, and new fill closes the gaps that remain.
set new_boxes {}
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    set box [$inst getBBox]
    lappend new_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set restored 0
set displaced {}
foreach record $start_fill {
  lassign $record name master x y orient status
  set master_cell [$db findMaster $master]
  set x1 [expr {$x + [$master_cell getWidth]}]
  set y1 [expr {$y + [$master_cell getHeight]}]
  set free 1
  foreach box $new_boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x < $bx1 && $bx0 < $x1 && $y < $by1 && $by0 < $y1} {
      set free 0
      break
    }
  }
  if {!$free} {
    lappend displaced $name
    continue
  }
  set inst [odb::dbInst_create $block $master_cell $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
  incr restored
}
filler_placement -prefix ECO1_FILLER_ $::env(FILL_CELLS)
global_connect
utl::info FLW 116 "fill: $restored start fill cells kept, [llength $displaced] displaced by new cells"
check_placement -verbose

# ---------------------------------------------------------------------------
# Record of the change
# ---------------------------------------------------------------------------
set record [open $stage_dir/eco_cells.txt w]
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]] && ![is_fill $inst]} {
    puts $record [$inst getName]
  }
}
close $record
set record [open $stage_dir/eco_record.txt w]
puts $record "# cells removed as dead logic"
foreach entry $swept {
  puts $record "removed $entry"
}
puts $record "# fill cells displaced by new cells"
foreach name $displaced {
  puts $record "displaced $name"
}
puts $record "# clocks and scan"
foreach line $clock_choice {
  puts $record "clock $line"
}
puts $record "scan [join [lmap inst $run {$inst getName}] { }] ahead of [$successor getName]"
close $record

# ---------------------------------------------------------------------------
# Final views
# ---------------------------------------------------------------------------
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
  }
}

write_db      $stage_dir/final.odb
write_def     $stage_dir/final.def
write_verilog -remove_cells [concat $::env(TAP_CELL) $::env(FILL_CELLS)] $stage_dir/final.v

extract_and_judge
set report_dir $stage_dir
source $::env(FLOW_DIR)/report.tcl
clock_report $report_dir/clock_tree.rpt
