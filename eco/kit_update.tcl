# Kit update of the ASAP7 platform
#
# Usage: tclsh eco/kit_update.tcl KIT_DIR OUT_DIR
# KIT_DIR is the installed platform folder, which is only read. OUT_DIR gets
# the updated copies, laid out as the platform folder, and the report.

lassign $argv kit_dir out_dir
if {$kit_dir eq "" || $out_dir eq ""} {
  puts "usage: tclsh eco/kit_update.tcl KIT_DIR OUT_DIR"
  exit 2
}

proc fail {message} {
  puts "kit-update: $message"
  puts "FAIL kit-update"
  exit 1
}

# Capacitance factors by routing layer
set cap_factors {M1 1.12 M2 1.12 M3 1.12 M4 1.12 M5 1.08 M6 1.08 M7 1.08}
set fixed_layers {M8 M9}

# Scale the kit's mixed-layer wire values by the larger factor
# set_wire_rc without a layer stands for wires on several layers at once, and
# 12% bounds any mix of them.
set mixed_factor 1.12

set flavours {RVT LVT SLVT}
set corners {SS TT FF}
set lib_groups {AO_%_%_nldm_211120.lib.gz INVBUF_%_%_nldm_220122.lib.gz OA_%_%_nldm_211120.lib.gz
  SIMPLE_%_%_nldm_211120.lib.gz SEQ_%_%_nldm_220123.lib}
set lef_flavours {RVT R LVT L SLVT SL}
set kept_files {lef/asap7_tech_1x_201209.lef lef/fakeram7_2048x39.lef lib/NLDM/fakeram7_2048x39.lib
  KLayout gds}

set report_lines {}
proc note {line} {
  global report_lines
  lappend report_lines $line
}

proc read_text {path} {
  set channel [open $path r]
  if {[string match *.gz $path]} {
    zlib push gunzip $channel
  }
  set text [read $channel]
  close $channel
  return $text
}

# Write a file under a temporary name and then rename it, so that a tool that
# reads the kit meanwhile never sees half a file
proc write_text {path text} {
  file mkdir [file dirname $path]
  set channel [open $path.part w]
  if {[string match *.gz $path]} {
    zlib push gzip $channel
  }
  puts -nonewline $channel $text
  close $channel
  file rename -force $path.part $path
}

# Check the inputs
set lib_files {}
foreach group $lib_groups {
  foreach flavour $flavours {
    foreach corner $corners {
      set name asap7sc7p5t_[regsub {%_%} $group ${flavour}_$corner]
      lappend lib_files [list $flavour lib/NLDM/$name]
    }
  }
}
set inputs [list setRC.tcl rcx_patterns.rules]
foreach item $lib_files { lappend inputs [lindex $item 1] }
foreach {flavour suffix} $lef_flavours {
  lappend inputs lef/asap7sc7p5t_28_${suffix}_1x_220121a.lef
}
set inputs [concat $inputs $kept_files]
foreach path $inputs {
  if {![file exists $kit_dir/$path]} {
    fail "the kit has no $path in $kit_dir"
  }
}
puts "kit-update: reading [llength $inputs] files of $kit_dir"

# Number the routing layers as extraction rules do
set routing_layers {}
set layer {}
foreach line [split [read_text $kit_dir/lef/asap7_tech_1x_201209.lef] \n] {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer $name
  } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
    set layer {}
  } elseif {$layer ne {} && [regexp {^\s*TYPE\s+ROUTING\s*;} $line] && $layer ni $routing_layers} {
    lappend routing_layers $layer
  }
}
foreach layer [concat [dict keys $cap_factors] $fixed_layers] {
  if {$layer ni $routing_layers} {
    fail "the technology LEF has no routing layer $layer"
  }
}
puts "kit-update: routing layers [join $routing_layers {, }]"

# Raise layer capacitance for placement and global routing estimates
puts "kit-update: setRC.tcl, capacitance per um, before and after"
set found {}
set lines {}
foreach line [split [read_text $kit_dir/setRC.tcl] \n] {
  if {[regexp {^\s*set_layer_rc\s.*-layer\s+(\S+)} $line -> layer]} {
    if {[dict exists $cap_factors $layer]} {
      if {![regexp {\-capacitance\s+(\S+)} $line -> before] || ![string is double -strict $before]} {
        fail "setRC.tcl gives $layer no capacitance"
      }
      set after [format %.5E [expr {$before * [dict get $cap_factors $layer]}]]
      set line [regsub {(-capacitance\s+)\S+} $line "\\1$after"]
      set message [format "  %-7s %s -> %s" $layer $before $after]
      puts $message
      note "setRC.tcl $message"
      dict set found $layer 1
    }
  } elseif {[regexp {^\s*set_wire_rc\s+-(signal|clock)\s} $line -> kind]} {
    if {![regexp {\-capacitance\s+(\S+)} $line -> before] || ![string is double -strict $before]} {
      fail "setRC.tcl gives $kind wires no capacitance"
    }
    set after [format %.5E [expr {$before * $mixed_factor}]]
    set line [regsub {(-capacitance\s+)\S+} $line "\\1$after"]
    set message [format "  %-7s %s -> %s (all layers)" $kind $before $after]
    puts $message
    note "setRC.tcl $message"
    dict set found $kind 1
  }
  lappend lines $line
}
foreach key [concat [dict keys $cap_factors] signal clock] {
  if {![dict exists $found $key]} {
    fail "setRC.tcl has no capacitance of $key"
  }
}
write_text $out_dir/setRC.tcl [join $lines \n]

# Raise capacitance in the extraction rules
# Each DIST row of a coupling table holds distance, coupling, fringe and
# resistance. RESOVER tables give resistance by the two neighbours' distances,
# with no capacitance, and stay as they are.
puts "kit-update: rcx_patterns.rules, coupling and fringe capacitance"
set layer {}
set table {}
set in_dist 0
set scaled {}
set lines {}
set number {[-+0-9.eE]+}
foreach line [split [read_text $kit_dir/rcx_patterns.rules] \n] {
  if {[regexp {^Metal\s+(\d+)\s+(\S+)(.*)$} $line -> level kind rest]} {
    if {$level < 1 || $level > [llength $routing_layers]} {
      fail "rcx_patterns.rules names Metal $level, which the technology LEF lacks"
    }
    set layer [lindex $routing_layers [expr {$level - 1}]]
    set table "$kind[string trimright $rest]"
  } elseif {[regexp {^DIST count} $line]} {
    set in_dist 1
  } elseif {[regexp {^END DIST} $line]} {
    set in_dist 0
  } elseif {$in_dist && [regexp "^($number)\\s+($number)\\s+($number)\\s+($number)\\s*$" $line -> distance coupling fringe resistance]} {
    if {[string match RESOVER* $table]} {
    } elseif {[dict exists $cap_factors $layer]} {
      set factor [dict get $cap_factors $layer]
      set coupling_after [format %g [expr {$coupling * $factor}]]
      set fringe_after [format %g [expr {$fringe * $factor}]]
      note [format "rcx_patterns.rules %-3s %-18s distance %-6s coupling %s -> %s, fringe %s -> %s" \
        $layer $table $distance $coupling $coupling_after $fringe $fringe_after]
      set line "$distance $coupling_after $fringe_after $resistance"
      dict incr scaled $layer [expr {($coupling != 0) + ($fringe != 0)}]
    }
  } elseif {$in_dist && [string trim $line] ne ""} {
    fail "rcx_patterns.rules has a row that cannot be read: $line"
  }
  lappend lines $line
}
foreach layer [dict keys $cap_factors] {
  if {![dict exists $scaled $layer] || [dict get $scaled $layer] == 0} {
    fail "rcx_patterns.rules has no capacitance of $layer"
  }
  set percent [expr {round(100 * ([dict get $cap_factors $layer] - 1))}]
  puts [format "  %-3s %5d values raised by %d%%" $layer [dict get $scaled $layer] $percent]
}
write_text $out_dir/rcx_patterns.rules [join $lines \n]

# Sort the cells of a Liberty file into those kept and those banned
# A cell is sequential by its ff or latch group or its clock gating attribute.
proc cell_kind {body} {
  if {[regexp {clock_gating_integrated_cell\s*:} $body]} { return "clock gate" }
  if {[regexp {\n\s*ff\s*\(} $body]} { return "flip-flop" }
  if {[regexp {\n\s*latch\s*\(} $body]} { return "latch" }
  if {[regexp {\n\s*statetable\s*\(} $body]} { return "state table" }
  return combinational
}

# Mark banned cells dont_use in every Liberty file
puts "kit-update: Liberty, banned cells marked dont_use"
set banned {}
foreach item $lib_files {
  lassign $item flavour path
  set text [read_text $kit_dir/$path]
  set out {}
  set position 0
  set count 0
  set marked 0
  while {[regexp -start $position -indices {\n(\s*)cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{} $text match indent name]} {
    lassign $match start end
    set cell [string range $text {*}$name]
    # Find the end of the cell by its braces
    set depth 1
    set index [expr {$end + 1}]
    set length [string length $text]
    while {$depth > 0 && $index < $length} {
      set next [string first "\}" $text $index]
      set open [string first "\{" $text $index]
      if {$next < 0} {
        fail "$path: cell $cell has no closing brace"
      }
      if {$open >= 0 && $open < $next} {
        incr depth
        set index [expr {$open + 1}]
      } else {
        incr depth -1
        set index [expr {$next + 1}]
      }
    }
    set body [string range $text $end $index]
    set kind [cell_kind $body]
    if {$kind eq "state table"} {
      fail "$path: $cell is sequential but neither a flip-flop, a latch nor a clock gate"
    }
    set group {}
    if {$flavour eq "SLVT" && $kind ne "combinational"} {
      set group "SLVT $kind"
    } elseif {[regexp {xp33_ASAP7_75t_} $cell]} {
      set group "xp33 $flavour"
    }
    append out [string range $text $position $end]
    if {$group ne {}} {
      if {[dict exists $banned $cell] && [dict get $banned $cell] ne $group} {
        fail "$cell is banned as [dict get $banned $cell] in one file and as $group in $path"
      }
      dict set banned $cell $group
      if {![regexp {\n\s*dont_use\s*:\s*true} $body]} {
        append out "\n[string range $text {*}$indent]  dont_use : true ;"
      }
      incr marked
    }
    set position [expr {$end + 1}]
    incr count
  }
  append out [string range $text $position end]
  if {$count == 0} {
    fail "$path holds no cell"
  }
  write_text $out_dir/$path $out
  puts [format "  %-48s %3d cells, %3d banned" [file tail $path] $count $marked]
}

# List the banned cells by group
set groups {}
foreach {cell group} $banned {
  dict lappend groups $group $cell
}
foreach group {"SLVT flip-flop" "SLVT latch" "SLVT clock gate" "xp33 RVT" "xp33 LVT" "xp33 SLVT"} {
  if {![dict exists $groups $group]} {
    fail "no cell of the group $group was found, so the kit is not the one expected"
  }
  set cells [lsort [dict get $groups $group]]
  puts "kit-update: banned $group cells ([llength $cells]): [join $cells {, }]"
  note "banned $group: [join $cells {, }]"
}
set listing {}
foreach cell [lsort [dict keys $banned]] {
  lappend listing "[string map {{ } _} [dict get $banned $cell]] $cell"
}
write_text $out_dir/banned_cells.txt "[join $listing \n]\n"

# Take the banned cells out of the cell LEFs
puts "kit-update: cell LEFs, banned cells removed"
foreach {flavour suffix} $lef_flavours {
  set path lef/asap7sc7p5t_28_${suffix}_1x_220121a.lef
  set lines {}
  set skip {}
  set removed {}
  foreach line [split [read_text $kit_dir/$path] \n] {
    if {$skip eq {} && [regexp {^MACRO\s+(\S+)} $line -> cell] && [dict exists $banned $cell]} {
      set skip $cell
      lappend removed $cell
      continue
    }
    if {$skip ne {}} {
      if {[regexp "^END\\s+$skip\\s*$" $line]} {
        set skip {}
      }
      continue
    }
    lappend lines $line
  }
  if {$skip ne {}} {
    fail "$path: MACRO $skip has no END"
  }
  foreach {cell group} $banned {
    if {[string match *_ASAP7_75t_$suffix $cell] && $cell ni $removed} {
      fail "$path has no MACRO $cell"
    }
  }
  write_text $out_dir/$path [join $lines \n]
  puts [format "  %-36s %3d removed" [file tail $path] [llength $removed]]
}

# Link the files that the update leaves as they are
foreach path $kept_files {
  file mkdir [file dirname $out_dir/$path]
  file delete $out_dir/$path
  file link -symbolic $out_dir/$path [file normalize $kit_dir/$path]
}

write_text $out_dir/kit_update.txt "[join $report_lines \n]\n"
puts "kit-update: every changed value is listed in $out_dir/kit_update.txt"
puts "PASS kit-update $out_dir"
