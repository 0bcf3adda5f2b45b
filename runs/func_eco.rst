Functional ECO on the kit-update layout
======================================

``make func-eco-db func-eco-gds`` took the release 1.1 patch into the kit-update layout of release 1.0 (``build/eco/final.def``, checksum 8e62db93). The stages ran on four threads and took under four minutes, the proof in the patch script one minute of it. The sign-off run of the final layout is in the run record *Release 1.1*. The run record *Release 1.1 patch shaped for the functional ECO* gives how the RTL patch was shaped for it.

Final run
---------

The patch of commit 7eb380c (the same RTL patch as a331416 and bbd0bd9) changed 38 sinks of the release netlist and added 29 flip-flops. The script copied 124 logic cells, reused 101 nets of the layout that it proved equal to nets of the copied cones, and swept 40 cells that then drove nothing. Each new flop joined a chain of its clock at the place of least added wire, and took its clock from a nearby leaf net of the same clock gate (see below). The repair stage added three hold buffers at 7eb380c and ten at bbd0bd9.

.. code-block:: none

   patch: 12148 sinks compared, 38 differ in simulation, 29 added, 0 removed
   patch: 38 sinks changed, 0 of them unproven though alike in simulation
   patch: 1249 nets of the layout proved equal to nets of the patch's cones, 56 candidates unproven
   eco: 153 cells added (153 of the patch, 0 of its repair), 40 removed, 377 nets to route again
   router violations: 0
   eco: 2 misses before the repair
   eco: 0 misses after round 1, 2.62% SLVT
   WNS slow setup 6.9 ps, hold 24.7 ps
   WNS fast setup 263.7 ps, hold 4.8 ps

The final layout of 7eb380c has 156 cells that the kit-update layout lacks, the 153 of the patch and the three hold buffers, and 40 fewer; the frozen check found no start cell moved or resized. ``make func-eco-checks`` passed on the final layout of 7eb380c (run record *Release 1.1*).

At bbd0bd9 the sign-off command failed the clock slew limit at TT on four pins: seven of the new flops had joined one leaf net (``clknet_leaf_5__11159_``), whose tree was sized for its own sinks, and its slew rose to 64.4 ps against 60 ps. A trial that clocked each new flop from a leaf net that no new flop loaded yet, nearest first, took some far leaves instead and gave 165.8 ps on three pins, with a hold miss of 1.5 ps at FF, so it was not kept. At 7eb380c each leaf net that already took a new flop counts as 10 um farther. The flops then spread over nearby leaves, at most three to one, the repair added three hold buffers, and the clock checks passed, with setup +20.7 ps at SS and hold +2.6 ps at FF by the sign-off command (run record *Release 1.1*).

Development
-----------

Four earlier patches ran through the same stages, each from the same start.

.. list-table::
   :header-rows: 1
   :widths: 26 12 10 10 14 28

   * - Patch
     - Changed sinks
     - Cells added
     - Cells swept
     - Setup at SS after the patch stage (flow)
     - Outcome
   * - First patch (71fb153, with the two fixes of 2067ba0)
     - 7
     - 96
     - 15
     - +56.5 ps
     - signed-off checks failed on equivalence: 56 registers differed
   * - Fixes of R40 to R42 in P5 (91de731)
     - 86
     - 398
     - 235
     - -558.6 ps
     - repair reached -179 ps, then stopped on a placement check
   * - R42 as a retry (a7aff56)
     - 26
     - 639
     - 76
     - -309.8 ps
     - repair reached -272 ps, then stopped on the same check
   * - Waiting flags through a kept net (e0501f8)
     - 38
     - 135
     - 41
     - +2.5 ps
     - closed after one repair round
   * - Final (90d0acb, in a331416)
     - 38
     - 153
     - 40
     - +9.3 ps
     - closed after one repair round

The first layout failed the sign-off equivalence check on 56 registers. The script had then judged sinks and reused nets by random evaluation alone, which passed differences that only rare input values show and took rarely-set nets as equal. It now proves every sink that evaluation finds alike, unless its cone is built alike, by one SAT sweep of a miter of all pairs. The sinks that evaluation found different go into the same miter and must stay unproven, so each run shows that the proof can fail. A proof of each pair by its own SAT call had taken over 22 minutes and was stopped. The next layout failed the same check on 13 registers, because nets of the synthesis netlist had been renamed, split and inverted by repair in the layout. The script now simulates and proves reused nets on the layout's own netlist.

The first stitching joined each new flop to the nearest flop of a shortest chain, and the floorplan check failed four hops that crossed a macro column. The patch stage now inserts a flop between the two neighbours where it adds the least wire, skipping any hop that the floorplan check forbids, and keeps the chains of each clock within one flop.

The repair stage of the kit-update ECO holds every cell of its start in place. On the functional ECO it held the copied cells too, so they could not be sized. ``eco/func/repair.tcl`` now frees the cells that the patch added. Repair of the two middle patches still stopped on an overlap after a resized cell of the start was taken back to its size; this placement check was not met on the final patch, whose repair resized no cell of the start, and its cause was not pursued.

Not checked
-----------

The patch script matches nets in the same polarity only. The scan chains were traced and shifted by the own scan check, not by the sign-off command, which does not trace them.
