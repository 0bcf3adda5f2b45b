# Timing repair of the patched layout

# Run the kit-update ECO's repair on the patched layout in place of its swap
# stage, so that both ECOs repair by the same rounds and limits. The patch's
# own cells are not held to their places, so that repair can size them and
# legalize them again.
set handle [open eco/repair.tcl]
set script [read $handle]
close $handle
if {[regsub -all -line {^set stage_input 1_swap$} $script {set stage_input 1_patch} script] != 1} {
  puts "FLOW FAIL: eco/repair.tcl does not name its input stage on one line"
  exit 1
}
set release_patch_cells {
set handle [open $report_dir/added_cells.txt]
foreach line [split [read $handle] \n] {
  if {[llength $line] == 2} {
    dict unset start_places [lindex $line 0]
  }
}
close $handle
puts "eco: [dict size $start_places] cells of the kit-update layout held in place"
}
if {[llength [regexp -all -line -inline {^extract_updated repair_before$} $script]] != 1} {
  puts "FLOW FAIL: eco/repair.tcl does not time the layout before its repair on one line"
  exit 1
}
set script [string map [list "\nextract_updated repair_before\n" "\n$release_patch_cells\nextract_updated repair_before\n"] $script]
eval $script
