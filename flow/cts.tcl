# Clock tree

set stage_input 5_place
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/corners.tcl

set block [ord::get_db_block]
set db [ord::get_db]

report_cell_counts

# Return the clock port behind a net through buffers, or nothing behind a
# clock gate, an inverter or other logic
set port_behind {}
proc clock_port {net} {
  global port_behind
  set key [$net getName]
  if {[dict exists $port_behind $key]} {
    return [dict get $port_behind $key]
  }
  set port {}
  set bterms [$net getBTerms]
  if {[llength $bterms]} {
    set port [[lindex $bterms 0] getName]
  } else {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      if {[regexp {^BUF} [[$driver getMaster] getName]]} {
        set input [[$driver findITerm A] getNet]
        if {$input ne "NULL"} { set port [clock_port $input] }
      }
    }
  }
  dict set port_behind $key $port
  return $port
}

# Take the macros that hang on a port's clock off it
# The tree builder gives such macros a tree of their own, which clocks them
# far from their way banks' registers and costs hold buffers on every input.
# Each gets a buffer of its own on the register tree once that is built. A
# macro behind its own clock gate is a leaf of that gate like any register.
set macros {}
set gated_macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set clock_pin [$inst findITerm clk]
  set clock_net [$clock_pin getNet]
  if {$clock_net eq "NULL"} {
    flow_fail "macro [$inst getName] has no clock"
  }
  set port [clock_port $clock_net]
  if {$port eq {}} {
    incr gated_macros
    continue
  }
  lappend macros [list $inst $port]
  $clock_pin disconnect
}
puts "macros taken off the clock: [llength $macros], behind clock gates: $gated_macros"

# Build the trees of clk and fclk
# Keep clock edges at the registers under 45 ps at SS
# The sign-off limit is 60 ps at the typical corner. The tighter limit keeps the
# leaves small, and with them the skew at the port registers.
set_max_transition 45 -clock_path [all_clocks]
set cts_tool_options {}
if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/cts_options.tcl]} {
  source $::env(FLOW_HOOKS)/cts_options.tcl
}
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffers {*}$cts_tool_options

# Gather the leaf buffers of free-running registers, by clock port
set port_behind {}
set leaf_buffers {}
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || [clock_port $net] eq {}} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      dict set leaf_buffers [clock_port $net] [[$iterm getInst] getName] [$iterm getInst]
    }
  }
}

# Give each macro a buffer of its own beside its clock pin, fed from the net
# that feeds the nearest leaf buffer
# A macro's pin load is that of dozens of registers, so hung on a leaf it
# would be late and slow that leaf's registers too.
set dbu [$block getDbUnitsPerMicron]
foreach item $macros {
  lassign $item inst port
  if {![dict exists $leaf_buffers $port]} {
    flow_fail "no leaf buffer of $port is left for macro [$inst getName]"
  }
  set clock_pin [$inst findITerm clk]
  lassign [$clock_pin getAvgXY] found macro_x macro_y
  set nearest {}
  set nearest_distance {}
  foreach buffer [dict values [dict get $leaf_buffers $port]] {
    lassign [[$buffer findITerm Y] getAvgXY] found x y
    set distance [expr {abs($x - $macro_x) + abs($y - $macro_y)}]
    if {$nearest_distance eq {} || $distance < $nearest_distance} {
      set nearest_distance $distance
      set nearest $buffer
    }
  }
  set feed [[$nearest findITerm A] getNet]
  $clock_pin connect $feed
  set name [string map {\\ {} [ _ ] _ . _} [$inst getName]]
  insert_buffer -buffer_cell $clock_buffer -load_pins [get_pins [$inst getName]/clk] \
    -location [list [expr {$macro_x / double($dbu)}] [expr {$macro_y / double($dbu)}]] \
    -buffer_name ${name}_clock_buffer -net_name ${name}_clock
  puts [format "macro %s fed from %s, %.1f um from leaf buffer %s" \
    [$inst getName] [$feed getName] [expr {$nearest_distance / double($dbu)}] [$nearest getName]]
}
detailed_placement

# Time with the tree, then repair setup and hold at both corners
read_constraints_with_tree
estimate_parasitics -placement
report_corners cts_before_repair.rpt
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup_margin $setup_margin_ps -hold_margin $hold_margin_ps
detailed_placement
check_placement -verbose

# Check that scan_en reaches its flops through buffers
set scan_enable [[$block findBTerm scan_en] getNet]
set direct_loads [llength [$scan_enable getITerms]]
puts "scan_en drives $direct_loads pins from the port"
if {$direct_loads > 32} {
  flow_fail "scan_en has no buffer tree"
}

# Report the tree and the timing
estimate_parasitics -placement
report_cts -out_file $report_dir/cts.rpt
report_corners cts_timing.rpt
report_design_area

save_stage 6_cts 1
