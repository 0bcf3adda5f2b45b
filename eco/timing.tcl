# Timing of an ECO database by mode and corner

source flow/settings.tcl
set flow_dir $::env(FLOW_DIR)
set stage $::env(TIMING_STAGE)
set mode $::env(TIMING_MODE)
set report_dir $flow_dir/reports
file mkdir $report_dir
set_thread_count $::env(FLOW_THREADS)

proc timing_fail {message} {
  puts "TIMING FAIL: $message"
  exit 1
}

if {![file exists $platform_dir/banned_cells.txt]} {
  timing_fail "$platform_dir is not an updated kit"
}

# Read the kit at the three corners
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $macro_lef
set corner_libs {}
foreach corner {SS TT FF} {
  set libs [lmap lib $slow_libs {string map [list _SS_ _${corner}_] $lib}]
  foreach lib $libs { read_liberty $lib }
  dict set corner_libs $corner [concat $libs [list $macro_lib]]
}
read_liberty $macro_lib
read_db $flow_dir/$stage.odb
foreach corner {SS TT FF} {
  define_scene $corner -liberty [dict get $corner_libs $corner]
}

# Read the mode's constraints behind the built tree
set ::clock_tree_built 1
sta::redirect_string_begin
read_sdc constraints/sf_slice_$mode.sdc
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {[regexp {not found} $messages]} {
  timing_fail "the $mode constraints name objects that the design does not have"
}
set_propagated_clock [all_clocks]

# Time the extracted wires of the stage
set spef $::env(TIMING_SPEF)
if {![file exists $spef]} {
  timing_fail "no parasitics $spef"
}
read_spef $spef

# Report each corner
set report $report_dir/timing_${stage}_$mode.rpt
sta::redirect_file_begin $report
foreach corner {SS TT FF} {
  puts "corner $corner, mode $mode"
  report_checks -path_delay max -scenes $corner -group_path_count 3 -sort_by_slack -fields {slew cap fanout}
  report_checks -path_delay min -scenes $corner -group_path_count 3 -sort_by_slack -fields {slew cap fanout}
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end
puts "wrote $report"

set misses 0
foreach corner {SS TT FF} {
  set setup [expr {[sta::worst_slack -max -scene $corner]}]
  set hold [expr {[sta::worst_slack -min -scene $corner]}]
  puts [format "timing %s %s: setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f)" $mode $corner \
    $setup [sta::total_negative_slack -max -scene $corner] $hold [sta::total_negative_slack -min -scene $corner]]
  if {$setup < 0 || $hold < 0} { incr misses }
}
set slew [sta::max_slew_violation_count]
set load [sta::max_capacitance_violation_count]
puts "timing $mode: $slew slew and $load load violations"
if {$misses > 0 || $slew > 0 || $load > 0} {
  puts "MISS timing $mode on $stage"
} else {
  puts "PASS timing $mode on $stage"
}
