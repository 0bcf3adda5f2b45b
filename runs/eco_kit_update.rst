Kit update by ECO on the closed layout
======================================

The kit update was applied by ``make kit-update`` to the installed ASAP7 platform, and the ECO ran with ``make eco-db`` on the closed layout of commit a0babaa (16 tracker entries, aspect 1.5), copied from that commit's base build. The ECO ran on four threads. The closed layout was built with the flow's bans, so it holds no banned cell. The swap was exercised on a copy of it into which ``tests/cases/eco_banned_cells.tcl`` put 27 SLVT sequential cells and 4 ``xp33`` cells.

Kit update
----------

The script raised the capacitance of M1 to M4 by 12% and of M5 to M7 by 8%, in the layer values and in the extraction rules (3,050 coupling and fringe values), and marked 126 cells ``dont_use`` in the Liberty files and took them out of the cell LEFs: 17 SLVT flip-flops, 6 SLVT latches, 10 SLVT clock gates and 30 ``xp33`` cells of each flavour. The wire values that the layout sessions use for estimates rose from 0.1733 to 0.1941 fF/um for signal wires and from 0.1472 to 0.1600 fF/um for clock wires. ``make kit-update-case`` shows the script stopping on a platform whose ``setRC.tcl`` lacks M4.

.. code-block:: text

   kit-update: setRC.tcl, capacitance per um, before and after
     M2      1.84542E-01 -> 2.06687E-01
     M5      1.71593E-01 -> 1.85320E-01
   kit-update: rcx_patterns.rules, coupling and fringe capacitance
     M4    514 values raised by 12%
     M5    546 values raised by 8%

Failing paths
-------------

Timed on the updated extraction rules, the closed layout missed setup at SS on five endpoints, and three scan-stitch pins broke the slew limit. The worst path runs from a way's read data through ECC decode and the 8-way compare to the write-back decision, where the specification expects the added capacitance to land.

.. code-block:: text

   Startpoint: u_pipe.g_way[11].u_way.entry_data[26]$_DFF_P_
   Endpoint: u_pipe.way_write6[3]$_DFF_P_
                               -14.85   slack (VIOLATED)
   load_slew26317/A                      320.00  391.04  -71.04 (VIOLATED)
   g_port[0].u_port.request_second[12]$_DFF_P_/SI  320.00  366.04  -46.04 (VIOLATED)
   u_pipe.g_way[11].u_way.raw_word[26]$_DFF_P_/SI  320.00  357.47  -37.47 (VIOLATED)

The sign-off command read the closed layout on the updated kit with +8.9 ps of setup slack at SS and failed ``electrical`` on the same three pins (0.3763 ns at most, against 0.32).

Fix
---

The repair stage runs the rounds of the base flow's repair stage on the updated kit, with three changes that keep the closed layout's cells in place. Repair moves no cell and rebuilds no logic. A resized cell is put back at its old origin and orientation, because repair shifts it to keep it centred, and a new size that overlaps a neighbour is taken back and the cell is left alone after that. The first trial without these let four resized buffers move, and the sign-off command's frozen check failed on them.

The slew misses lie on two-pin nets whose router detours cross the inner macros. Repair's own buffer lands beside one end of the net, so the detour stays on one net. Each round now splits such a net with a buffer at the midpoint of its ends, which the legalizer moves into the nearest row. That took the slew misses from three to one after three rounds.

On the copy with banned cells, the first swap ran inside an incremental global route, and the router took the wires off the 146 nets of all 31 swapped cells (GRT-1278). It routed them again only because four of the cells had a new footprint, so a layout whose banned cells all swap in place would have been left with open nets. Swaps in place now run outside that session, the stage routes every net that has lost its wires, and it fails on any that are still open. The same copy then gave 12 nets to route, those of the four cells with a new footprint.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Closed layout, installed kit
     - Closed layout, updated kit
     - ECO layout, updated kit
   * - Setup slack at SS, flow's extraction
     - +10.9 ps
     - -14.9 ps (TNS -38.0 ps)
     - +1.5 ps
   * - Hold slack at FF, flow's extraction
     - +10.7 ps
     - +11.3 ps
     - +7.8 ps
   * - Setup and hold slack, sign-off (func, SS and FF)
     - (not run here)
     - +8.9 ps, +10.6 ps
     - +26.9 ps, +7.6 ps
   * - Pins over the slew limit at SS, flow's extraction and sign-off
     - 
     - 3 and 3
     - 1 and 0
   * - Standard cells, SLVT share
     - 55,397, 6.57%
     - 55,397, 6.57%
     - 55,514, 6.64%
   * - Banned instances
     - 0
     - 0
     - 0

The repair added 117 cells (13 of them midpoint buffers) and resized 49, and the router took 6,313 nets again by the sign-off command's count. The ECO's own timing run (``make eco-timing``) gave +1.5 ps of setup and +22.3 ps of hold at SS, +145.2 and +16.3 ps at TT and +200.4 and +7.8 ps at FF in the functional mode, and +537.5 ps of setup at SS in the shift mode, with the one slew pin (``eco_split_1326434/A``, 325 ps against 320) in both modes.

On the copy with banned cells, the swap took 24 ``SDFHx1`` and 2 ``SDFHx2`` flops and one ``ICGx3`` clock gate to their LVT twins in place, and two ``NAND2xp33`` and two ``NOR2xp33`` cells to the ``x1`` drive of their flavour. The four cells with a new footprint were legalized and their nets routed again with no router violation.

Sign-off and own checks
-----------------------

The sign-off command ran on the ECO layout in parts, each with ``--only`` on three or four cores and with ``-D base=`` naming the copy of the closed layout: ``timing,frozen``, ``lock,layout,frozen,goals``, ``drc,lvs``, ``equiv,structure,crossings,size`` (``crossings`` again on its own, after the first try read a Liberty file that make was writing at the time), all against ``signoff/sf_slice_eco.toml``. The synthesized netlist that ``equiv`` and ``size`` read was made again from commit a0babaa, and its sum equals the one that the base build recorded.

.. list-table::
   :header-rows: 1

   * - Checks
     - Result
   * - slack, electrical, clocks, sdc, constrained, exceptions, corners, parasitics
     - pass: setup +26.9 ps at SS and hold +7.6 ps at FF in the functional mode, setup +567.7 ps at SS in the shift mode, clock skew at the port registers 24.4 ps, clock slew 38.3 ps at TT
   * - frozen and its goals
     - pass: 117 cells added, 49 resized, 0 moved, 0 removed, 6,313 nets routed again
   * - placement, macros, grid, routing, power, ir
     - pass: 55,514 cells, 8,241 um2, 1,119,530 um of wire, no router marker, 123.6 mW at TT with 5 mW in each macro, IR drop 1.60%
   * - equiv, structure, crossings, size
     - pass
   * - rtl, gatesim
     - pass (24 of 24 gate-level runs), run from a copy of commit a0babaa's sources with this configuration, because this branch's RTL differs from the closed layout's
   * - lvs
     - pass
   * - drc
     - fails on the two V0.M1.AUX.3 markers of the closed layout, at (114.60, 138.92) and (108.08, 228.56), where the router's M1 patch meets a cell's V0 in the centre column; the ECO did not touch those nets (168 of 840 windows)
   * - lock
     - fails, because this branch's limits file predates the locked one, which adds the outline goal
   * - goals of the bench
     - not measured, because the bench was not run in these parts

``make eco-checks`` passed: floorplan (banned cells 0, 16 chains), scan flush of ``final.v``, the four-state run, cells (6.64% SLVT, 0 banned) and the power ratio. The cell check failed on the copy with banned cells (31 banned cells, at most 0), and the kit update on the platform without M4. ``make eco-db`` from that copy swapped all 31 instances and ended with +2.4 ps of setup at SS and no banned cell.

Power
-----

Both layouts were measured by the power check on one basis: standard cells alone at TT, with the RTL activity of the testbench's workload and idle runs on each layout's flops and inputs, and parasitics extracted from the layout, each on its own kit.

.. list-table::
   :header-rows: 1

   * - Layout
     - Full load
     - Idle
     - Idle share
   * - Closed layout, installed kit
     - 16.840 mW
     - 1.490 mW
     - 8.8%
   * - ECO layout, updated kit
     - 17.283 mW
     - 1.508 mW
     - 8.7%

Not done
--------

The flow's own extraction still shows one scan-stitch pin 1.7% over the slew limit, on a net that the router detours round the centre column however often it is split. The sign-off command does not see it. The bench, coverage and mutants were not run, since they read the RTL alone, which the ECO leaves as it is. The ECO stages also ran with the flow scripts of the later commit b4f8967 (signals from M2, no bans in the flow) on the same closed layout, and ended with +2.1 ps of setup at SS, +7.4 ps of hold at FF and no banned cell. A closed layout from that flow, which keeps SLVT flip-flops, has not been through the ECO.
