# Idle against full-load standard-cell power

proc fail {message} {
  puts "check-power-ratio: $message"
  puts "FAIL check-power-ratio"
  exit 1
}

set start [clock seconds]
proc progress {message} {
  puts "check-power-ratio: [expr {[clock seconds] - $::start}] s, $message"
}

foreach name {POWER_DEF POWER_SDC POWER_FULL POWER_IDLE POWER_LIMIT POWER_LIBERTY POWER_LEF POWER_RC POWER_MATCH_MIN POWER_WORK} {
  if {![info exists ::env($name)] || $::env($name) eq {}} { fail "$name is not set" }
}
foreach name {POWER_DEF POWER_SDC POWER_FULL POWER_IDLE POWER_RC} {
  if {![file readable $::env($name)]} { fail "$name: no file $::env($name)" }
}

# Read the typical corner
# A macro's Liberty is read with its clocked arcs made combinational, because
# the timer drops the activity set on a clocked output of a cell that has no
# register function, and the logic behind the read data would count as still.
foreach file $::env(POWER_LEF) { read_lef $file }
file mkdir $::env(POWER_WORK)
foreach file $::env(POWER_LIBERTY) {
  if {![file readable $file]} { fail "no library $file" }
  if {[string match fakeram* [file tail $file]]} {
    set channel [open $file r]
    set text [read $channel]
    close $channel
    if {[regsub -all {timing_type\s*:\s*rising_edge} $text {timing_type : combinational} text] == 0} {
      fail "no clocked output arc in $file"
    }
    set file [file join $::env(POWER_WORK) [file tail $file]]
    set channel [open $file w]
    puts -nonewline $channel $text
    close $channel
  }
  read_liberty $file
}
read_def $::env(POWER_DEF)
read_sdc $::env(POWER_SDC)

# Take parasitics from extraction, or estimate them from the placement
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne {}} {
  if {![file readable $::env(POWER_SPEF)]} { fail "POWER_SPEF: no file $::env(POWER_SPEF)" }
  puts "check-power-ratio: parasitics from $::env(POWER_SPEF)"
  read_spef $::env(POWER_SPEF)
} else {
  puts "check-power-ratio: parasitics estimated from the placement in $::env(POWER_DEF)"
  source $::env(POWER_RC)
  estimate_parasitics -placement
}
progress "design read"

# Find the pins that take activity from the RTL
# Flops keep their register's name with a suffix such as $_DFF_P_, and each
# clock gate is the cell inside sf_clock_gate. A scan flop drives only QN, so
# its duty is the complement of the register's.
# Each gate's output clock is set from the RTL as well, because the timer's
# own estimate from the enable's duty gave the gated clocks up to half as many
# edges again as the run has. Every macro output takes the RTL model's pin, or
# the logic behind the read data counts as still.
set macros {}
set targets {}
set flop_count 0
set gate_count 0
set macro_output_count 0
foreach inst [get_cells *] {
  set cell [get_property $inst ref_name]
  set name [string map {\\ {}} [get_property $inst full_name]]
  if {[string match fakeram* $cell]} {
    lappend macros $inst
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
      lappend targets $pin $name.[get_property $pin lib_pin_name] 0 macro
      incr macro_output_count
    }
  } elseif {[string match ICG* $cell]} {
    incr gate_count
    foreach pin [get_pins -of_objects $inst] {
      set pin_name [get_property $pin lib_pin_name]
      if {$pin_name eq "ENA"} { lappend targets $pin $name.ENA 0 enable }
      if {$pin_name eq "GCLK"} { lappend targets $pin $name.GCLK 0 clock }
    }
  } elseif {[regexp {^(.+)\$_[A-Z0-9_]+_$} $name -> register]} {
    incr flop_count
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
      lappend targets $pin $register [expr {[get_property $pin lib_pin_name] eq "QN"}] flop
    }
  }
}
set ports {}
foreach port [get_ports -filter "direction == input"] {
  set name [get_property $port full_name]
  if {$name ni {clk fclk}} { lappend ports $port $name }
}
progress "$flop_count flops, $gate_count clock gates, [llength $macros] macros with $macro_output_count outputs, [expr {[llength $ports] / 2}] input ports"
if {[llength $macros] == 0 || $macro_output_count == 0} { fail "no macro outputs found in $::env(POWER_DEF)" }

set clock_period [get_property [get_clocks clk] period]

# Set the activity of one run
# A bit's activity is its toggle count per clk period over the window, and its
# duty the share of the window that it was high.
proc annotate {table} {
  set channel [open $table r]
  set window {}
  set activity {}
  while {[gets $channel line] >= 0} {
    if {[string match "#*" $line]} continue
    if {[regexp {^window_ps (\d+)$} $line -> window]} continue
    if {[llength $line] != 3} { fail "unparsed line in $table: $line" }
    lassign $line name toggles high
    dict set activity $name [list $toggles $high]
  }
  close $channel
  if {$window eq {} || $window <= 0} { fail "no window in $table" }

  # Scale by the clock period in picoseconds
  set period_ps [expr {[sta::time_ui_sta $::clock_period] * 1e12}]
  set cycles [expr {$window / $period_ps}]
  set matched {flop 0 enable 0 clock 0 macro 0}
  foreach {pin key invert kind} $::targets {
    if {![dict exists $activity $key]} {
      if {$kind eq "macro"} { fail "no activity for macro output $key in $table" }
      if {$kind eq "clock"} { fail "no activity for gated clock $key in $table" }
      continue
    }
    lassign [dict get $activity $key] toggles high
    set duty [expr {double($high) / $window}]
    if {$invert} { set duty [expr {1.0 - $duty}] }
    set_power_activity -pins $pin -activity [expr {$toggles / $cycles}] -duty $duty -clock clk
    dict incr matched $kind
  }

  # Check that the timer kept the activity of the gated clocks and the macros
  foreach {pin key invert kind} $::targets {
    if {$kind in {clock macro} && [lindex [get_property $pin activity] 2] ne "user"} {
      fail "the timer dropped the activity of $key"
    }
  }
  foreach {port key} $::ports {
    if {![dict exists $activity $key]} { fail "no activity for input $key in $table" }
    lassign [dict get $activity $key] toggles high
    set_power_activity -input_ports $port -activity [expr {$toggles / $cycles}] -duty [expr {double($high) / $window}] -clock clk
  }
  set share [expr {100.0 * [dict get $matched flop] / $::flop_count}]
  progress [format "%s, %.0f cycles, %d of %d flops (%.1f%%), %d enables and %d outputs of %d clock gates, %d macro outputs annotated" \
          [file tail $table] $cycles [dict get $matched flop] $::flop_count $share \
          [dict get $matched enable] [dict get $matched clock] $::gate_count [dict get $matched macro]]
  if {$share < $::env(POWER_MATCH_MIN)} {
    fail [format "only %.1f%% of flops found their register, at least %s%% needed" $share $::env(POWER_MATCH_MIN)]
  }
}

# Sum standard-cell power, leaving out the macros
proc cell_power {} {
  set scene [sta::cmd_scene]
  lassign [sta::design_power $scene] internal switching leakage total
  set macro_total 0.0
  foreach inst $::macros {
    set macro_total [expr {$macro_total + [lindex [sta::instance_power $inst $scene] 3]}]
  }
  return [list [expr {$total - $macro_total}] $macro_total]
}

# Measure both runs
puts "check-power-ratio: full load from $::env(POWER_FULL)"
annotate $::env(POWER_FULL)
lassign [cell_power] full full_macro
progress "full load summed"
report_power
puts "check-power-ratio: idle from $::env(POWER_IDLE)"
annotate $::env(POWER_IDLE)
lassign [cell_power] idle idle_macro
progress "idle summed"
report_power
if {$full <= 0.0} { fail "full-load standard-cell power is $full W" }

set ratio [expr {100.0 * $idle / $full}]
puts [format "%-12s %14s %14s" run "cells (mW)" "macros (mW)"]
puts [format "%-12s %14.3f %14.3f" "full load" [expr {$full * 1e3}] [expr {$full_macro * 1e3}]]
puts [format "%-12s %14.3f %14.3f" idle [expr {$idle * 1e3}] [expr {$idle_macro * 1e3}]]
puts [format "idle is %.1f%% of full load, limit %s%%" $ratio $::env(POWER_LIMIT)]
if {$ratio > $::env(POWER_LIMIT)} {
  puts "FAIL check-power-ratio"
  exit 1
}
puts "PASS check-power-ratio"
