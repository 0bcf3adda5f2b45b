# Layout settings of the 1.2 GHz grade, read over flow/settings.tcl
#
# The grade is laid out on the updated kit (FLOW_HOME points at its copy in
# build/kit), from the release 1.1 sources synthesized at 833 ps, with the
# release's floorplan, pins, grid and scan rules. Only what differs stands here.

# Bar the updated kit's banned cells in every stage
# They are the SLVT flip-flops, latches and clock gates, and every xp33 cell
# (Kit update and ECO). The copy of the kit lists them; the installed kit
# has no list, so a grade run on it stops here.
set banned_list $platform_dir/banned_cells.txt
if {![file exists $banned_list]} {
  puts "FLOW FAIL: $platform_dir is not the updated kit: it has no banned_cells.txt"
  exit 1
}
set banned_cells {}
set handle [open $banned_list]
foreach line [split [read $handle] \n] {
  if {[regexp {^(\S+)\s+(\S+)$} $line -> group cell]} {
    lappend banned_cells $cell
  }
}
close $handle
if {[llength $banned_cells] == 0} {
  puts "FLOW FAIL: $banned_list lists no cell"
  exit 1
}
set dont_use [concat $dont_use $banned_cells]

# Take the track grid from the installed kit
# The update changes wire values and bars cells but leaves the grid, and its
# copy holds no track script.
if {![info exists ::env(FLOW_TRACKS_KIT)] || ![file exists $::env(FLOW_TRACKS_KIT)/openRoad/make_tracks.tcl]} {
  puts "FLOW FAIL: FLOW_TRACKS_KIT names no kit with a track script"
  exit 1
}
set tracks_script $::env(FLOW_TRACKS_KIT)/openRoad/make_tracks.tcl
