# Detailed route

set stage_input 7_groute
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/corners.tcl
read_constraints_with_tree

# Route on the global routes' guides, which the database keeps
if {![grt::have_routes]} {
  flow_fail "the database has no global routes"
}
set drc_report $report_dir/route_drc.rpt
set route_options [list -output_drc $drc_report -verbose 1 \
  -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1]]

# Stop a route that does not converge after the given number of rounds
if {[info exists ::env(ROUTE_ITERATIONS)] && $::env(ROUTE_ITERATIONS) ne ""} {
  lappend route_options -droute_end_iter $::env(ROUTE_ITERATIONS)
}
detailed_route {*}$route_options

# Count the violations that the router left
set violations [router_violations $report_dir/route_check.rpt]
puts "router violations: $violations"

# Save before judging, so that a failed route can be studied
save_stage 8_route
if {$violations > 0} {
  flow_fail "$violations router violations are left, listed in $report_dir/route_check.rpt"
}
