# Closed layout with banned cells

# Swap flip-flops, one clock gate and a few gates to banned masters of the same
# function, spread over the block by taking every n-th instance by name.
# Run by make eco-cases, with CASE_BASE=ODB and CASE_DIR=FOLDER
set swaps {
  SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_SL 24
  SDFHx2_ASAP7_75t_L SDFHx2_ASAP7_75t_SL 2
  ICGx3_ASAP7_75t_L ICGx3_ASAP7_75t_SL 1
  NAND2x1_ASAP7_75t_L NAND2xp33_ASAP7_75t_L 2
  NOR2x1_ASAP7_75t_SL NOR2xp33_ASAP7_75t_SL 2
}

read_db $::env(CASE_BASE)
set block [ord::get_db_block]
set db [ord::get_db]

foreach {from to count} $swaps {
  set new_master [$db findMaster $to]
  if {$new_master eq "NULL"} {
    puts "FAIL case: the layout has no master $to"
    exit 1
  }
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $from} {
      dict set names [$inst getName] $inst
    }
  }
  if {[dict size $names] < $count} {
    puts "FAIL case: only [dict size $names] instances of $from"
    exit 1
  }
  set step [expr {[dict size $names] / $count}]
  set index 0
  set taken 0
  foreach name [lsort [dict keys $names]] {
    if {$index % $step == 0 && $taken < $count} {
      [dict get $names $name] swapMaster $new_master
      puts "case: $name $from -> $to"
      incr taken
    }
    incr index
  }
}

file mkdir $::env(CASE_DIR)
write_db $::env(CASE_DIR)/final.odb
write_def $::env(CASE_DIR)/final.def
write_verilog -remove_cells {TAPCELL* FILLER*} $::env(CASE_DIR)/final.v
puts "case: wrote $::env(CASE_DIR)/final.odb"
