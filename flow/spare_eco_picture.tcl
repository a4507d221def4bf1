# ---------------------------------------------------------------------------
# spare_eco_picture.tcl  ECO picture with used spares and changed nets
# ---------------------------------------------------------------------------
# The whole layout comes from eco_picture.tcl with the used spares marked.
# A second picture shows the cluster with the changed nets highlighted.
source $::env(FLOW_DIR)/eco_picture.tcl

set net_group 1
set handle [open $::env(MARKED_NETS)]
set names [regexp -all -inline {\S+} [read $handle]]
close $handle
if {![llength $names]} {
  error "spare_eco_picture: $::env(MARKED_NETS) names no net"
}
foreach name $names {
  if {[$block findNet $name] eq "NULL"} {
    error "spare_eco_picture: net $name is not in $::env(STAGE_INPUT)"
  }
  gui::highlight_net $name $net_group
}

# Detail around the marked cells, 4 um beyond them
set x0 [tcl::mathfunc::min {*}[lmap frame $frames {lindex $frame 0}]]
set y0 [tcl::mathfunc::min {*}[lmap frame $frames {lindex $frame 1}]]
set x1 [tcl::mathfunc::max {*}[lmap frame $frames {lindex $frame 2}]]
set y1 [tcl::mathfunc::max {*}[lmap frame $frames {lindex $frame 3}]]
gui::set_display_controls "Instances/Physical/*" visible false
save_image -width 1200 -area [list [expr {$x0 - 4}] [expr {$y0 - 4}] [expr {$x1 + 4}] [expr {$y1 + 4}]] $::env(PICTURE_DETAIL)
