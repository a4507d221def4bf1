# ---------------------------------------------------------------------------
# spares.tcl  spare cells for metal-only changes
# ---------------------------------------------------------------------------

# Short kind of a master for instance names (NAND2x1_... gives nand2)
proc spares_kind {master} {
  if {[regexp {^(SDFH|TIELO|TIEHI)} $master -> kind]} {
    return [string tolower $kind]
  }
  regexp {^([A-Z]+[0-9]*)x} $master -> kind
  string tolower $kind
}

proc spares_inputs {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
      lappend pins [$mterm getName]
    }
  }
  return $pins
}

proc spares_median {values} {
  set sorted [lsort -real $values]
  set half [expr {[llength $sorted] / 2}]
  if {[llength $sorted] % 2} {
    return [lindex $sorted $half]
  }
  expr {round(([lindex $sorted [expr {$half - 1}]] + [lindex $sorted $half]) / 2.0)}
}

# ---------------------------------------------------------------------------
# Keep-out areas
# ---------------------------------------------------------------------------
# Pass-through regions, density limits of the floorplan, and the congested
# gcells of a global route of the placement as it stands, each gcell grown
# by its own size. The route stops after its first pass, before rip-up
# spreads the overflow thin, so that every gcell whose demand passes its
# tracks is seen. It is cleared again, since the route stage makes its own.
proc spares_keep_outs {block report} {
  set boxes {}
  foreach region [$block getRegions] {
    if {[string match pt_stage_* [$region getName]]} {
      foreach box [$region getBoundaries] {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set regions [llength $boxes]

  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set blockages [expr {[llength $boxes] - $regions}]

  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_LAYER_ADJUSTMENT)
  file delete $report
  global_route -allow_congestion -congestion_iterations 0 -skip_large_fanout_nets $::env(SPARE_ROUTE_FANOUT) -congestion_report_file $report
  foreach net [$block getNets] {
    $net clearGuides
  }

  set dbu [$block getDbUnitsPerMicron]
  set gcells 0
  if {[file exists $report]} {
    set handle [open $report]
    set text [read $handle]
    close $handle
    foreach {- x0 y0 x1 y1} [regexp -all -inline {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $text] {
      set x0 [expr {round($x0 * $dbu)}]
      set y0 [expr {round($y0 * $dbu)}]
      set x1 [expr {round($x1 * $dbu)}]
      set y1 [expr {round($y1 * $dbu)}]
      set grow_x [expr {$x1 - $x0}]
      set grow_y [expr {$y1 - $y0}]
      lappend boxes [list [expr {$x0 - $grow_x}] [expr {$y0 - $grow_y}] [expr {$x1 + $grow_x}] [expr {$y1 + $grow_y}]]
      incr gcells
    }
  }
  utl::info FLW 70 "spares: kept out of $regions pass-through boxes, $blockages density limits and $gcells congested gcells"
  return $boxes
}

# ---------------------------------------------------------------------------
# Lattice of places
# ---------------------------------------------------------------------------
# Every second row, points SPARE_PITCH apart along it, staggered by half a
# pitch from one lattice row to the next. A point is {x y orient row_end}.
proc spares_lattice {block} {
  set dbu   [$block getDbUnitsPerMicron]
  set core  [$block getCoreArea]
  set pitch [expr {round($::env(SPARE_PITCH) * $dbu)}]
  set points {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set height [expr {[$box yMax] - [$box yMin]}]
    set index [expr {([$box yMin] - [$core yMin]) / $height}]
    if {$index % 2} {
      continue
    }
    set offset [expr {($index / 2) % 2 ? $pitch / 2 : 0}]
    set origin [lindex [$row getOrigin] 0]
    set first [expr {int(ceil(([$box xMin] - [$core xMin] - $offset) / double($pitch)))}]
    for {set k $first} {1} {incr k} {
      set x [expr {[$core xMin] + $offset + $k * $pitch}]
      set x [expr {$origin + (($x - $origin) / $site) * $site}]
      if {$x >= [$box xMax]} {
        break
      }
      if {$x >= [$box xMin]} {
        lappend points [list $x [$box yMin] [$row getOrient] [$box xMax]]
      }
    }
  }
  return $points
}

# Fixed cells (taps, end caps) by row, as x spans
proc spares_fixed_spans {block} {
  set spans [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      continue
    }
    set box [$inst getBBox]
    dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
  }
  return $spans
}

# ---------------------------------------------------------------------------
# Placement of one cell
# ---------------------------------------------------------------------------
# The first point, in the order given, where the master fits on its row and
# clears the fixed cells, the spares placed so far and the keep-out areas.
proc spares_fit {points master} {
  global spares_spans spares_keep_outs
  set width  [$master getWidth]
  set height [$master getHeight]
  foreach point $points {
    lassign $point x y orient row_end
    set x1 [expr {$x + $width}]
    if {$x1 > $row_end} {
      continue
    }
    set clear 1
    if {[dict exists $spares_spans $y]} {
      foreach span [dict get $spares_spans $y] {
        if {$x < [lindex $span 1] && $x1 > [lindex $span 0]} {
          set clear 0
          break
        }
      }
    }
    if {!$clear} {
      continue
    }
    set y1 [expr {$y + $height}]
    foreach box $spares_keep_outs {
      lassign $box bx0 by0 bx1 by1
      if {$x < $bx1 && $x1 > $bx0 && $y < $by1 && $y1 > $by0} {
        set clear 0
        break
      }
    }
    if {$clear} {
      dict lappend spares_spans $y [list $x $x1]
      return $point
    }
  }
  return ""
}

proc spares_by_distance {points x y} {
  set keyed [lmap point $points {
    list [expr {hypot([lindex $point 0] - $x, [lindex $point 1] - $y)}] $point
  }]
  lmap entry [lsort -real -index 0 $keyed] { lindex $entry 1 }
}

proc spares_place {block name master_name points} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 71 "spares: no master $master_name"
  }
  set point [spares_fit $points $master]
  if {$point eq ""} {
    utl::error FLW 72 "spares: no free place for $name"
  }
  lassign $point x y orient
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  return $inst
}

# ---------------------------------------------------------------------------
# Ties
# ---------------------------------------------------------------------------
# The spares of a group are taken in order of their angle about the centre,
# so that each tie serves one sector, and shared out by their input pins
# among as few ties as keep each to SPARE_TIE_PINS. Each tie stands at the
# free point nearest the middle of its spares.
proc spares_tie {block region kind master_name spares centre points} {
  global spares_ties
  if {![llength $spares]} {
    return {}
  }
  lassign $centre cx cy
  set entries {}
  set pins 0
  foreach inst $spares {
    lassign [$inst getLocation] x y
    lappend entries [list [expr {atan2($y - $cy, $x - $cx)}] $inst]
    incr pins [llength [spares_inputs [$inst getMaster]]]
  }
  set entries [lsort -real -index 0 $entries]

  for {set count [expr {($pins + $::env(SPARE_TIE_PINS) - 1) / $::env(SPARE_TIE_PINS)}]} {1} {incr count} {
    set groups [lrepeat $count {}]
    set loads [lrepeat $count 0]
    set taken 0
    foreach entry $entries {
      set inst [lindex $entry 1]
      set inputs [llength [spares_inputs [$inst getMaster]]]
      set index [expr {min($count - 1, int(($taken + $inputs / 2.0) * $count / $pins))}]
      lset groups $index [linsert [lindex $groups $index] end $inst]
      lset loads $index [expr {[lindex $loads $index] + $inputs}]
      incr taken $inputs
    }
    if {[tcl::mathfunc::max {*}$loads] <= $::env(SPARE_TIE_PINS)} {
      break
    }
  }

  set made {}
  set output [expr {$kind eq "tiehi" ? "H" : "L"}]
  set net_kind [expr {$kind eq "tiehi" ? "high" : "low"}]
  foreach group $groups {
    dict incr spares_ties "$region $kind"
    set index [expr {[dict get $spares_ties "$region $kind"] - 1}]
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $group {
      lassign [$inst getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set name "$::env(SPARE_PREFIX)${region}_${kind}_$index"
    set tie [spares_place $block $name $master_name \
      [spares_by_distance $points [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]]
    set net [odb::dbNet_create $block "$::env(SPARE_PREFIX)${region}_${net_kind}_$index"]
    [$tie findITerm $output] connect $net
    foreach inst $group {
      foreach pin [spares_inputs [$inst getMaster]] {
        [$inst findITerm $pin] connect $net
      }
    }
    lappend made $tie
  }
  return $made
}

# ---------------------------------------------------------------------------
# Clusters
# ---------------------------------------------------------------------------
# Masters of a set such as {NAND2x1_...:10 INVx1_...:13}, taken in turn, so
# that every kind lies close to the centre.
proc spares_sequence {set} {
  set left [dict create]
  foreach item $set {
    lassign [split $item :] master count
    dict set left $master $count
  }
  set sequence {}
  while {[tcl::mathop::+ {*}[dict values $left]] > 0} {
    dict for {master count} $left {
      if {$count > 0} {
        lappend sequence $master
        dict set left $master [expr {$count - 1}]
      }
    }
  }
  return $sequence
}

proc spares_cluster {block region masters centre high_masters} {
  global spares_points spares_count
  set points [spares_by_distance $spares_points {*}$centre]
  set low {}
  set high {}
  set made {}
  foreach master $masters {
    set kind [spares_kind $master]
    dict incr spares_count "$region $kind"
    set index [expr {[dict get $spares_count "$region $kind"] - 1}]
    set inst [spares_place $block "$::env(SPARE_PREFIX)${region}_${kind}_$index" $master $points]
    lappend made $inst
    if {$master in $high_masters} {
      lappend high $inst
    } else {
      lappend low $inst
    }
  }
  set ties [concat \
    [spares_tie $block $region tielo $::env(SPARE_TIE_LOW) $low $centre $points] \
    [spares_tie $block $region tiehi $::env(SPARE_TIE_HIGH) $high $centre $points]]

  set dbu [$block getDbUnitsPerMicron]
  set reach 0.0
  foreach inst [concat $made $ties] {
    lassign [$inst getLocation] x y
    set reach [expr {max($reach, hypot($x - [lindex $centre 0], $y - [lindex $centre 1]) / $dbu)}]
  }
  utl::info FLW 73 [format "spares: %-8s %3d cells and %d ties within %.1f um of (%.2f, %.2f)" $region \
    [llength $made] [llength $ties] $reach [expr {[lindex $centre 0] / double($dbu)}] [expr {[lindex $centre 1] / double($dbu)}]]
  return [concat $made $ties]
}

# Centre of a region: each unit, a comma-separated list of register name
# patterns, gives the median place of its registers, and the region's centre
# is the median of these, so that a unit of few registers counts as much as
# a large one.
proc spares_centre {block units} {
  set unit_xs {}
  set unit_ys {}
  foreach unit $units {
    set patterns [split $unit ,]
    set xs {}
    set ys {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || ![$master isSequential]} {
        continue
      }
      set name [string map {\\ ""} [$inst getName]]
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          set box [$inst getBBox]
          lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
          lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
          break
        }
      }
    }
    if {![llength $xs]} {
      utl::error FLW 74 "spares: no register matches $unit"
    }
    set dbu [$block getDbUnitsPerMicron]
    utl::info FLW 78 [format "spares: %-40s %4d registers, median (%.2f, %.2f)" [lindex $patterns 0] [llength $xs] \
      [expr {[spares_median $xs] / double($dbu)}] [expr {[spares_median $ys] / double($dbu)}]]
    lappend unit_xs [spares_median $xs]
    lappend unit_ys [spares_median $ys]
  }
  list [spares_median $unit_xs] [spares_median $unit_ys]
}

# Median place of the standard cells in each tile of the core, leaving out
# those within SPARE_SPREAD_CLEAR of a region's centre
proc spares_tile_centres {block columns rows regions} {
  set core [$block getCoreArea]
  set clear [expr {$::env(SPARE_SPREAD_CLEAR) * [$block getDbUnitsPerMicron]}]
  set tile_x [expr {[$core dx] / double($columns)}]
  set tile_y [expr {[$core dy] / double($rows)}]
  set xs [dict create]
  set ys [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set near 0
    foreach centre $regions {
      if {hypot($x - [lindex $centre 0], $y - [lindex $centre 1]) < $clear} {
        set near 1
        break
      }
    }
    if {$near} {
      continue
    }
    set column [expr {min($columns - 1, max(0, int(($x - [$core xMin]) / $tile_x)))}]
    set row    [expr {min($rows - 1, max(0, int(($y - [$core yMin]) / $tile_y)))}]
    dict lappend xs "$row $column" $x
    dict lappend ys "$row $column" $y
  }
  set centres {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      if {![dict exists $xs "$row $column"]} {
        utl::error FLW 75 "spares: tile $column, $row holds no standard cell"
      }
      lappend centres [list [spares_median [dict get $xs "$row $column"]] [spares_median [dict get $ys "$row $column"]]]
    }
  }
  return $centres
}

# ---------------------------------------------------------------------------
# Insertion and planned list
# ---------------------------------------------------------------------------
proc spares_insert {list_file report} {
  global spares_points spares_spans spares_keep_outs spares_count spares_ties
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set spares_count [dict create]
  set spares_ties [dict create]
  set spares_keep_outs [spares_keep_outs $block $report]
  set spares_spans [spares_fixed_spans $block]
  set spares_points [spares_lattice $block]

  set cells {}
  set centres {}
  foreach region $::env(SPARE_REGIONS) {
    set centre [spares_centre $block $::env(SPARE_CENTRE_$region)]
    lappend centres $centre
    lappend cells $region [spares_cluster $block $region [spares_sequence $::env(SPARE_REGION_SET)] $centre \
      $::env(SPARE_HIGH_MASTERS)]
  }

  lassign [split $::env(SPARE_SPREAD_TILES) x] columns rows
  set turn 0
  foreach centre [spares_tile_centres $block $columns $rows $centres] {
    set masters [concat $::env(SPARE_SPREAD_SET) [lindex $::env(SPARE_SPREAD_TURN) [expr {$turn % [llength $::env(SPARE_SPREAD_TURN)]}]]]
    lappend cells spread [spares_cluster $block spread $masters $centre {}]
    incr turn
  }

  # Gates, ties and tie nets are held from repair at once. Flops stay free
  # for the tree builder, which stops on a held flop.
  set held {}
  set flops 0
  set handle [open $list_file w]
  puts $handle [join {name master region x_um y_um orient tie inputs} \t]
  foreach {region insts} $cells {
    foreach inst $insts {
      set master [$inst getMaster]
      lassign [$inst getLocation] x y
      set tie "-"
      set inputs [spares_inputs $master]
      if {[llength $inputs]} {
        set net [[$inst findITerm [lindex $inputs 0]] getNet]
        set tie [[[$net getFirstOutput] getInst] getName]
        lappend held [$net getName]
      }
      if {[$master isSequential]} {
        incr flops
      } else {
        lappend held [$inst getName]
      }
      puts $handle [join [list [$inst getName] [$master getName] $region [format %.3f [expr {$x / double($dbu)}]] \
        [format %.3f [expr {$y / double($dbu)}]] [$inst getOrient] $tie [expr {[llength $inputs] ? [join $inputs ,] : "-"}]] \t]
    }
  }
  close $handle
  set_dont_touch [lsort -unique $held]

  set total 0
  foreach {region insts} $cells {
    incr total [llength $insts]
  }
  set ties [tcl::mathop::+ {*}[dict values $spares_ties]]
  utl::info FLW 76 "spares: [expr {$total - $ties}] cells ($flops flops) and $ties ties placed and fixed, listed in $list_file"
}

# ---------------------------------------------------------------------------
# Constraint check without the spares
# ---------------------------------------------------------------------------
# Drops the pins of spare cells from check_setup's verbose text, and each
# heading whose every pin was a spare's.
proc spares_leave_out {text} {
  set kept {}
  set heading ""
  set items {}
  set dropped 0
  foreach line [concat [split $text \n] [list ""]] {
    if {[string match " *" $line] || [string match "\t*" $line]} {
      if {[string match "$::env(SPARE_PREFIX)*" [string trim $line]]} {
        incr dropped
        lappend items ""
      } else {
        lappend items $line
      }
      continue
    }
    if {$heading ne "" || [llength $items]} {
      set left [lsearch -all -inline -not -exact $items ""]
      if {[llength $left] || ![llength $items]} {
        lappend kept $heading {*}$left
      }
    }
    set heading $line
    set items {}
  }
  utl::info FLW 77 "spares: $dropped pins of spare cells left out of the constraint check"
  string trim [join [lsearch -all -inline -not -exact $kept ""] \n]
}
