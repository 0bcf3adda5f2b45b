# Fill and final database of the ECO

set stage_input 2_repair
source flow/setup.tcl
source flow/corners.tcl
source eco/kit.tcl
read_constraints_with_tree

# Fill every gap in the rows
set filler_cells {}
foreach flavour {R L SL} {
  lappend filler_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $filler_cells
check_placement -verbose

# Join the supply pins of every cell, fillers included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  flow_fail "$unconnected supply pins have no net after the fill"
}

# Check the wires and the cells
set violations [router_violations $report_dir/final_drc.rpt]
puts "router violations: $violations"
set antenna_violations [check_antennas -report_file $report_dir/antenna_final.rpt]
puts "antenna violations: $antenna_violations"
check_banned

# Save the database, the DEF and the netlist before extraction
write_db $flow_dir/final.odb
write_def $flow_dir/final.def
write_verilog -remove_cells {TAPCELL* FILLER*} $flow_dir/final.v
puts "saved stage final"

# Extract and report timing at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/final.spef
read_spef $flow_dir/final.spef
report_corners final_timing.rpt
report_design_area

if {$violations > 0} {
  flow_fail "the final layout has router violations ($violations)"
}
if {$antenna_violations > 0} {
  flow_fail "the final layout has $antenna_violations antenna violations"
}
