# Updated kit in an ECO session

# Stop on a session that reads the installed kit
set banned_list $platform_dir/banned_cells.txt
if {![file exists $banned_list]} {
  flow_fail "$platform_dir is not an updated kit: it has no banned_cells.txt"
}

# Keep every banned cell out of repair
set banned_groups {}
set handle [open $banned_list]
foreach line [split [read $handle] \n] {
  if {[regexp {^(\S+)\s+(\S+)$} $line -> group cell]} {
    dict set banned_groups $cell [string map {_ { }} $group]
  }
}
close $handle
if {[dict size $banned_groups] == 0} {
  flow_fail "$banned_list lists no cell"
}
set_dont_use [dict keys $banned_groups]

# Print the wire values that estimates use
proc report_wire_values {} {
  foreach scene [sta::scenes] {
    puts [format "wire values %s: signal %.4f fF/um, clock %.4f fF/um" [$scene name] \
      [expr {1e9 * [est::wire_signal_capacitance $scene]}] [expr {1e9 * [est::wire_clk_capacitance $scene]}]]
  }
}

# Extract the routed wires with the updated rules and time them
proc extract_updated {name} {
  global platform_dir report_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $report_dir/$name.spef
  read_spef $report_dir/$name.spef
}

# Count instances of banned cells, by group
proc banned_counts {} {
  global banned_groups
  set counts {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[dict exists $banned_groups $name]} {
      dict incr counts [dict get $banned_groups $name]
    }
  }
  return $counts
}

proc check_banned {} {
  set counts [banned_counts]
  if {[dict size $counts] > 0} {
    flow_fail "banned cells are left: $counts"
  }
  puts "banned cells: 0"
}

# Share of SLVT among standard cells, in percent
proc slvt_share {} {
  lassign [count_cells] cells slvt
  return [expr {100.0 * $slvt / max($cells, 1)}]
}

# Signal nets with two pins or more and no wires
proc unrouted_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
      lappend nets $net
    }
  }
  return $nets
}
