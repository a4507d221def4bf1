# ---------------------------------------------------------------------------
# picture.tcl  floorplan picture of the final layout
# ---------------------------------------------------------------------------
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(STAGE_INPUT)

set block [ord::get_db_block]
set die   [$block getDieArea]
proc um {value} { ord::dbu_to_microns $value }

# Highlight groups: 3 is magenta, 7 is blue.
set pass_group  3
set macro_group 7
set trunk_color "#ffa000"
set pass_color  "#e060e0"
set cell_color  "#a0a0a0"

# ---------------------------------------------------------------------------
# What is drawn
# ---------------------------------------------------------------------------
# Cells are drawn as outlines and fill is left out, so that empty rows show.
# Of the wiring only the clock nets on the trunk layers are drawn, which
# hides the supply mesh and every signal route.
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/Clock" visible true
gui::set_display_controls "Shape Types/Routing/*" visible true
gui::set_display_controls "Misc/Labels" visible true

lassign [split $::env(CLOCK_TRUNK_LAYERS) -] lowest highest
set tech [ord::get_db_tech]
set low_level  [[$tech findLayer $lowest] getRoutingLevel]
set high_level [[$tech findLayer $highest] getRoutingLevel]
foreach layer [$tech getLayers] {
  set level [$layer getRoutingLevel]
  if {$level >= $low_level && $level <= $high_level} {
    gui::set_display_controls "Layers/[$layer getName]" visible true
    gui::set_display_controls "Layers/[$layer getName]" color $trunk_color
  }
}

# ---------------------------------------------------------------------------
# Macros with their names
# ---------------------------------------------------------------------------
# The instance name is written one hierarchy level a line, below the short
# name of the floorplan's macro table (W0 to W3, S0 and S1).
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box  [$inst getBBox]
  lappend macros [list [um [$box xMin]] [um [$box xMax]] $name]
  gui::highlight_inst $name $macro_group

  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set lines [split [string map {. ".\n"} $name] \n]
  if {[regexp {^u_(\w)\w*\.u_sram_(\d+)\.} $name -> unit number]} {
    add_label -position [list $x [expr {$y + 6}]] -color white -size 14 [string toupper $unit]$number
  }
  set line_y $y
  foreach line $lines {
    add_label -position [list $x $line_y] -color white -size 10 $line
    set line_y [expr {$line_y - 3}]
  }
}

# ---------------------------------------------------------------------------
# Pass-through stages
# ---------------------------------------------------------------------------
select -type Inst -name u_passthru.* -highlight $pass_group

# ---------------------------------------------------------------------------
# Band below the die: channels and legend
# ---------------------------------------------------------------------------
# A gap between neighbouring macros that is at least half a channel wide is
# a channel, named A, B and on from the west.
set band   14.0
set letter A
set macros [lsort -real -index 0 $macros]
for {set index 1} {$index < [llength $macros]} {incr index} {
  set west_edge [lindex $macros [expr {$index - 1}] 1]
  set east_edge [lindex $macros $index 0]
  if {$east_edge - $west_edge >= $::env(WDATA_CHANNEL) / 2.0} {
    add_label -position [list [expr {($west_edge + $east_edge) / 2}] -3] -color white -size 10 "channel $letter"
    set letter [format %c [expr {[scan $letter %c] + 1}]]
  }
}

set width  [um [$die xMax]]
set height [um [$die yMax]]
set legend [list \
  $cell_color  "placed cells (fill not drawn)" \
  $pass_color  "pass-through stages" \
  $trunk_color "clock trunks on $::env(CLOCK_TRUNK_LAYERS)" \
  white        [format "%s, die %.2f x %.2f um" [$block getName] $width $height]]
set x 2.0
foreach {color text} $legend {
  add_label -position [list $x -9.5] -anchor "left center" -color $color -size 10 $text
  set x [expr {$x + $width / 4}]
}

save_image -width 1200 -area [list 0 -$band $width $height] $::env(PICTURE)
