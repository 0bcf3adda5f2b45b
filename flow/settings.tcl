# Layout settings

# Kit and libraries
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_master fakeram7_2048x39
set macro_lef $platform_dir/lef/$macro_master.lef
set macro_lib $lib_dir/$macro_master.lib
set slow_libs {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
                 OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz \
                 SEQ_${vt}_SS_nldm_220123.lib} {
    lappend slow_libs $lib_dir/asap7sc7p5t_[subst $group]
  }
}
set site asap7sc7p5t
set tracks_script $platform_dir/openRoad/make_tracks.tcl
set tap_master TAPCELL_ASAP7_75t_R
# Drives below 1x, which the stock flow bars
set dont_use {*x1p*_ASAP7* *xp*_ASAP7*}

# Keep logic in LVT and SLVT, as synthesis maps it
# Timing-driven placement otherwise remapped about 26,000 LVT cells to RVT. RVT
# stays for taps and fill alone.
set barred_flavour_cells *_ASAP7_75t_R
set kept_flavour_cells {^(TAPCELL|FILLER|DECAP)}

# Floorplan
set target_utilization 0.53
set aspect_min 1.2
set aspect_max 1.6

# Aspect of an outline that the netlist is too small to fill
# The tallest allowed aspect left a centre column of 14.9 um, where detailed
# routing converged on one placement and not on the next. At 1.5 the column is
# twice as wide, for 2 points less utilization, which misses either way.
set outline_aspect 1.6
if {[info exists ::env(FLOW_OUTLINE_ASPECT)]} {
  set outline_aspect $::env(FLOW_OUTLINE_ASPECT)
}
set tier_count 2
set macro_halo 1.0

# Gap between back-to-back macros, in um
# The macros' M4 blockages are wide metal, which needs 0.072 um to any other
# M4 shape. A gap left by the site grid alone came to 0.028 um.
set macro_spacing 0.072
set channel_count 4

# Channel widths and the rows between the tiers and under the south tier, in um
# The centre column between pairs 2 and 3 takes the width that is left.
set outer_channel_width 9.0
set inner_channel_width 11.475
set centre_channel_height 10.8
set south_strip_height 5.4

# Macro instances, by the way index in their name
set macro_name_pattern {u_pipe\.g_way\[([0-9]+)\]\.}

# Macro placement by channel, west to east, as {north tier} {south tier}
set channel_ways {
  {{cluster 0} {cluster 1}}
  {{global 0 1} {global 4 5}}
  {{global 2 3} {global 6 7}}
  {{cluster 2} {cluster 3}}
}
set north_orientations {MY R0}
set south_orientations {R180 MX}

# Pins
set cluster_pin_layer M6
set south_pin_layers {M5 M7}
set cluster_sides {0 west_north 1 west_south 2 east_north 3 east_south}
set west_ports {clk rst_n}
set south_ports {fl_* scan_* test_mode fclk frst_n}

# Routing
# M1 is left to the cells' pins. Router wires on M1 widened pins beside the
# cells' V0 cuts, which the kit's rules forbid (V0.M1.AUX.3).
set signal_layers {M2 M7}
set supply_layers {M8 M9}

# Supply grid
# Pitch of the M5 straps, in um
# Every strap takes M5 tracks, and its stack to M8 takes M6 and M7, over the
# macros too, where M6 is the only horizontal signal layer. At 2.16 um the
# router named the wires over the macros as the cause of a repair that did
# not converge. The first routed layout dropped 0.94% at that pitch.
set supply_m5_pitch 4.32

# Rows of cuts in each via stack from an M5 strap to M8
set supply_stack_rows 2

# Fixed V7 via of the kit, whose M7 encloses the cut at both ends
set supply_v7_via VIA78

# Scan
set chain_count 16
set scan_clocks {clk fclk}
set asynchronous_inputs {rst_n frst_n}

# Longest hop between neighbouring flops of a chain, in um
# A domain with few flops in a column, as fclk has, hops far along it.
set scan_hop_max 180.0

# Reach from the south strip and the centre channel, in um, within which a hop
# may cross a macro column
# Hops elsewhere in a tier would cross the macros on M6 alone.
set scan_crossing_reach 12.0

# Placement
# Spread the central logic, because at 0.65 it packed the crossing of the
# centre column and centre channel and overflowed there
set place_density 0.50

if {[info exists ::env(FLOW_PLACE_DENSITY)]} {
  set place_density $::env(FLOW_PLACE_DENSITY)
}
set place_routability [expr {[info exists ::env(FLOW_PLACE_ROUTABILITY)] ? $::env(FLOW_PLACE_ROUTABILITY) : 0}]
set setup_margin_ps 10

# Slew and load margins of every repair, in percent
# Scan-stitch nets that met the limit on placement estimates were up to 80%
# over it on the routed wires.
set repair_slew_margin 20
set repair_cap_margin 10

# Slew margin of the repair on the routed layout, in percent
# At 5% one pin stayed 1.3% over the limit by the sign-off command's extraction.
set eco_slew_margin 10

# Hold margin of the repair on the routed layout, in ps
# Just under zero, so that hold that is met is not padded further, because
# every padded pin is another net to route in the crowded centre.
set eco_hold_margin_ps -0.001

# Calls of the detailed router in each round of the repair stage
set eco_route_calls 3

# Rounds of the repair stage
# A round's rerouted nets can take detours, as one did from 10 fF to 46 fF,
# so a further round repairs what the first one's wires show.
set eco_rounds 5

# Global routing
# Track share that global routing holds back on each layer, so that its capacity
# matches what the detailed router can reach past the supply grid and pin access.
set route_layer_adjustments {}
if {[info exists ::env(FLOW_ROUTE_ADJUSTMENTS)]} {
  set route_layer_adjustments $::env(FLOW_ROUTE_ADJUSTMENTS)
}
