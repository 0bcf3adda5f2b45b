# Scan chain stitching by location

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Return the driving instance terminal or port of a net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [list pin $iterm] }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
  }
  return {}
}

# Follow a net back through buffers, inverters and clock gates to a port or flop
proc trace_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    lassign [net_driver $net] kind driver
    if {$kind eq {}} { return {} }
    if {$kind eq "port"} { return [list port $driver] }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF)} $master_name]} { return [list flop $inst] }
    if {[regexp {^ICG} $master_name]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master_name]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [list cell $inst]
    }
  }
  return {}
}

# Remove the cells that drove a net which nothing reads any more
proc remove_dead_driver {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
    }
    if {$loads > 0} return
    set next "NULL"
    if {$driver ne {}} {
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} { set next [$iterm getNet] }
      }
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

# Sort the scan flops by clock domain
set flops {}
set domain_of {}
foreach inst [$block getInsts] {
  if {![regexp {^SDF} [[$inst getMaster] getName]]} continue
  set source [trace_source [[$inst findITerm CLK] getNet]]
  if {[lindex $source 0] ne "port" || [lindex $source 1] ni $scan_clocks} {
    flow_fail "the clock of [$inst getName] comes from no clock port ($source)"
  }
  dict set domain_of $inst [lindex $source 1]
  lappend flops $inst
}

# Mark synchronizer first stages, whose data comes from the other domain or an asynchronous input
set first_stage {}
foreach inst $flops {
  set source [trace_source [[$inst findITerm D] getNet]]
  lassign $source kind object
  if {($kind eq "flop" && [dict exists $domain_of $object] && [dict get $domain_of $object] ne [dict get $domain_of $inst])
      || ($kind eq "port" && $object in $asynchronous_inputs)} {
    dict set first_stage $inst 1
  }
}
puts "synchronizer first stages: [dict size $first_stage]"

# Share the chains between the domains by flop count
set domain_flops {}
foreach clock $scan_clocks { dict set domain_flops $clock {} }
foreach inst $flops { dict lappend domain_flops [dict get $domain_of $inst] $inst }
set chains_left $chain_count
set domain_chains {}
foreach clock [lrange $scan_clocks 1 end] {
  set share [expr {max(1, round($chain_count * [llength [dict get $domain_flops $clock]] / double([llength $flops])))}]
  dict set domain_chains $clock $share
  incr chains_left -$share
}
dict set domain_chains [lindex $scan_clocks 0] $chains_left

# Find the columns of rows between the macros, west to east, the south strip and the centre channel
set die [$block getDieArea]
set macro_spans {}
set south_tops {}
set south_bottoms {}
set north_bottoms {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macro_spans [list [$box xMin] [$box xMax]]
  if {[$box yMin] < [$die yMax] / 2} {
    lappend south_tops [$box yMax]
    lappend south_bottoms [$box yMin]
  } else {
    lappend north_bottoms [$box yMin]
  }
}
set gap_low [tcl::mathfunc::max {*}$south_tops]
set gap_high [tcl::mathfunc::min {*}$north_bottoms]
set south_floor [tcl::mathfunc::min {*}$south_bottoms]
set columns {}
set free_start [$die xMin]
foreach span [lsort -integer -index 0 $macro_spans] {
  lassign $span left right
  if {$left - $free_start > $dbu} { lappend columns [list $free_start $left] }
  set free_start [expr {max($free_start, $right)}]
}
if {[$die xMax] - $free_start > $dbu} { lappend columns [list $free_start [$die xMax]] }
puts [format "scan columns: %d, south strip below y = %.3f um, centre channel from %.3f to %.3f um" \
  [llength $columns] [expr {$south_floor / double($dbu)}] [expr {$gap_low / double($dbu)}] [expr {$gap_high / double($dbu)}]]

# Return the column that holds a point, or the nearest one
proc column_of {x} {
  global columns
  set best 0
  set best_distance {}
  set index 0
  foreach column $columns {
    lassign $column left right
    set distance [expr {$x < $left ? $left - $x : ($x > $right ? $x - $right : 0)}]
    if {$best_distance eq {} || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

# Return a loop through a column's flops, out along its west half and back along its east half
# Each item is {x y inst}. The loop starts and ends at the low end of y when
# rising is 1, and at the high end otherwise.
proc column_loop {items rising} {
  set by_x [lsort -integer -index 0 $items]
  set split [expr {[llength $by_x] / 2}]
  set out [lrange $by_x 0 [expr {$split - 1}]]
  set back [lrange $by_x $split end]
  if {$rising} {
    return [concat [lsort -integer -index 1 $out] [lsort -integer -decreasing -index 1 $back]]
  }
  return [concat [lsort -integer -decreasing -index 1 $out] [lsort -integer -index 1 $back]]
}

# Order each domain's flops in one tour of the block
# The tour runs west to east along the south strip, loops up and back down
# each column of the south tier from east to west, climbs the west column,
# runs east along the centre channel, and loops up and back each column of
# the north tier from east to west. Hops between columns then run along the
# south strip or the centre channel, and no hop crosses a macro inside a tier,
# where M6 is the only horizontal layer and the router detoured such wires.
set chains {}
foreach clock $scan_clocks {
  set strip {}
  set gap {}
  set south {}
  set north {}
  foreach inst [dict get $domain_flops $clock] {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set item [list $x $y $inst]
    if {$y < $south_floor} {
      lappend strip $item
    } elseif {$y > $gap_low && $y < $gap_high} {
      lappend gap $item
    } elseif {$y <= $gap_low} {
      dict lappend south [column_of $x] $item
    } else {
      dict lappend north [column_of $x] $item
    }
  }
  set tour [lsort -integer -index 0 $strip]
  set west_column [expr {[llength $columns] - 1}]
  for {set column [expr {[llength $columns] - 1}]} {$column >= 0} {incr column -1} {
    if {[dict exists $south $column]} { set west_column $column }
  }
  for {set column [expr {[llength $columns] - 1}]} {$column >= 0} {incr column -1} {
    if {![dict exists $south $column]} continue
    if {$column == $west_column} {
      lappend tour {*}[lsort -integer -index 1 [dict get $south $column]]
    } else {
      lappend tour {*}[column_loop [dict get $south $column] 1]
    }
  }
  lappend tour {*}[lsort -integer -index 0 $gap]
  for {set column [expr {[llength $columns] - 1}]} {$column >= 0} {incr column -1} {
    if {[dict exists $north $column]} {
      lappend tour {*}[column_loop [dict get $north $column] 1]
    }
  }
  set ordered [lmap item $tour {lindex $item 2}]
  set count [dict get $domain_chains $clock]
  set total [llength $ordered]
  set start 0
  for {set index 0} {$index < $count} {incr index} {
    set end [expr {($total * ($index + 1)) / $count}]
    set members [lrange $ordered $start [expr {$end - 1}]]
    set start $end

    # Keep a first stage away from the chain's end
    set last [expr {[llength $members] - 1}]
    for {set position $last} {$position >= 0} {incr position -1} {
      if {![dict exists $first_stage [lindex $members $position]]} break
    }
    if {$position < 0} {
      flow_fail "a $clock chain holds only synchronizer first stages"
    }
    if {$position != $last} {
      set moved [lindex $members $position]
      set members [concat [lreplace $members $position $position] [list $moved]]
    }
    lappend chains [list $clock $members]
  }
}

# Give chains to scan ports from west to east by their mean x
proc mean_x {members} {
  set sum 0.0
  foreach inst $members { set sum [expr {$sum + [lindex [$inst getLocation] 0]}] }
  return [expr {$sum / [llength $members]}]
}
set by_x {}
foreach chain $chains { lappend by_x [list [mean_x [lindex $chain 1]] $chain] }
set ports_by_x {}
for {set index 0} {$index < $chain_count} {incr index} {
  set bterm [$block findBTerm "scan_in\[$index\]"]
  if {$bterm eq "NULL"} { flow_fail "no port scan_in\[$index\]" }
  set box [$bterm getBBox]
  lappend ports_by_x [list [expr {([$box xMin] + [$box xMax]) / 2.0}] $index]
}
set ports_by_x [lsort -real -index 0 $ports_by_x]
set by_x [lsort -real -index 0 $by_x]

# Wire each chain from scan_in through SI and QN to scan_out
set scan_enable [[$block findBTerm scan_en] getNet]
set record [open $report_dir/scan_chains.txt w]
foreach chain_item $by_x port_item $ports_by_x {
  lassign [lindex $chain_item 1] clock members
  set index [lindex $port_item 1]
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in_$index"]
    [$block findBTerm "scan_in\[$index\]"] connect $previous
  }
  foreach inst $members {
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne "NULL"} { $scan_input disconnect }
    $scan_input connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $previous
    }
  }

  # Replace the tie cell on scan_out, and any buffers behind it, with the chain's last output
  set port [$block findBTerm "scan_out\[$index\]"]
  set old_net [$port getNet]
  if {$old_net ne "NULL"} {
    $port disconnect
    remove_dead_driver $old_net
  }
  $port connect $previous

  set end_name [[lindex $members end] getName]
  puts $record "chain $index $clock [llength $members] first [[lindex $members 0] getName] last $end_name"
  puts [format "chain %2d %-5s %5d flops" $index $clock [llength $members]]
}
close $record
