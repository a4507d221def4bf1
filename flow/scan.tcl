# ---------------------------------------------------------------------------
# scan.tcl  scan flop swap and chain stitching by location
# ---------------------------------------------------------------------------
# The kit's SDFH has only QN, like the DFFHQN that it replaces, so every
# stage of a chain inverts: a bit shifted in leaves the next flop
# complemented, and a chain of n flops inverts n times.

# Registers that stay off the chains: the reset synchronizers, which have an
# asynchronous clear and no scan twin, and any other flop without a twin.
set scan_excluded {u_rst_sync_*}

proc scan_twin {master_name} {
  if {![regexp {^DFF([HL])QN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> edge size suffix]} {
    return ""
  }
  set twin "SDF${edge}${size}_${suffix}"
  if {[[ord::get_db] findMaster $twin] eq "NULL"} {
    return ""
  }
  return $twin
}

proc scan_is_excluded {inst} {
  foreach pattern $::scan_excluded {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

proc scan_port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 10 "port $name is missing"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

# ---------------------------------------------------------------------------
# Swap plain flops for their scan twins
# ---------------------------------------------------------------------------
proc scan_swap {} {
  set db    [ord::get_db]
  set block [ord::get_db_block]
  set enable [scan_port_net $block scan_en]
  set swapped 0
  set kept {}

  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [$master findMTerm GCLK] ne "NULL"} {
      continue
    }
    set twin [scan_twin [$master getName]]
    if {$twin eq "" || [scan_is_excluded $inst]} {
      lappend kept [$inst getName]
      continue
    }

    # The twin has two more pins, so the instance is made anew under the
    # same name and takes over the nets of the old one.
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
    $inst rename "${name}__plain"
    set scan [odb::dbInst_create $block [$db findMaster $twin] $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $enable
    odb::dbInst_destroy $inst
    incr swapped
  }

  utl::info FLW 11 "scan: $swapped flops swapped to scan twins, [llength $kept] sequential cells kept plain"
  foreach name $kept {
    utl::info FLW 12 "scan: kept plain $name"
  }
  return $swapped
}

# ---------------------------------------------------------------------------
# Domain of a flop: the clock port behind its clock pin
# ---------------------------------------------------------------------------
proc scan_clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    # Clock gates pass their CLK pin; buffers and inverters their one input.
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      set next [$inst findITerm A]
    }
    if {$next eq "NULL"} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

# The flop that drives a net through buffers and inverters, or "".
proc scan_driving_flop {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock]} {
      return ""
    }
    if {[[$inst getMaster] isSequential]} {
      return $inst
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [llength [$inst getITerms]] > 4} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# ---------------------------------------------------------------------------
# Stitch chains by location
# ---------------------------------------------------------------------------
# Each domain's flops are cut into strips of equal count from west to east.
# A chain climbs the west half of its strip and comes back down the east
# half, so that it starts and ends near its pins on the south edge.
proc scan_order {flops} {
  set by_x [lsort -real -index 1 $flops]
  set half [expr {[llength $by_x] / 2}]
  set up   [lsort -real -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set down [lsort -real -decreasing -index 2 [lrange $by_x $half end]]
  return [lmap entry [concat $up $down] { lindex $entry 0 }]
}

proc scan_stitch {} {
  set block [ord::get_db_block]
  set chains_of [dict create \
    clk      [list 0 $::env(SCAN_CORE_CHAINS)] \
    phy_clk  [list $::env(SCAN_CORE_CHAINS) $::env(SCAN_PHY_CHAINS)] \
    ring_clk [list [expr {$::env(SCAN_CORE_CHAINS) + $::env(SCAN_PHY_CHAINS)}] $::env(SCAN_RING_CHAINS)]]

  # Flops by domain, with their places
  set domain_of [dict create]
  set flops [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]] || [scan_is_excluded $inst]} {
      continue
    }
    set port [scan_clock_port [$inst findITerm CLK]]
    if {![dict exists $chains_of $port]} {
      utl::error FLW 13 "scan: [$inst getName] is clocked from '$port', which has no chains"
    }
    dict set domain_of [$inst getName] $port
    lassign [$inst getLocation] x y
    dict lappend flops $port [list $inst $x $y]
  }

  # First stages of synchronizers: their data come straight from a flop of
  # another domain.
  set first_stages [dict create]
  dict for {port entries} $flops {
    foreach entry $entries {
      set inst [lindex $entry 0]
      set source [scan_driving_flop [[$inst findITerm D] getNet]]
      if {$source eq ""} {
        continue
      }
      set source_port [scan_clock_port [$source findITerm CLK]]
      if {$source_port ne "" && $source_port ne $port} {
        dict set first_stages [$inst getName] 1
      }
    }
  }

  dict for {port range} $chains_of {
    lassign $range first count
    if {![dict exists $flops $port]} {
      utl::error FLW 14 "scan: no flops on $port for chains $first to [expr {$first + $count - 1}]"
    }
    set entries [lsort -real -index 1 [dict get $flops $port]]
    set total [llength $entries]
    for {set k 0} {$k < $count} {incr k} {
      set from [expr {$k * $total / $count}]
      set to   [expr {($k + 1) * $total / $count - 1}]
      set chain [scan_order [lrange $entries $from $to]]

      # A chain must not end on a synchronizer's first stage, whose output
      # would then also reach the scan output.
      for {set last [expr {[llength $chain] - 1}]} {$last >= 0} {incr last -1} {
        if {![dict exists $first_stages [[lindex $chain $last] getName]]} {
          break
        }
      }
      if {$last < 0} {
        utl::error FLW 15 "scan: chain [expr {$first + $k}] holds only synchronizer first stages"
      }
      set chain [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]

      set index [expr {$first + $k}]
      set net [scan_port_net $block "scan_in\[$index\]"]
      foreach inst $chain {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $net
        set qn [$inst findITerm QN]
        set net [$qn getNet]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $block "[$inst getName]_qn"]
          $qn connect $net
        }
      }
      scan_attach_output $block "scan_out\[$index\]" $net
      utl::info FLW 16 "scan: chain $index on $port, [llength $chain] flops"
    }
  }
}

# Moves a scan output off its tie-off and onto the chain's last net, and
# removes the tie-off cells that nothing reads any more.
proc scan_attach_output {block name net} {
  set bterm [$block findBTerm $name]
  set old [$bterm getNet]
  $bterm disconnect
  $bterm connect $net
  while {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    set loads 0
    set driver ""
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq ""} {
      break
    }
    set next "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set next [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old
    set old $next
  }
}

# ---------------------------------------------------------------------------
# Buffer tree of the scan enable
# ---------------------------------------------------------------------------
# The sinks are cut in halves across their longer side until each group has
# at most SCAN_ENABLE_FANOUT of them; a buffer at a group's centre drives it,
# and the buffers are grouped the same way, level by level, up to the port.
proc scan_groups {sinks limit} {
  if {[llength $sinks] <= $limit} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set high [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide >= $high ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat \
    [scan_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [scan_groups [lrange $sorted $half end] $limit]]
}

proc scan_enable_tree {} {
  set db    [ord::get_db]
  set block [ord::get_db_block]
  set root  [scan_port_net $block scan_en]
  set buffer [$db findMaster $::env(SCAN_ENABLE_BUFFER)]
  set limit $::env(SCAN_ENABLE_FANOUT)

  set sinks {}
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }

  set level 0
  while {[llength $sinks] > $limit} {
    set drivers {}
    set index 0
    foreach group [scan_groups $sinks $limit] {
      set name "scan_en_tree_${level}_$index"
      set net  [odb::dbNet_create $block $name]
      set inst [odb::dbInst_create $block $buffer $name]
      set x [expr {round([tcl::mathop::+ {*}[lmap sink $group { lindex $sink 1 }]] / double([llength $group]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap sink $group { lindex $sink 2 }]] / double([llength $group]))}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
      }
      [$inst findITerm Y] connect $net
      [$inst findITerm A] connect $root
      lappend drivers [list [$inst findITerm A] $x $y]
      incr index
    }
    utl::info FLW 17 "scan: enable tree level $level, $index buffers"
    set sinks $drivers
    incr level
  }
}
