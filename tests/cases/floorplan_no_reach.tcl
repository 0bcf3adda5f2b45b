# Settings that let no hop cross a macro column

source flow/settings.tcl
set scan_crossing_reach 0.0
