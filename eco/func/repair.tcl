# Timing repair of the patched layout

# Run the kit-update ECO's repair on the patched layout in place of its swap
# stage, so that both ECOs repair by the same rounds and limits.
set handle [open eco/repair.tcl]
set script [read $handle]
close $handle
if {[regsub -all -line {^set stage_input 1_swap$} $script {set stage_input 1_patch} script] != 1} {
  puts "FLOW FAIL: eco/repair.tcl does not name its input stage on one line"
  exit 1
}
eval $script
