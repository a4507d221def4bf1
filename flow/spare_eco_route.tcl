# ---------------------------------------------------------------------------
# spare_eco_route.tcl  route the changed nets with every other wire held
# ---------------------------------------------------------------------------
# The router also moves the wires of nets that it was not asked to route, so
# this scratch session holds them as special wiring, which it never moves.
# It reads the patched DEF, since the database of the edit step does not
# survive the change of nets to special ones, and only the changed nets'
# wiring is taken from its result.
set_thread_count $::env(NUM_THREADS)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(STAGE_INPUT)

set block [ord::get_db_block]
set stage_dir $::env(STAGE_DIR)

set changed [dict create]
set file [open $::env(ECO_CHANGED_NETS)]
foreach name [split [string trim [read $file]] \n] {
  dict set changed $name 1
}
close $file

# ---------------------------------------------------------------------------
# Held wiring
# ---------------------------------------------------------------------------
set held 0
set shapes 0
set shape [odb::dbShape]
set items [odb::dbWireShapeItr]
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $changed $name]} {
    if {[$net getWire] ne "NULL"} {
      utl::error FLW 221 "changed net $name still has a wire in $::env(STAGE_INPUT)"
    }
    continue
  }
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  set special [odb::dbSWire_create $net ROUTED]
  $items begin $wire
  while {[$items next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      if {[$shape getTechVia] ne "NULL"} {
        odb::dbSBox_create $special [$shape getTechVia] $x $y NONE
      } else {
        odb::dbSBox_create $special [$shape getVia] $x $y NONE
      }
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
utl::info FLW 222 "$held nets held as special wiring with $shapes shapes, [dict size $changed] changed nets to route"

# ---------------------------------------------------------------------------
# Route
# ---------------------------------------------------------------------------
# The held wiring fills the global router's capacity around the edits, so
# its overflow there is allowed; the detailed router works on the real
# shapes.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -allow_congestion -congestion_report_file $stage_dir/scratch_congestion.rpt
detailed_route \
  -output_drc $stage_dir/scratch_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -verbose 1

set unrouted {}
dict for {name -} $changed {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted $name
  }
}
if {[llength $unrouted]} {
  utl::error FLW 223 "[llength $unrouted] changed nets are not routed: [join [lrange $unrouted 0 9] { }]"
}

write_def $stage_dir/routed.def
