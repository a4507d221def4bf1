# ---------------------------------------------------------------------------
# clock_skew.tcl  skew and insertion delay of each clock
# ---------------------------------------------------------------------------
source [file join [file dirname [info script]] load.tcl]

# The spread of clock arrivals over a clock's flops may be at most this share
# of its period. An arrival is taken midway between early and late, as the
# port budgets take it.
set skew_share_pct 5.0

proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq ""} {
    return ""
  }
  expr {($early + $late) / 2.0}
}

if {$check_corner eq ""} {
  puts "FAIL CHECK_CORNER must name SS, TT or FF"
  exit 2
}
puts "corner $check_corner, parasitics: $parasitics"
if {!$tree_built} {
  puts "MISS $check_db has no clock tree: a clock port feeds registers or gates directly"
  puts "clock_skew: FAIL"
  exit 1
}

# ---------------------------------------------------------------------------
# Arrivals at the flops and SRAMs
# ---------------------------------------------------------------------------
set misses 0
set figure ""
puts [format "%-9s %6s %9s %9s %9s %8s %8s" clock flops "min ps" "mean ps" "max ps" "skew ps" "bound"]
foreach clock [all_clocks] {
  set name   [get_name $clock]
  set period [get_property $clock period]
  set bound  [expr {$period * $skew_share_pct / 100.0}]

  set flops {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set arrival [arrival $pin]
    if {$arrival ne "" && ![get_property [$pin instance] is_macro]} {
      lappend flops $arrival
    }
  }
  if {![llength $flops]} {
    puts "MISS $name reaches no flop"
    incr misses
    continue
  }

  set low  [tcl::mathfunc::min {*}$flops]
  set high [tcl::mathfunc::max {*}$flops]
  set mean [expr {[tcl::mathop::+ {*}$flops] / double([llength $flops])}]
  set skew [expr {$high - $low}]
  set verdict ok
  if {$skew > $bound} {
    set verdict MISS
    incr misses
  }
  puts [format "%-9s %6d %9.1f %9.1f %9.1f %8.1f %8.1f  %s" $name [llength $flops] $low $mean $high $skew $bound $verdict]

  # The SRAMs hang on the register tree, so their offsets are shown too.
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set pin [get_pins [$inst getName]/clk]
    if {$name ni [lmap each [get_property $pin clocks] { get_name $each }]} {
      continue
    }
    set arrival [arrival $pin]
    if {$arrival ne ""} {
      puts [format "  %-33s %9.1f %+9.1f from the mean" [$inst getName] $arrival [expr {$arrival - $mean}]]
    }
  }
  if {$name eq "clk"} {
    set figure [format "FIGURE clk_skew_%s_ps %.1f" $check_corner $skew]
  }
}

puts $figure
puts "clock_skew $check_corner: [expr {$misses ? "FAIL" : "pass"}]"
exit [expr {$misses ? 1 : 0}]
