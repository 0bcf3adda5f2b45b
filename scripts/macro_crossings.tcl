# Nets across the macro columns

set design $::env(CROSSINGS_DESIGN)
set report $::env(CROSSINGS_REPORT)
read_db $design
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]

# Merge the macros into column spans, and find the tier gap
set spans {}
set south_tops {}
set north_bottoms {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend spans [list [$box xMin] [$box xMax]]
  if {[$box yMin] < [$die yMax] / 2} {
    lappend south_tops [$box yMax]
  } else {
    lappend north_bottoms [$box yMin]
  }
}
set gap_low [tcl::mathfunc::max {*}$south_tops]
set gap_high [tcl::mathfunc::min {*}$north_bottoms]
set merged {}
foreach span [lsort -integer -index 0 $spans] {
  lassign $span left right
  if {[llength $merged] > 0 && $left - [lindex $merged end 1] < $dbu} {
    lset merged end 1 [expr {max([lindex $merged end 1], $right)}]
  } else {
    lappend merged [list $left $right]
  }
}

# Name a net's unit by the first two levels of hierarchy of its source
# Synthesis names only registers and clock gates by hierarchy, so the search
# goes back through unnamed logic and buffers, breadth first, to the nearest
# named cell.
proc unit_of {net} {
  set nets [list $net]
  set seen {}
  for {set depth 0} {$depth < 12 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach current $nets {
      foreach iterm [$current getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        set parts [split [$driver getName] .]
        if {[llength $parts] >= 2} {
          set unit [join [lrange $parts 0 [expr {min(1, [llength $parts] - 2)}]] .]
          return [regsub -all {\\?\[[0-9]+\\?\]} $unit {[*]}]
        }
        foreach input [$driver getITerms] {
          if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
          set input_net [$input getNet]
          if {[dict exists $seen [$input_net getId]]} continue
          dict set seen [$input_net getId] 1
          lappend next $input_net
        }
      }
      if {[llength [$current getBTerms]] > 0 && [llength $next] == 0} { return ports }
    }
    set nets $next
  }
  return unnamed
}

# Tell scan-stitch nets from functional ones
proc kind_of {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} { return scan }
  }
  return function
}

# Count the nets whose pins lie on both sides of a span within one tier
# Such a net must cross the macros on M6 or detour through the centre channel.
set counts {}
set totals {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set points {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  if {[llength $points] < 2} continue
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set low_x [tcl::mathfunc::min {*}$xs]
  set high_x [tcl::mathfunc::max {*}$xs]
  set low_y [tcl::mathfunc::min {*}$ys]
  set high_y [tcl::mathfunc::max {*}$ys]
  if {$low_y >= $gap_high} {
    set tier north
  } elseif {$high_y <= $gap_low && $low_y >= $gap_low - 170 * $dbu} {
    set tier south
  } else {
    set tier mixed
  }
  set index 0
  foreach span $merged {
    lassign $span left right
    if {$low_x < $left && $high_x > $right} {
      set kind [kind_of $net]
      dict incr counts [list $index $tier [unit_of $net] $kind]
      dict incr totals [list $index $tier $kind]
    }
    incr index
  }
}

# Write the totals per span and tier, then the largest groups
set handle [open $report w]
set index 0
foreach span $merged {
  lassign $span left right
  set line [format "span %d, x %.1f to %.1f um:" $index [expr {$left / $dbu}] [expr {$right / $dbu}]]
  foreach tier {north south mixed} {
    foreach kind {function scan} {
      set total [expr {[dict exists $totals [list $index $tier $kind]] ? [dict get $totals [list $index $tier $kind]] : 0}]
      append line " $tier $kind $total,"
    }
  }
  puts $line
  puts $handle $line
  incr index
}
set groups {}
dict for {key value} $counts { lappend groups [list $value {*}$key] }
foreach group [lrange [lsort -integer -decreasing -index 0 $groups] 0 59] {
  lassign $group value span tier unit kind
  set line [format "%6d  span %d  %-6s %-28s %s" $value $span $tier $unit $kind]
  puts $handle $line
}
close $handle
puts "wrote $report"
