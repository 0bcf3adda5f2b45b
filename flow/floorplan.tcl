# Floorplan

source [file dirname [info script]]/setup.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set macro [$db findMaster $macro_master]
set macro_width [expr {[$macro getWidth] / double($dbu)}]
set macro_height [expr {[$macro getHeight] / double($dbu)}]
foreach lib [$db getLibs] {
  set site_object [$lib findSite $site]
  if {$site_object ne "NULL"} break
}
set site_width [expr {[$site_object getWidth] / double($dbu)}]
set row_height [expr {[$site_object getHeight] / double($dbu)}]

# Sum the cell area that the scan-inserted netlist will have
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin ne {}} {
    set master [$db findMaster [lindex $twin 0]]
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set macro_count [llength $macros]
if {$macro_count != 16} {
  flow_fail "found $macro_count instances of $macro_master, expected 16"
}
set macro_area [expr {$macro_count * $macro_width * $macro_height}]

# Set the tiers' heights
# The south tier is lifted by 0.032 um above a multiple of the M4 pitch so that
# the pins of its flipped macros land on M4 tracks, as the north tier's do.
set south_y [expr {ceil(($south_strip_height - 0.032) / 0.048) * 0.048 + 0.032}]
set stack_height [expr {$south_y + $tier_count * $macro_height + $centre_channel_height}]

# Size the outline
# Height starts at the two tiers and the rows around them, and width follows from
# the utilization. Only a netlist too small for the tallest allowed aspect leaves
# utilization short.
set least_height [expr {ceil($stack_height / $row_height - 0.001) * $row_height}]
set core_needed [expr {$cell_area / $target_utilization + $macro_area}]
set height $least_height
set width [expr {$core_needed / $height}]
set too_small 0
if {$height / $width > $outline_aspect} {
  set width [expr {$height / $outline_aspect}]
  set too_small 1
} elseif {$height / $width < $aspect_min} {
  set height [expr {ceil(sqrt($core_needed * $aspect_min) / $row_height) * $row_height}]
  set width [expr {$height / $aspect_min}]
}
set width [expr {ceil($width / $site_width) * $site_width}]
set free_area [expr {$width * $height - $macro_area}]
set utilization [expr {$cell_area / $free_area}]

puts [format "outline: %.3f x %.3f um, aspect %.3f" $width $height [expr {$height / $width}]]
puts [format "utilization: %.1f um2 of cells / (%.1f - %.1f um2 of macros) = %.1f%%" \
  $cell_area [expr {$width * $height}] $macro_area [expr {100.0 * $utilization}]]
if {$too_small} {
  puts [format "MISS utilization: %.1f um2 of cells is below the %.1f um2 that %.0f%% needs at aspect %.1f and %.2f um of height" \
    $cell_area [expr {$target_utilization * $free_area}] [expr {100 * $target_utilization}] $outline_aspect $height]
}
set outline [open $report_dir/outline.txt w]
puts $outline "cell_area_um2 [format %.1f $cell_area]"
puts $outline "width_um [format %.3f $width]"
puts $outline "height_um [format %.3f $height]"
puts $outline "macro_area_um2 [format %.1f $macro_area]"
puts $outline "south_strip_um [format %.3f $south_y]"
puts $outline "centre_channel_um [format %.3f [expr {$height - $south_y - $tier_count * $macro_height}]]"
puts $outline "utilization_pct [format %.2f [expr {100.0 * $utilization}]]"
close $outline

initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site $site
source $tracks_script
set_routing_layers -signal [join $signal_layers -]

# Find each macro's way from its instance name
# Ways are numbered as in the ERR_STATUS register: 0 to 7 global, then 8 + 2 * cluster + way.
proc macro_slot {name} {
  global macro_name_pattern
  set name [string map {\\ {}} $name]
  if {![regexp $macro_name_pattern $name -> index] || $index > 15} {
    return {}
  }
  if {$index < 8} {
    return [list global $index]
  }
  set index [expr {$index - 8}]
  return [list cluster [expr {$index / 2}] [expr {$index % 2}]]
}

set slot_of {}
foreach inst $macros {
  set slot [macro_slot [$inst getName]]
  if {$slot eq {}} {
    flow_fail "no way found in the macro name [$inst getName]"
  }
  if {[dict exists $slot_of $slot]} {
    flow_fail "two macros for $slot: [$inst getName] and [[dict get $slot_of $slot] getName]"
  }
  dict set slot_of $slot $inst
}

# Place the macros in pairs facing their channels
# The north tier's y is a multiple of the M4 pitch and the south tier is lifted
# by 0.032 um, so that the pins of both orientations land on M4 tracks.
set channel_widths [list $outer_channel_width $inner_channel_width $inner_channel_width $outer_channel_width]
set centre_column_width [expr {$width - 2 * $channel_count * $macro_width - [tcl::mathop::+ {*}$channel_widths]}]
if {$centre_column_width < 0} {
  flow_fail "the channels need more than the outline's width"
}
set north_y [expr {floor(($height - $macro_height) / 0.048) * 0.048}]
set centre_y [expr {($south_y + $macro_height + $north_y) / 2.0}]
set channel_spans {}
set pair_x 0.0
for {set channel 0} {$channel < $channel_count} {incr channel} {
  if {$channel == $channel_count / 2} {
    set pair_x [expr {$pair_x + $centre_column_width}]
  }
  if {$pair_x > 0} {
    set pair_x [expr {$pair_x + $macro_spacing}]
  }
  set west_x [expr {ceil($pair_x / $site_width - 1e-6) * $site_width}]
  if {$channel == $channel_count - 1} {
    set east_x [expr {$width - $macro_width}]
  } else {
    set east_x [expr {round(($west_x + $macro_width + [lindex $channel_widths $channel]) / $site_width) * $site_width}]
  }
  set pair_x [expr {$east_x + $macro_width}]
  lappend channel_spans [list [expr {$west_x + $macro_width}] $east_x]
  foreach tier {north south} group [lindex $channel_ways $channel] {
    if {[lindex $group 0] eq "cluster"} {
      set slots [list [list cluster [lindex $group 1] 0] [list cluster [lindex $group 1] 1]]
    } else {
      set slots [list [list global [lindex $group 1]] [list global [lindex $group 2]]]
    }
    set y [set ${tier}_y]
    foreach slot $slots x [list $west_x $east_x] orientation [set ${tier}_orientations] {
      if {![dict exists $slot_of $slot]} {
        flow_fail "no macro found for $slot"
      }
      set inst [dict get $slot_of $slot]
      place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
      $inst setPlacementStatus FIRM
      puts [format "%-50s %-14s channel %d %s %s at %.3f %.3f" [$inst getName] $slot [expr {$channel + 1}] $tier $orientation $x $y]
    }
  }
}
puts [format "channels: %s um wide, centre column %.3f um wide, centre channel %.3f um high, south strip %.3f um high" \
  [lmap span $channel_spans {format %.3f [expr {[lindex $span 1] - [lindex $span 0]}]}] $centre_column_width [expr {$north_y - $south_y - $macro_height}] $south_y]

# Cut rows around the macros, and place taps and end caps
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Add taps where a row piece is left with a cell farther than the reach from a tap
# Stock insertion drops taps in row pieces under 14 um, which every channel row is.
set tap [$db findMaster $tap_master]
set tap_width [$tap getWidth]
set tap_reach [expr {round(25.0 * $dbu)}]
set taps_by_row {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    lassign [$inst getLocation] x y
    dict lappend taps_by_row $y $x
  }
}
set added_taps 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_x1 [$box xMin]
  set row_x2 [$box xMax]
  set row_y [$box yMin]
  set site_step [[$row getSite] getWidth]
  set covered $row_x1
  set xs {}
  if {[dict exists $taps_by_row $row_y]} {
    foreach x [lsort -integer [dict get $taps_by_row $row_y]] {
      if {$x >= $row_x1 && $x < $row_x2} { lappend xs $x }
    }
  }
  lappend xs [expr {$row_x2 + $tap_reach}]
  foreach x $xs {
    while {$x - $covered > $tap_reach} {
      set new_x [expr {$row_x1 + (($covered + $tap_reach / 2 - $row_x1) / $site_step) * $site_step}]
      set new_x [expr {min($new_x, $row_x2 - $tap_width)}]
      set inst [odb::dbInst_create $block $tap "TAP_CHANNEL_$added_taps"]
      $inst setOrient [$row getOrient]
      $inst setLocation $new_x $row_y
      $inst setPlacementStatus FIRM
      incr added_taps
      set covered [expr {$new_x + $tap_width + $tap_reach}]
    }
    set covered [expr {max($covered, $x + $tap_width + $tap_reach)}]
  }
}
puts "taps added beside the stock ones: $added_taps"

# Place pins by side, in port order
# The outer macros touch the west, east and south edges, where the pin placer
# finds no free slots, so every pin is put on its track here.
proc place_pin_row {ports edge layers from to} {
  global width height
  set count [llength $ports]
  set step [expr {($to - $from) / double($count)}]
  set index 0
  foreach port $ports {
    set along [expr {$from + ($index + 0.5) * $step}]
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    switch $edge {
      west  { set location [list 0 $along] }
      east  { set location [list $width $along] }
      south { set location [list $along 0] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

proc bus_ports {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

set half [expr {$height / 2.0}]
set edge_gap 4.0
foreach {cluster side} $cluster_sides {
  set ports {}
  foreach group {req_valid req_ready req_data* snp_valid snp_ready snp_data* ack_valid ack_data*} {
    lappend ports {*}[bus_ports cl${cluster}_$group]
  }
  switch $side {
    west_north { place_pin_row $ports west $cluster_pin_layer [expr {$half + $edge_gap}] [expr {$height - $edge_gap}] }
    west_south { place_pin_row $ports west $cluster_pin_layer $edge_gap [expr {$half - $edge_gap}] }
    east_north { place_pin_row $ports east $cluster_pin_layer [expr {$half + $edge_gap}] [expr {$height - $edge_gap}] }
    east_south { place_pin_row $ports east $cluster_pin_layer $edge_gap [expr {$half - $edge_gap}] }
  }
}

# Put the link under channels 2 and 3 on either side of the centre column, and
# the test pins under channels 1 and 4
set pair_2 [list [expr {[lindex $channel_spans 1 0] - $macro_width}] [expr {[lindex $channel_spans 1 1] + $macro_width}]]
set pair_3 [list [expr {[lindex $channel_spans 2 0] - $macro_width}] [expr {[lindex $channel_spans 2 1] + $macro_width}]]
set link_middle [expr {([lindex $pair_2 1] + [lindex $pair_3 0]) / 2.0}]
set receive_ports [concat fl_rx_valid fl_rx_credit [bus_ports fl_rx_data*]]
set transmit_ports [concat fl_tx_valid fl_tx_credit fl_link_up [bus_ports fl_tx_data*]]
place_pin_row $receive_ports south $south_pin_layers [lindex $pair_2 0] [expr {$link_middle - 2.0}]
place_pin_row $transmit_ports south $south_pin_layers [expr {$link_middle + 2.0}] [lindex $pair_3 1]
set west_test_ports [concat scan_en test_mode]
set east_test_ports {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  if {$chain < $chain_count / 2} {
    lappend west_test_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
  } else {
    lappend east_test_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
}
place_pin_row $west_test_ports south $south_pin_layers $edge_gap [expr {[lindex $pair_2 0] - $edge_gap}]
place_pin_row $east_test_ports south $south_pin_layers [expr {[lindex $pair_3 1] + $edge_gap}] [expr {$width - $edge_gap}]

# Place the clock and reset pins
# clk enters on the west edge in the centre channel, the edge point nearest the
# read capture and decision logic. fclk enters at the south edge between the
# receive and transmit pins, under the link FIFOs.
place_pin -pin_name clk -layer $cluster_pin_layer -location [list 0 $centre_y] -force_to_die_boundary
place_pin -pin_name rst_n -layer $cluster_pin_layer -location [list 0 [expr {$centre_y - 1.0}]] -force_to_die_boundary
place_pin -pin_name fclk -layer [lindex $south_pin_layers 0] -location [list $link_middle 0] -force_to_die_boundary
place_pin -pin_name frst_n -layer [lindex $south_pin_layers 0] -location [list [expr {$link_middle + 1.0}] 0] -force_to_die_boundary

report_design_area
save_stage 1_floorplan
