# Hand-off views of a final layout, one corner a session

source flow/settings.tcl
set flow_dir $::env(FLOW_DIR)
set view_dir $::env(VIEW_DIR)
set corner $::env(VIEW_CORNER)
file mkdir $view_dir
set_thread_count $::env(FLOW_THREADS)

proc view_fail {message} {
  puts "VIEW FAIL: $message"
  exit 1
}

# Read the kit with the libraries of this corner alone
# With several corners loaded, a written view takes the slow corner's clock to
# output at the others too, which hides hold misses at the next level.
if {$corner ni {SS TT FF}} {
  view_fail "no corner $corner"
}
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $macro_lef
foreach lib $slow_libs {
  read_liberty [string map [list _SS_ _${corner}_] $lib]
}
read_liberty $macro_lib

# Time the final layout in the functional mode
# The constraints are a copy without set_driving_cell, because the model would
# count that cell into every input arc, and the integrating level drives the
# pins itself.
read_db $flow_dir/final.odb
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $flow_dir/final.spef

# Write the timing view, and the abstract once
write_timing_model -library_name sf_slice_$corner -cell_name sf_slice $view_dir/sf_slice_$corner.lib
puts "wrote $view_dir/sf_slice_$corner.lib"
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/sf_slice.lef
  puts "wrote $view_dir/sf_slice.lef"
}
