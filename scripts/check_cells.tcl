# Cell count by threshold voltage
#
# Usage: tclsh scripts/check_cells.tcl DESIGN SLVT_MAX_PERCENT [BANNED_MAX]
# DESIGN is a DEF or a Verilog netlist. Without BANNED_MAX the banned cells
# are counted but never fail the check.

lassign $argv design slvt_max banned_max

proc fail {message} {
  puts "check-cells: $message"
  puts "FAIL check-cells"
  exit 1
}

if {![file readable $design]} { fail "no design file $design" }
if {![string is double -strict $slvt_max]} { fail "no SLVT limit given" }

# Collect cell names
# A DEF lists them in COMPONENTS, a netlist as one instance a line.
puts "check-cells: reading $design"
set masters {}
set channel [open $design r]
if {[string match *.def $design]} {
  set in_components 0
  set declared -1
  while {[gets $channel line] >= 0} {
    if {[regexp {^COMPONENTS (\d+)} $line -> declared]} {
      set in_components 1
      continue
    }
    if {[string match "END COMPONENTS*" $line]} break
    if {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master]} {
      lappend masters $master
    }
  }
  if {$declared < 0} { fail "$design has no COMPONENTS section" }
  if {[llength $masters] != $declared} {
    fail "read [llength $masters] components, the DEF declares $declared"
  }
} else {
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(\w+_ASAP7_75t_(?:R|L|SL)|fakeram\w+)\s+\S+\s*\(} $line -> master]} {
      lappend masters $master
    }
  }
}
close $channel
if {[llength $masters] == 0} { fail "no cells found in $design" }

# Sort by flavour
# Tap, fill and decap cells carry no logic and are left out of the share.
set counts {R 0 L 0 SL 0}
set macros 0
set physical 0
set unknown {}
set banned_sequential 0
set banned_weak 0
foreach master $masters {
  if {[regexp {^fakeram} $master]} {
    incr macros
    continue
  }
  if {![regexp {^(\w+)_ASAP7_75t_(R|L|SL)$} $master -> base flavour]} {
    lappend unknown $master
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|FILLERxp5|DECAP)} $base]} {
    incr physical
    continue
  }
  dict incr counts $flavour
  if {$flavour eq "SL" && [regexp {^(DFF|SDF|DHL|DLL|ICG)} $base]} {
    incr banned_sequential
  } elseif {[string match *xp33* $base]} {
    incr banned_weak
  }
}
if {[llength $unknown]} {
  fail "cells of no known flavour: [lsort -unique $unknown]"
}

# Print the table
set logic [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
if {$logic == 0} { fail "no standard cells with logic" }
set share [expr {100.0 * [dict get $counts SL] / $logic}]
set banned [expr {$banned_sequential + $banned_weak}]
puts [format "%-34s %8s %8s" "cells" count share]
foreach {flavour label} {R RVT L LVT SL SLVT} {
  puts [format "%-34s %8d %7.2f%%" $label [dict get $counts $flavour] [expr {100.0 * [dict get $counts $flavour] / $logic}]]
}
puts [format "%-34s %8d" "standard cells with logic" $logic]
puts [format "%-34s %8d" "tap, fill and decap (not counted)" $physical]
puts [format "%-34s %8d" "macros (not counted)" $macros]
puts [format "%-34s %8d" "banned: SLVT sequential" $banned_sequential]
puts [format "%-34s %8d" "banned: xp33, any flavour" $banned_weak]

# Judge
set failed 0
if {$share > $slvt_max} {
  puts [format "check-cells: SLVT share %.2f%% is above the limit of %s%%" $share $slvt_max]
  set failed 1
}
if {$banned_max ne {} && $banned > $banned_max} {
  puts "check-cells: $banned banned cells, at most $banned_max allowed"
  set failed 1
}
if {$failed} {
  puts "FAIL check-cells $design"
  exit 1
}
puts [format "PASS check-cells %s (SLVT %.2f%%, %d banned)" $design $share $banned]
