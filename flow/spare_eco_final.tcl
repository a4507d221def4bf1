# ---------------------------------------------------------------------------
# spare_eco_final.tcl  ECO database from the patched one and new wires
# ---------------------------------------------------------------------------
# The database of the edit step keeps every object of the start database,
# so the changed nets' wiring is encoded into it from the splice's steps
# rather than read from the DEF. Its own DEF must then read as the spliced
# one.
read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set stage_dir $::env(STAGE_DIR)

set file [open $::env(ECO_WIRES)]
set lines [split [string trim [read $file]] \n]
close $file

set encoder [odb::dbWireEncoder]
set net ""
set encoded 0
proc finish_net {} {
  global encoder net
  if {$net ne ""} {
    $encoder end
  }
}
foreach line $lines {
  set fields [split $line]
  switch -- [lindex $fields 0] {
    net {
      finish_net
      set net [$block findNet [lindex $fields 1]]
      if {$net eq "NULL"} {
        utl::error FLW 241 "wire steps name net [lindex $fields 1], which is not in the database"
      }
      if {[$net getWire] ne "NULL"} {
        utl::error FLW 242 "net [$net getName] already has a wire"
      }
      $encoder begin [odb::dbWire_create $net]
      incr encoded
    }
    path {
      set layer [$tech findLayer [lindex $fields 1]]
      if {$layer eq "NULL"} {
        utl::error FLW 243 "wire steps name layer [lindex $fields 1]"
      }
      $encoder newPath $layer ROUTED
    }
    point {
      $encoder addPoint [lindex $fields 1] [lindex $fields 2]
    }
    via {
      set via [$tech findVia [lindex $fields 1]]
      if {$via eq "NULL"} {
        utl::error FLW 244 "wire steps name via [lindex $fields 1], which the technology lacks"
      }
      $encoder addTechVia $via
    }
    rect {
      $encoder addRect {*}[lrange $fields 1 4]
    }
    default {
      utl::error FLW 245 "wire step '$line' is not read"
    }
  }
}
finish_net
utl::info FLW 246 "$encoded changed nets given their routed wires"

write_db      $stage_dir/final.odb
write_def     $stage_dir/check.def
write_verilog -remove_cells [concat $::env(TAP_CELL) $::env(FILL_CELLS)] $stage_dir/final.v
