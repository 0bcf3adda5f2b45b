# Banned cells by group in each layout
#
# Usage: tclsh eco/banned_table.tcl BANNED_LIST OUT LABEL=DEF ...
# BANNED_LIST is the kit update's list of banned cells by group. OUT gets the
# table as reStructuredText.

set argv [lassign $argv banned_list out_file]
if {$banned_list eq "" || $out_file eq "" || [llength $argv] == 0} {
  puts "usage: tclsh eco/banned_table.tcl BANNED_LIST OUT LABEL=DEF ..."
  exit 2
}

proc fail {message} {
  puts "banned-table: $message"
  puts "FAIL banned-table"
  exit 1
}

# Read the groups
if {![file readable $banned_list]} { fail "no list $banned_list" }
set groups {}
set channel [open $banned_list]
while {[gets $channel line] >= 0} {
  if {[regexp {^(\S+)\s+(\S+)$} $line -> group cell]} {
    dict set groups $cell [string map {_ { }} $group]
  }
}
close $channel
set group_names {"SLVT flip-flop" "SLVT latch" "SLVT clock gate" "xp33 RVT" "xp33 LVT" "xp33 SLVT"}
foreach group [lsort -unique [dict values $groups]] {
  if {$group ni $group_names} { fail "unknown group $group in $banned_list" }
}

# Count each layout's components
set labels {}
set counts {}
foreach item $argv {
  if {![regexp {^([^=]+)=(.+)$} $item -> label def]} { fail "not LABEL=DEF: $item" }
  if {![file readable $def]} { fail "no layout $def" }
  puts "banned-table: reading $def"
  lappend labels $label
  foreach group $group_names { dict set counts $label $group 0 }
  set channel [open $def]
  set declared -1
  set read 0
  while {[gets $channel line] >= 0} {
    if {[regexp {^COMPONENTS (\d+)} $line -> declared]} break
  }
  while {[gets $channel line] >= 0} {
    if {[string match "END COMPONENTS*" $line]} break
    if {[regexp {^\s*-\s+\S+\s+(\S+)} $line -> master]} {
      incr read
      if {[dict exists $groups $master]} {
        dict set counts $label [dict get $groups $master] [expr {[dict get $counts $label [dict get $groups $master]] + 1}]
      }
    }
  }
  close $channel
  if {$declared < 0 || $read != $declared} {
    fail "$def declares $declared components and $read were read"
  }
}

# Print and write the table
set lines [list ".. list-table::" "   :header-rows: 1" "" "   * - Group"]
foreach label $labels { lappend lines "     - $label" }
puts [format "%-18s%s" group [join [lmap label $labels {format %14s $label}] ""]]
foreach group $group_names {
  lappend lines "   * - $group"
  set row [format "%-18s" $group]
  foreach label $labels {
    lappend lines "     - [dict get $counts $label $group]"
    append row [format %14d [dict get $counts $label $group]]
  }
  puts $row
}
set handle [open $out_file w]
puts $handle [join $lines \n]
close $handle
puts "banned-table: wrote $out_file"
