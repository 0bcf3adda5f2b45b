# Swap of banned cells

set stage_input 0_base
source flow/setup.tcl
source flow/corners.tcl
source eco/kit.tcl
read_constraints_with_tree
set block [ord::get_db_block]
set db [ord::get_db]
report_wire_values

# Time the closed layout on the updated extraction rules
# A layout whose banned cells were put in after routing has opens, which
# extraction refuses, so such a layout is timed on its global routes.
define_process_corner -ext_model_index 0 X
if {[catch {extract_updated swap_before} message]} {
  puts "eco: the closed layout was not extracted ($message), so it is timed on its global routes"
  estimate_parasitics -global_routing
}
report_corners swap_before.rpt

# Take out the fill, so that cells that grow can be legalized
remove_fillers

# Pick an allowed cell of the same function for each banned master
# A sequential cell takes its LVT twin. An xp33 cell takes the smallest allowed
# drive of its own flavour, or of LVT where its flavour has none.
proc replacement {master_name} {
  set cell [lindex [get_lib_cells */$master_name] 0]
  if {$cell eq ""} {
    flow_fail "no Liberty cell $master_name"
  }
  set twin [regsub {_ASAP7_75t_SL$} $master_name _ASAP7_75t_L]
  set candidates {}
  foreach equivalent [sta::find_equiv_cells $cell] {
    if {[get_property $equivalent dont_use]} continue
    lappend candidates [list [get_name $equivalent] [get_property $equivalent area]]
  }
  foreach item $candidates {
    if {[lindex $item 0] eq $twin} { return $twin }
  }
  regexp {_ASAP7_75t_(\w+)$} $master_name -> flavour
  foreach wanted [list $flavour L] {
    foreach item [lsort -real -index 1 $candidates] {
      lassign $item name area
      if {[string match *_ASAP7_75t_$wanted $name] && $area >= [get_property $cell area]} {
        return $name
      }
    }
  }
  flow_fail "$master_name has no allowed cell of the same function"
}

# Compare two masters' outlines and pin shapes
proc same_footprint {old new} {
  if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
    return 0
  }
  foreach mterm [$old getMTerms] {
    set other [$new findMTerm [$mterm getName]]
    if {$other eq "NULL"} { return 0 }
    set shapes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set other_shapes {}
    foreach mpin [$other getMPins] {
      foreach box [$mpin getGeometry] {
        lappend other_shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {[lsort $shapes] ne [lsort $other_shapes]} { return 0 }
  }
  return 1
}

# Plan a replacement for every banned instance
set plan {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![dict exists $banned_groups $name]} continue
  set new_name [replacement $name]
  set new_master [$db findMaster $new_name]
  if {$new_master eq "NULL"} {
    flow_fail "the layout has no master $new_name for [$inst getName]"
  }
  lappend plan [list $inst $new_master [same_footprint $master $new_master] "[dict get $banned_groups $name] -> $new_name"]
}

# Swap in place where the footprint is the same
# This is done outside an incremental global route, because such a session
# takes the wires off every net whose cells change, and these keep their pins.
set swapped {}
set regrown {}
foreach item $plan {
  lassign $item inst new_master in_place key
  if {!$in_place} {
    lappend regrown $item
    continue
  }
  if {![$inst swapMaster $new_master]} {
    flow_fail "[$inst getName] could not take [$new_master getName]"
  }
  dict lappend swapped $key [$inst getName]
}

# Swap the rest, legalize them and route their nets again
if {[llength $regrown] > 0} {
  global_route -start_incremental
  set moved {}
  foreach item $regrown {
    lassign $item inst new_master in_place key
    if {![$inst swapMaster $new_master]} {
      flow_fail "[$inst getName] could not take [$new_master getName]"
    }
    dict lappend swapped $key [$inst getName]
    lappend moved $inst
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || $inst in $moved} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  set nets {}
  foreach inst $moved {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  global_route -end_incremental
  foreach net [dict values $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
set total 0
foreach key [lsort [dict keys $swapped]] {
  set count [llength [dict get $swapped $key]]
  incr total $count
  puts [format "eco: swapped %5d %s" $count $key]
}
puts "eco: $total banned instances swapped, [llength $regrown] of them with a new footprint"

# Route every net that has lost its wires
set unrouted [unrouted_nets]
puts "eco: [llength $unrouted] nets to route after the swap"
if {[llength $unrouted] > 0} {
  detailed_route -output_drc $report_dir/swap_drc.rpt -verbose 1 \
    -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1]
  set violations [router_violations $report_dir/swap_check.rpt]
  puts "router violations: $violations"
  if {$violations > 0} {
    save_stage 1_swap
    flow_fail "$violations router violations after the swap, listed in $report_dir/swap_check.rpt"
  }
  set unrouted [unrouted_nets]
  if {[llength $unrouted] > 0} {
    flow_fail "[llength $unrouted] nets have no wires after the swap, such as [[lindex $unrouted 0] getName]"
  }
}

# Count what is left and time the swapped layout
report_cell_counts
check_banned
extract_updated swap_after
report_corners swap_after.rpt
save_stage 1_swap
