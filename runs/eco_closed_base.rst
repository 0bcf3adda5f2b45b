Kit-update ECO on the closed base layout
========================================

``make eco-db eco-gds eco-banned`` ran the ECO on the closed base layout of commit a250430, the layout that the closing sign-off run read (run record *Closing sign-off of the base layout*), on the updated kit that ``make kit-update`` wrote. The ECO ran on four threads and took two minutes. ``signoff run signoff/sf_slice_eco.toml -j 8 --record`` then read the ECO layout, and ``make eco-checks`` ran the own checks on it. The run record *Kit update by ECO on the closed layout*, on an older base without banned cells, gives the development of the stages.

Swap and repair
---------------

The base layout was built on the installed kit, and synthesis and repair had used SLVT flip-flops and clock gates there. The swap stage replaced every one with its LVT twin of the same drive. No twin has a new footprint, so no cell moved and no net was routed again.

.. code-block:: none

   eco: swapped   110 SLVT clock gates -> ICGx1 to ICGx8DC_ASAP7_75t_L
   eco: swapped    62 SLVT flip-flops  -> SDFHx1 to SDFHx4_ASAP7_75t_L
   eco: 172 banned instances swapped, 0 of them with a new footprint
   eco: 0 nets to route after the swap
   eco: 0 misses before the repair

.. list-table::
   :header-rows: 1

   * - Group
     - Closed base layout
     - ECO layout
   * - SLVT flip-flops
     - 62
     - 0
   * - SLVT latches
     - 0
     - 0
   * - SLVT clock gates
     - 110
     - 0
   * - ``xp33``, RVT, LVT and SLVT
     - 0, 0, 0
     - 0, 0, 0

The timing on the updated extraction rules had no miss after the swap (setup +84.4 ps at SS and hold +9.2 ps at FF by the flow's extraction), so the repair rounds changed nothing.

Sign-off
--------

``SIGNOFF PASS sf_slice_eco: 29 passed``, with antenna, rebuilt, levels, faults and record not applicable. The frozen check compared the ECO layout with the closed base layout's DEF: pins, pin order, outline, logic and placement are unchanged, with 172 cells resized, none added, moved or removed, and no net routed again.

.. code-block:: none

   slack setup/func/SS      0.076853 ns, u_pipe.operation2[27] to u_ingress.tracker_need[2]
   slack hold/func/FF       0.009783 ns, u_pipe.operation3[2] to u_pipe.operation4[19]/SI
   slack setup/shift/SS     0.6747 ns
   electrical slew/func/SS  0 pins over; worst rebuffer131/A 0.2261 ns (at most 0.32)
   drc deck                 ran 258 rules; 0 judged markers
   ir drop/VSS              1.5441 % (at most 3)
   frozen placement         0 changes
   goals cells_moved        0 (at most 0)

.. list-table::
   :header-rows: 1

   * - Figure
     - Closed base layout, installed kit
     - ECO layout, updated kit
   * - Setup slack at SS (ps)
     - +102.9
     - +76.9
   * - Hold slack at FF (ps)
     - +10.4
     - +9.8
   * - Shift setup slack at SS (ps)
     - +679.9
     - +674.7
   * - Worst slew at SS (ns)
     - 0.210
     - 0.226
   * - Static IR drop, VDD and VSS
     - 1.17%, 1.66%
     - 1.09%, 1.54%
   * - SLVT share (check-cells)
     - 2.89%
     - 2.62%
   * - Banned instances
     - 172
     - 0

Power
-----

Both layouts were measured on one basis, the sign-off command's power check at TT with the testbench's activity on the final netlist, over the ``workload`` run's load window for full load and the ``idle`` run's idle window for idle (``-D power_run=test=idle -D power_from=idle_from_ns -D power_to=idle_to_ns``). Standard-cell power is the total less the macros. The macros count their Liberty power and the specification's 5 mW each, so the totals are estimates.

.. list-table::
   :header-rows: 1

   * - Layout
     - Standard cells, full load
     - Standard cells, idle
     - Idle share
     - Total with macros, full load and idle
   * - Closed base layout
     - 13.962 mW
     - 1.665 mW
     - 11.9%
     - 120.26 mW, 83.77 mW
   * - ECO layout
     - 14.165 mW
     - 1.670 mW
     - 11.8%
     - 120.47 mW, 83.77 mW

The own check (``make eco-power-table``) gives 15.735 and 1.726 mW (11.0%) for the base and 16.005 and 1.733 mW (10.8%) for the ECO layout. The added wire capacitance raises full-load power by 1.5%.

Own checks
----------

``make eco-checks`` passed: the floorplan check (starting utilization pending at 29.5%), the scan shift of every chain of the ECO netlist, the four-state run, check-cells with no banned cell allowed (0 banned, SLVT 2.62%), the power ratio, and the bad cases (a copy of the base with 31 instances swapped to banned cells fails check-cells with 203 banned cells, and a kit without the M4 capacitance stops the kit update).

Not covered
-----------

The IR drop of the ECO layout was judged at the power of the whole workload run (123.7 mW), because the ECO configuration took the load window only after this run, and the base's at the load window (120.3 mW). At the load window the release run gave 1.18% on VDD and 1.69% on VSS for the ECO layout (run record *Release 1.0*). The swap needed no new footprint on this base, so the legalization and rerouting path of the swap ran only on the test copy of the older record. The DRC deck ran on a sample of the die's windows, as the command draws them.
