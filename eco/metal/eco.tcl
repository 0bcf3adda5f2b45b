# Metal-only ECO on spare cells

set stage_input 0_start
source [file dirname [info script]]/../../flow/setup.tcl
source [file dirname [info script]]/../../flow/corners.tcl
read_constraints_with_tree

read_spef $flow_dir/0_start.spef
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set plan_file $::env(METAL_PLAN)
set spare_prefix spare_

# Find an instance or net by its plain name, or by the name with escaped brackets
proc find_object {kind name} {
  global block
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set object [expr {$kind eq "inst" ? [$block findInst $candidate] : [$block findNet $candidate]}]
    if {$object ne "NULL"} { return $object }
  }
  flow_fail "the plan names $kind $name, which the layout does not have"
}

# Return the nets that carry a net's signal through its buffers and inverters, with their polarity
proc signal_tree {net} {
  set found [list [list $net 1]]
  for {set index 0} {$index < [llength $found] && $index < 256} {incr index} {
    lassign [lindex $found $index] current positive
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      set output [$inst findITerm Y]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
      if {[regexp {^INV} $master_name]} {
        lappend found [list [$output getNet] [expr {!$positive}]]
      } elseif {[regexp {^BUF} $master_name]} {
        lappend found [list [$output getNet] $positive]
      }
    }
  }

  # Take the input of an inverter that drives the net too
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [regexp {^INV} [[$inst getMaster] getName]]} {
      set input [[$inst findITerm A] getNet]
      if {$input ne "NULL"} { lappend found [list $input 0] }
    }
  }
  return $found
}

# Return the net of a signal in the polarity asked for that can best take a wire to a cell
# Each candidate's setup slack at its driver is charged for the wire to the
# cell at wire_cost_ps_um, the cost seen on the first trial, where a
# register's own output that took a 100 um wire lost 80 ps on its other
# paths while a hold buffer on the same signal had 670 ps to spare.
set wire_cost_ps_um 1.2
proc nearest_signal {net positive cell} {
  global wire_cost_ps_um dbu
  lassign [$cell getLocation] cell_x cell_y
  set best {}
  foreach item [signal_tree $net] {
    lassign $item candidate candidate_positive
    if {$candidate_positive != $positive} continue
    set driver {}
    foreach iterm [$candidate getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq {}} continue
    set inst [$driver getInst]
    lassign [$inst getLocation] x y
    set distance [expr {(abs($x - $cell_x) + abs($y - $cell_y)) / double($dbu)}]
    set slack [get_property [get_pins "[$inst getName]/[[$driver getMTerm] getName]"] slack_max]
    if {$slack eq "" || $slack eq "INF"} { set slack 1e6 }
    set score [expr {min($slack, 1e6) - $wire_cost_ps_um * $distance}]
    if {$best eq {} || $score > $best_score} {
      set best $candidate
      set best_score $score
      set best_slack $slack
      set best_distance $distance
    }
  }
  if {$best eq {}} {
    flow_fail "no driven net of [expr {$positive ? "the same" : "the other"}] polarity to [$net getName]"
  }
  puts [format "metal eco: %s for %s, %.1f ps of setup slack at its driver, %.1f um from %s, %.1f ps left" \
    [$best getName] [$net getName] $best_slack $best_distance [$cell getName] $best_score]
  return $best
}

# Return a register's output net in the polarity asked for, nearest a cell
proc register_output {name positive cell} {
  set inst [find_object inst $name]
  foreach {pin pin_positive} {Q 1 QN 0} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    return [nearest_signal [$iterm getNet] [expr {$pin_positive == $positive}] $cell]
  }
  flow_fail "register $name has no connected output"
}

# Note every instance's master, place and orientation, to show that none changes
proc instance_states {} {
  global block
  set states {}
  foreach inst [$block getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $states
}

# Count the supply wires' shapes on each layer
proc supply_shapes {} {
  global block
  set counts {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL"} {
          dict incr counts via
        } else {
          dict incr counts [$layer getName]
        }
      }
    }
  }
  return $counts
}

# Read the plan, one spare cell a line
set handle [open $plan_file]
set plan_lines [split [read $handle] \n]
close $handle
set steps {}
foreach line $plan_lines {
  if {[regexp {^\s*(#|$)} $line]} continue
  set fields [regexp -all -inline {\S+} $line]
  set cell_name [lindex $fields 0]
  if {![string match ${spare_prefix}* $cell_name]} {
    flow_fail "the plan takes $cell_name, which is no spare cell"
  }
  set pins {}
  foreach field [lrange $fields 1 end] {
    if {![regexp {^([A-Za-z0-9]+)=([a-z]+):(.+)$} $field -> pin kind name]} {
      flow_fail "the plan line for $cell_name has a field that is not PIN=KIND:NAME: $field"
    }
    lappend pins [list $pin $kind $name]
  }
  lappend steps [list $cell_name $pins]
}
puts "metal eco: [llength $steps] spare cells in $plan_file"

set states_before [instance_states]
set supply_before [supply_shapes]
global_route -start_incremental

# Reconnect each spare cell
set touched {}
set created {}
set taken {}
foreach step $steps {
  lassign $step cell_name pins
  if {[dict exists $taken $cell_name]} { flow_fail "the plan takes $cell_name twice" }
  dict set taken $cell_name 1
  set cell [find_object inst $cell_name]

  # Resolve the inputs first, so that a D pin's old net is read before the cell takes the pin
  set connections {}
  set outputs {}
  foreach item $pins {
    lassign $item pin kind name
    set iterm [$cell findITerm $pin]
    if {$iterm eq "NULL"} { flow_fail "$cell_name has no pin $pin" }
    if {[$iterm isOutputSignal]} {
      lappend outputs [list $iterm $kind $name]
      continue
    }
    switch -- $kind {
      net { set net [nearest_signal [find_object net $name] 1 $cell] }
      inv { set net [nearest_signal [find_object net $name] 0 $cell] }
      q { set net [register_output $name 1 $cell] }
      qn { set net [register_output $name 0 $cell] }
      d {
        set net [[[find_object inst $name] findITerm D] getNet]
        if {$net eq "NULL"} { flow_fail "$name/D has no net" }
      }
      new {
        if {![dict exists $created $name]} { dict set created $name [odb::dbNet_create $block $name] }
        set net [dict get $created $name]
      }
      default { flow_fail "unknown kind $kind on $cell_name/$pin" }
    }
    lappend connections [list $iterm $net]
  }
  # Free the taken cell and its ties, which the layout keeps out of optimization
  $cell setDoNotTouch 0
  foreach connection $connections {
    lassign $connection iterm net
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      dict set touched [$old getName] $old
      set held [$old isDoNotTouch]
      $old setDoNotTouch 0
      $iterm disconnect
      $old setDoNotTouch $held
    }
    $iterm connect $net
    dict set touched [$net getName] $net
  }

  # Drive a new net, or take over a register's D pin
  foreach output $outputs {
    lassign $output iterm kind name
    if {[$iterm getNet] ne "NULL"} { flow_fail "$cell_name/[[$iterm getMTerm] getName] already drives a net" }
    if {$kind eq "new"} {
      if {![dict exists $created $name]} { dict set created $name [odb::dbNet_create $block $name] }
      set net [dict get $created $name]
    } elseif {$kind eq "d"} {
      set register_pin [[find_object inst $name] findITerm D]
      set old [$register_pin getNet]
      dict set touched [$old getName] $old
      $register_pin disconnect
      set net [odb::dbNet_create $block eco_${cell_name}_out]
      $register_pin connect $net
    } else {
      flow_fail "$cell_name drives $kind:$name, which is not a new net or a D pin"
    }
    $iterm connect $net
    dict set touched [$net getName] $net
  }
  puts "metal eco: took $cell_name ([[$cell getMaster] getName])"
}

# Stop on a new net without exactly one driver and a load
dict for {name net} $created {
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { incr drivers } else { incr loads }
  }
  if {$drivers != 1 || $loads == 0} { flow_fail "new net $name has $drivers drivers and $loads loads" }
}

# Stop on any cell that was added, removed, resized or moved
set states_after [instance_states]
if {[dict size $states_after] != [dict size $states_before]} {
  flow_fail "the instance count changed from [dict size $states_before] to [dict size $states_after]"
}
dict for {name state} $states_before {
  if {![dict exists $states_after $name] || [dict get $states_after $name] ne $state} {
    flow_fail "instance $name changed"
  }
}

# Route the touched nets again, globally and then in detail
set record [open $report_dir/metal_eco_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  puts $record $name
}
close $record
puts "metal eco: [dict size $taken] spare cells taken, [dict size $created] new nets, [dict size $touched] nets routed again"
global_route -end_incremental
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set route_options [list -output_drc $report_dir/metal_eco_drc.rpt -verbose 1 \
  -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1]]
detailed_route {*}$route_options
set violations [router_violations $report_dir/metal_eco_check.rpt]
puts "router violations: $violations"
for {set call 2} {$violations > 0 && $call <= 3} {incr call} {
  detailed_route {*}$route_options
  set violations [router_violations $report_dir/metal_eco_check.rpt]
  puts "router violations after call $call: $violations"
}

# Stop on a change to any cell or to the supply layers
if {[instance_states] ne $states_after} { flow_fail "routing changed an instance" }
set supply_after [supply_shapes]
if {$supply_after ne $supply_before} { flow_fail "the supply shapes changed: $supply_before, now $supply_after" }
puts "supply shapes unchanged: $supply_after"

# Save the database, the DEF and the netlist, then extract
save_stage 1_eco
if {$violations > 0} {
  flow_fail "$violations router violations are left, listed in $report_dir/metal_eco_check.rpt"
}
write_db $flow_dir/final.odb
write_def $flow_dir/final.def
write_verilog -remove_cells {TAPCELL* FILLER*} $flow_dir/final.v
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/final.spef
read_spef $flow_dir/final.spef
report_corners metal_eco_timing.rpt
set antenna_violations [check_antennas -report_file $report_dir/antenna_metal_eco.rpt]
puts "antenna violations: $antenna_violations"
set electrical_misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "slew and load misses: $electrical_misses"
set timing_misses $electrical_misses
foreach scene $scenes {
  if {[sta::worst_slack -max -scene $scene] < 0} { incr timing_misses }
  if {[sta::worst_slack -min -scene $scene] < 0} { incr timing_misses }
}
if {$timing_misses > 0 || $antenna_violations > 0} {
  flow_fail "the ECO layout misses timing, slew or load ($timing_misses misses) or has $antenna_violations antenna violations"
}
puts "saved stage final"
