# Cells of the placed layout by unit

source flow/settings.tcl
set design $::env(PICTURE_DESIGN)
set boxes $::env(PICTURE_BOXES)

# Read the placed layout
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $macro_lef
read_def $design
set block [ord::get_db_block]

# Units and their highlight colours, by instance name
set unit_groups {
  {^g_port\[} 0
  {^u_pipe\.g_way\[} 1
  {^u_pipe\.} 2
  {^u_tracker\.|^u_ingress\.|^entry_error} 3
  {^u_link\.} 4
  {^u_config\.|^u_scrub\.} 5
  {^u_backinv\.} 6
}

# Return the group of a named cell, or nothing
proc named_group {name} {
  global unit_groups
  set name [string map {\\ {}} $name]
  foreach {pattern group} $unit_groups {
    if {[regexp $pattern $name]} { return $group }
  }
  return {}
}

# Give unnamed logic the unit of the nearest named cell that drives it
# Synthesis keeps hierarchy only in register and clock gate names.
set group_of {}
proc cell_group {inst} {
  global group_of
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
  }
  set seen {}
  for {set depth 0} {$depth < 12 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {[dict exists $group_of [$driver getName]]} { return [dict get $group_of [$driver getName]] }
        set group [named_group [$driver getName]]
        if {$group ne {}} { return $group }
        if {[dict exists $seen [$driver getId]]} continue
        dict set seen [$driver getId] 1
        foreach input [$driver getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend next [$input getNet] }
        }
      }
    }
    set nets $next
  }
  return {}
}

# Write each standard cell's box and unit, and the macros, for the drawing script
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set handle [open $boxes w]
set die [$block getDieArea]
puts $handle [format "die %.3f %.3f %.3f %.3f" [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]
# Note the cells to mark, such as those that a functional ECO added
set marked {}
if {[info exists ::env(PICTURE_MARK)] && $::env(PICTURE_MARK) ne ""} {
  set mark_handle [open $::env(PICTURE_MARK)]
  foreach line [split [read $mark_handle] \n] {
    if {[regexp {^(\S+)} $line -> name]} { dict set marked $name 1 }
  }
  close $mark_handle
  puts "marking [dict size $marked] cells of $::env(PICTURE_MARK)"
}
set counts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  } else {
    set kind [named_group [$inst getName]]
    if {$kind eq {}} { set kind [cell_group $inst] }
    if {$kind eq {}} { set kind other }
    dict set group_of [$inst getName] $kind
  }
  if {[dict exists $marked [$inst getName]]} { set kind mark }
  dict incr counts $kind
  puts $handle [format "%s %.3f %.3f %.3f %.3f" $kind [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}
close $handle
puts "cells by unit: $counts"
puts "wrote $boxes"
