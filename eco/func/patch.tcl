# Functional patch of the kit-update layout

set stage_input 0_start
source flow/setup.tcl
source flow/corners.tcl
source eco/kit.tcl
read_constraints_with_tree
set block [ord::get_db_block]
set db [ord::get_db]

# Note every cell's place, master and status, and each net's pins
set start_places {}
set start_status {}
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}

proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set names {}
    foreach iterm [$net getITerms] {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}
set pins_before [net_pins]

# Read the patch
set patch_cells {}
set patch_registers {}
set patch_rewires {}
source $::env(FUNC_PATCH)
puts "eco: patch of [llength $patch_cells] logic cells, [llength $patch_registers] registers, [llength $patch_rewires] rewired pins"

# Take out the fill, so that new cells find room, and hold the global routes
# so that only the patch's nets are routed again
remove_fillers
global_route -start_incremental

# Pick the master of a new cell
# A banned cell takes its LVT twin, and a flip-flop takes its scan twin.
proc patch_master {name} {
  global db banned_groups
  if {[dict exists $banned_groups $name]} {
    set name [regsub {_ASAP7_75t_SL$} $name _ASAP7_75t_L]
  }
  if {[dict exists $banned_groups $name]} {
    flow_fail "$name is banned and has no LVT twin"
  }
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    flow_fail "no master $name"
  }
  return $master
}

# Find or make the net that a patch reference names
proc patch_net {reference} {
  global block
  lassign $reference kind first second
  switch $kind {
    new {
      set net [$block findNet $first]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $first]
      }
    }
    net {
      set net [$block findNet $first]
    }
    pin {
      set inst [$block findInst $first]
      if {$inst eq "NULL"} {
        flow_fail "the patch reads $first, which the layout lacks"
      }
      set iterm [$inst findITerm $second]
      if {$iterm eq "NULL"} {
        flow_fail "$first has no pin $second"
      }
      set net [$iterm getNet]
    }
    port {
      set bterm [$block findBTerm $first]
      if {$bterm eq "NULL"} {
        flow_fail "the layout has no port $first"
      }
      set net [$bterm getNet]
    }
    default {
      flow_fail "unknown patch reference $reference"
    }
  }
  if {$net eq "NULL"} {
    flow_fail "no net for $reference"
  }
  return $net
}

proc connect_pin {inst pin reference} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    flow_fail "[$inst getName] has no pin $pin"
  }
  $iterm connect [patch_net $reference]
}

# Note the cells that drive nothing before the patch
proc output_iterms {inst} {
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend outputs $iterm
    }
  }
  return $outputs
}

proc is_dead {inst} {
  set outputs [output_iterms $inst]
  if {[llength $outputs] == 0} { return 0 }
  if {[[$inst getMaster] getType] ne "CORE"} { return 0 }
  if {[[$inst getMaster] isSequential]} { return 0 }
  foreach iterm $outputs {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]] > 0} { return 0 }
    foreach other [$net getITerms] {
      if {[$other isInputSignal]} { return 0 }
    }
  }
  return 1
}

set dead_before {}
foreach inst [$block getInsts] {
  if {[is_dead $inst]} {
    dict set dead_before [$inst getName] 1
  }
}

# Add the logic cells
set new_cells {}
foreach item $patch_cells {
  lassign $item name cell pins
  set inst [odb::dbInst_create $block [patch_master $cell] $name]
  if {$inst eq "NULL"} {
    flow_fail "could not add $name"
  }
  foreach pin_item $pins {
    connect_pin $inst {*}$pin_item
  }
  lappend new_cells $inst
}

# Add the registers as scan flops
set new_registers {}
foreach item $patch_registers {
  lassign $item name cell pins outputs siblings
  set lvt [regsub {_ASAP7_75t_SL$} $cell _ASAP7_75t_L]
  lassign [scan_twin $lvt] scan_cell inverted
  if {$scan_cell eq "" || $inverted} {
    flow_fail "$name ($cell) has no scan twin of its polarity"
  }
  set inst [odb::dbInst_create $block [patch_master $scan_cell] $name]
  foreach pin_item $pins {
    connect_pin $inst {*}$pin_item
  }
  foreach pin_item $outputs {
    connect_pin $inst {*}$pin_item
  }
  lappend new_registers [list $inst $siblings]
  lappend new_cells $inst
}

# Move the changed pins to their new logic
foreach item $patch_rewires {
  lassign $item owner pin reference
  set inst [$block findInst $owner]
  if {$inst eq "NULL"} {
    flow_fail "the patch rewires $owner, which the layout lacks"
  }
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  $iterm connect [patch_net $reference]
  puts "eco: $owner/$pin now reads [[patch_net $reference] getName]"
}

# Sweep the logic that nothing reads any more
set swept {}
set report [open $report_dir/removed_cells.txt w]
while 1 {
  set dead {}
  foreach inst [$block getInsts] {
    if {[dict exists $start_places [$inst getName]] && ![dict exists $dead_before [$inst getName]] && [is_dead $inst]} {
      lappend dead $inst
    }
  }
  if {[llength $dead] == 0} break
  foreach inst $dead {
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        lappend nets [$iterm getNet]
      }
    }
    puts $report "[$inst getName] [[$inst getMaster] getName]"
    lappend swept [$inst getName]
    odb::dbInst_destroy $inst
    foreach net [lsort -unique $nets] {
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
  }
}
close $report
puts "eco: [llength $swept] cells swept"

# Place each new cell at the middle of the cells that it connects
proc neighbour_centre {inst placed} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set others [$net getITerms]
    if {[llength $others] > 24} continue
    foreach other $others {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || ![dict exists $placed [$other_inst getName]]} continue
      lassign [$other_inst getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        set box [$pin getBBox]
        set sum_x [expr {$sum_x + [$box xMin]}]
        set sum_y [expr {$sum_y + [$box yMin]}]
        incr count
      }
    }
  }
  if {$count == 0} { return {} }
  return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
}

set placed $start_places
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $new_cells {
    set centre [neighbour_centre $inst $placed]
    if {$centre eq {}} continue
    $inst setLocation {*}$centre
    $inst setPlacementStatus PLACED
    dict set placed [$inst getName] $centre
  }
}
foreach inst $new_cells {
  if {![dict exists $placed [$inst getName]]} {
    flow_fail "[$inst getName] connects to nothing placed"
  }
}

# Clock each new register from the leaf net of a nearby sibling, counting
# each new register that a leaf net already took as 10 um more distance
# Seven new flops on the leaf net nearest to them broke the clock slew limit at
# TT, and leaf nets taken by load alone lay too far away.
proc distance {first second} {
  lassign [$first getLocation] x0 y0
  lassign [$second getLocation] x1 y1
  return [expr {abs($x0 - $x1) + abs($y0 - $y1)}]
}

set register_sibling {}
set leaf_added {}
set leaf_penalty [expr {10 * [$block getDbUnitsPerMicron]}]
foreach item $new_registers {
  lassign $item inst siblings
  set best {}
  set best_cost {}
  foreach name $siblings {
    set sibling [$block findInst $name]
    if {$sibling eq "NULL"} continue
    set leaf [[[$sibling findITerm CLK] getNet] getName]
    set added [expr {[dict exists $leaf_added $leaf] ? [dict get $leaf_added $leaf] : 0}]
    set cost [expr {[distance $inst $sibling] + $added * $leaf_penalty}]
    if {$best eq {} || $cost < $best_cost} {
      set best $sibling
      set best_cost $cost
    }
  }
  if {$best eq {}} {
    flow_fail "no sibling of [$inst getName] is in the layout"
  }
  foreach pin {CLK SE} {
    set net [[$best findITerm $pin] getNet]
    [$inst findITerm $pin] connect $net
  }
  dict incr leaf_added [[[$best findITerm CLK] getNet] getName]
  dict set register_sibling [$inst getName] [$best getName]
  puts "eco: [$inst getName] takes the clock [[[$best findITerm CLK] getNet] getName] of [$best getName]"
}

# Legalize the new cells only
foreach inst [$block getInsts] {
  if {[dict exists $start_places [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_status $name]} {
    $inst setPlacementStatus [dict get $start_status $name]
  }
}
check_placement -verbose
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_places $name] && [dict get $start_places $name] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    puts "eco: $name of the kit-update layout moved"
    incr moved
  }
}
if {$moved > 0} {
  flow_fail "$moved cells of the kit-update layout moved"
}

# Trace each scan chain back from its output port
# A chain runs from SI to QN through scan flops, and may pass buffers, hold
# buffers and inverters.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return {}
}

proc trace_chains {} {
  global block
  set chains {}
  for {set chain 0} {$chain < 16} {incr chain} {
    set in_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set members {}
    while {$net ne $in_net} {
      set inst [net_driver $net]
      if {$inst eq {}} {
        flow_fail "scan chain $chain stops at net [$net getName]"
      }
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master]} {
        lappend members $inst
        set net [[$inst findITerm SI] getNet]
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
        set net [[$inst findITerm A] getNet]
      } else {
        flow_fail "scan chain $chain passes $master [$inst getName]"
      }
      if {$net eq "NULL" || [llength $members] > 20000} {
        flow_fail "scan chain $chain is open or loops"
      }
    }
    dict set chains $chain [lreverse $members]
  }
  return $chains
}

# Read each chain's clock from the record, and check its length
set chains [trace_chains]
set chain_of {}
dict for {chain members} $chains {
  foreach member $members {
    dict set chain_of [$member getName] $chain
  }
}
set chain_clock {}
set handle [open $::env(FUNC_SCAN_RECORD)]
foreach line [split [string trim [read $handle]] \n] {
  if {[regexp {^chain (\d+) (\w+) (\d+)} $line -> chain clock length]} {
    dict set chain_clock $chain $clock
    if {[llength [dict get $chains $chain]] != $length} {
      flow_fail "chain $chain has [llength [dict get $chains $chain]] flops, and its record says $length"
    }
  }
}
close $handle
if {[dict size $chain_clock] != 16} {
  flow_fail "the chain record $::env(FUNC_SCAN_RECORD) lists [dict size $chain_clock] chains"
}

# Find the macro columns, and the part of each tier that a chain hop may not
# cross, as the floorplan check draws them
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set spans {}
set south {}
set north {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend spans [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
  if {[$box yMin] < [$die yMax] / 2} {
    lappend south [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]
  } else {
    lappend north [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]
  }
}
set macro_columns {}
foreach span [lsort -real -index 0 $spans] {
  lassign $span left right
  if {[llength $macro_columns] > 0 && $left - [lindex $macro_columns end 1] < 1.0} {
    lset macro_columns end 1 [expr {max([lindex $macro_columns end 1], $right)}]
  } else {
    lappend macro_columns [list $left $right]
  }
}
set tier_bands [list \
  [list [expr {[tcl::mathfunc::min {*}$south] + $scan_crossing_reach}] [expr {[tcl::mathfunc::max {*}$south] - $scan_crossing_reach}]] \
  [list [expr {[tcl::mathfunc::min {*}$north] + $scan_crossing_reach}] [tcl::mathfunc::max {*}$north]]]

# Cells keep their places from here on, so each centre is worked out once
set centres {}
proc centre {inst} {
  global dbu centres
  if {[dict exists $centres $inst]} {
    return [dict get $centres $inst]
  }
  set box [$inst getBBox]
  set point [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  dict set centres $inst $point
  return $point
}

# Measure a hop, or return nothing for one that the floorplan check forbids
proc hop_length {first second} {
  global tier_bands macro_columns scan_hop_max
  lassign [centre $first] x1 y1
  lassign [centre $second] x2 y2
  set hop [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
  if {$hop > $scan_hop_max} { return {} }
  foreach band $tier_bands {
    lassign $band low high
    if {$y1 < $low || $y1 > $high || $y2 < $low || $y2 > $high} continue
    foreach span $macro_columns {
      lassign $span left right
      if {$left > min($x1, $x2) && $right < max($x1, $x2)} { return {} }
    }
  }
  return $hop
}

# Find where a flop adds the least wire between two neighbours of a chain
proc best_place {inst members} {
  set best {}
  for {set index 0} {$index < [llength $members] - 1} {incr index} {
    set member [lindex $members $index]
    set next [lindex $members [expr {$index + 1}]]
    set into [hop_length $member $inst]
    if {$into eq {}} continue
    set out [hop_length $inst $next]
    if {$out eq {}} continue
    lassign [centre $member] x1 y1
    lassign [centre $next] x2 y2
    set cost [expr {$into + $out - abs($x2 - $x1) - abs($y2 - $y1)}]
    if {$best eq {} || $cost < [lindex $best 1]} {
      set best [list $index $cost]
    }
  }
  return $best
}

# Work out how many flops each chain may take, so that the chains of one
# clock end within one flop of each other
set clock_of {}
foreach item $new_registers {
  set inst [lindex $item 0]
  set sibling [dict get $register_sibling [$inst getName]]
  if {![dict exists $chain_of $sibling]} {
    flow_fail "$sibling, the clock sibling of [$inst getName], is on no scan chain"
  }
  dict set clock_of [$inst getName] [dict get $chain_clock [dict get $chain_of $sibling]]
}
set floor {}
set extras {}
foreach clock [lsort -unique [dict values $chain_clock]] {
  set total 0
  set count 0
  dict for {chain members} $chains {
    if {[dict get $chain_clock $chain] ne $clock} continue
    incr total [llength $members]
    incr count
  }
  foreach name [dict keys $clock_of] {
    if {[dict get $clock_of $name] eq $clock} { incr total }
  }
  dict set floor $clock [expr {$total / $count}]
  dict set extras $clock [expr {$total % $count}]
  dict for {chain members} $chains {
    if {[dict get $chain_clock $chain] eq $clock && [llength $members] > $total / $count + 1} {
      flow_fail "chain $chain is already longer than the $clock chains can end"
    }
  }
}

proc may_take {chain clock waiting} {
  global chains chain_clock floor extras
  set length [llength [dict get $chains $chain]]
  set low [dict get $floor $clock]
  if {$length >= $low + 1} { return 0 }
  set long 0
  set short 0
  dict for {other members} $chains {
    if {[dict get $chain_clock $other] ne $clock} continue
    set other_length [expr {[llength $members] + ($other eq $chain)}]
    if {$other_length > $low} { incr long }
    if {$other_length < $low} { incr short [expr {$low - $other_length}] }
  }
  return [expr {$long <= [dict get $extras $clock] && $short <= $waiting - 1}]
}

# Hand the input of a chain's stage after the given one to a flop, and the
# stage's output to the flop's input
proc join_chain {inst chain index} {
  global chains chain_of
  set members [dict get $chains $chain]
  set next [lindex $members [expr {$index + 1}]]
  set next_input [$next findITerm SI]
  set driver_net [$next_input getNet]
  $next_input disconnect
  $next_input connect [[$inst findITerm QN] getNet]
  [$inst findITerm SI] connect $driver_net
  dict set chains $chain [linsert $members [expr {$index + 1}] $inst]
  dict set chain_of [$inst getName] $chain
}

# Put each new flop where it adds the least wire, cheapest first, in a chain
# that keeps the chains of its clock within one flop of each other. When the
# chains that may take a flop are all too far from it, the remaining flops
# join the nearest chains and the chains are balanced after.
# No hop crosses a macro column inside a tier or passes the longest hop.
set unbalanced 0
set waiting [lmap item $new_registers {lindex $item 0}]
while {[llength $waiting] > 0} {
  set best {}
  foreach inst $waiting {
    set clock [dict get $clock_of [$inst getName]]
    dict for {chain members} $chains {
      if {[dict get $chain_clock $chain] ne $clock} continue
      if {!$unbalanced && ![may_take $chain $clock [llength $waiting]]} continue
      set place [best_place $inst $members]
      if {$place eq {}} continue
      if {$best eq {} || [lindex $place 1] < [lindex $best 3]} {
        set best [list $inst $chain {*}$place]
      }
    }
  }
  if {$best eq {} && !$unbalanced} {
    puts "eco: no chain that keeps the balance can take [[lindex $waiting 0] getName] without a long or crossing hop, so the rest join the nearest chain and the chains are balanced after"
    set unbalanced 1
    continue
  }
  if {$best eq {}} {
    flow_fail "no chain can take [[lindex $waiting 0] getName] without a long or crossing hop"
  }
  lassign $best inst chain index cost
  set members [dict get $chains $chain]
  set member [lindex $members $index]
  set next [lindex $members [expr {$index + 1}]]
  join_chain $inst $chain $index
  set waiting [lsearch -all -inline -not -exact $waiting $inst]
  puts [format "eco: %s joins chain %d between %s and %s, %.1f um more" [$inst getName] $chain [$member getName] [$next getName] $cost]
}

# Balance the chains of each clock again by moving flops from the longest
# chains to the shortest, where the move adds the least wire
# A flop moves only when its next stage reads its output directly, so that
# no buffer of the chain is left without a load.
proc leave_cost {members index} {
  set flop [lindex $members $index]
  set previous [lindex $members [expr {$index - 1}]]
  set next [lindex $members [expr {$index + 1}]]
  if {[[$next findITerm SI] getNet] ne [[$flop findITerm QN] getNet]} { return {} }
  set across [hop_length $previous $next]
  if {$across eq {}} { return {} }
  lassign [centre $previous] x1 y1
  lassign [centre $flop] x2 y2
  lassign [centre $next] x3 y3
  return [expr {$across - abs($x2 - $x1) - abs($y2 - $y1) - abs($x3 - $x2) - abs($y3 - $y2)}]
}

proc leave_chain {chain index} {
  global chains
  set members [dict get $chains $chain]
  set flop [lindex $members $index]
  set next [lindex $members [expr {$index + 1}]]
  set driver_net [[$flop findITerm SI] getNet]
  [$next findITerm SI] disconnect
  [$flop findITerm SI] disconnect
  [$next findITerm SI] connect $driver_net
  dict set chains $chain [lreplace $members $index $index]
}

set moves 0
while {$unbalanced} {
  set lengths {}
  dict for {chain members} $chains {
    dict lappend lengths [dict get $chain_clock $chain] [llength $members]
  }
  set spread_clock {}
  dict for {clock counts} $lengths {
    if {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts] > 1} {
      set spread_clock $clock
      break
    }
  }
  if {$spread_clock eq {}} break
  set counts [dict get $lengths $spread_clock]
  set longest [tcl::mathfunc::max {*}$counts]
  set shortest [tcl::mathfunc::min {*}$counts]
  set best {}
  dict for {from members} $chains {
    if {[dict get $chain_clock $from] ne $spread_clock || [llength $members] != $longest} continue
    for {set index 1} {$index < [llength $members] - 1} {incr index} {
      set saving [leave_cost $members $index]
      if {$saving eq {}} continue
      set flop [lindex $members $index]
      dict for {to others} $chains {
        if {[dict get $chain_clock $to] ne $spread_clock || [llength $others] != $shortest} continue
        set place [best_place $flop $others]
        if {$place eq {}} continue
        set cost [expr {$saving + [lindex $place 1]}]
        if {$best eq {} || $cost < [lindex $best 4]} {
          set best [list $from $index $to [lindex $place 0] $cost]
        }
      }
    }
  }
  if {$best eq {}} {
    flow_fail "no flop of a $longest-flop $spread_clock chain can move to a $shortest-flop chain without a long or crossing hop"
  }
  lassign $best from index to place cost
  set flop [lindex [dict get $chains $from] $index]
  leave_chain $from $index
  join_chain $flop $to $place
  incr moves
  puts [format "eco: %s moves from chain %d to chain %d, %.1f um more" [$flop getName] $from $to $cost]
}
if {$unbalanced} {
  puts "eco: $moves flops moved between chains to balance them"
}

# Write the chain record of the patched layout
set chains [trace_chains]
set record [open $report_dir/scan_chains.txt w]
dict for {chain members} $chains {
  puts $record "chain $chain [dict get $chain_clock $chain] [llength $members] first [[lindex $members 0] getName] last [[lindex $members end] getName]"
}
close $record

# Find the nets whose pins or cells changed
set pins_after [net_pins]
set touched {}
set new_names {}
foreach inst $new_cells {
  dict set new_names [$inst getName] 1
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $pins_after $name]} continue
  set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [dict get $pins_after $name]}]
  if {$changed} {
    lappend touched $net
  }
}
set added 0
set handle [open $report_dir/added_cells.txt w]
foreach inst [$block getInsts] {
  if {![dict exists $start_places [$inst getName]]} {
    puts $handle "[$inst getName] [[$inst getMaster] getName]"
    incr added
  }
}
close $handle
puts "eco: $added cells added ([llength $new_cells] of the patch, [expr {$added - [llength $new_cells]}] of its repair), [llength $swept] removed, [llength $touched] nets to route again"
set handle [open $report_dir/patch_nets.txt w]
foreach net $touched {
  puts $handle [$net getName]
}
close $handle

# Route the touched nets again, globally and then in detail
set route_options [list -output_drc $report_dir/patch_drc.rpt -verbose 1 \
  -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1]]
global_route -end_incremental
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
detailed_route {*}$route_options
set violations [router_violations $report_dir/patch_check.rpt]
puts "router violations: $violations"
for {set call 2} {$violations > 0 && $call <= $eco_route_calls} {incr call} {
  detailed_route {*}$route_options
  set violations [router_violations $report_dir/patch_check.rpt]
  puts "router violations after call $call: $violations"
}
set unrouted [unrouted_nets]
if {[llength $unrouted] > 0} {
  flow_fail "[llength $unrouted] nets have no wires, such as [[lindex $unrouted 0] getName]"
}

# Time the patched layout on its extracted wires
check_banned
define_process_corner -ext_model_index 0 X
extract_updated patch
report_corners patch_timing.rpt
save_stage 1_patch 1
if {$violations > 0} {
  flow_fail "$violations router violations are left after the patch, listed in $report_dir/patch_check.rpt"
}
