# ---------------------------------------------------------------------------
# scan.tcl  scan flop swap, chain stitching and reordering
# ---------------------------------------------------------------------------
# The kit's SDFH has only QN, like the DFFHQN that it replaces, so every
# stage of a chain inverts: a bit shifted in leaves the next flop
# complemented, and a chain of n flops inverts n times.

# Registers that stay off the chains: the reset synchronizers, which have an
# asynchronous clear and no scan twin, and any other flop without a twin.
set scan_excluded {u_rst_sync_*}

# Spare flops are left out too. Their clock pin is tied until a change uses
# them, so the domain search would stop on them (FLW 13), and a change that
# uses one splices it into its chain on metal.
lappend scan_excluded "$::env(SPARE_PREFIX)*"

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
# Domains, chains and synchronizer first stages
# ---------------------------------------------------------------------------
proc scan_chain_ranges {} {
  dict create \
    clk      [list 0 $::env(SCAN_CORE_CHAINS)] \
    phy_clk  [list $::env(SCAN_CORE_CHAINS) $::env(SCAN_PHY_CHAINS)] \
    ring_clk [list [expr {$::env(SCAN_CORE_CHAINS) + $::env(SCAN_PHY_CHAINS)}] $::env(SCAN_RING_CHAINS)]
}

# Scan flops by clock port, each as {inst x y}
proc scan_domain_flops {block chains_of} {
  set flops [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]] || [scan_is_excluded $inst]} {
      continue
    }
    set port [scan_clock_port [$inst findITerm CLK]]
    if {![dict exists $chains_of $port]} {
      utl::error FLW 13 "scan: [$inst getName] is clocked from '$port', which has no chains"
    }
    lassign [$inst getLocation] x y
    dict lappend flops $port [list $inst $x $y]
  }
  dict for {port range} $chains_of {
    lassign $range first count
    if {![dict exists $flops $port]} {
      utl::error FLW 14 "scan: no flops on $port for chains $first to [expr {$first + $count - 1}]"
    }
  }
  return $flops
}

# Flops that reach a net through gates alone, searched backwards through at
# most 64 gates. A larger cone is no synchronizer's input, and gives none.
proc scan_source_flops {net} {
  set sources {}
  set seen [dict create]
  set nets [list $net]
  set gates 0
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach candidate [$net getITerms] {
      if {![$candidate isOutputSignal]} {
        continue
      }
      set inst [$candidate getInst]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      if {[[$inst getMaster] isSequential]} {
        lappend sources $inst
        continue
      }
      if {[incr gates] > 64} {
        return {}
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend nets [$input getNet]
        }
      }
    }
  }
  return $sources
}

# First stages of synchronizers: their data come from a flop of another
# domain, straight or through a few gates, such as the scan bypass of a reset
# synchronizer in front of the ring's copy of the core reset.
proc scan_first_stages {flops} {
  set first_stages [dict create]
  dict for {port entries} $flops {
    foreach entry $entries {
      set inst [lindex $entry 0]
      foreach source [scan_source_flops [[$inst findITerm D] getNet]] {
        set source_port [scan_clock_port [$source findITerm CLK]]
        if {$source_port ne "" && $source_port ne $port} {
          dict set first_stages [$inst getName] 1
          break
        }
      }
    }
  }
  return $first_stages
}

# A chain must not end on a synchronizer's first stage, whose output would
# then also reach the scan output, so the last other flop moves to the end.
proc scan_move_last {chain first_stages index} {
  for {set last [expr {[llength $chain] - 1}]} {$last >= 0} {incr last -1} {
    if {![dict exists $first_stages [[lindex $chain $last] getName]]} {
      break
    }
  }
  if {$last < 0} {
    utl::error FLW 15 "scan: chain $index holds only synchronizer first stages"
  }
  return [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]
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
  set chains_of [scan_chain_ranges]
  set flops [scan_domain_flops $block $chains_of]
  set first_stages [scan_first_stages $flops]

  dict for {port range} $chains_of {
    lassign $range first count
    set entries [lsort -real -index 1 [dict get $flops $port]]
    set total [llength $entries]
    for {set k 0} {$k < $count} {incr k} {
      set index [expr {$first + $k}]
      set from [expr {$k * $total / $count}]
      set to   [expr {($k + 1) * $total / $count - 1}]
      set chain [scan_move_last [scan_order [lrange $entries $from $to]] $first_stages $index]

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
# Reorder the chains along the clock trees
# ---------------------------------------------------------------------------
# Once the trees stand, every ps of clock path that the two flops of a shift
# path do not share costs about 0.2 ps of hold under the aging derates. The
# chains are therefore stitched anew: the flops of one leaf net follow each
# other, then the leaves under the same clock gate, and the gates of a
# domain (or its ungated leaves) are walked strip by strip as in scan_stitch.
proc scan_is_repeater {inst} {
  regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]
}

# The nearest clock gate above a clock net, or "" for an ungated leaf
proc scan_clock_gate {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[$inst findITerm GCLK] ne "NULL"} {
      return [$inst getName]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc scan_centre {entries} {
  set x 0.0
  set y 0.0
  foreach entry $entries {
    set x [expr {$x + [lindex $entry 1]}]
    set y [expr {$y + [lindex $entry 2]}]
  }
  list [expr {$x / [llength $entries]}] [expr {$y / [llength $entries]}]
}

# Path over {item x y} entries from the point in point_var, which is left on
# the last entry. Nearest neighbour gives the first path and 2-opt shortens
# it, with the start fixed and the end free. Centres are averages, so a move
# must gain at least half a database unit: rounding alone can otherwise make
# a move and its reverse both look shorter, and the passes never end.
proc scan_walk {entries point_var} {
  upvar $point_var point
  lassign $point x y
  set items {}
  set xs [list $x]
  set ys [list $y]
  while {[llength $entries]} {
    set best 0
    set best_distance Inf
    set position 0
    foreach entry $entries {
      set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
      if {$distance < $best_distance} {
        set best $position
        set best_distance $distance
      }
      incr position
    }
    lassign [lindex $entries $best] item x y
    lappend items $item
    lappend xs $x
    lappend ys $y
    set entries [lreplace $entries $best $best]
  }

  set last [expr {[llength $xs] - 1}]
  set improved 1
  while {$improved} {
    set improved 0
    for {set i 1} {$i < $last} {incr i} {
      set ax [lindex $xs [expr {$i - 1}]]
      set ay [lindex $ys [expr {$i - 1}]]
      set bx [lindex $xs $i]
      set by [lindex $ys $i]
      set ab [expr {abs($bx - $ax) + abs($by - $ay)}]
      for {set j [expr {$i + 1}]} {$j <= $last} {incr j} {
        set cx [lindex $xs $j]
        set cy [lindex $ys $j]
        set gain [expr {$ab - abs($cx - $ax) - abs($cy - $ay)}]
        if {$j < $last} {
          set dx [lindex $xs [expr {$j + 1}]]
          set dy [lindex $ys [expr {$j + 1}]]
          set gain [expr {$gain + abs($dx - $cx) + abs($dy - $cy) - abs($dx - $bx) - abs($dy - $by)}]
        }
        if {$gain > 0.5} {
          set xs [lreplace $xs $i $j {*}[lreverse [lrange $xs $i $j]]]
          set ys [lreplace $ys $i $j {*}[lreverse [lrange $ys $i $j]]]
          set items [lreplace $items [expr {$i - 1}] [expr {$j - 1}] {*}[lreverse [lrange $items [expr {$i - 1}] [expr {$j - 1}]]]]
          set bx [lindex $xs $i]
          set by [lindex $ys $i]
          set ab [expr {abs($bx - $ax) + abs($by - $ay)}]
          set improved 1
        }
      }
    }
  }
  set point [list [lindex $xs end] [lindex $ys end]]
  return $items
}

# A flop is entered at SI and left at QN, so a link and its way back
# differ. The path that scan_walk found over the flops' places is taken up
# again over {item in_x in_y out_x out_y} entries, from the point in
# point_var, and 2-opt shortens it further with each reversed stretch
# costed link by link. The point is left on the exit of the last entry.
proc scan_polish {entries point_var} {
  upvar $point_var point
  set path [linsert $entries 0 [list "" {*}$point {*}$point]]
  set last [expr {[llength $path] - 1}]
  set improved 1
  while {$improved} {
    set improved 0

    # Running sums of the links, forward and reversed
    set forward {0}
    set backward {0}
    for {set k 0} {$k < $last} {incr k} {
      lassign [lindex $path $k] - ax ay bx by
      lassign [lindex $path [expr {$k + 1}]] - cx cy dx dy
      lappend forward  [expr {[lindex $forward end] + abs($cx - $bx) + abs($cy - $by)}]
      lappend backward [expr {[lindex $backward end] + abs($ax - $dx) + abs($ay - $dy)}]
    }

    for {set i 1} {$i < $last && !$improved} {incr i} {
      lassign [lindex $path [expr {$i - 1}]] - - - px py
      lassign [lindex $path $i] - - - ox oy
      for {set j [expr {$i + 1}]} {$j <= $last} {incr j} {
        lassign [lindex $path $j] - jx jy qx qy
        set old [expr {[lindex $forward $j] - [lindex $forward [expr {$i - 1}]]}]
        set new [expr {abs($jx - $px) + abs($jy - $py) + [lindex $backward $j] - [lindex $backward $i]}]
        if {$j < $last} {
          lassign [lindex $path [expr {$j + 1}]] - nx ny
          set old [expr {$old + abs($nx - $qx) + abs($ny - $qy)}]
          set new [expr {$new + abs($nx - $ox) + abs($ny - $oy)}]
        }
        if {$new < $old} {
          set path [lreplace $path $i $j {*}[lreverse [lrange $path $i $j]]]
          set improved 1
          break
        }
      }
    }
  }
  set point [lrange [lindex $path end] 3 4]
  lmap entry [lrange $path 1 end] { lindex $entry 0 }
}

proc scan_pin_xy {object} {
  if {[string match *dbBTerm* $object]} {
    lassign [$object getFirstPinLocation] found x y
  } else {
    lassign [$object getAvgXY] found x y
  }
  list $x $y
}

proc scan_distance {from to} {
  lassign [scan_pin_xy $from] x0 y0
  lassign [scan_pin_xy $to] x1 y1
  expr {abs($x1 - $x0) + abs($y1 - $y0)}
}

# Wire of a chain from pin to pin, from the scan input over every QN to the
# next SI to the scan output
proc scan_chain_wire {block index chain} {
  set wire [scan_distance [$block findBTerm "scan_in\[$index\]"] [[lindex $chain 0] findITerm SI]]
  foreach from [lrange $chain 0 end-1] to [lrange $chain 1 end] {
    set wire [expr {$wire + [scan_distance [$from findITerm QN] [$to findITerm SI]]}]
  }
  expr {$wire + [scan_distance [[lindex $chain end] findITerm QN] [$block findBTerm "scan_out\[$index\]"]]}
}

# The flops of a chain as they stand, traced back from its scan output
proc scan_trace {block index} {
  set chain {}
  set seen [dict create]
  set flop [scan_driving_flop [[$block findBTerm "scan_out\[$index\]"] getNet]]
  while {$flop ne "" && ![dict exists $seen [$flop getName]]} {
    dict set seen [$flop getName] 1
    lappend chain $flop
    set flop [scan_driving_flop [[$flop findITerm SI] getNet]]
  }
  lreverse $chain
}

# ---------------------------------------------------------------------------
# Link nets behind a flop
# ---------------------------------------------------------------------------
# By the time the chains are reordered, placement's repair has buffered
# many QN nets. A scan input hung on the QN net itself loads the functional
# paths with its pin and its whole wire, so each link takes the nearest of
# the nets that carry the QN value with the same polarity: the QN net and
# the outputs of buffers and of inverter pairs behind it. Branches that feed
# only scan inputs or a scan output are passed over, because they are
# removed once the chains stand.
proc scan_is_scan_load {iterm} {
  expr {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* [[[$iterm getInst] getMaster] getName]]}
}

# Nets behind a flop's QN net as a flat list of net and pins, where the
# pins are the driver and the functional loads that a link can run to
proc scan_tree {root} {
  set nets     [list $root]
  set polarity [list 0]
  set own      [list {}]
  set branches [list {}]
  set live     [list 0]
  set seen [dict create $root 1]

  for {set k 0} {$k < [llength $nets]} {incr k} {
    set net [lindex $nets $k]
    set pins {}
    set children {}
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      lappend pins $driver
    }
    foreach bterm [$net getBTerms] {
      if {![string match scan_out* [$bterm getName]]} {
        lappend pins $bterm
        lset live $k 1
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [scan_is_scan_load $iterm]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set output "NULL"
      if {[regexp {^(BUF|INV)x} $master] && ![$inst isDoNotTouch]} {
        set output [[$inst findITerm Y] getNet]
      }
      if {$output eq "NULL" || [dict exists $seen $output] || [$output isDoNotTouch] || [$output getSigType] ne "SIGNAL"} {
        lappend pins $iterm
        lset live $k 1
        continue
      }
      dict set seen $output 1
      lappend children $iterm [llength $nets]
      lappend nets $output
      lappend polarity [expr {[string match INV* $master] ? 1 - [lindex $polarity $k] : [lindex $polarity $k]}]
      lappend own {}
      lappend branches {}
      lappend live 0
    }
    lset own $k $pins
    lset branches $k $children
  }

  # A branch is live when some load behind it is functional.
  for {set k [expr {[llength $nets] - 1}]} {$k >= 0} {incr k -1} {
    set pins [lindex $own $k]
    foreach {iterm child} [lindex $branches $k] {
      if {[lindex $live $child]} {
        lappend pins $iterm
        lset live $k 1
      }
    }
    lset own $k $pins
  }

  set found {}
  foreach net $nets sign $polarity pins $own alive $live {
    if {$sign == 0 && ($alive || $net eq $root)} {
      lappend found $net $pins
    }
  }
  return $found
}

# The net behind root nearest to a pin, its distance in DBU and the place
# of its nearest pin
proc scan_link {root pin} {
  lassign [scan_pin_xy $pin] x y
  set best [list $root Inf $x $y]
  foreach {net pins} [scan_tree $root] {
    foreach object $pins {
      lassign [scan_pin_xy $object] px py
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$distance < [lindex $best 1]} {
        set best [list $net $distance $px $py]
      }
    }
  }
  return $best
}

# Repair at SS buffers a flop output once its slew passes about 47 ps,
# mostly with a pair of inverters. A link that takes its net past that slew
# gets a buffer of its own instead, beside the net's nearest pin, and the
# scan wire goes on the buffer's output. Links under a micron are left as
# they are, because the buffer's input loads the net as much as SI does.
set scan_link_slew   47.0
set scan_link_wire   1.0
set scan_link_buffer BUFx2_ASAP7_75t_R
set scan_link_buffers 0

proc scan_is_link_buffer {inst} {
  string match scan_link_buf_* [$inst getName]
}

# Gives a link buffer to each link, as {pin net distance x y}, that takes
# its net past scan_link_slew. Returns their count.
proc scan_buffer_links {block links} {
  set master [[ord::get_db] findMaster $::scan_link_buffer]
  set reach [expr {$::scan_link_wire * [$block getDbUnitsPerMicron]}]
  estimate_parasitics -placement
  set count 0
  foreach link $links {
    lassign $link pin net distance x y
    set driver [$net getFirstOutput]
    if {$distance <= $reach || $driver eq "NULL" || [string match *dbBTerm* $pin]} {
      continue
    }
    set driver_pin [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    if {[get_property $driver_pin slew_max] <= $::scan_link_slew} {
      continue
    }
    set index [incr ::scan_link_buffers]
    set inst [odb::dbInst_create $block $master scan_link_buf_$index]
    set output [odb::dbNet_create $block scan_link_$index]
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $output
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    $pin disconnect
    $pin connect $output
    incr count
  }
  return $count
}

# Wire that a scan pin adds to its functional net: the distance to the
# nearest pin of the net other than itself and other scan inputs, taken
# from the link buffer's input where the pin has one
proc scan_added_wire {pin} {
  set net [$pin getNet]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [scan_is_link_buffer [$driver getInst]]} {
    set pin [[$driver getInst] findITerm A]
    set net [$pin getNet]
  }
  lassign [scan_pin_xy $pin] x y
  set best Inf
  foreach object [concat [$net getITerms] [$net getBTerms]] {
    if {$object eq $pin || [string match *dbITerm* $object] && [scan_is_scan_load $object]} {
      continue
    }
    lassign [scan_pin_xy $object] px py
    set best [expr {min($best, abs($px - $x) + abs($py - $y))}]
  }
  expr {$best == Inf ? 0 : $best}
}

proc scan_output_net {block inst} {
  set qn [$inst findITerm QN]
  if {[$qn getNet] eq "NULL"} {
    $qn connect [odb::dbNet_create $block "[$inst getName]_qn"]
  }
  $qn getNet
}

# Figures of a chain: links that share a leaf net, share only a clock gate
# or share neither, its wire in um from pin to pin, the links that hang on
# a net behind the previous QN net and those on a link buffer, and the wire
# in um that its scan pins add to functional nets
proc scan_figures {block index chain leaf_of gate_of} {
  set leaf 0
  set gate 0
  set other 0
  set tree 0
  set buffered 0
  set added [scan_added_wire [scan_exit_pin $block $index]]
  set previous ""
  foreach inst $chain {
    set si [$inst findITerm SI]
    if {$previous ne ""} {
      set added [expr {$added + [scan_added_wire $si]}]
      set a [$previous getName]
      set b [$inst getName]
      if {[dict get $leaf_of $a] eq [dict get $leaf_of $b]} {
        incr leaf
      } elseif {[dict get $gate_of $a] ne "" && [dict get $gate_of $a] eq [dict get $gate_of $b]} {
        incr gate
      } else {
        incr other
      }
      set driver [[$si getNet] getFirstOutput]
      if {$driver ne "NULL" && [scan_is_link_buffer [$driver getInst]]} {
        incr buffered
      } elseif {[$si getNet] ne [[$previous findITerm QN] getNet]} {
        incr tree
      }
    }
    set previous $inst
  }
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  list $leaf $gate $other [expr {[scan_chain_wire $block $index $chain] / $dbu}] $tree $buffered [expr {$added / $dbu}]
}

# Removes the repeaters and tie cells that drive a net nothing reads any
# more, back to the first net that still has a load. Returns their count.
proc scan_prune {net} {
  set removed 0
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        return $removed
      }
    }
    if {$driver eq ""} {
      odb::dbNet_destroy $net
      return $removed
    }
    if {[$driver isDoNotTouch] || ![scan_is_repeater $driver] && ![string match TIE* [[$driver getMaster] getName]]} {
      return $removed
    }
    set input [$driver findITerm A]
    set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    set net $next
  }
  return $removed
}

# The net behind the scan input's port buffer, where the first SI goes.
# Repair may have put an inverter on the port, so the walk goes on along
# single repeaters until the value is no longer inverted.
proc scan_entry_net {block index} {
  set net [scan_port_net $block "scan_in\[$index\]"]
  set inverted 0
  for {set depth 0} {$depth < 16} {incr depth} {
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] != 1 || ![scan_is_repeater [[lindex $loads 0] getInst]]} {
      break
    }
    set buffer [[lindex $loads 0] getInst]
    set output [$buffer findITerm Y]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$buffer getName]_scan"]
    }
    set net [$output getNet]
    set inverted [expr {$inverted ^ [string match *INV* [[$buffer getMaster] getName]]}]
    if {!$inverted} {
      return $net
    }
  }
  if {$inverted} {
    utl::error FLW 29 "scan: no net behind scan_in\[$index\] carries its value uninverted"
  }
  return $net
}

# The input of the scan output's port buffer, or the port where it has none
proc scan_exit_pin {block index} {
  set bterm [$block findBTerm "scan_out\[$index\]"]
  set port_net [$bterm getNet]
  if {$port_net ne "NULL"} {
    set driver [$port_net getFirstOutput]
    if {$driver ne "NULL" && [llength [$port_net getITerms]] == 1 && [scan_is_repeater [$driver getInst]]} {
      return [[$driver getInst] findITerm A]
    }
  }
  return $bterm
}

# Puts the chain's last net on the exit pin. Returns the net left behind.
proc scan_attach_exit {block index net} {
  set pin [scan_exit_pin $block $index]
  if {[string match *dbBTerm* $pin]} {
    scan_attach_output $block [$pin getName] $net
    return "NULL"
  }
  set old [$pin getNet]
  if {$old ne $net} {
    $pin disconnect
    $pin connect $net
  }
  return $old
}

proc scan_reorder {} {
  set block [ord::get_db_block]
  set chains_of [scan_chain_ranges]
  set flops [scan_domain_flops $block $chains_of]
  set first_stages [scan_first_stages $flops]

  # Leaf net and clock gate of each flop
  set leaf_of [dict create]
  set gate_of [dict create]
  set gate_of_leaf [dict create]
  dict for {port entries} $flops {
    foreach entry $entries {
      set inst [lindex $entry 0]
      set net [[$inst findITerm CLK] getNet]
      set leaf [$net getName]
      if {![dict exists $gate_of_leaf $leaf]} {
        dict set gate_of_leaf $leaf [scan_clock_gate $net]
      }
      dict set leaf_of [$inst getName] $leaf
      dict set gate_of [$inst getName] [dict get $gate_of_leaf $leaf]
    }
  }

  # Chains as placement left them
  set before [dict create]
  dict for {port range} $chains_of {
    lassign $range first count
    set sums {0 0 0 0.0 0 0 0.0}
    for {set index $first} {$index < $first + $count} {incr index} {
      set chain [scan_trace $block $index]
      if {![llength $chain]} {
        utl::warn FLW 18 "scan: chain $index cannot be traced back from scan_out\[$index\] and is left out of the placed figures"
        continue
      }
      set sums [lmap sum $sums figure [scan_figures $block $index $chain $leaf_of $gate_of] { expr {$sum + $figure} }]
    }
    dict set before $port $sums
  }

  set dead {}
  set links {}
  set stitched [dict create]
  dict for {port range} $chains_of {
    lassign $range first count
    set entries [dict get $flops $port]
    set total [llength $entries]

    # Groups of the flops under one clock gate or on one ungated leaf
    set members [dict create]
    foreach entry $entries {
      set name [[lindex $entry 0] getName]
      set key [dict get $gate_of $name]
      if {$key eq ""} {
        set key [dict get $leaf_of $name]
      }
      dict lappend members $key $entry
    }

    # Groups into strips of equal count from west to east, by their centres
    set groups {}
    dict for {key list} $members {
      lappend groups [list $key {*}[scan_centre $list] [llength $list]]
    }
    set strips [lrepeat $count {}]
    set done 0
    foreach group [lsort -real -index 1 $groups] {
      set size [lindex $group 3]
      set strip [expr {min($count - 1, int(($done + $size / 2.0) * $count / $total))}]
      lset strips $strip [linsert [lindex $strips $strip] end $group]
      incr done $size
    }

    # Groups up and down each strip, then leaves and flops nearest first
    set order {}
    set point [scan_pin_xy [$block findBTerm "scan_in\[$first\]"]]
    foreach strip $strips {
      foreach key [scan_order $strip] {
        set clusters [dict create]
        foreach entry [dict get $members $key] {
          dict lappend clusters [dict get $leaf_of [[lindex $entry 0] getName]] $entry
        }
        set centres {}
        dict for {leaf list} $clusters {
          lappend centres [list $leaf {*}[scan_centre $list]]
        }
        set tail $point
        foreach leaf [scan_walk $centres point] {
          set point $tail
          set pins [lmap inst [scan_walk [dict get $clusters $leaf] point] {
            list $inst {*}[scan_pin_xy [$inst findITerm SI]] {*}[scan_pin_xy [$inst findITerm QN]]
          }]
          lappend order {*}[scan_polish $pins tail]
        }
        set point $tail
      }
    }

    # Cut into chains of equal length and stitch
    for {set k 0} {$k < $count} {incr k} {
      set index [expr {$first + $k}]
      set from [expr {$k * $total / $count}]
      set to   [expr {($k + 1) * $total / $count - 1}]
      set chain [lrange $order $from $to]

      # Direction with the shorter wire
      if {[scan_chain_wire $block $index [lreverse $chain]] < [scan_chain_wire $block $index $chain]} {
        set chain [lreverse $chain]
      }
      set chain [scan_move_last $chain $first_stages $index]

      set net [scan_entry_net $block $index]
      set previous ""
      foreach inst $chain {
        set si [$inst findITerm SI]
        if {$previous ne ""} {
          lassign [scan_link [scan_output_net $block $previous] $si] net distance x y
          lappend links [list $si $net $distance $x $y]
        }
        set old [$si getNet]
        if {$old ne $net} {
          if {$old ne "NULL"} {
            lappend dead [$old getName]
          }
          $si disconnect
          $si connect $net
        }
        set previous $inst
      }
      set exit_pin [scan_exit_pin $block $index]
      lassign [scan_link [scan_output_net $block $previous] $exit_pin] net distance x y
      lappend links [list $exit_pin $net $distance $x $y]
      set old [scan_attach_exit $block $index $net]
      if {$old ne "NULL" && $old ne $net} {
        lappend dead [$old getName]
      }
      dict set stitched $index [list $port $chain]
    }
  }

  # Old scan paths that nothing reads any more
  set removed 0
  foreach name [lsort -unique $dead] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      incr removed [scan_prune $net]
    }
  }

  set buffers [scan_buffer_links $block $links]

  # Figures of the new chains
  set after [dict create]
  dict for {index entry} $stitched {
    lassign $entry port chain
    set figures [scan_figures $block $index $chain $leaf_of $gate_of]
    lassign $figures leaf gate other wire tree buffered added
    set line "scan: chain %2d on %-8s %4d flops, links %4d leaf %3d gate %3d other,"
    append line " %4d on tree %3d buffered, %7.1f um, %6.1f um added"
    utl::info FLW 19 [format $line $index $port [llength $chain] $leaf $gate $other $tree $buffered $wire $added]
    if {[dict exists $after $port]} {
      set figures [lmap sum [dict get $after $port] figure $figures { expr {$sum + $figure} }]
    }
    dict set after $port $figures
  }

  utl::info FLW 28 "scan: chains reordered along the clock trees, $removed repeaters of the old scan paths removed, $buffers link buffers added"
  utl::info FLW 28 [format "scan: %-8s %-9s %6s %6s %6s %10s %8s %9s %10s" \
    domain stitched leaf gate other "wire (um)" "on tree" buffered "added (um)"]
  set totals [dict create]
  dict for {port range} $chains_of {
    foreach label {"by place" "by clock"} figures [list [dict get $before $port] [dict get $after $port]] {
      if {[dict exists $totals $label]} {
        dict set totals $label [lmap sum [dict get $totals $label] figure $figures { expr {$sum + $figure} }]
      } else {
        dict set totals $label $figures
      }
      utl::info FLW 28 [format "scan: %-8s %-9s %6d %6d %6d %10.1f %8d %9d %10.1f" $port $label {*}$figures]
    }
  }
  dict for {label figures} $totals {
    utl::info FLW 28 [format "scan: %-8s %-9s %6d %6d %6d %10.1f %8d %9d %10.1f" all $label {*}$figures]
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
  set leaf_buffer [$db findMaster $::env(SCAN_ENABLE_BUFFER)]
  set upper_buffer [$db findMaster $::env(SCAN_ENABLE_UPPER_BUFFER)]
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
      set inst [odb::dbInst_create $block [expr {$level ? $upper_buffer : $leaf_buffer}] $name]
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

# Nets and buffers of the scan-enable tree, from the port down to the scan
# flops, with the buffers that repair added to it
proc scan_enable_tree_objects {} {
  set block [ord::get_db_block]
  set nets {}
  set insts {}
  set todo [list [scan_port_net $block scan_en]]
  while {[llength $todo]} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    lappend nets [$net getName]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![scan_is_repeater $inst]} {
        continue
      }
      lappend insts [$inst getName]
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend todo [$out getNet]
        }
      }
    }
  }
  list $nets $insts
}
