# Spare-cell islands of the 1.2 GHz grade
#
# Read over flow/settings.tcl and the grade's settings. The islands are placed
# after global placement by flow/spare/islands.tcl, and held by the floorplan
# check. The plan behind the mix and the places is in the floorplan document
# (Spare cells).

set spare_script [file dirname [info script]]/islands.tcl
set spare_prefix spare_

# Mixes, as master and count
# The library has no two-input multiplexer, so AO22 with an inverter on the
# select stands in for one.
set spare_mixes {
  unit {
    SDFHx1_ASAP7_75t_L 4
    INVx1_ASAP7_75t_L 4
    BUFx2_ASAP7_75t_L 2
    NAND2x1_ASAP7_75t_L 4
    NOR2x1_ASAP7_75t_L 4
    AO21x1_ASAP7_75t_L 4
    OA21x2_ASAP7_75t_L 2
    AO22x1_ASAP7_75t_L 2
    XOR2x1_ASAP7_75t_L 2
    TIEHIx1_ASAP7_75t_L 1
  }
  register {
    SDFHx1_ASAP7_75t_L 8
    INVx1_ASAP7_75t_L 6
    BUFx2_ASAP7_75t_L 2
    NAND2x1_ASAP7_75t_L 6
    NOR2x1_ASAP7_75t_L 6
    AO21x1_ASAP7_75t_L 16
    OA21x2_ASAP7_75t_L 4
    AO22x1_ASAP7_75t_L 4
    XOR2x1_ASAP7_75t_L 2
    TIEHIx1_ASAP7_75t_L 2
  }
  way {
    SDFHx1_ASAP7_75t_L 4
    INVx1_ASAP7_75t_L 4
    BUFx2_ASAP7_75t_L 2
    NAND2x1_ASAP7_75t_L 4
    NOR2x1_ASAP7_75t_L 4
    AO21x1_ASAP7_75t_L 16
    OA21x2_ASAP7_75t_L 16
    AO22x1_ASAP7_75t_L 2
    XOR2x1_ASAP7_75t_L 2
    TIEHIx1_ASAP7_75t_L 1
  }
}

# Block clock gates whose output clocks the spare flops of a domain
set spare_clock_gates {clk {^u_active_gate\.}}

# Tie cells that hold the spare inputs low, and the loads on each
# Each island gets as many as its inputs need at this fanout, and they count
# as the island's spare constants.
set spare_tie_master TIELOx1_ASAP7_75t_L
set spare_tie_fanout 12

# Islands, as name, mix, the unit's registers and the clock of each spare flop
# A unit's registers are matched on their names with the escapes removed. The
# way-bank islands are added from channel_ways, one a channel and tier.
set spare_islands {
  {cluster_port_0 unit {^g_port\[0\]\.} clk}
  {cluster_port_1 unit {^g_port\[1\]\.} clk}
  {cluster_port_2 unit {^g_port\[2\]\.} clk}
  {cluster_port_3 unit {^g_port\[3\]\.} clk}
  {pipeline way {^u_pipe\.(?!g_way\[)} clk}
  {ingress unit {^u_ingress\.} clk}
  {tracker unit {^u_tracker\.} clk}
  {configuration register {^u_config\.} clk}
  {scrub register {^u_scrub\.} clk}
  {link unit {^u_link\.} {fclk fclk clk clk}}
  {back_invalidation unit {^u_backinv\.} clk}
}
foreach channel {1 2 3 4} groups $channel_ways {
  foreach tier {north south} group $groups {
    lassign $group level first second
    if {$level eq "cluster"} {
      set ways [list [expr {8 + 2 * $first}] [expr {9 + 2 * $first}]]
    } else {
      set ways [list $first $second]
    }
    lappend spare_islands [list way_bank_${channel}_$tier unit "^u_pipe\\.g_way\\\[([join $ways |])\\\]\\." clk]
  }
}

# Furthest that an island's cells may lie from its point, and its point from
# the median of its unit's registers, in um
set spare_island_radius 8.0
set spare_unit_distance 12.0

# Furthest that any register may lie from an island with a spare flop, and
# any cell from an island with each spare gate type, in um
# The figure is the plan as placed, 119 um to a register and 131 um to a port
# buffer at the north-west corner, so that a run that loses or moves an
# island fails.
set spare_reach_max 135.0
