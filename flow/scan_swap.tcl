# Scan flop swap

set stage_input 1_floorplan
source [file dirname [info script]]/setup.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable net
set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL"} {
  flow_fail "the design has no scan_en port"
}
set scan_enable [$scan_enable_port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  $scan_enable_port connect $scan_enable
}

# Pick the inverter for flops whose twin has only QN
set inverter_master [$db findMaster INVx2_ASAP7_75t_L]

# Swap every flop for its twin, keeping its name and nets
set swapped 0
set inverted 0
set counts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[regexp {^SDF} $master_name]} continue
  set twin [scan_twin $master_name]
  if {$twin eq {}} {
    if {[regexp {^(DFF|DHL|DLL)} $master_name]} {
      flow_fail "[$inst getName] ($master_name) has no scan twin"
    }
    continue
  }
  lassign $twin twin_name needs_inverter
  set twin_master [$db findMaster $twin_name]
  if {$twin_master eq "NULL"} {
    flow_fail "scan twin $twin_name of $master_name is not in the libraries"
  }

  set name [$inst getName]
  set data [[$inst findITerm D] getNet]
  set clock [[$inst findITerm CLK] getNet]
  if {$needs_inverter} {
    set output [[$inst findITerm Q] getNet]
  } else {
    set output [[$inst findITerm QN] getNet]
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $twin_master $name]
  [$flop findITerm D] connect $data
  [$flop findITerm CLK] connect $clock
  [$flop findITerm SE] connect $scan_enable

  # Restore Q through an inverter where the old flop had Q and the twin has QN
  if {$needs_inverter && $output ne "NULL"} {
    set inverted_net [odb::dbNet_create $block ${name}_qn]
    [$flop findITerm QN] connect $inverted_net
    set inverter [odb::dbInst_create $block $inverter_master ${name}_q_inverter]
    [$inverter findITerm A] connect $inverted_net
    [$inverter findITerm Y] connect $output
    incr inverted
  } elseif {$output ne "NULL"} {
    [$flop findITerm QN] connect $output
  }
  dict incr counts "$master_name -> $twin_name"
  incr swapped
}

dict for {pair count} $counts {
  puts [format "%6d %s" $count $pair]
}
puts "scan flops: $swapped swapped, $inverted with an output inverter"
if {$swapped == 0} {
  flow_fail "no flip-flop was swapped"
}

save_stage 2_scan
