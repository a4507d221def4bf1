# ---------------------------------------------------------------------------
# eco_picture.tcl  floorplan picture with the ECO cells marked
# ---------------------------------------------------------------------------
# The view is picture.tcl's own. It saves the picture once without the
# marks, and the save below overwrites that file. A failure must raise an
# error, since exit in the GUI leaves the status at 0.
source $::env(FLOW_DIR)/picture.tcl

# Highlight group 0 is green, which no other item of the view uses.
set eco_group     0
set eco_color     "#00ff00"
set picture_width 1200

# ---------------------------------------------------------------------------
# ECO cells from the stage's list
# ---------------------------------------------------------------------------
set names {}
set handle [open $::env(ECO_CELLS)]
foreach line [split [read $handle] \n] {
  set name [string trim $line]
  if {$name ne ""} {
    lappend names $name
  }
}
close $handle
if {[llength $names] == 0} {
  error "eco_picture: $::env(ECO_CELLS) names no cell"
}

set boxes {}
foreach name $names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco_picture: $name is not placed in $::env(STAGE_INPUT)"
  }
  gui::highlight_inst $name $eco_group
  set box [$inst getBBox]
  lappend boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

set x_min [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
set y_min [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
set x_max [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
set y_max [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]

# ---------------------------------------------------------------------------
# Frame around the cells, with its label and a legend line
# ---------------------------------------------------------------------------
# The frame is the cells' bounding box with a margin, and at least 12 um on
# a side so that a tight group still shows.
set frame_min 12.0
set margin    2.0
set frame_x [expr {max($x_max - $x_min + 2 * $margin, $frame_min) / 2}]
set frame_y [expr {max($y_max - $y_min + 2 * $margin, $frame_min) / 2}]
set center_x [expr {($x_min + $x_max) / 2}]
set center_y [expr {($y_min + $y_max) / 2}]
set frame [list [expr {$center_x - $frame_x}] [expr {$center_y - $frame_y}] \
                [expr {$center_x + $frame_x}] [expr {$center_y + $frame_y}]]

# The label goes below the frame where the die's top edge leaves no room
# above it.
if {[lindex $frame 3] + 5 < $height} {
  set label_position [list $center_x [expr {[lindex $frame 3] + 1.5}]]
  set label_anchor "bottom center"
} else {
  set label_position [list $center_x [expr {[lindex $frame 1] - 1.5}]]
  set label_anchor "top center"
}
add_label -position $label_position -anchor $label_anchor -color $eco_color -size 14 "ECO cells"
add_label -position [list [expr {$width * 3 / 4 + 2}] -3] -anchor "left center" -color $eco_color -size 10 \
  [format "ECO cells: %d in %.1f x %.1f um" [llength $names] [expr {$x_max - $x_min}] [expr {$y_max - $y_min}]]

save_image -width $picture_width -area [list 0 -$band $width $height] $::env(PICTURE)

# ---------------------------------------------------------------------------
# Bold outlines, drawn on the saved picture
# ---------------------------------------------------------------------------
# The view has no shape of its own for an outline, so the frame and a box of
# at least 6 pixels around each cell are drawn on the image, at the scale of
# save_image (the area's width over the picture's).
set scale [expr {double($picture_width) / $width}]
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
foreach box $boxes {
  append cell_marks "rectangle [pixels {*}$box 1] "
}
exec magick $::env(PICTURE) -fill none -stroke $eco_color \
  -strokewidth 2 -draw $cell_marks \
  -strokewidth 3 -draw "rectangle [pixels {*}$frame 0]" $::env(PICTURE)
