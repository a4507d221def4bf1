# ---------------------------------------------------------------------------
# eco_picture.tcl  floorplan picture with listed cells marked
# ---------------------------------------------------------------------------
# The view is picture.tcl's own. It saves the picture once without the
# marks, and the save below overwrites that file. A failure must raise an
# error, since exit in the GUI leaves the status at 0.
source $::env(FLOW_DIR)/picture.tcl

# Highlight group 0 is green, which no other item of the view uses.
set mark_group    0
set mark_color    "#00ff00"
set mark_label    $::env(MARK_LABEL)
set picture_width 1200

# ---------------------------------------------------------------------------
# Cells from the list
# ---------------------------------------------------------------------------
# A line holds a cell's name and optionally its group, such as the region of
# a spare. Each group is framed apart.
set groups [dict create]
set handle [open $::env(MARKED_CELLS)]
foreach line [split [read $handle] \n] {
  set fields [regexp -all -inline {\S+} $line]
  if {[llength $fields]} {
    dict lappend groups [expr {[llength $fields] > 1 ? [lindex $fields 1] : $mark_label}] [lindex $fields 0]
  }
}
close $handle
if {[dict size $groups] == 0} {
  error "eco_picture: $::env(MARKED_CELLS) names no cell"
}

set boxes [dict create]
dict for {group names} $groups {
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco_picture: $name is not placed in $::env(STAGE_INPUT)"
    }
    gui::highlight_inst $name $mark_group
    set box [$inst getBBox]
    dict lappend boxes $group [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}

# ---------------------------------------------------------------------------
# Frames around the groups, with their labels and a legend line
# ---------------------------------------------------------------------------
# A frame is its group's bounding box with a margin, and at least 12 um on a
# side so that a tight group still shows. A group spread over more than half
# the die in either direction gets no frame, only the boxes of its cells.
set frame_min 12.0
set margin    2.0

# Label size in um at the picture's scale. A label of size 14 takes up to 13
# pixels a character (capitals) and 17 pixels a line.
set scale       [expr {double($picture_width) / $width}]
set char_width  [expr {13.0 / $scale}]
set line_height [expr {17.0 / $scale}]

set frames {}
set labels {}
set cells 0
dict for {group list} $boxes {
  incr cells [llength $list]
  set x_min [tcl::mathfunc::min {*}[lmap box $list {lindex $box 0}]]
  set y_min [tcl::mathfunc::min {*}[lmap box $list {lindex $box 1}]]
  set x_max [tcl::mathfunc::max {*}[lmap box $list {lindex $box 2}]]
  set y_max [tcl::mathfunc::max {*}[lmap box $list {lindex $box 3}]]
  if {$x_max - $x_min > $width / 2 || $y_max - $y_min > $height / 2} {
    continue
  }
  set frame_x [expr {max($x_max - $x_min + 2 * $margin, $frame_min) / 2}]
  set frame_y [expr {max($y_max - $y_min + 2 * $margin, $frame_min) / 2}]
  set center_x [expr {($x_min + $x_max) / 2}]
  set center_y [expr {($y_min + $y_max) / 2}]
  set frame [list [expr {$center_x - $frame_x}] [expr {$center_y - $frame_y}] \
                  [expr {$center_x + $frame_x}] [expr {$center_y + $frame_y}]]
  lappend frames $frame

  # The label goes above the frame, or else below, right or left of it,
  # wherever it stays on the die and clear of the labels drawn before.
  lassign $frame fx0 fy0 fx1 fy1
  set label_x [expr {$char_width * [string length $group]}]
  set label_y $line_height
  set places [list \
    [list $center_x [expr {$fy1 + 1.5}] "bottom center" [expr {$center_x - $label_x / 2}] [expr {$fy1 + 1.5}]] \
    [list $center_x [expr {$fy0 - 1.5}] "top center" [expr {$center_x - $label_x / 2}] [expr {$fy0 - 1.5 - $label_y}]] \
    [list [expr {$fx1 + 1.5}] $center_y "left center" [expr {$fx1 + 1.5}] [expr {$center_y - $label_y / 2}]] \
    [list [expr {$fx0 - 1.5}] $center_y "right center" [expr {$fx0 - 1.5 - $label_x}] [expr {$center_y - $label_y / 2}]]]
  set chosen [lindex $places 0]
  foreach place $places {
    lassign $place - - - lx ly
    set clear [expr {$lx >= 0 && $ly >= 0 && $lx + $label_x <= $width && $ly + $label_y <= $height}]
    foreach taken $labels {
      lassign $taken tx ty tw
      if {$lx < $tx + $tw && $tx < $lx + $label_x && $ly < $ty + $label_y && $ty < $ly + $label_y} {
        set clear 0
      }
    }
    if {$clear} {
      set chosen $place
      break
    }
  }
  lassign $chosen px py anchor lx ly
  lappend labels [list $lx $ly $label_x]
  add_label -position [list $px $py] -anchor $anchor -color $mark_color -size 14 $group
}

# Legend line, right-aligned 2 um inside the east edge so that a long label
# or count stays in the picture
set group_count [dict size $groups]
add_label -position [list [expr {$width - 2}] -3] -anchor "right center" -color $mark_color -size 10 \
  [format "%s: %d in %d group%s" $mark_label $cells $group_count [expr {$group_count == 1 ? "" : "s"}]]

save_image -width $picture_width -area [list 0 -$band $width $height] $::env(PICTURE)

# ---------------------------------------------------------------------------
# Bold outlines, drawn on the saved picture
# ---------------------------------------------------------------------------
# The view has no shape of its own for an outline, so the frames and a box
# of at least 6 pixels around each cell are drawn on the image, at the scale
# of save_image.
proc pixels {x0 y0 x1 y1 grow} {
  global scale height
  set left   [expr {$x0 * $scale}]
  set right  [expr {$x1 * $scale}]
  set top    [expr {($height - $y1) * $scale}]
  set bottom [expr {($height - $y0) * $scale}]
  set grow_x [expr {max($grow, $grow + (6 - ($right - $left)) / 2)}]
  set grow_y [expr {max($grow, $grow + (6 - ($bottom - $top)) / 2)}]
  format "%.1f,%.1f %.1f,%.1f" [expr {$left - $grow_x}] [expr {$top - $grow_y}] \
    [expr {$right + $grow_x}] [expr {$bottom + $grow_y}]
}

set cell_marks {}
dict for {group list} $boxes {
  foreach box $list {
    append cell_marks "rectangle [pixels {*}$box 1] "
  }
}
set frame_marks {}
foreach frame $frames {
  append frame_marks "rectangle [pixels {*}$frame 0] "
}
set draw [list -strokewidth 2 -draw $cell_marks]
if {[llength $frames]} {
  lappend draw -strokewidth 3 -draw $frame_marks
}
exec magick $::env(PICTURE) -fill none -stroke $mark_color {*}$draw $::env(PICTURE)
