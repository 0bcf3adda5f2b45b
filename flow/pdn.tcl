# Power grid

set stage_input 2_scan
source [file dirname [info script]]/setup.tcl

# Join every supply pin to its net
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: rails, M5 straps over the channels and an M8 and M9 mesh
# The M9 straps become the block's supply pins over their whole length.
define_pdn_grid -name core -voltage_domains CORE -pins [lindex $supply_layers 1]
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $supply_m5_pitch -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 16.0 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 16.0 -offset 4.0 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}

# Keep the rail vias to one cut, so that each stack takes one M3 track
add_pdn_connect -grid core -layers {M2 M5} -max_columns 1

# Keep the stacks from M5 to M8 short and on the M6 and M7 tracks
# A stack as tall as the M8 strap cuts every M6 track under the strap every
# 2.16 um, which global routing does not see, so the detailed route of the
# first layout did not converge. Space the cuts as the rule deck needs. The
# kit's generated M7 to M8 via leaves V7 without M7 enclosure, which the deck
# wants on two opposite sides, so the stacks take the kit's fixed V7 via.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows $supply_stack_rows -ongrid {M6 M7} -fixed_vias $supply_v7_via
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grid: M5 straps across each macro's M4 supply stripes
define_pdn_grid -name macros -macro -cells $macro_master -voltage_domains CORE -halo $macro_halo
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch $supply_m5_pitch -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch 0.078 -max_rows $supply_stack_rows -ongrid {M6 M7} -fixed_vias $supply_v7_via

pdngen

# Stop on any supply shape or pin that the grid does not reach
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning -error_file $report_dir/grid_$net.rpt} message]} {
    flow_fail "supply net $net is not connected: $message"
  }
}
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  flow_fail "$unconnected supply pins have no net"
}

save_stage 3_pdn
