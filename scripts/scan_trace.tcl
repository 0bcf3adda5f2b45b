# Scan chain trace
#
# Usage: tclsh scripts/scan_trace.tcl NETLIST RECORD OUTDIR [CHAINS]
# RECORD is the stitcher's chain list, or "none".

lassign $argv netlist record out_dir chain_count
if {$chain_count eq {}} { set chain_count 16 }

proc fail {message} {
  puts "scan trace: $message"
  puts "FAIL scan trace"
  exit 1
}

if {![file readable $netlist]} { fail "no netlist $netlist" }
file mkdir $out_dir

# Read instances and assignments
# Only the pins on a scan path matter: SI and QN of scan flops, A and Y of
# buffers and inverters.
puts "scan trace: reading $netlist"
set driver {}
set cell_of {}
set scan_input {}
set assigned {}
set used_cells {}
set channel [open $netlist r]
set instance {}
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;} $line -> left right]} {
    dict set assigned $left $right
    continue
  }
  if {[regexp {^\s*([A-Za-z0-9_]+_ASAP7_75t_[A-Z]+|fakeram\w+)\s+(\\\S+|\S+)\s*\((.*)$} $line -> cell name rest]} {
    set instance [string trimleft $name \\]
    dict set cell_of $instance $cell
    dict incr used_cells $cell
    set line $rest
  }
  if {$instance eq {}} continue
  foreach {match pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $line] {
    set net [string trim $net]
    switch -- $pin {
      QN - Y { dict set driver $net $instance }
      SI - A { dict set scan_input $instance $net }
    }
  }
  if {[string match {*);*} $line]} { set instance {} }
}
close $channel
puts "scan trace: [dict size $cell_of] instances"

# Read the stitcher's record
set recorded {}
if {$record ne "none"} {
  if {![file readable $record]} { fail "no chain record $record" }
  set channel [open $record r]
  while {[gets $channel line] >= 0} {
    if {[regexp {^chain (\d+) (\S+) (\d+) } $line -> index clock length]} {
      dict set recorded $index [list $clock $length]
    }
  }
  close $channel
  if {[dict size $recorded] != $chain_count} {
    fail "the record lists [dict size $recorded] chains, expected $chain_count"
  }
}

# Follow each chain back from its scan_out port
set expected [open $out_dir/expected.txt w]
set members_file [open $out_dir/members.txt w]
set problems 0
puts [format "%-6s %-6s %7s %8s %8s  %s" chain clock flops inverted recorded trace]
for {set index 0} {$index < $chain_count} {incr index} {
  set net "scan_out\[$index\]"
  set length 0
  set inverted 0
  set members {}
  set status ok
  while 1 {
    if {[dict exists $assigned $net]} {
      set net [dict get $assigned $net]
      continue
    }
    if {$net eq "scan_in\[$index\]"} break
    if {[regexp {^scan_in\[} $net]} {
      set status "ends at $net"
      break
    }
    if {![dict exists $driver $net]} {
      set status "stops at net $net"
      break
    }
    set instance [dict get $driver $net]
    set cell [dict get $cell_of $instance]
    if {[regexp {^SDF} $cell]} {
      incr length
      set inverted [expr {!$inverted}]
      lappend members $instance
    } elseif {[regexp {^(INV|CKINVDC)} $cell]} {
      set inverted [expr {!$inverted}]
    } elseif {![regexp {^(BUF|HB)} $cell]} {
      set status "stops at $cell $instance"
      break
    }
    if {![dict exists $scan_input $instance]} {
      set status "stops at $instance, input unconnected"
      break
    }
    set net [dict get $scan_input $instance]
    if {$length > 100000} {
      set status "loops"
      break
    }
  }

  # Take the record's length where the trace broke, so the simulation still runs
  set clock -
  set recorded_length -
  if {[dict exists $recorded $index]} {
    lassign [dict get $recorded $index] clock recorded_length
  }
  if {$status ne "ok"} {
    incr problems
    if {$recorded_length ne "-"} {
      set length $recorded_length
      set inverted [expr {$length % 2}]
    }
  } elseif {$recorded_length ne "-" && $recorded_length != $length} {
    set status "length differs from the record"
    incr problems
  }
  puts [format "%-6d %-6s %7d %8s %8s  %s" $index $clock $length [expr {$inverted ? "yes" : "no"}] $recorded_length $status]
  puts $expected [format "%x %x" $length $inverted]
  puts $members_file "chain $index [lreverse $members]"
}
close $expected
close $members_file

# List the cells for the simulation's cell models
set cells_file [open $out_dir/cells.txt w]
foreach cell [lsort [dict keys $used_cells]] { puts $cells_file $cell }
close $cells_file

if {$problems} {
  puts "scan trace: $problems chains do not trace cleanly, the simulation will show how they fail"
} else {
  puts "scan trace: every chain traces from scan_in to scan_out"
}
