# Hand-off views of the final layout

source [file dirname [info script]]/settings.tcl
set flow_dir $::env(FLOW_DIR)
set view_dir $flow_dir/handoff
set corner $::env(HANDOFF_CORNER)
file mkdir $view_dir
set_thread_count $::env(FLOW_THREADS)

# Read the kit with one corner's libraries alone
# With both corners loaded, a written view takes the slow corner's clock to
# output at the fast corner too, which hides hold misses at the next level.
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $macro_lef
switch $corner {
  slow { set libs $slow_libs }
  fast { set libs [lmap lib $slow_libs {string map {_SS_ _FF_} $lib}] }
  default { puts "FLOW FAIL: no corner $corner"; exit 1 }
}
foreach lib $libs { read_liberty $lib }
read_liberty $macro_lib

# Time the final layout in the functional mode
read_db $flow_dir/final.odb
set ::clock_tree_built 1
read_sdc constraints/sf_slice_func.sdc
set_propagated_clock [all_clocks]
read_spef $flow_dir/final.spef

# Take the driving cells off the inputs
# The integrating level drives the pins itself, and a driving cell here would
# be counted into every input arc of the view.
set_drive 0 [all_inputs]

# Write the timing view, and the abstract once
write_timing_model -library_name sf_slice_$corner -cell_name sf_slice $view_dir/sf_slice_$corner.lib
puts "wrote $view_dir/sf_slice_$corner.lib"
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/sf_slice.lef
  puts "wrote $view_dir/sf_slice.lef"
}
