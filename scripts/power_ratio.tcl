# Idle against full-load standard-cell power
#
# Environment: POWER_DEF, POWER_SPEF (empty: parasitics estimated from the
# placement), POWER_SDC, POWER_FULL and POWER_IDLE (VCD or SAIF), POWER_SCOPE,
# POWER_LIMIT (percent), POWER_LIBERTY, POWER_LEF, POWER_RC (layer RC script).

proc fail {message} {
  puts "check-power-ratio: $message"
  puts "FAIL check-power-ratio"
  exit 1
}

foreach name {POWER_DEF POWER_SDC POWER_FULL POWER_IDLE POWER_SCOPE POWER_LIMIT POWER_LIBERTY POWER_LEF POWER_RC} {
  if {![info exists ::env($name)] || $::env($name) eq {}} { fail "$name is not set" }
}
foreach name {POWER_DEF POWER_SDC POWER_FULL POWER_IDLE POWER_RC} {
  if {![file readable $::env($name)]} { fail "$name: no file $::env($name)" }
}

# Read the typical corner
foreach file $::env(POWER_LEF) { read_lef $file }
foreach file $::env(POWER_LIBERTY) {
  if {![file readable $file]} { fail "no library $file" }
  read_liberty $file
}
read_def $::env(POWER_DEF)
read_sdc $::env(POWER_SDC)

# Take parasitics from extraction, or estimate them from the placement
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne {}} {
  puts "check-power-ratio: parasitics from $::env(POWER_SPEF)"
  read_spef $::env(POWER_SPEF)
} else {
  puts "check-power-ratio: parasitics estimated from the placement in $::env(POWER_DEF)"
  source $::env(POWER_RC)
  estimate_parasitics -placement
}

# Sum standard-cell power, leaving out the macros
set macros {}
foreach inst [get_cells *] {
  if {[string match fakeram* [get_property $inst ref_name]]} {
    lappend macros $inst
  }
}
puts "check-power-ratio: [llength $macros] macros left out"

proc cell_power {activity} {
  set scope $::env(POWER_SCOPE)
  if {[string match *.saif $activity]} {
    read_saif -scope $scope $activity
  } else {
    read_vcd -scope $scope $activity
  }
  set corner [sta::cmd_scene]
  lassign [sta::design_power $corner] internal switching leakage total
  set macro_total 0.0
  foreach inst $::macros {
    set macro_total [expr {$macro_total + [lindex [sta::instance_power $inst $corner] 3]}]
  }
  return [list $total $macro_total]
}

# Measure both runs
puts "check-power-ratio: full load from $::env(POWER_FULL)"
lassign [cell_power $::env(POWER_FULL)] full_total full_macro
puts "check-power-ratio: idle from $::env(POWER_IDLE)"
lassign [cell_power $::env(POWER_IDLE)] idle_total idle_macro
set full [expr {$full_total - $full_macro}]
set idle [expr {$idle_total - $idle_macro}]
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
