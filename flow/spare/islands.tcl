# Spare-cell islands

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Collect the placed registers
set registers {}
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  lappend registers [list [string map {\\ {}} [$inst getName]] \
    [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
}

# Collect the macros with their halos, and the core
set halo [expr {round($macro_halo * $dbu)}]
set keep_outs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend keep_outs [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set core [$block getCoreArea]

# Find the clock nets that the spare flops join
# A domain with a block clock gate gives its spares the gate's output, where
# its registers are clocked, so that a fix can take a flop on their clock.
set clock_nets {}
foreach clock $scan_clocks {
  set net [[$block findBTerm $clock] getNet]
  if {$net eq "NULL"} { flow_fail "clock port $clock has no net" }
  if {[dict exists $spare_clock_gates $clock]} {
    set pattern [dict get $spare_clock_gates $clock]
    set net {}
    foreach inst [$block getInsts] {
      if {[regexp {^ICG} [[$inst getMaster] getName]] && [regexp $pattern [string map {\\ {}} [$inst getName]]]} {
        set net [[$inst findITerm GCLK] getNet]
      }
    }
    if {$net eq {} || $net eq "NULL"} { flow_fail "no clock gate matches $pattern for $clock" }
  }
  dict set clock_nets $clock $net
  puts "spare flops on $clock take net [$net getName]"
}
set tie_master [$db findMaster $spare_tie_master]
if {$tie_master eq "NULL"} { flow_fail "no tie master $spare_tie_master" }

# Return the middle value of a list
proc median {values} {
  set sorted [lsort -integer $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# Move a point out of any macro's halo, to the nearer side, and into the core
proc clear_point {x y} {
  global keep_outs core dbu
  set margin [expr {round(2.0 * $dbu)}]
  foreach box $keep_outs {
    lassign $box left bottom right top
    if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
      set x [expr {$x - $left < $right - $x ? $left - $margin : $right + $margin}]
    }
  }
  set x [expr {min(max($x, [$core xMin] + $margin), [$core xMax] - $margin)}]
  set y [expr {min(max($y, [$core yMin] + $margin), [$core yMax] - $margin)}]
  return [list $x $y]
}

set record [open $report_dir/spare_islands.txt w]
set island_count 0
set spare_count 0
foreach island $spare_islands {
  lassign $island name mix pattern flop_clocks

  # Place the island at the median of its unit's registers
  set xs {}
  set ys {}
  set members {}
  foreach register $registers {
    lassign $register register_name x y
    if {[regexp $pattern $register_name]} {
      lappend xs $x
      lappend ys $y
      lappend members $register
    }
  }
  if {[llength $xs] == 0} { flow_fail "island $name: no register matches $pattern" }
  lassign [clear_point [median $xs] [median $ys]] centre_x centre_y

  # Take the scan enable from the unit's register nearest the point
  # Its net is a leaf of the scan_en tree, where the port net would load the port with every island.
  set nearest {}
  foreach register $members {
    lassign $register register_name x y inst
    set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    if {$nearest eq {} || $distance < $nearest_distance} {
      set nearest $inst
      set nearest_distance $distance
    }
  }
  set scan_enable [[$nearest findITerm SE] getNet]
  if {$scan_enable eq "NULL"} { flow_fail "island $name: [$nearest getName] has no scan enable net" }

  # Create the island's cells in a block of rows around its point
  set created {}
  set flop_index 0
  dict for {master_name count} [dict get $spare_mixes $mix] {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { flow_fail "island $name: no master $master_name" }
    set kind [string tolower [lindex [split $master_name _] 0]]
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block $master ${spare_prefix}${name}_${kind}_$index]
      if {[regexp {^SDF} $master_name]} {
        set clock [lindex $flop_clocks [expr {min($flop_index, [llength $flop_clocks] - 1)}]]
        [$inst findITerm CLK] connect [dict get $clock_nets $clock]
        [$inst findITerm SE] connect $scan_enable
        incr flop_index
      }
      lappend created $inst
    }
  }

  # Tie every free input low, at most spare_tie_fanout loads a tie cell
  set inputs {}
  foreach inst $created {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] ne "NULL"} continue
      if {[[$iterm getMTerm] getName] eq "SI"} continue
      lappend inputs $iterm
    }
  }
  set ties {}
  for {set first 0} {$first < [llength $inputs]} {incr first $spare_tie_fanout} {
    set index [llength $ties]
    set tie [odb::dbInst_create $block $tie_master ${spare_prefix}${name}_tielo_$index]
    set net [odb::dbNet_create $block ${spare_prefix}${name}_tie_$index]
    [$tie findITerm L] connect $net
    foreach iterm [lrange $inputs $first [expr {$first + $spare_tie_fanout - 1}]] {
      $iterm connect $net
    }
    $net setDoNotTouch 1
    lappend ties $tie
  }

  # Place the cells eight to a row, centred on the point
  set cells [concat $ties $created]
  set row_height [expr {round(0.27 * $dbu)}]
  set rows [expr {([llength $cells] + 7) / 8}]
  set position 0
  foreach inst $cells {
    set column [expr {$position % 8}]
    set row [expr {$position / 8}]
    set x [expr {$centre_x + ($column - 4) * round(0.7 * $dbu)}]
    set y [expr {$centre_y + ($row - $rows / 2) * $row_height}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr position
  }

  # Keep optimization off the spare gates and ties
  # Spare flops stay free, because the tree builder stops on a flop that may not be touched.
  foreach inst $cells {
    if {![regexp {^SDF} [[$inst getMaster] getName]]} { $inst setDoNotTouch 1 }
  }

  puts $record [format "island %s %s at %.3f %.3f registers %d cells %d ties %d" $name $mix \
    [expr {$centre_x / double($dbu)}] [expr {$centre_y / double($dbu)}] [llength $xs] [llength $created] [llength $ties]]
  puts [format "spare island %-22s %-8s at %7.2f %7.2f um, %5d unit registers, %2d spares, %d ties" $name $mix \
    [expr {$centre_x / double($dbu)}] [expr {$centre_y / double($dbu)}] [llength $xs] [llength $created] [llength $ties]]
  incr island_count
  incr spare_count [llength $cells]
}
close $record

# Join the new cells to the supply nets
global_connect
puts "spare islands: $island_count islands, $spare_count cells"
