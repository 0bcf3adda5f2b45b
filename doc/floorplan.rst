Floorplan
=========

The slice is one flat block with sixteen ``fakeram7_2048x39`` macros in two tiers of eight. Each macro stands upright, and each pair of macros faces a vertical channel that holds the pins of both, so four channels run the full height of the block. Three further areas of rows carry the logic that the ways share: a centre channel between the tiers, a centre column between pairs 2 and 3 that runs the full height, and a south strip under the south tier. The way banks sit beside their macros. The ingress, tracker and decision logic sit in the centre column and the centre channel, and the link FIFOs sit in the south strip and the south end of the centre column, over their pins.

The north tier keeps its read pins at its south end. The south tier is flipped, so the read data of every macro leaves within 70 um of the centre channel, and the address and enable pins face the north and south edges.

Macros block M1 to M4, so a signal can cross a macro horizontally only on M6. The first placement had the tiers flush with each other and with the south edge, and pairs 2 and 3 back to back. The shared logic was then split between channels 2 and 3, and all of its traffic crossed 40.7 um of macro on M6, which overflowed. The centre column puts that logic in one place with M2 and M4 available in both directions, and the centre channel and the south strip give the horizontal tracks that the read data, the address buses and the link pins need.

Outline
-------

The floorplan script sizes the outline from the netlist. Utilization is the standard-cell area of the scan-inserted netlist over the core area that the macros leave free, and the target is 53%. The script counts every flip-flop at the area of its scan twin, so you get the figure before the swap is made.

The height is the south strip, the two tiers and the centre channel, 5.408 + 2 x 166.6 + 10.8 = 349.408 um, rounded up to whole rows of 0.27 um (1295 rows, 349.65 um). The south strip is 5.4 um rounded up to 0.032 um above a multiple of the M4 pitch. The width then follows from the target utilization. If that width would make the aspect ratio (height over width) larger than the allowed 1.6, the netlist cannot fill any allowed outline. The width is then set to height / 1.6 (``outline_aspect`` in ``flow/settings.tcl``), the tallest allowed aspect, which gives the highest utilization, and the utilization that results is reported as a miss. If the aspect ratio would fall below 1.2, the height grows instead.

An earlier outline at aspect 1.5 widened the centre column to 29.5 um, because detailed routing at 1.6 converged on one placement and not on the next (run record *Wider centre column and thinner M5 straps*). The cause was the scan stitching, whose chains hopped across the inner macros inside the tiers, and with chains ordered column by column two placements at 1.6 routed clean (run record *Aspect 1.6 with column-ordered scan chains*).

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Macro area, 16 x 20.33 x 166.6 um
     - 54,191.6 um2
   * - Outline at aspect 1.6, 218.538 x 349.65 um
     - 76,411.8 um2
   * - Free core area at that outline
     - 22,220.2 um2
   * - Cell area after the scan swap
     - 6,568.1 um2
   * - Utilization
     - 29.6%
   * - Cell area that gives 53% there
     - 11,776.7 um2
   * - Width left beside the macros, 218.538 - 8 x 20.33
     - 55.898 um
   * - Channels 1 and 4, channels 2 and 3
     - 9.0 um and 8.75 um, 11.475 um
   * - Centre column, what the channels and the macro gaps leave
     - 14.948 um
   * - Centre channel, between y = 172.008 and 183.024 um
     - 11.016 um

Every micrometre of height costs about 437 um2 of outline, because the aspect makes the width grow with it. The added rows take 6,907 um2 over the first outline (208.44 x 333.45 um, 69,504.3 um2), so the utilization falls from 42.9% to 29.6% on the netlist of 24 tracker entries. Without them the first global route overflowed by 28,171 tracks, and by 8,974 on the netlist of the RTL freeze. The sizes are what routing needed on that netlist (see the run records), and no logic is added to reach a size. The script writes its arithmetic to ``reports/outline.txt`` and prints a ``MISS`` line when the target is not met.

The channel widths follow the first placement's use of them. Channels 1 and 4 hold only the cluster way banks and the cluster ports, about 20% of their rows, so they are narrowed to 9.0 um, and the width left over goes to the centre column.

Macros
------

Macros are found by query. The way index in the instance name (``u_pipe.g_way[N]``) follows the numbering of the ``ERR_STATUS`` register: ways 0 to 7 are global, and way 8 + 2c + w is way w of cluster c. The floorplan stops if a macro is missing or two macros claim one place.

.. list-table::
   :header-rows: 1

   * - Channel, west to east
     - North tier
     - South tier
   * - 1
     - cluster 0, ways 0 and 1
     - cluster 1, ways 0 and 1
   * - 2
     - global ways 0 and 1
     - global ways 4 and 5
   * - 3
     - global ways 2 and 3
     - global ways 6 and 7
   * - 4
     - cluster 2, ways 0 and 1
     - cluster 3, ways 0 and 1

In each pair the lower-numbered way stands west of the channel. The north tier uses MY (west) and R0 (east), and the south tier uses R180 (west) and MX (east). The outer macros touch the west and east edges. Back-to-back macros of pairs 1 and 2, and of pairs 3 and 4, stand at least 0.072 um apart, rounded up to the site grid, because their M4 obstructions are wide metal and need that spacing to any other M4 shape. A gap of 0.028 um, which the site grid alone gave, left four router markers between them. The last pair stands against the east edge, so channel 4 is 8.75 um wide. Pairs 2 and 3 stand on either side of the centre column. The north tier is flush with the north edge at a y that is a multiple of the M4 pitch (0.048 um), and the south tier stands on the south strip at y = 5.408 um (0.032 um above a multiple of the pitch), so that the M4 pins of both orientations land on M4 tracks.

Every macro has a keep-out of 1 um, made by cutting the rows, so 2 um of each channel, of the centre column and of the centre channel, and 1 um of the south strip, take no cells.

Pins
----

Pins are placed by script in port order, because the pin placer finds no free slots along edges that macros touch. The macros block M1 to M4 only, so pins on M5 and above can stand over them. The south pins stand under the south strip, so none of them lies under a macro.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
   * - ``cl0_*``
     - west, north half
     - M6
   * - ``cl1_*``
     - west, south half
     - M6
   * - ``cl2_*``
     - east, north half
     - M6
   * - ``cl3_*``
     - east, south half
     - M6
   * - ``clk``, ``rst_n``
     - west, in the centre channel
     - M6
   * - ``fl_rx_*``
     - south, from pair 2 to the middle of the centre column
     - M5 and M7, alternating
   * - ``fl_tx_*``, ``fl_link_up``
     - south, from the middle of the centre column across pair 3
     - M5 and M7, alternating
   * - ``fclk``, ``frst_n``
     - south, under the middle of the centre column
     - M5
   * - ``scan_in[7:0]``, ``scan_out[7:0]``, ``scan_en``, ``test_mode``
     - south, under pair 1
     - M5 and M7, alternating
   * - ``scan_in[15:8]``, ``scan_out[15:8]``
     - south, under pair 4
     - M5 and M7, alternating

``clk`` enters on the west edge in the centre channel because that is the edge point nearest the read capture, decode and decision logic around the middle of the block. ``fclk`` enters on the south edge under the centre column because the whole ``fclk`` domain is the link logic in the south strip and at the south end of the column. Each reset pin stands next to its clock.

Power grid
----------

Signals route on M2 to M7, M1 holds the cells' pins and rails, and M8 and M9 carry only power.

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes
     - Width, pitch (um)
   * - M1, M2
     - rails along the rows
     - 0.018, one row
   * - M5
     - VDD and VSS straps over the channels and across every macro's M4 supply stripes
     - 0.12, 4.32 per pair
   * - M8
     - horizontal mesh
     - 1.6, 16
   * - M9
     - vertical mesh, block supply pins over the full length
     - 1.6, 16

The M5 straps over a macro belong to a macro grid that joins them to the macro's M4 stripes. The vias from M5 to M8 use a cut pitch of 0.078 um and those from M8 to M9 a cut pitch of 0.114 um, because the default via arrays above M6 break the rule deck's cut spacing. The V7 cuts use the kit's fixed via ``VIA78``, whose M7 extends 11 nm past the cut at both ends, because the generated via leaves V7 without the M7 enclosure that the deck requires on two opposite sides (853 markers of V7.M7.EN.1 on the first routed layout). The grid stage stops if either supply net is not connected or any supply pin has no net.

Every M5 strap meets every M8 strap of its net, so there is a via stack through M6 and M7 every 4.32 um along each M8 strap, over the channels and the macros alike. The pitch was 2.16 um until a repair on the routed layout did not converge and the router named the wires over the macros as the cause. The stacks are kept to two rows of cuts (``supply_stack_rows`` in ``flow/settings.tcl``) and aligned to the M6 and M7 tracks, so that each one takes about 0.11 um of M6 height. A stack as tall as the M8 strap (1.6 um) would cut every M6 track under the strap every 2.16 um, which is 20% of the M6 tracks and the only horizontal layer over the macros. Global routing does not count those tracks as lost, and the detailed route of such a grid does not converge (see the run record *Detailed route convergence*). The rail vias from M2 to M5 have one cut on each layer, so each takes a single M3 track.

.. list-table::
   :header-rows: 1

   * - Via stack
     - Cuts
     - Resistance (ohm)
   * - M2 to M5, at each rail and M5 strap
     - one on each of V2, V3 and V4
     - 46.2
   * - M5 to M8, at each M5 and M8 strap
     - one on V5 and V6, two on V7
     - 24.1

The resistances are those of the kit's via values in ``setRC.tcl``. A macro draws 7.1 mA at 5 mW and 0.7 V through about 48 stacks of each net, which is about 3.6 mV across a stack, well inside the 21 mV that 3% allows.

Taps
----

The tap cell is ``TAPCELL_ASAP7_75t_R``. Stock insertion puts one at each end of every row piece, with a step of 25 um, and drops taps in row pieces under 14 um, which every channel row and every row of the centre column is. The floorplan script then walks every row and adds a tap wherever a site is farther than 25 um from one, which keeps every cell inside the sign-off limit of 30 um.

Scan
----

After the floorplan, every flip-flop is replaced by its scan twin of the same Vt (``DFFHQNx1_ASAP7_75t_L`` by ``SDFHx1_ASAP7_75t_L`` and so on) under the same name. A flop with Q only gets an inverter behind the twin's QN. ``SE`` goes to ``scan_en``, and timing repair gives that net its buffer tree.

After the first global placement the flops are stitched into sixteen chains by location. Every flop is traced back to its clock port through buffers and clock gates, and the chains are shared between the domains by flop count, at least one each. Each domain's flops are ordered in one tour of the block. The tour runs west to east along the south strip, loops up and back down each column of the south tier from east to west, climbs the west column, runs east along the centre channel, and loops up and back each column of the north tier from east to west. A column here is a channel or the centre column, and a loop goes out along the west half of its flops and back along the east half. Hops between columns therefore run along the south strip or the centre channel, and no hop crosses a macro inside a tier, where M6 is the only horizontal layer. The tour is cut into chains whose lengths differ by at most one. A chain never ends on a synchronizer's first stage (a flop whose data comes from the other domain or from a reset pin). Chains run from SI to QN, so every stage inverts the shifted data. The chains are given to ``scan_in`` and ``scan_out`` from west to east, and the tie cells that drove ``scan_out`` are removed. ``reports/scan_chains.txt`` records each chain.

Barred cells
------------

Every stage marks as not to be used the drives below 1x (``*x1p*`` and ``*xp*``), which the stock flow bars, and RVT logic (taps and fill aside), which timing-driven placement otherwise brought in. The floorplan check fails if one is placed. The base layout is built on the installed kit, so SLVT flip-flops, latches and clock gates are allowed there. The kit update bans them, and every ``xp33`` cell, later, and the ECO replaces what the base layout holds.
Spare cells
-----------

The spare-cell variant of the 1.2 GHz grade (``sf_slice_spare``) carries islands of unused cells, so that a late functional fix costs metal masks only. Its sources, constraints, outline, pins, macros and grid are the grade's. ``flow/spare/settings.tcl`` holds the plan and ``flow/spare/islands.tcl`` places it after global placement, before the scan chains are stitched.

Each island serves the unit whose registers it sits beside. The script finds a unit's registers by name (``u_config.*`` for the configuration block, ``u_pipe.g_way[8]`` and ``[9]`` for the cluster-0 way bank, and so on), takes the median of their places as the island's point, and moves the point out of any macro's halo to the nearer side. The cells are set down around the point eight to a row and legalized with the rest. The way-bank islands follow ``channel_ways``, one for each channel and tier.

.. list-table::
   :header-rows: 1

   * - Island
     - Unit
     - Mix
   * - ``cluster_port_0`` to ``cluster_port_3``
     - the four cluster ports (``g_port[N]``)
     - unit
   * - ``way_bank_1_north`` to ``way_bank_4_south``
     - the way banks of each channel and tier, eight islands
     - unit
   * - ``pipeline``
     - the filter pipeline's shared registers (``u_pipe`` outside the way banks)
     - way
   * - ``ingress``, ``tracker``, ``back_invalidation``
     - ingress, the tracker and the back-invalidation unit
     - unit
   * - ``configuration``, ``scrub``
     - the configuration registers and the scrub and flush walker
     - register
   * - ``link``
     - the flit link in the south strip, with two spare flops on ``fclk`` and two on ``clk``
     - unit

The mix follows the late fixes that a unit can need. A register bit with its enable and read-back takes a scan flop, a hold multiplexer and a term in the read multiplexer. A changed decode or compare term takes a NAND2 or NOR2 for each added literal, an XOR2 for each compared bit, or an AO21 or OA21 to OR or AND a term into an existing signal. A polarity takes an inverter. A buffer isolates a tap on a critical net from a long wire to the island. The library has no two-input multiplexer, so AO22 with an inverter on the select stands in for one. The unit mix covers a register of up to four bits, or a changed term of up to four literals, with a polarity and a buffer beside it. The configuration and scrub registers are fields of up to 24 bits, and a changed write rule of a 16-bit field costs a gate a bit, so the register mix has 16 AO21. The pipeline's way vectors from P4 to P6 are 16 bits wide, and a changed term in one of them costs a gate a way in either sense, so the way mix has 16 AO21 and 16 OA21.

.. list-table::
   :header-rows: 1

   * - Cell (all LVT)
     - Unit mix
     - Register mix
     - Way mix
   * - ``SDFHx1`` scan flip-flop
     - 4
     - 8
     - 4
   * - ``INVx1``
     - 4
     - 6
     - 4
   * - ``BUFx2``
     - 2
     - 2
     - 2
   * - ``NAND2x1``, ``NOR2x1``
     - 4 each
     - 6 each
     - 4 each
   * - ``AO21x1``
     - 4
     - 16
     - 16
   * - ``OA21x2``
     - 2
     - 4
     - 16
   * - ``AO22x1``
     - 2
     - 4
     - 2
   * - ``XOR2x1``
     - 2
     - 2
     - 2
   * - ``TIEHIx1``
     - 1
     - 2
     - 1
   * - Cells, ties aside
     - 29
     - 56
     - 55

Every input of a spare is tied low by a ``TIELOx1`` of its island, twelve inputs at most to a tie, and every output is left open. The ties count as the island's spare constants, and a ``TIEHIx1`` gives a constant one. The 16 unit islands, two register islands and one way island hold 631 spares and 112 ties, 743 cells and 84.4 um2 in all, 0.38% of the free core. The starting utilization miss is still the figure of the functional cells (29.7%), and the spares are reported beside it.

Spare flip-flops are ``SDFHx1`` on their domain's clock port, ahead of the tree, with ``SE`` on the ``scan_en`` leaf net of the unit's nearest register. They are stitched into the chains of their domain with the other flops, so the chains stay within one flop of each other, and a flop that a later fix takes stays in full scan. The spare gates and ties, and the tie nets, are kept out of optimization (``setDoNotTouch``). The spare flops stay free, because the tree builder stops on a flop that may not be touched, and the floorplan check shows that repair left every one of them at its master.

The floorplan check holds the islands to the plan when ``CHECK_SPARES`` names it: each island's mix, every cell within 8 um of its island's middle and the middle within 12 um of the median of its unit's registers, every input tied by its island and every gate output open, each spare flop clocked from its domain's port with a scan enable and stitched, and the reach. The reach is measured from every register to the nearest island with a spare flop, and from every cell to the nearest island with each spare gate type, as the distance along x and y. On the layout of the spare-cell variant the furthest register is 119.4 um from a spare flop and the furthest cell, a port buffer at the north-west corner, 130.6 um from each gate type. The check holds both at 135 um, so that a layout that loses or moves an island fails. ``make spare-floorplan-cases`` shows it failing on a plan with one NAND2 more an island than the layout holds, and on a reach of 10 um.

Running the flow
----------------

The flow is a set of make targets. Each stage reads the database of the stage before it and writes its own database and DEF under ``build/flow``, or the folder that you give as ``FLOW_DIR``. Make redoes a stage only when the content of one of its inputs changes. ``tools/`` names the router that runs the scripts.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make floorplan``
     - ``1_floorplan``: outline, macros, taps and pins
   * - ``make ci-place``
     - ``2_scan``, ``3_pdn`` and ``4_gplace`` (global placement, chains, legal placement, netlist), then the floorplan check
   * - ``make place``
     - ``5_place``: design repair, setup repair at the slow corner with ideal clocks, timing and congestion reports, netlist
   * - ``make check-floorplan``
     - holds the placed design and ``flow/settings.tcl`` to the targets of this document
   * - ``make check-floorplan-cases``
     - shows that the check fails on the bad inputs in ``tests/cases``
   * - ``make layout-picture``
     - ``reports/PICTURE_STAGE.png``, the cells of a DEF coloured by unit over the macros
   * - ``make crossings``
     - ``reports/crossings_5_place.txt``, the nets whose pins lie on both sides of a column of macros within a tier, by unit and kind

Global placement stops on an unconstrained endpoint or any other gap that ``check_setup`` finds, and every stage stops on a constraint that names an object the design does not have.

The floorplan check holds the routing layers (signals on M2 to M7, no signal pin or wire above M7, and no signal wire or router patch on M1 once the layout is routed), the aspect, the starting utilization, the macros' count, places and orientations, the keep-outs, barred cells, pin sides and layers, and the scan chains (count, order, domains, balance, the longest hop of 180 um, and no hop that crosses a macro column more than 12 um inside a tier). It reports each item as ``PASS`` or ``FAIL``. A miss that stands in ``signoff/pending`` under the item's name (for example ``floorplan_utilization``) is reported as ``PENDING`` and does not fail the check.
