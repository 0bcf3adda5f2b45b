# Timing repair under the updated kit

set stage_input 1_swap
source flow/setup.tcl
source flow/corners.tcl
source eco/kit.tcl
read_constraints_with_tree
set block [ord::get_db_block]
define_process_corner -ext_model_index 0 X

# Options that only the router's repair takes, from its hook
set repair_tool_options {}
if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/eco_repair_options.tcl]} {
  source $::env(FLOW_HOOKS)/eco_repair_options.tcl
}

# SLVT share at which repair stops picking SLVT cells, in percent
# Repair can add a few hundred cells in one round, so it stops two points
# short of the limit.
set slvt_max_percent 35
set slvt_stop_percent 33

# Count the misses that a round repairs
proc count_misses {} {
  global scenes
  set misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  foreach scene $scenes {
    if {[sta::worst_slack -max -scene $scene] < 0} { incr misses }
    if {[sta::worst_slack -min -scene $scene] < 0} { incr misses }
  }
  return $misses
}

# Note each cell's master and each net's pins, to find what the repair changes
proc cell_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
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

# Note where every cell of the closed layout stands
set start_places {}
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}

# Split a routed two-pin net that breaks the slew limit at its midpoint
# The router takes some long hops round the macros, and a buffer that repair
# places beside either end leaves the whole detour on one net.
set split_count 0
proc split_slow_nets {} {
  global block split_count
  set dbu [$block getDbUnitsPerMicron]
  set split 0
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set violators [sta::redirect_string_end]
  foreach line [split $violators \n] {
    if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+\s+\(VIOLATED\)} $line -> pin_name]} continue
    set pin [get_pins -quiet $pin_name]
    if {$pin eq "" || [get_property $pin direction] ne "input"} continue
    set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
    if {$net eq "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] > 0} continue
    set ends {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      lappend ends $x $y
    }
    lassign $ends x0 y0 x1 y1
    incr split_count
    set name eco_split_$split_count
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pin \
      -location [list [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]] \
      -buffer_name $name -net_name ${name}_net
    puts "eco: $name splits [$net getName] before [get_full_name $pin]"
    incr split
  }
  return $split
}

# Put cells of the closed layout back where they stood, and take back a new
# size that no longer fits there
# Repair shifts a resized cell to keep it centred, and the legalizer would move
# a grown cell past its neighbours. Such a cell keeps its old master and is
# left alone by later repairs.
proc keep_start_places {masters_before} {
  global block start_places
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_places $name]} continue
    lassign [dict get $start_places $name] x y orient
    if {[$inst getOrient] ne $orient} {
      $inst setOrient $orient
    }
    if {[$inst getLocation] ne [list $x $y]} {
      $inst setLocation $x $y
    }
  }
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
  }
  # Every placed cell is an obstacle, the cells that the patch or an earlier
  # round added included
  set cells {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {PLACED LOCKED FIRM}} continue
    set box [$inst getBBox]
    dict lappend cells [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
  }
  set taken_back 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_places $name] || ![dict exists $masters_before $name]} continue
    set old [dict get $masters_before $name]
    if {[[$inst getMaster] getName] eq $old} continue
    set box [$inst getBBox]
    set fits 0
    foreach span [expr {[dict exists $rows [$box yMin]] ? [dict get $rows [$box yMin]] : {}}] {
      if {[$box xMin] >= [lindex $span 0] && [$box xMax] <= [lindex $span 1]} { set fits 1 }
    }
    foreach other [dict get $cells [$box yMin]] {
      lassign $other low high other_name
      if {$other_name ne $name && $low < [$box xMax] && $high > [$box xMin]} { set fits 0 }
    }
    if {!$fits} {
      $inst swapMaster [[ord::get_db] findMaster $old]
      $inst setDoNotTouch 1

      # Put the cell back on its start place again, because the swap keeps a
      # flipped cell's far edge and so shifts its origin
      lassign [dict get $start_places $name] x y orient
      $inst setOrient $orient
      $inst setLocation $x $y
      puts "eco: $name keeps $old, because its new size does not fit in place"
      incr taken_back
    }
  }
  return $taken_back
}

extract_updated repair_before
report_corners repair_before.rpt
set misses [count_misses]
puts "eco: $misses misses before the repair"

# Repair in rounds until the extracted wires show no miss
set route_options [list -output_drc $report_dir/repair_drc.rpt -verbose 1 \
  -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1]]
set violations 0
set slvt_barred 0
for {set round 1} {$misses > 0 && $round <= $eco_rounds} {incr round} {
  set masters_before [cell_masters]
  set pins_before [net_pins]

  # Keep the SLVT share under the limit
  set share [slvt_share]
  set vt_options {}
  if {$share >= $slvt_stop_percent} {
    if {!$slvt_barred} {
      set_dont_use {*_ASAP7_75t_SL}
      set slvt_barred 1
    }
    set vt_options -skip_vt_swap
  }
  puts [format "eco: round %d starts at %.2f%% SLVT%s" $round $share [expr {$slvt_barred ? ", SLVT barred" : ""}]]

  # Repair slew, load, setup and hold on the extracted wires
  # Cells of the closed layout keep their footprint and place, and no cell is
  # removed or rebuilt, so that the placement and logic stay those of the base.
  global_route -start_incremental
  split_slow_nets
  repair_design -slew_margin $eco_slew_margin -cap_margin 0
  repair_timing -setup_margin 0 -hold_margin $eco_hold_margin_ps -skip_buffer_removal \
    {*}$repair_tool_options {*}$vt_options
  keep_start_places $masters_before

  # Place new and resized cells only. A resized cell of the closed layout
  # fits in its place by now and is held there too, so that the legalizer
  # moves a new cell out of its way rather than the cell itself.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {![dict exists $masters_before $name]} continue
    if {[dict get $masters_before $name] ne [[$inst getMaster] getName] && ![dict exists $start_places $name]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  set moved_start 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_places $name] && [dict get $start_places $name] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
      puts "eco: [$inst getName] of the closed layout moved from [dict get $start_places $name] to [$inst getLocation]"
      incr moved_start
    }
  }
  if {$moved_start > 0} {
    flow_fail "$moved_start cells of the closed layout moved"
  }

  # Find the nets whose pins or cells changed
  set masters_after [cell_masters]
  set moved {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters_before $name] || [dict get $masters_before $name] ne [dict get $masters_after $name]} {
      dict set moved $name 1
    }
  }
  set pins_after [net_pins]
  set touched {}
  foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $pins_after $name]} continue
    set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [dict get $pins_after $name]}]
    if {!$changed} {
      foreach pin [dict get $pins_after $name] {
        if {[dict exists $moved [file dirname $pin]]} {
          set changed 1
          break
        }
      }
    }
    if {$changed} {
      lappend touched $net
    }
  }
  puts "eco: round $round, [dict size $moved] new or resized cells, [llength $touched] nets to route again"

  # Route the touched nets again, globally and then in detail
  global_route -end_incremental
  foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  if {[llength $touched] > 0 || [llength [unrouted_nets]] > 0} {
    detailed_route {*}$route_options
  }
  set violations [router_violations $report_dir/repair_check.rpt]
  puts "router violations: $violations"
  for {set call 2} {$violations > 0 && $call <= $eco_route_calls} {incr call} {
    detailed_route {*}$route_options
    set violations [router_violations $report_dir/repair_check.rpt]
    puts "router violations after call $call: $violations"
  }
  if {$violations > 0} break
  set unrouted [unrouted_nets]
  if {[llength $unrouted] > 0} {
    flow_fail "[llength $unrouted] nets have no wires after round $round, such as [[lindex $unrouted 0] getName]"
  }

  # Judge the round on its own wires
  check_banned
  extract_updated repair_round$round
  set misses [count_misses]
  puts [format "eco: %d misses after round %d, %.2f%% SLVT" $misses $round [slvt_share]]
}

# Save before judging, so that a failed repair can be studied
save_stage 2_repair 1
if {$violations > 0} {
  flow_fail "$violations router violations are left after the repair, listed in $report_dir/repair_check.rpt"
}
report_corners repair_timing.rpt
report_design_area
check_banned
set share [slvt_share]
if {$share > $slvt_max_percent} {
  flow_fail [format "the SLVT share is %.2f%%, above %d%%" $share $slvt_max_percent]
}

# Stop on a setup or hold miss, and report slew and load misses
set timing_misses 0
foreach scene $scenes {
  if {[sta::worst_slack -max -scene $scene] < 0} { incr timing_misses }
  if {[sta::worst_slack -min -scene $scene] < 0} { incr timing_misses }
}
set electrical_misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
if {$electrical_misses > 0} {
  puts "MISS eco: $electrical_misses slew or load misses are left, listed in $report_dir/repair_timing.rpt"
}
if {$timing_misses > 0} {
  flow_fail "setup or hold misses are left after the repair, listed in $report_dir/repair_timing.rpt"
}
