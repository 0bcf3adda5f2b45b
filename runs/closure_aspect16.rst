Aspect 1.6 with column-ordered scan chains
==========================================

The last sign-off run (runs/signoff_final.rst) left the outline at aspect 1.5, two slew pins on scan-stitch hops over the inner macros, and two V0.M1.AUX.3 markers. The locked limits now hold the die to 76,500 um2, the outline at aspect 1.6. This record covers the three changes that brought the layout there, on the netlist of 24 tracker entries with SLVT registers allowed (commit c568b94, 36,060 cells and 16 macros).

What crossed the inner macros
-----------------------------

``make crossings`` counts, on a placed database, the nets whose pins lie on both sides of a column of macros within one tier. Such a net crosses the macros on M6, the only horizontal signal layer above them, or detours through the centre channel. Logic that synthesis leaves unnamed is given the unit of the nearest named register that drives it. On the placement of a0babaa (aspect 1.5, the last routed layout):

.. list-table::
   :header-rows: 1

   * - Column of macros (x, um)
     - North tier, logic
     - North tier, scan
     - South tier, logic
     - South tier, scan
   * - cluster way 1 and global way 0 (29.3 to 70.1)
     - 144
     - 233
     - 55
     - 263
   * - global way 1 (81.5 to 101.9)
     - 242
     - 654
     - 151
     - 988
   * - global way 2 (131.5 to 151.8)
     - 262
     - 692
     - 209
     - 918
   * - global way 3 and cluster way 0 (163.3 to 204.0)
     - 115
     - 240
     - 81
     - 212

Scan-stitch nets were three quarters of what crossed. The stitching sorted each domain's flops by a key whose first field was the height, and the column only broke ties, so neighbours in a chain alternated between columns at the same height and hopped across the macros. The two slew pins of the last sign-off run sat on two such hops, and the M6 violations of the runs that did not converge at aspect 1.6 lay over the same inner columns (runs/route_widened.rst).

Fixes
-----

Each scan domain is now ordered in one tour: along the south strip, in a loop through each column of the south tier from the strip, up the west column, along the centre channel, and in a loop through each column of the north tier from there. Hops between columns run along the strip or the channel. The floorplan check counts hops that cross a macro column more than 12 um inside a tier (2,199 on the placement of a0babaa, none now) and holds the longest hop to 180 um. The longest, 169.8 um, is an ``fclk`` hop from channel 2 through the centre channel into the centre column, since that domain has few flops outside the south strip and the centre column.

Signals now start on M2 (``signal_layers`` in flow/settings.tcl), so that M1 is left to the cells' pins. V0.M1.AUX.3 asks that M1 over a V0 cut be exactly as wide as the cut across the wire, and the router's M1 patches on cell pins widened the M1 over the cells' own V0 cuts. The route of a0babaa held 402 M1 patches and 29,868 M1 wires and patches in all, by the floorplan check's new count; the routes below hold none. Global routing shows the vertical capacity that M1 gave up is not needed: M3 is the busiest layer at 29.6% of its tracks on t4, with no overflow anywhere.

The outline goes back to aspect 1.6 (218.538 x 349.650 um, 76,411.8 um2), with the centre column at 14.948 um.

Runs
----

Every run started from the floorplan, t1 to t4 on the netlist of c568b94 and t5 on that of a3e9d17. Figures are from the flow's own extraction, which named the rules' first corner and came within 2 ps of the sign-off command before.

.. list-table::
   :header-rows: 1

   * - Run
     - Router violations per iteration
     - Setup SS (ps)
     - Hold FF (ps)
     - Repair stage
   * - t1, first column loop (commit f1d1f45), 8 threads
     - 3,754, 872, 369, 121, 63, 5, 4, 0
     - +64.4
     - +11.5
     - no miss to repair
   * - t2, as t1, 6 threads
     - 3,754, 872, 369, 121, 63, 5, 4, 0
     - +64.4
     - +11.5
     - no miss to repair
   * - t4, tour (commit 9b9e542), 8 threads
     - 3,430, 705, 297, 102, 61, 4, 4, 0
     - +65.3
     - +12.1
     - no miss to repair
   * - t5, as t4 on the netlist of a3e9d17 (damaged-way record, 36,516 instances), 8 threads
     - 3,717, 819, 316, 124, 72, 5, 4, 0
     - +63.4
     - +10.9
     - no miss to repair

The first pass left 3,430 to 3,754 violations against 8,894 to 9,468 at aspect 1.5 before, and 135,143 in the trial at aspect 1.6 that did not converge. Detailed routing took under a minute and a half on eight threads. t2 repeated t1 exactly, so the thread count does not change the placement. t1, t4 and t5 are three different placements on two netlists, and all three converged with the same margin. Global routing had no overflow in either, and its usage per layer for t4 was:

.. code-block:: none

   M2    10.04%   M3    29.64%   M4    16.35%   M5     8.90%
   M6    12.42%   M7    10.53%

Not changed
-----------

The macro placement, pin sides and the M5 strap pitch of 4.32 um were left as they were. The crossings of logic nets over the inner columns (300 to 450 per column and tier on t4) were not reduced, since routing converged with them. The sign-off run of t4 is in runs/signoff_t4.rst.
