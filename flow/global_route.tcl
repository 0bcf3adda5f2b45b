# Global route

set stage_input 6_cts
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/corners.tcl
read_constraints_with_tree

# Keep clock trunks on M5 and above, where the tree was priced
set_routing_layers -clock $clock_wire_layer-[lindex $signal_layers 1]

# Hold back the tracks that the detailed router cannot use
foreach {layer share} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $share
}

# Route and return the overflow of the last congestion table
proc route_globally {args} {
  global report_dir
  sta::redirect_string_begin
  global_route -verbose -allow_congestion -congestion_report_file $report_dir/congestion_route.rpt {*}$args
  set messages [sta::redirect_string_end]
  puts $messages
  set overflow {}
  foreach line [split $messages \n] {
    if {[regexp {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> total]} {
      set overflow $total
    }
  }
  return $overflow
}

# Route, then repair timing on the routes' parasitics
set overflow [route_globally]
if {$overflow eq {}} {
  flow_fail "global route printed no congestion table"
}
puts "overflow after the first route: $overflow"
estimate_parasitics -global_routing
report_corners groute_before_repair.rpt

repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup_margin $setup_margin_ps -hold_margin $hold_margin_ps
detailed_placement
check_placement -verbose

# Route again around the repaired cells
set overflow [route_globally]
if {$overflow eq {}} {
  flow_fail "global route printed no congestion table"
}

# Repair antennas on the global routes
set diodes [repair_antennas -ratio_margin 30]
puts "antenna repair: $diodes diodes"
set antenna_violations [check_antennas -report_file $report_dir/antenna_groute.rpt]
puts "antenna violations left for detailed route: $antenna_violations"

# Report timing and congestion
estimate_parasitics -global_routing
report_corners groute_timing.rpt
report_design_area
puts "overflow: $overflow"

# Save before judging the overflow, so that a congested route can be studied
save_stage 7_groute
set overflow_limit [expr {[info exists ::env(ROUTE_OVERFLOW_LIMIT)] ? $::env(ROUTE_OVERFLOW_LIMIT) : 0}]
if {$overflow > $overflow_limit} {
  flow_fail "global route overflows by $overflow tracks, over the limit of $overflow_limit"
}
