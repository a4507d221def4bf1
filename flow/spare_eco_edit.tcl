# ---------------------------------------------------------------------------
# spare_eco_edit.tcl  net edits of a spare mapping
# ---------------------------------------------------------------------------
read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]
set stage_dir $::env(STAGE_DIR)

# ---------------------------------------------------------------------------
# Mapping
# ---------------------------------------------------------------------------
# Rows are edit, instance, pin, net and the net the pin is on now. Every row
# is checked against the database before any edit, so that a mapping written
# for another layout changes nothing.
set rows {}
set map_file [open $::env(ECO_MAP)]
set header ""
foreach line [split [read $map_file] \n] {
  if {[string trim $line] eq "" || [string match "#*" $line]} {
    continue
  }
  set fields [split $line \t]
  if {$header eq ""} {
    set header $fields
    if {$header ne {edit instance pin net was}} {
      utl::error FLW 201 "$::env(ECO_MAP): header is '$line'"
    }
    continue
  }
  if {[llength $fields] != 5} {
    utl::error FLW 202 "$::env(ECO_MAP): row '$line' has [llength $fields] fields"
  }
  lappend rows $fields
}
close $map_file

proc net_name {iterm} {
  set net [$iterm getNet]
  return [expr {$net eq "NULL" ? "-" : [$net getName]}]
}

set changed [dict create]
set pins {}
foreach row $rows {
  lassign $row edit name pin net was
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 203 "mapping names $name, which is not in the database"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 204 "mapping names pin $pin of $name, which its master lacks"
  }
  if {[net_name $iterm] ne $was} {
    utl::error FLW 205 "$name/$pin is on [net_name $iterm], and the mapping expects $was"
  }
  switch -- $edit {
    join - move {
      if {[$iterm getIoType] ne "INPUT"} {
        utl::error FLW 206 "$edit of $name/$pin, which is not an input"
      }
    }
    drive {
      if {[$iterm getIoType] ne "OUTPUT"} {
        utl::error FLW 207 "drive of $name/$pin, which is not an output"
      }
    }
    keep {
      if {![string match "$::env(SPARE_PREFIX)*" $name]} {
        utl::error FLW 213 "keep of $name/$pin, which is not a spare"
      }
      if {$net ne $was} {
        utl::error FLW 208 "keep of $name/$pin names two nets"
      }
      continue
    }
    default {
      utl::error FLW 209 "mapping row '$row' has an unknown edit"
    }
  }
  if {[string match "$::env(SPARE_PREFIX)*" $name] != ($edit ne "move")} {
    utl::error FLW 210 "$edit of $name/$pin: spares are joined and driven, other cells moved"
  }
  dict set changed $net 1
  if {$was ne "-"} {
    dict set changed $was 1
  }
  lappend pins [list $iterm $net]
}

# ---------------------------------------------------------------------------
# Edits
# ---------------------------------------------------------------------------
set created 0
foreach pin $pins {
  lassign $pin iterm name
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    if {![string match "$::env(ECO_NET_PREFIX)*" $name]} {
      utl::error FLW 211 "mapping joins $name, which is neither in the database nor a new $::env(ECO_NET_PREFIX) net"
    }
    set net [odb::dbNet_create $block $name]
    incr created
  }
  # Spares and their ties are held from repair; the hold is lifted for the
  # edit and put back
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  set old_net [$iterm getNet]
  set old_held [expr {$old_net ne "NULL" && [$old_net isDoNotTouch]}]
  $inst setDoNotTouch 0
  if {$old_held} {
    $old_net setDoNotTouch 0
  }
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $held
  if {$old_held} {
    $old_net setDoNotTouch 1
  }
}

# Each changed net loses its wire, so that only these are routed again
set changed_nets [lsort [dict keys $changed]]
set unrouted 0
foreach name $changed_nets {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unrouted
  }
}
utl::info FLW 212 "[llength $rows] mapping rows, [llength $pins] pins edited, $created nets created, $unrouted of [llength $changed_nets] changed nets unrouted"

set file [open $stage_dir/changed_nets.txt w]
puts $file [join $changed_nets \n]
close $file

write_db  $stage_dir/patched.odb
write_def $stage_dir/patched.def
