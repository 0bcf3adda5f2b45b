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
# The timer sees extracted wires only once a SPEF brings them, so the extraction
# is written to a scratch file and read back. CLOCK_SPEF times the stage on a
# SPEF of your own instead.
set annotated 0
set scratch_spef $report_dir/clock_$stage_input.spef
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
  set parasitics "SPEF $::env(CLOCK_SPEF)"
  set annotated 1
} elseif {$routed && ![catch {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  } message]} {
  write_spef $scratch_spef
  read_spef $scratch_spef
  file delete $scratch_spef
  set parasitics extracted
  set annotated 1
} elseif {$routed} {
  puts "extraction failed: $message"
  set parasitics global_routing
  estimate_parasitics -global_routing
} else {
  set parasitics placement
  estimate_parasitics -placement
}
puts "parasitics: $parasitics"

# Check that every driver in the clock tree has its wires in the timer
if {$annotated} {
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found \d+ unannotated drivers} $text]} {
    fail parasitics "the annotation report could not be read"
  } else {
    set bare {}
    foreach line [split $text \n] {
      dict set bare [string map {\\ {}} [string trim $line]] 1
    }
    set clock_drivers 0
    set bare_drivers 0
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK"} continue
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        incr clock_drivers
        set name [string map {\\ {}} [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        if {[dict exists $bare $name]} { incr bare_drivers }
      }
    }
    puts "clock tree drivers: $clock_drivers, without wires: $bare_drivers"
    if {$clock_drivers == 0} {
      fail parasitics "no clock net found in the layout"
    } elseif {$bare_drivers > 0} {
      fail parasitics "$bare_drivers of $clock_drivers clock tree drivers have no wires in the timer"
    }
  }
}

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

# Find every register that the constraints' mean counts, by clock
# The port budgets count from the mean over every rising-edge register of the
# clock, with macros and clock gates left out, not over the port registers alone.
set register_pins {}
foreach clock $clocks {
  dict set register_pins $clock {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} continue
    set gate 0
    foreach output [get_pins -of_objects [$pin instance] -filter "direction == output"] {
      if {[sta::is_clock $output]} { set gate 1 }
    }
    if {!$gate} { dict lappend register_pins $clock $pin }
  }
  puts "registers of $clock: [llength [dict get $register_pins $clock]]"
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
    foreach {group pin_sets} {port_registers port_pins registers register_pins} {
      set times {}
      foreach pin [dict get [set $pin_sets] $clock] {
        set time [arrival $pin $clock $scene]
        if {$time eq {}} {
          fail arrivals "no $clock arrival at [get_full_name $pin] in $scene"
          continue
        }
        lappend times $time
      }
      if {![llength $times]} continue
      lassign [spread $times] count least mean most off
      if {$group eq "port_registers"} {
        set register_mean($clock,$scene) $mean
      }
      set line [format $row_format $clock $scene $group $count $least $mean $most [expr {$most - $least}] $off]
      puts $report $line
      puts "clock $line"
    }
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
