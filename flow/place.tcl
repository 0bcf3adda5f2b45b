# Placement repair

set stage_input 4_gplace
source [file dirname [info script]]/setup.tcl

# Buffer every signal port, so that no port meets logic directly
# Clock ports are left to the tree builder.
buffer_ports -inputs -outputs

# Keep each port net to its buffer alone
# Timing repair otherwise rewires loads onto the port net, as it did to
# cl0_ack_valid on the first layout with port buffers.
# Supply nets stay free, so that later cells can join them.
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] in {clk fclk}} continue
  $net setDoNotTouch 1
}

# Repair slew, load and fanout, which also builds the scan_en buffer tree
estimate_parasitics -placement
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
set scan_enable_loads [llength [get_pins -of_objects [get_nets -of_objects [get_ports scan_en]] -filter "direction == input"]]
puts "scan_en drives $scan_enable_loads pins after repair"

# Repair setup at the slow corner with ideal clocks
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin_ps
detailed_placement
optimize_mirroring
check_placement -verbose

# Report timing and congestion
estimate_parasitics -placement
flow_report place_timing.rpt {
  report_worst_slack -max
  report_tns
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout}
}
set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
puts [format "WNS %.1f ps" $wns]
puts [format "TNS %.1f ps" $tns]
report_design_area

# Estimate congestion by global routing, which the router redoes later
sta::redirect_string_begin
global_route -verbose -allow_congestion -congestion_report_file $report_dir/congestion.rpt
set route_messages [sta::redirect_string_end]
puts $route_messages
set summary [open $report_dir/congestion_summary.txt w]
foreach line [split $route_messages \n] {
  if {[regexp {^(Layer|-|M[1-9]|Total)} $line]} { puts $summary $line }
}
close $summary

save_stage 5_place 1
