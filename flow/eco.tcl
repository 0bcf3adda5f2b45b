# Timing repair on the routed layout

set stage_input 8_route
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/corners.tcl
read_constraints_with_tree
set block [ord::get_db_block]
define_process_corner -ext_model_index 0 X

# Extract the routed wires and time them
proc extract_routed {name} {
  global platform_dir report_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $report_dir/$name.spef
  read_spef $report_dir/$name.spef
}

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

extract_routed eco_before
report_corners eco_before.rpt
set misses [count_misses]
puts "eco: $misses misses before the repair"

# Repair in rounds until the extracted wires show no miss
# A repaired net can take a detour when it is routed again, so each round
# is judged on the wires that the round before it left.
set route_options [list -output_drc $report_dir/eco_drc.rpt -verbose 1 \
  -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1]]
set violations 0
for {set round 1} {$misses > 0 && $round <= $eco_rounds} {incr round} {
  set masters_before [cell_masters]
  set pins_before [net_pins]

  # Repair slew, load, setup and hold on the extracted wires
  # Margins are small here, because every changed net is routed again. With
  # the placement margins, a trial inserted 2,900 hold buffers to lift a hold
  # slack of +9 ps to +17 ps, and 9,200 nets had to be routed again.
  global_route -start_incremental
  repair_design -slew_margin $eco_slew_margin -cap_margin 0
  repair_timing -setup_margin 0 -hold_margin $eco_hold_margin_ps

  # Place new and resized cells only
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {![dict exists $masters_before $name]} continue
    if {[dict get $masters_before $name] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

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
  if {[llength $touched] > 0} {
    detailed_route {*}$route_options
  }
  set violations [router_violations $report_dir/eco_check.rpt]
  puts "router violations: $violations"

  # Route again from the wires left, where the router stopped short
  # The router ends a call when its count stops falling, and a further call
  # that starts from its wires can close the last few knots.
  for {set call 2} {$violations > 0 && $call <= $eco_route_calls} {incr call} {
    detailed_route {*}$route_options
    set violations [router_violations $report_dir/eco_check.rpt]
    puts "router violations after call $call: $violations"
  }
  if {$violations > 0} break

  # Judge the round on its own wires
  extract_routed eco_round$round
  set misses [count_misses]
  puts "eco: $misses misses after round $round"
}

# Save before judging, so that a failed repair can be studied
save_stage 9_eco
if {$violations > 0} {
  flow_fail "$violations router violations are left after the repair, listed in $report_dir/eco_check.rpt"
}
report_corners eco_timing.rpt
report_design_area

# Stop on a setup or hold miss, and report slew and load misses
# A slew miss that the rounds leave lies on a net that the router detours
# again however it is buffered, and the sign-off command judges it.
set timing_misses 0
foreach scene $scenes {
  if {[sta::worst_slack -max -scene $scene] < 0} { incr timing_misses }
  if {[sta::worst_slack -min -scene $scene] < 0} { incr timing_misses }
}
set electrical_misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
if {$electrical_misses > 0} {
  puts "MISS eco: $electrical_misses slew or load misses are left, listed in $report_dir/eco_timing.rpt"
}
if {$timing_misses > 0} {
  flow_fail "setup or hold misses are left after the repair, listed in $report_dir/eco_timing.rpt"
}
