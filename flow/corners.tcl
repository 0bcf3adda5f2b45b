# Corners and reports after placement

# Read the fast corner beside the slow one
# Every library of the slow set is read again at FF, so that cells of any
# flavour that placement brought in are timed at both corners.
set fast_libs [lmap lib $slow_libs {string map {_SS_ _FF_} $lib}]
foreach lib $fast_libs { read_liberty $lib }
define_scene slow -liberty [concat $slow_libs [list $macro_lib]]
define_scene fast -liberty [concat $fast_libs [list $macro_lib]]
set scenes {slow fast}

# Hold margin of every repair, in ps
set hold_margin_ps 15

# Clock tree cells
set clock_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_wire_layer M5

# Price clock wires on M5, where the trunks are routed
set_wire_rc -clock -layer $clock_wire_layer

# Cell flavours that the kit update removes, counted at every stage
set sequential_pattern {^(DFF|SDF|DHL|DLL|ICG)}

# Read the constraints again once the tree stands
# The port budgets in the SDC count from the mean clock arrival at the
# registers, which only a built tree gives, so the file is read a second time.
# It is read at global level because it sets plain variables.
proc read_constraints_with_tree {} {
  set ::clock_tree_built 1
  sta::redirect_string_begin
  uplevel #0 [list read_sdc $::env(FLOW_SDC)]
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  if {[regexp {not found} $messages]} {
    flow_fail "the constraints name objects that the design does not have"
  }
  set_propagated_clock [all_clocks]
}

# Count standard cells by flavour, leaving out taps and fillers
proc count_cells {} {
  global sequential_pattern
  set cells 0
  set slvt 0
  set slvt_sequential 0
  set xp33 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    set name [$master getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL $name]} {
      incr slvt
      if {[regexp $sequential_pattern $name]} { incr slvt_sequential }
    }
    if {[string match *xp33_* $name]} { incr xp33 }
  }
  return [list $cells $slvt $slvt_sequential $xp33]
}

proc report_cell_counts {} {
  lassign [count_cells] cells slvt slvt_sequential xp33
  puts [format "cells: %d, SLVT %d (%.1f%%), SLVT sequential %d, xp33 %d" \
    $cells $slvt [expr {100.0 * $slvt / max($cells, 1)}] $slvt_sequential $xp33]
}

# Check the wires against the router's rules and return the violation count
proc router_violations {report} {
  file delete $report
  drt::check_drc -output_file $report
  if {![file exists $report]} {
    flow_fail "the router's check wrote no report"
  }
  set handle [open $report]
  set text [read $handle]
  close $handle
  set count [regexp -all -line {^\s*violation type} $text]
  if {$count == 0 && [string trim $text] ne ""} {
    flow_fail "the router's report $report could not be read"
  }
  return $count
}

# Report slack at both corners into a file and the log
proc report_corners {name} {
  global scenes
  flow_report $name {
    foreach scene $scenes {
      puts "corner $scene"
      report_checks -path_delay max -scenes $scene -group_path_count 5 -endpoint_path_count 1 \
        -sort_by_slack -fields {slew cap fanout}
      report_checks -path_delay min -scenes $scene -group_path_count 5 -endpoint_path_count 1 \
        -sort_by_slack -fields {slew cap fanout}
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators
  }
  foreach scene $scenes {
    puts [format "WNS %s setup %.1f ps, hold %.1f ps" $scene \
      [sta::worst_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]]
    puts [format "TNS %s setup %.1f ps, hold %.1f ps" $scene \
      [sta::total_negative_slack -max -scene $scene] [sta::total_negative_slack -min -scene $scene]]
  }
  report_cell_counts
}
