# Clock skew and insertion delay

set stage_input $::env(CLOCK_STAGE)
source flow/setup.tcl
source flow/corners.tcl

set failures 0
proc fail {section message} {
  global failures
  puts "FAIL $section: $message"
  incr failures
}

set clocks {clk fclk}
set port_patterns {cl0_* cl1_* cl2_* cl3_* fl_* scan_in* scan_out*}
set block [ord::get_db_block]

# Check that each clock port drives a tree
foreach clock $clocks {
  set net [[$block findBTerm $clock] getNet]
  set loads [llength [$net getITerms]]
  puts "clock port $clock drives $loads pins"
  if {$loads > 4} {
    fail tree "$clock drives $loads pins from its port, so no tree is built"
  }
}

# Find out whether the stage is routed, with the tree timed
read_constraints_with_tree
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

# Extract a routed layout, or time one with shorts on its global routes
if {$routed && ![catch {extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules} message]} {
  set parasitics extracted
} elseif {$routed} {
  puts "extraction failed: $message"
  set parasitics global_routing
  estimate_parasitics -global_routing
} else {
  set parasitics placement
  estimate_parasitics -placement
}
puts "parasitics: $parasitics"

# Return the middle of the early and late arrival of a clock's rising edge at a pin
proc arrival {pin clock scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {![regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
    return {}
  }
  return [expr {($early + $late) / 2.0}]
}

# Summarize a set of arrivals as count, least, mean, largest and farthest from the mean
proc spread {times} {
  set mean [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
  set least [tcl::mathfunc::min {*}$times]
  set most [tcl::mathfunc::max {*}$times]
  set off [expr {max($most - $mean, $mean - $least)}]
  return [list [llength $times] $least $mean $most $off]
}

# Find the registers on port paths, by clock
set inputs [get_ports -filter "direction == input" $port_patterns]
set outputs [get_ports -filter "direction == output" $port_patterns]
if {[llength [info commands get_fanout]]} {
  set port_paths [concat [get_fanout -from $inputs -endpoints_only] [get_fanin -to $outputs -startpoints_only]]
} else {
  set port_paths [concat [all_fanout -from $inputs -endpoints_only -flat] [all_fanin -to $outputs -startpoints_only -flat]]
}
set port_cells {}
foreach pin $port_paths {
  if {![get_property $pin is_port]} { dict set port_cells [get_full_name [$pin instance]] 1 }
}
set port_pins {}
foreach clock $clocks {
  dict set port_pins $clock {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    if {[dict exists $port_cells [get_full_name [$pin instance]]]} {
      dict lappend port_pins $clock $pin
    }
  }
  puts "port registers of $clock: [llength [dict get $port_pins $clock]]"
  if {[llength [dict get $port_pins $clock]] == 0} {
    fail port_registers "no register on a port path is clocked by $clock"
  }
}

# Find the macros' clock pins
set macro_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_pins [get_pins [$inst getName]/clk]
  }
}
puts "macro clock pins: [llength $macro_pins]"
if {[llength $macro_pins] != 16} {
  fail macros "found [llength $macro_pins] macro clock pins, expected 16"
}

# Measure arrivals at both corners
set report [open $report_dir/clock_$stage_input.txt w]
puts $report "clock report of $stage_input, parasitics from $parasitics"
puts $report "times are ps, the middle of the early and late arrival of the rising edge"
set row_format "%-6s %-5s %-15s %6d %8.1f %8.1f %8.1f %8.1f %8.1f"
puts $report [format "%-6s %-5s %-15s %6s %8s %8s %8s %8s %8s" \
  clock scene group pins least mean largest skew off_mean]
foreach scene $scenes {
  foreach clock $clocks {
    set times {}
    foreach pin [dict get $port_pins $clock] {
      set time [arrival $pin $clock $scene]
      if {$time eq {}} {
        fail arrivals "no $clock arrival at [get_full_name $pin] in $scene"
        continue
      }
      lappend times $time
    }
    if {![llength $times]} continue
    lassign [spread $times] count least mean most off
    set register_mean($clock,$scene) $mean
    set line [format $row_format $clock $scene port_registers $count $least $mean $most [expr {$most - $least}] $off]
    puts $report $line
    puts "clock $line"
  }

  # Macros hang on clk, so their offset is taken from the clk registers' mean
  set times {}
  foreach pin $macro_pins {
    set time [arrival $pin clk $scene]
    if {$time eq {}} {
      fail arrivals "no clk arrival at [get_full_name $pin] in $scene"
      continue
    }
    lappend times $time
    puts $report [format "       %-5s %-50s %8.1f" $scene [get_full_name $pin] $time]
  }
  if {[llength $times] && [info exists register_mean(clk,$scene)]} {
    lassign [spread $times] count least mean most off
    set line [format $row_format clk $scene macros $count $least $mean $most [expr {$most - $least}] $off]
    puts $report $line
    puts "clock $line"
    set line [format "clk    %-5s macros mean less register mean %8.1f" $scene [expr {$mean - $register_mean(clk,$scene)}]]
    puts $report $line
    puts "clock $line"
  }

  # Add the timer's own skew between registers joined by a path
  with_output_to_variable skew_text {report_clock_skew -scenes $scene -clocks $clocks}
  puts $report "report_clock_skew, $scene\n$skew_text"
  foreach clock $clocks {
    if {![regexp "Clock $clock\\s" $skew_text]} {
      fail skew "report_clock_skew has no section for $clock in $scene"
    }
  }
}
close $report
puts "wrote $report_dir/clock_$stage_input.txt"

if {$failures > 0} {
  puts "clock report: $failures failures"
  exit 1
}
puts "clock report: complete"
