# Scan chain broken in mid-chain
#
# Usage: tclsh tests/cases/check_scan_broken_chain.tcl NETLIST MEMBERS OUTPUT
# Ties the scan input of the 100th flop of chain 5 low in a copy of the netlist.

lassign $argv netlist members_file output
set chain 5
set position 100

# Find the flop
set channel [open $members_file r]
set victim {}
while {[gets $channel line] >= 0} {
  if {[lindex $line 0] eq "chain" && [lindex $line 1] == $chain} {
    set victim [lindex $line [expr {$position + 2}]]
  }
}
close $channel
if {$victim eq {}} {
  puts "no flop $position in chain $chain"
  exit 1
}

# Rewrite its SI connection
set channel [open $netlist r]
set text [read $channel]
close $channel
set start [string first " \\$victim " $text]
if {$start < 0} { set start [string first " $victim " $text] }
if {$start < 0} {
  puts "flop $victim is not in $netlist"
  exit 1
}
set end [string first ");" $text $start]
set instance [string range $text $start $end]
if {![regsub {\.SI\([^()]*\)} $instance {.SI(1'b0)} broken]} {
  puts "flop $victim has no SI connection"
  exit 1
}
set out [open $output w]
puts -nonewline $out [string replace $text $start $end $broken]
close $out
puts "chain $chain broken at flop $position, $victim"
