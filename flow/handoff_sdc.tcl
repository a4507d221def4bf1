# ---------------------------------------------------------------------------
# handoff_sdc.tcl  standalone constraints of one mode and corner
# ---------------------------------------------------------------------------
set corner      $::env(HANDOFF_CORNER)
set mode        $::env(HANDOFF_MODE)
set source_sdc  $::env(HANDOFF_SOURCE_SDC)
set helper_file $::env(SIGNOFF_SDC_HELPER)
set view        $::env(STAGE_DIR)/$::env(DESIGN)_${mode}_$corner.sdc

# ---------------------------------------------------------------------------
# Libraries, design and parasitics
# ---------------------------------------------------------------------------
# The sign-off times each corner in a session of its own, and the register
# nearest the mean arrival differs between corners, so this session loads
# one corner alone. The kit's TT views have the names of the SS ones with
# the corner swapped.
switch -- $corner {
  SS      { set cell_libs $::env(SLOW_LIB_FILES) }
  TT      { set cell_libs [string map {_SS_ _TT_} $::env(SLOW_LIB_FILES)] }
  FF      { set cell_libs $::env(FAST_LIB_FILES) }
  default { utl::error FLW 90 "HANDOFF_CORNER is '$corner', not SS, TT or FF" }
}
foreach lib [concat $cell_libs $::env(MACRO_LIB_FILES)] {
  read_liberty $lib
}
read_db $::env(STAGE_INPUT)
read_spef $::env(HANDOFF_SPEF)

# ---------------------------------------------------------------------------
# Constraints as the sign-off reads them
# ---------------------------------------------------------------------------
# The helper gives a reference pin only on a built tree with propagated
# clocks.
set ::clock_tree_built 1
utl::teeStringBegin
read_sdc $source_sdc
set sdc_messages [utl::teeStringEnd]
set unmatched [regexp -all -line -inline {^.*not found.*$} $sdc_messages]
if {[llength $unmatched]} {
  utl::error FLW 91 "$source_sdc names objects that do not exist:\n[join $unmatched \n]"
}

set source_file [open $source_sdc]
set lines [split [read -nonewline $source_file] \n]
close $source_file

# ---------------------------------------------------------------------------
# Reference pins as resolved
# ---------------------------------------------------------------------------
# Each 'set NAME [at_mean_arrival CLOCK]' of the constraints left its answer
# in a global variable.
set answer_line {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$}
set references [dict create]
foreach line $lines {
  if {![regexp $answer_line $line -> name clock]} {
    continue
  }
  set answer [set ::$name]
  set at [lsearch -exact $answer -reference_pin]
  if {$at < 0} {
    utl::error FLW 92 "at_mean_arrival $clock gave '$answer' with no reference pin; the clock tree must be built"
  }
  set pin_name [get_full_name [lindex $answer $at+1]]
  if {[regexp {[{}\\\s]} $pin_name]} {
    utl::error FLW 93 "reference pin '$pin_name' of $clock cannot be written in braces"
  }
  dict set references $name [list $clock $pin_name [mean_clock_arrival $clock]]
}
if {![dict size $references]} {
  utl::error FLW 94 "$source_sdc asks for no mean clock arrival"
}

# ---------------------------------------------------------------------------
# Standalone view
# ---------------------------------------------------------------------------
# The helper lines give way to a table of the reference registers, and the
# port delays take the clock and pin in place of the helper's words. Every
# other line is kept as it is.
set table [list \
  "# Reference registers at $corner, nearest the mean clock arrival" \
  [format "# %-9s %8s  %s" clock "mean ps" "register clock pin"]]
dict for {name reference} $references {
  lassign $reference clock pin_name mean
  lappend table [format "# %-9s %8.1f  %s" $clock $mean $pin_name]
}

set out_lines [list \
  "# Generated from $source_sdc on the final layout of $::env(DESIGN), corner $corner." \
  "# The port delays count from the register clock pins named below, and the" \
  "# file reads no other file." \
  ""]
set helper_done 0
set resolved 0
foreach line $lines {
  set is_source [expr {[regexp {^\s*source\s+(\S+)\s*$} $line -> file_name] && $file_name eq $helper_file}]
  set is_answer [regexp $answer_line $line]
  if {$is_source || $is_answer} {
    if {!$helper_done} {
      lappend out_lines {*}$table
      set helper_done 1
    }
    continue
  }
  if {![regexp {^\s*#} $line]} {
    dict for {name reference} $references {
      lassign $reference clock pin_name
      set words "-clock $clock -reference_pin \[get_pins {$pin_name}\]"
      incr resolved [regsub -all "\\{\\*\\}\\\$(::)?$name\\M" $line [string map {& \\& \\ \\\\} $words] line]
    }
  }
  lappend out_lines $line
}

# Nothing of the helper may be left, and nothing may read a file.
set readers {(^|\[)\s*(source|read_\w+|include|open|file|exec|package|load|glob)\M}
set number 0
foreach line $out_lines {
  incr number
  if {[regexp {^\s*#} $line]} {
    continue
  }
  if {[regexp {at_mean_arrival|mean_clock_arrival|clock_tree_built} $line]} {
    utl::error FLW 95 "line $number of the view still needs the helper: $line"
  }
  foreach name [dict keys $references] {
    if {[regexp "\\\$(::)?$name\\M" $line]} {
      utl::error FLW 95 "line $number of the view still names \$$name: $line"
    }
  }
  if {[regexp $readers $line] || [regexp {(^|[\s\{\"])/[\w.-]+/} $line]} {
    utl::error FLW 96 "line $number of the view reads a file: $line"
  }
}

set view_file [open $view w]
puts $view_file [join $out_lines \n]
close $view_file
utl::info FLW 97 "$view written, [llength $lines] lines of $source_sdc, $resolved port delays with a reference pin"
