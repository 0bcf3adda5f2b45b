# Global placement

set stage_input 3_pdn
source [file dirname [info script]]/setup.tcl

# Place the cells
set place_options [list -timing_driven -density $place_density]
if {$place_routability} {
  lappend place_options -routability_driven
}
global_placement {*}$place_options

# Add the spare-cell islands, where a variant plans them
if {[info exists spare_script]} {
  source $spare_script
}

# Stitch the chains on the first placement, then legalize
source [file dirname [info script]]/scan_stitch.tcl
detailed_placement
check_placement -verbose

# Stop on unconstrained endpoints, now that every SI is wired, and other gaps in the constraints
sta::redirect_string_begin
set setup_clean [check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks]
set setup_messages [sta::redirect_string_end]
if {!$setup_clean || [string trim $setup_messages] ne ""} {
  puts $setup_messages
  flow_fail "check_setup found gaps in the constraints"
}

estimate_parasitics -placement
flow_report gplace_timing.rpt {
  report_worst_slack -max
  report_tns
}
save_stage 4_gplace 1
