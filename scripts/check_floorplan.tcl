# Floorplan and scan check

set design $::env(CHECK_DESIGN)
set settings $::env(CHECK_SETTINGS)
set start_design [expr {[info exists ::env(CHECK_START)] ? $::env(CHECK_START) : ""}]
set pending_file signoff/pending
source $settings

set failures 0
set pending {}
if {[file exists $pending_file]} {
  set handle [open $pending_file]
  foreach line [split [read $handle] \n] {
    if {[regexp {^(\S+)} $line -> key]} { lappend pending $key }
  }
  close $handle
}

proc result {key ok message} {
  global failures pending
  if {$ok} {
    puts "PASS $key: $message"
  } elseif {$key in $pending} {
    puts "PENDING $key: $message"
  } else {
    puts "FAIL $key: $message"
    incr failures
  }
}

# Read the layout
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $macro_lef
if {[file extension $design] eq ".odb"} {
  read_db $design
} else {
  read_def $design
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set width [expr {[$die dx] / $dbu}]
set height [expr {[$die dy] / $dbu}]
puts [format "checking %s (%.3f x %.3f um) against %s" $design $width $height $settings]

# Check the routing layers in the settings and on the pins
set layer_order {M1 M2 M3 M4 M5 M6 M7 M8 M9}
set lowest_signal [lsearch $layer_order [lindex $signal_layers 0]]
result routing_layers [expr {$lowest_signal >= 0 && $lowest_signal <= 1 && [lindex $signal_layers 1] eq "M7" && $supply_layers eq {M8 M9}}] \
  "signals on [join $signal_layers -], supplies on [join $supply_layers { and }]"
set top_signal [lsearch $layer_order [lindex $signal_layers 1]]
set high_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[lsearch $layer_order [[$box getTechLayer] getName]] > $top_signal} { lappend high_pins [$bterm getName] }
    }
  }
}
set high_wires 0
set low_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue

  # Walk the routed wire's paths, each of which starts on one layer
  # A path that starts on a pin below the lowest signal layer and goes straight
  # up a via is pin access. A second point on that layer, or a patch there,
  # is a wire.
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set level -1
  set points 0
  for {set op [$decoder next]} {$op != $odb::dbWireDecoder_END_DECODE} {set op [$decoder next]} {
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      set level [lsearch $layer_order [[$decoder getLayer] getName]]
      set points 0
      if {$level > $top_signal} { incr high_wires }
    } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      incr points
      if {$points == 2 && $level >= 0 && $level < $lowest_signal} { incr low_wires }
    } elseif {$op in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      set level -1
    } elseif {$op == $odb::dbWireDecoder_RECT} {
      if {[lsearch $layer_order [[$decoder getLayer] getName]] < $lowest_signal} { incr low_wires }
    }
  }
}
result signal_pins_and_wires [expr {[llength $high_pins] == 0 && $high_wires == 0 && $low_wires == 0}] \
  "[llength $high_pins] signal pins and $high_wires signal wire segments above [lindex $signal_layers 1], $low_wires signal wires or patches below [lindex $signal_layers 0]"

# Check the aspect ratio
set aspect [expr {$height / $width}]
result aspect [expr {$aspect >= $aspect_min && $aspect <= $aspect_max}] \
  [format "%.3f, allowed %.1f to %.1f" $aspect $aspect_min $aspect_max]

# Sort macros from cells
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
    lappend cells $inst
  }
}
set macro_area 0.0
foreach inst $macros {
  set box [$inst getBBox]
  set macro_area [expr {$macro_area + [$box getDX] * [$box getDY] / ($dbu * $dbu)}]
}
set free_area [expr {$width * $height - $macro_area}]

# Check the starting utilization on the scan-inserted netlist
proc cell_area {insts} {
  global dbu
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
  }
  return $area
}
set placed_area [cell_area $cells]
puts [format "placed cells: %.1f um2, %.1f%% of the free core" $placed_area [expr {100.0 * $placed_area / $free_area}]]
if {$start_design ne ""} {
  set handle [open $start_design]
  regexp {cell_area_um2 (\S+)} [read $handle] -> start_area
  close $handle
  set start [expr {$start_area / $free_area}]
  set message [format "%.1f um2 of cells / (%.1f - %.1f um2) = %.1f%%, target %.0f%%" \
    $start_area [expr {$width * $height}] $macro_area [expr {100.0 * $start}] [expr {100.0 * $target_utilization}]]
  if {$start < $target_utilization} {
    append message [format ", %.1f um2 of cells needed at this outline" [expr {$target_utilization * $free_area}]]
  }
  result floorplan_utilization [expr {abs($start - $target_utilization) <= 0.01}] $message
}

# Check the macros: count, grid, core, overlap and orientation by tier
result macro_count [expr {[llength $macros] == 16}] "[llength $macros] macros"
set bad_macros {}
set core [$block getCoreArea]
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  lassign [$inst getLocation] x y
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend bad_macros "$name outside the core"
  }
  set tier [expr {([$box yMin] + [$box yMax]) / 2.0 > ([$die yMin] + [$die yMax]) / 2.0 ? "north" : "south"}]
  if {[$inst getOrient] ni [set ${tier}_orientations]} {
    lappend bad_macros "$name [$inst getOrient] in the $tier tier"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend bad_macros "$name not fixed"
  }
  foreach other $macros {
    if {$other eq $inst} break
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend bad_macros "$name overlaps [$other getName]"
    }
  }
}
result macro_placement [expr {[llength $bad_macros] == 0}] \
  "[llength $bad_macros] faults [lrange $bad_macros 0 4]"

# Check the keep-outs: no cell within the halo of a macro
set halo [expr {round($macro_halo * $dbu)}]
set intruders {}
foreach inst $cells {
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMin] < [$keep xMax] + $halo && [$keep xMin] - $halo < [$box xMax] &&
        [$box yMin] < [$keep yMax] + $halo && [$keep yMin] - $halo < [$box yMax]} {
      lappend intruders [$inst getName]
      break
    }
  }
}
result keep_outs [expr {[llength $intruders] == 0}] \
  "[llength $intruders] cells within $macro_halo um of a macro [lrange $intruders 0 2]"

# Check that no cell that the flow bars is placed
set barred {}
foreach inst $cells {
  set master_name [[$inst getMaster] getName]
  if {[regexp $kept_flavour_cells $master_name]} continue
  foreach pattern [concat $dont_use [list $barred_flavour_cells]] {
    if {[string match $pattern $master_name]} {
      lappend barred "[$inst getName] ($master_name)"
      break
    }
  }
}
result barred_cells [expr {[llength $barred] == 0}] \
  "[llength $barred] cells below 1x drive or in RVT logic [lrange $barred 0 2]"

# Check pin sides and layers
proc pin_place {bterm} {
  global dbu
  set bpin [lindex [$bterm getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] [[$box getTechLayer] getName]
}
set wrong_pins {}
set checked_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[llength [$bterm getBPins]] == 0} {
    lappend wrong_pins "$name unplaced"
    continue
  }
  lassign [pin_place $bterm] x y layer
  set side {}
  if {[regexp {^cl([0-3])_} $name -> cluster]} {
    set side [dict get $cluster_sides $cluster]
    set layers [list $cluster_pin_layer]
  } else {
    foreach pattern $west_ports {
      if {[string match $pattern $name]} { set side west; set layers [list $cluster_pin_layer] }
    }
    foreach pattern $south_ports {
      if {[string match $pattern $name]} { set side south; set layers $south_pin_layers }
    }
  }
  if {$side eq {}} {
    lappend wrong_pins "$name has no side"
    continue
  }
  set edge 0.5
  switch $side {
    west_north { set ok [expr {$x < $edge && $y > $height / 2.0}] }
    west_south { set ok [expr {$x < $edge && $y < $height / 2.0}] }
    east_north { set ok [expr {$x > $width - $edge && $y > $height / 2.0}] }
    east_south { set ok [expr {$x > $width - $edge && $y < $height / 2.0}] }
    west       { set ok [expr {$x < $edge}] }
    south      { set ok [expr {$y < $edge}] }
  }
  if {!$ok || $layer ni $layers} {
    lappend wrong_pins "$name at $x $y on $layer, wanted $side on $layers"
  }
  incr checked_pins
}
result pins [expr {[llength $wrong_pins] == 0}] \
  "$checked_pins pins checked, [llength $wrong_pins] wrong [lrange $wrong_pins 0 3]"

# Trace the scan chains from scan_in to scan_out
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [list pin $iterm] }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
  }
  return {}
}

proc trace_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    lassign [net_driver $net] kind driver
    if {$kind eq {}} { return {} }
    if {$kind eq "port"} { return [list port $driver] }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF)} $master_name]} { return [list flop $inst] }
    if {[regexp {^ICG} $master_name]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINVDC)} $master_name]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [list cell $inst]
    }
  }
  return {}
}

# Return the scan inputs and scan_out ports that a net reaches through buffers and inverters
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName]] }
    }
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|INV|HB|CKINVDC)} $master_name]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} { lappend nets [$output getNet] }
      }
    }
  }
  return $found
}

set scan_flops {}
foreach inst $cells {
  if {[regexp {^SDF} [[$inst getMaster] getName]]} { lappend scan_flops $inst }
}
set stitched 0
foreach inst $scan_flops {
  if {[[$inst findITerm SI] getNet] ne "NULL"} { incr stitched }
}
if {$stitched == 0} {
  puts "NOTE chains: no SI pin is wired yet, so the chains are not checked"
} else {
  set domain_of {}
  foreach inst $scan_flops {
    set source [trace_source [[$inst findITerm CLK] getNet]]
    dict set domain_of $inst [lindex $source 1]
  }
  set chain_faults {}
  set lengths {}
  set visited 0
  set longest_hop 0.0
  set longest_hop_at {}
  set crossing_hops {}

  # Find the macro columns, and the part of each tier that is more than
  # scan_crossing_reach from the south strip and the centre channel
  set spans {}
  set south_tops {}
  set south_bottoms {}
  set north_bottoms {}
  set north_tops {}
  foreach inst $macros {
    set box [$inst getBBox]
    lappend spans [list [expr {[$box xMin] / $dbu}] [expr {[$box xMax] / $dbu}]]
    if {[$box yMin] < [$die yMax] / 2} {
      lappend south_bottoms [expr {[$box yMin] / $dbu}]
      lappend south_tops [expr {[$box yMax] / $dbu}]
    } else {
      lappend north_bottoms [expr {[$box yMin] / $dbu}]
      lappend north_tops [expr {[$box yMax] / $dbu}]
    }
  }
  set macro_columns {}
  foreach span [lsort -real -index 0 $spans] {
    lassign $span left right
    if {[llength $macro_columns] > 0 && $left - [lindex $macro_columns end 1] < 1.0} {
      lset macro_columns end 1 [expr {max([lindex $macro_columns end 1], $right)}]
    } else {
      lappend macro_columns [list $left $right]
    }
  }
  set tier_bands [list \
    [list [expr {[tcl::mathfunc::min {*}$south_bottoms] + $scan_crossing_reach}] [expr {[tcl::mathfunc::max {*}$south_tops] - $scan_crossing_reach}]] \
    [list [expr {[tcl::mathfunc::min {*}$north_bottoms] + $scan_crossing_reach}] [expr {[tcl::mathfunc::max {*}$north_tops]}]]]
  for {set index 0} {$index < $chain_count} {incr index} {
    set port [$block findBTerm "scan_in\[$index\]"]
    set net [$port getNet]
    set members {}
    while {1} {
      set loads [expr {$net eq "NULL" ? {} : [scan_loads $net]}]
      if {[llength $loads] != 1} {
        lappend chain_faults "chain $index breaks after [llength $members] flops ([llength $loads] next stages)"
        break
      }
      lassign [lindex $loads 0] kind object
      if {$kind eq "port"} {
        if {$object ne "scan_out\[$index\]"} { lappend chain_faults "chain $index ends on $object" }
        break
      }
      lappend members $object
      set net [[$object findITerm QN] getNet]
      if {[llength $members] > [llength $scan_flops]} {
        lappend chain_faults "chain $index loops"
        break
      }
    }
    incr visited [llength $members]
    if {[llength $members] == 0} continue
    set domains [lsort -unique [lmap inst $members {dict get $domain_of $inst}]]
    if {[llength $domains] != 1} {
      lappend chain_faults "chain $index mixes $domains"
    }
    set last [lindex $members end]
    lassign [trace_source [[$last findITerm D] getNet]] kind object
    if {($kind eq "flop" && [dict exists $domain_of $object] && [dict get $domain_of $object] ne [dict get $domain_of $last])
        || ($kind eq "port" && $object in $asynchronous_inputs)} {
      lappend chain_faults "chain $index ends on the synchronizer first stage [$last getName]"
    }
    dict lappend lengths [lindex $domains 0] [llength $members]

    # Measure the hops between neighbouring flops, and find those that cross a macro inside a tier
    set chain_hop 0.0
    set previous {}
    foreach inst $members {
      set box [$inst getBBox]
      set point [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
      if {$previous ne {}} {
        lassign $previous x1 y1
        lassign $point x2 y2
        set hop [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
        if {$hop > $chain_hop} { set chain_hop $hop }
        if {$hop > $longest_hop} {
          set longest_hop $hop
          set longest_hop_at "chain $index at [$inst getName]"
        }
        foreach band $tier_bands {
          lassign $band low high
          if {$y1 < $low || $y1 > $high || $y2 < $low || $y2 > $high} continue
          foreach span $macro_columns {
            lassign $span left right
            if {$left > min($x1, $x2) && $right < max($x1, $x2)} {
              lappend crossing_hops "chain $index at [$inst getName]"
              break
            }
          }
        }
      }
      set previous $point
    }
    puts [format "chain %d %s %d flops, longest hop %.1f um" $index [lindex $domains 0] [llength $members] $chain_hop]
  }
  result chain_count [expr {[dict size $lengths] > 0 && [llength [concat {*}[dict values $lengths]]] == $chain_count && $visited == [llength $scan_flops]}] \
    "[llength [concat {*}[dict values $lengths]]] chains carry $visited of [llength $scan_flops] scan flops"
  result chain_order [expr {[llength $chain_faults] == 0}] "[llength $chain_faults] faults [lrange $chain_faults 0 3]"
  result chain_hops [expr {$longest_hop <= $scan_hop_max}] \
    [format "longest hop %.1f um (%s), at most %.1f um" $longest_hop $longest_hop_at $scan_hop_max]
  result chain_crossings [expr {[llength $crossing_hops] == 0}] \
    "[llength $crossing_hops] hops cross a macro column more than $scan_crossing_reach um inside a tier [lrange $crossing_hops 0 2]"
  set spread {}
  set balanced 1
  dict for {domain counts} $lengths {
    set counts [lsort -integer $counts]
    if {[lindex $counts end] - [lindex $counts 0] > 1} { set balanced 0 }
    lappend spread "$domain [lindex $counts 0] to [lindex $counts end]"
  }
  result chain_balance $balanced [join $spread ", "]
}

# Check the spare islands against their plan, where one is given
if {[info exists ::env(CHECK_SPARES)]} {
  source $::env(CHECK_SPARES)

  # Read the spares that an ECO plan takes, the first field of each line
  set taken {}
  if {[info exists ::env(CHECK_SPARES_TAKEN)]} {
    set handle [open $::env(CHECK_SPARES_TAKEN)]
    foreach line [split [read $handle] \n] {
      if {[regexp {^\s*(#|$)} $line]} continue
      regexp {^\s*(\S+)} $line -> cell_name
      dict set taken $cell_name 1
    }
    close $handle
    puts "spare cells taken by $::env(CHECK_SPARES_TAKEN): [dict size $taken]"
  }
  set spare_cells {}
  foreach inst $cells {
    if {[string match ${spare_prefix}* [$inst getName]]} { lappend spare_cells $inst }
  }
  puts [format "spare cells: %d, %.1f um2 beside the functional cells, %.2f%% of the free core" \
    [llength $spare_cells] [cell_area $spare_cells] [expr {100.0 * [cell_area $spare_cells] / $free_area}]]

  # Return the centre of a cell in um
  proc centre_of {inst} {
    global dbu
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }

  # Gather the registers and each island's cells
  set register_points {}
  foreach inst $scan_flops {
    if {[string match ${spare_prefix}* [$inst getName]]} continue
    lappend register_points [list [string map {\\ {}} [$inst getName]] {*}[centre_of $inst]]
  }
  set mix_faults {}
  set place_faults {}
  set tie_faults {}
  set chain_faults {}
  set island_points {}
  set island_kinds {}
  foreach island $spare_islands {
    lassign $island name mix pattern flop_clocks
    set members {}
    foreach inst $spare_cells {
      if {[string match ${spare_prefix}${name}_* [$inst getName]]} { lappend members $inst }
    }

    # Count the island's masters against its mix, and its ties against its inputs
    set counts {}
    set ties {}
    foreach inst $members {
      set master_name [[$inst getMaster] getName]
      if {$master_name eq $spare_tie_master} {
        lappend ties $inst
      } else {
        dict incr counts $master_name
      }
    }
    set planned [dict get $spare_mixes $mix]
    dict for {master_name count} $planned {
      set found [expr {[dict exists $counts $master_name] ? [dict get $counts $master_name] : 0}]
      if {$found != $count} { lappend mix_faults "$name has $found $master_name, planned $count" }
    }
    dict for {master_name count} $counts {
      if {![dict exists $planned $master_name]} { lappend mix_faults "$name has $count $master_name, not in its mix" }
    }

    # Hold the island's cells around its point, and its point near its unit's registers
    set xs {}
    set ys {}
    foreach inst $members {
      lassign [centre_of $inst] x y
      lappend xs $x
      lappend ys $y
    }
    if {[llength $members] == 0} {
      lappend place_faults "$name has no cells"
      continue
    }
    set island_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set island_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    foreach inst $members x $xs y $ys {
      if {hypot($x - $island_x, $y - $island_y) > $spare_island_radius} {
        lappend place_faults [format "%s lies %.1f um from its island" [$inst getName] [expr {hypot($x - $island_x, $y - $island_y)}]]
      }
    }
    set unit_xs {}
    set unit_ys {}
    foreach register $register_points {
      lassign $register register_name x y
      if {[regexp $pattern $register_name]} {
        lappend unit_xs $x
        lappend unit_ys $y
      }
    }
    if {[llength $unit_xs] == 0} {
      lappend place_faults "$name: no register matches $pattern"
    } else {
      set unit_x [lindex [lsort -real $unit_xs] [expr {[llength $unit_xs] / 2}]]
      set unit_y [lindex [lsort -real $unit_ys] [expr {[llength $unit_ys] / 2}]]
      set offset [expr {abs($unit_x - $island_x) + abs($unit_y - $island_y)}]
      if {$offset > $spare_unit_distance} {
        lappend place_faults [format "%s lies %.1f um from its unit's registers" $name $offset]
      }
    }
    dict set island_points $name [list $island_x $island_y]
    dict set island_kinds $name [dict keys $counts]

    # Check that every spare input is tied low by a tie of the island, and every gate output is open
    # A spare that an ECO took keeps only its chain.
    foreach inst $members {
      set master_name [[$inst getMaster] getName]
      set is_taken [dict exists $taken [string map {\\ {}} [$inst getName]]]
      if {$master_name eq $spare_tie_master} {
        set net [[$inst findITerm L] getNet]
        set loads [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]] - 1}]
        if {$loads > $spare_tie_fanout} { lappend tie_faults "[$inst getName] ties $loads inputs" }
        continue
      }
      set is_flop [regexp {^SDF} $master_name]
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        if {$is_taken && !($is_flop && $pin in {SI SE CLK QN})} continue
        if {[$iterm isOutputSignal]} {
          if {!$is_flop && $net ne "NULL" && [llength [$net getITerms]] > 1} { lappend tie_faults "[$inst getName]/$pin drives a load" }
          continue
        }
        if {$is_flop && $pin in {SI SE CLK}} continue
        lassign [expr {$net eq "NULL" ? {} : [net_driver $net]}] kind driver
        if {$kind ne "pin" || [[[$driver getInst] getMaster] getName] ne $spare_tie_master
            || ![string match ${spare_prefix}${name}_* [[$driver getInst] getName]]} {
          lappend tie_faults "[$inst getName]/$pin is not tied by its island"
        }
      }

      # Check that each spare flop is clocked from its domain's port and sits in a chain
      if {$is_flop} {
        lassign [trace_source [[$inst findITerm CLK] getNet]] kind object
        if {$kind ne "port" || $object ni $flop_clocks} { lappend chain_faults "[$inst getName] is clocked from $kind $object" }
        set enable [[$inst findITerm SE] getNet]
        if {$enable eq "NULL" || [lindex [trace_source $enable] 1] ne "scan_en"} { lappend chain_faults "[$inst getName] has no scan enable" }
        set scan_input [[$inst findITerm SI] getNet]
        set scan_output [[$inst findITerm QN] getNet]
        if {$scan_input eq "NULL" || $scan_output eq "NULL" || [llength [scan_loads $scan_output]] != 1} {
          lappend chain_faults "[$inst getName] is not stitched"
        }
      }
    }
  }
  result spare_mix [expr {[llength $mix_faults] == 0}] \
    "[llength $spare_islands] islands, [llength $mix_faults] faults [lrange $mix_faults 0 3]"
  result spare_places [expr {[llength $place_faults] == 0}] "[llength $place_faults] faults [lrange $place_faults 0 3]"
  result spare_ties [expr {[llength $tie_faults] == 0}] "[llength $tie_faults] faults [lrange $tie_faults 0 3]"
  result spare_chains [expr {[llength $chain_faults] == 0}] "[llength $chain_faults] faults [lrange $chain_faults 0 3]"

  # Measure the reach: each register to the nearest island with a spare flop, each cell to the nearest island with each gate
  set reach_kinds [lsort -unique [concat {*}[dict values $island_kinds]]]
  set reach_faults {}
  foreach kind $reach_kinds {
    set points {}
    dict for {name kinds} $island_kinds {
      if {$kind in $kinds} { lappend points [dict get $island_points $name] }
    }
    set targets [expr {[regexp {^SDF} $kind] ? $scan_flops : $cells}]
    set furthest 0.0
    set furthest_at {}
    foreach inst $targets {
      if {[string match ${spare_prefix}* [$inst getName]]} continue
      lassign [centre_of $inst] x y
      set nearest {}
      foreach point $points {
        lassign $point island_x island_y
        set distance [expr {abs($x - $island_x) + abs($y - $island_y)}]
        if {$nearest eq {} || $distance < $nearest} { set nearest $distance }
      }
      if {$nearest > $furthest} {
        set furthest $nearest
        set furthest_at [$inst getName]
      }
    }
    puts [format "spare reach %-22s %2d islands, furthest %s %.1f um" $kind [llength $points] \
      [expr {[regexp {^SDF} $kind] ? "register" : "cell"}] $furthest]
    if {$furthest > $spare_reach_max} { lappend reach_faults [format "%s %.1f um at %s" $kind $furthest $furthest_at] }
  }
  result spare_reach [expr {[llength $reach_kinds] > 0 && [llength $reach_faults] == 0}] \
    "[llength $reach_kinds] spare types, at most $spare_reach_max um, [llength $reach_faults] faults [lrange $reach_faults 0 2]"
}

if {$failures > 0} {
  puts "FLOORPLAN CHECK FAIL: $failures checks failed"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
exit 0
