Detailed route convergence
==========================

The detailed route of the placement of commit 11bfc8b stopped itself after one round. It left 243,703 violations after its first pass and 191,297 after the first optimization iteration, although global routing had reported an overflow of only 388 tracks after its first route and 590 after repair. The router named more nets than tracks as the cause, and its largest groups were 34,380 shorts on M6, 13,696 end-of-line keep-out violations on M6, 11,621 shorts on M5 and 10,656 shorts on M7.

Of the violations, 55,876 were on M6, 29,028 on M5 and 14,121 on M7, with 20,146 more on V5 and V6. They covered x = 70 to 150 um (channels 2 and 3, the centre column and the four macros between them) at every height. A gap of two to three orders of magnitude between the global overflow and the detailed count means that global routing counted tracks that the detailed router could not use.

Cause
-----

The supply grid joins every M5 strap to every M8 strap of its net with a via stack through M6 and M7. The M8 straps are 1.6 um wide, and the stacks filled that width with up to 21 cuts at 0.078 um on each of V5, V6 and V7 and 1.536 um of M6 and M7 metal. Along each M8 strap there is such a stack every 2.16 um, over the channels and over the macros. An M6 track under an M8 strap is therefore cut every 2.16 um, and can carry no wire across a macro. The two M8 straps of each 16 um take 3.2 um, so 20% of the M6 tracks were lost over the whole block, and M6 is the only horizontal layer over the macros. Each stack also took one to two M7 tracks over the whole height.

Global routing charges an obstruction only to the gcells that it covers. A stack 0.046 um wide takes the tracks of the one gcell that it stands in and leaves the neighbouring gcells' tracks free, so the resource table showed the loss as a few percent (M6 at 1,951,349 against 2,060,371 with short stacks), while for a route it was one fifth of the tracks. In the same way, the rail vias from M2 to M5 had three cuts on V2 and two on V3 and V4 at every row and every strap, which took two to three M3 tracks at each strap over the height of each channel.

A picture of the window (96, 170) to (108, 180) um of the baseline's routed layout, drawn with M3 to M7, shows every track in use there. The violation markers could not be drawn, because the marker display works only with a window.

Tests
-----

Each test started from the database of the stage that it changed, with four threads unless stated, and was judged by the detailed router's count after its first pass.

.. list-table::
   :header-rows: 1
   :widths: 26 34 20 20

   * - Hypothesis
     - Test
     - Global route overflow (first, after repair)
     - Detailed route (first pass, after one iteration)
   * - Baseline, commit 11bfc8b
     - as built
     - 388, 590
     - 243,703, 191,297
   * - A. Global routing overstates every layer, and an honest capacity spreads the routes
     - layer adjustments of 0.3 on M2, M4 and M6, 0.25 on M7 and 0.2 on M3 and M5, from the clock tree database
     - 71,212 (57,405 of it on M6), stopped
     - not run
   * - B. The supply stacks take the M6 and M7 tracks, and the rail vias M3 tracks
     - the grid of the clock tree database replaced, with stacks of at most two rows of cuts on the M6 and M7 tracks and one cut on each rail via, no adjustment
     - 0, 0
     - 28,683, 5,407
   * - C. With short stacks, a moderate adjustment helps further
     - test B's database, adjustments of 0.15 on M2 to M7, one thread
     - 13,884, 15,079
     - 25,386, 4,788

Test A showed that with a capacity near the truth the design does not fit on M6 under the old grid. The adjustments only moved the overflow into the global route, so they cannot be the fix. Test B took the first-pass count down by a factor of 8.5 on the same placement and clock tree, with the same router settings, and the global route no longer overflowed. The M6 shorts of the first pass fell from 34,380 to 7,741. Test C gave 11% fewer violations after the first pass than test B, and its setup after repair on the global routes read -76.4 ps against -123.3 ps, but global routing then reported 15,079 tracks of overflow, which the stage fails on, and hold at FF read -2.1 ps. The adjustments stay at zero.

Fix
---

``flow/pdn.tcl`` now gives the connections from M5 to M8, in the core grid and in the macro grid, at most two rows of cuts (``supply_stack_rows`` in ``flow/settings.tcl``) and aligns them to the M6 and M7 tracks. The stacks now have one cut on V5 and two on V6 and V7, with 0.054 um of M6 on V5 and 0.11 um on V6. The rail vias from M2 to M5 have one cut on each layer. The straps, their pitch and the M8 and M9 mesh are unchanged. ``doc/floorplan.rst`` gives the resistance of the stacks and the drop that they add.

``flow/global_route.tcl`` also takes per-layer adjustments from ``route_layer_adjustments`` in ``flow/settings.tcl``, which is empty. You can set them for a test with ``FLOW_ROUTE_ADJUSTMENTS`` (for example ``"M6 0.15 M7 0.15"``).

Run of the fix
--------------

The whole flow was run again from the netlist of commit 11bfc8b in ``build/droute/main``. Global placement gave the same netlist as before. From the placement stage on, the figures differ from the earlier run: setup at SS read +67.8 ps after placement (+80.9 ps before) and +33.6 ps after the clock tree (+20.0 ps), and hold at FF +15.0 ps after the clock tree, as before.

The detailed route converged. Its count fell in every round of the router's first start (27,260, 5,690, 3,205, 1,847, 1,103, 562, 473, 386, 342 and 333), and its later passes took the wiring to zero violations. The check after the route, ``reports/route_check.rpt``, lists four::

   violation type: Metal Spacing
   	srcs: inst:u_pipe.g_way\[11\].u_way.u_sram.u_macro inst:u_pipe.g_way\[4\].u_way.u_sram.u_macro
   	bbox = (49.6520, 5.4080) - (49.6800, 172.0080) on Layer M4

The route took 43.6 minutes of wall time on four threads and 5.4 GB. The four violations that are left lie between the M4 obstructions of two macros, where pairs 1 and 2, and pairs 3 and 4, stand back to back (x = 49.652 and 168.938 um, in both tiers). The floorplan put the second macro of each such join on the site grid, which left a gap of 0.028 um. The router's check finds the same four violations on the floorplan alone, so every earlier layout had them. ``flow/floorplan.tcl`` now abuts such a pair on the one before it and puts only the pair after the centre column on the site grid. Channel 2 becomes 11.450 um wide and channel 4 8.994 um, and the router's check of the new floorplan finds no violation.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - Commit 11bfc8b
     - Short stacks
   * - Global route overflow, first route and after repair
     - 388, 590
     - 0, 0
   * - Setup WNS at SS on the global routes, before and after repair (ps)
     - -604.3, -181.5
     - -374.4, -122.1
   * - Setup TNS at SS on the global routes after repair (ps)
     - -9,994
     - -2,185
   * - Detailed route, first pass
     - 243,703
     - 27,260
   * - Detailed route, at the end
     - 191,281 (the router stopped)
     - 4 (between macros)
   * - Antenna violations after the route
     - not reached
     - 0
   * - Standard cells after repair on the global routes, SLVT share
     - 59,546, 7.2%
     - 56,665, 7.0%

The final stage times a layout with router violations on its global routes, so it gave the same figures as the global route stage. The routed layout was therefore also extracted by a separate script that reads ``final.odb`` and runs the same extraction and report as the final stage. Its figures (ps) are these:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Hold TNS
   * - SS
     - -33.2
     - -335.8
     - +24.7
     - 0
   * - FF
     - +188.1
     - 0
     - +12.9
     - 0

The worst setup path runs from ``u_pipe.g_way[8].u_way.entry_uncorrectable`` to ``macro_data[36]`` of the same way bank, through the write word's check bits (two ``FAx1`` cells). Its clock arrives at 360.1 ps at the launching register and at 294.1 ps at the capturing one, so 66 ps of the miss is skew inside one way bank.

What failed and what was not checked
------------------------------------

- The layout of the fix has four router violations between macros, so its final stage failed after writing ``final.odb``, ``final.def`` and ``final.v`` and timed the layout on its global routes. The GDS merge was run on that ``final.odb`` and wrote ``final.gds`` with all 970,547 signal vias found.
- The routed timing above comes from the separate extraction script, not from the final stage. Setup at SS misses by 33.2 ps (TNS -335.8 ps) on the routed layout.
- The floorplan change that abuts the macros was checked on the floorplan alone, where the router's check found four violations before it and none after it. The whole flow was then started again with it in ``build/droute/main2``. The macros moved by 0.028 to 0.054 um, and the placement and repair that followed differed: setup at SS read +47.1 ps after the clock tree and -190.5 ps (TNS -6,689 ps) after repair on the global routes, with 58,032 cells. The global route had no overflow. The detailed route gave 29,911, 12,997, 4,765, 4,620 and 4,628 violations in its first five rounds, against 27,260 to 1,103 in the run above, and was stopped there. Its violations lay at x = 80 to 130 um and y = 150 to 200 um, where the centre column crosses the centre channel, which is also where the last few hundred of the run above were. So the supply grid no longer limits the route, but the crossing is close to full, and whether the route closes there depends on the placement. No layout with the floorplan change has been routed to the end.
- Static drop was not analysed and no sign-off run was made. The stacks now have one or two cuts on each via layer where they had up to 21, which adds about 1.5 mV at a macro by the estimate in ``doc/floorplan.rst``.
- Test A was stopped after the first global route, so it has no detailed count.
- Tests B and C replaced the grid of an existing database by a script outside the flow, which left 84 markers on M9 supply pins that had lost the metal under them. The run of the fix builds the grid in its own stage and has none.
- Tests B and C changed the stacks and the rail vias together, so their shares of the gain were not measured apart.
- A picture of the routed window was drawn without its violation markers, since the marker display works only with a window.

How to repeat
-------------

The run of the fix is the whole flow from the synthesized netlist, in a folder of your own::

   make final gds FLOW_DIR=build/droute/main FLOW_THREADS=4

The scripts now hold the floorplan change, so this command gives the run of ``build/droute/main2`` rather than the one above. The route stage stops on any router violation after saving ``8_route.odb``. To repeat test C on a routed database of your own, copy its ``5_place.odb`` and ``6_cts.odb`` into a new folder and run::

   FLOW_ROUTE_ADJUSTMENTS="M2 0.15 M3 0.15 M4 0.15 M5 0.15 M6 0.15 M7 0.15" \
     make -o DIR/5_place.odb -o DIR/6_cts.odb global-route route FLOW_DIR=DIR \
     ROUTE_OVERFLOW_LIMIT=1000000 ROUTE_ITERATIONS=1

Crossing of the centre column and the centre channel
----------------------------------------------------

A second full run with the exact abutment (``build/droute/main2``) read -190.5 ps of setup at SS after repair on the global routes and no overflow, but its detailed route levelled off at 29,911, 12,997, 4,765, 4,620 and 4,628 violations, at x = 80 to 130 and y = 150 to 200 um, where the centre column crosses the centre channel. That is also where the last few hundred violations of the converged run lay. The grid no longer limits routing there, but the crossing is close to full, and a change of a few hundredths of a micrometre in the macro places decided whether it closed. The floorplan now puts a partial placement blockage over the crossing, 20 um beyond the column and the channel on each side, which caps the cells there at 35% against the 50% target of the rest. The run of the flow with it is recorded in runs/runs.rst.

The run with the soft crossing blockage (``build/flow``, 1,339 cells in the crossing window against 3,551) was worse: setup at SS on the global routes read -166.4 ps after repair, and detailed routing ended at 17,811 violations (115,532 after its first pass). Pushing the crossing's cells outwards lengthened the wires that meet there. The blockage and the exact abutment were both taken out again, so the flow now builds the layout that converged. Its four markers between macros were not counted by the sign-off command's routing check, which passed on that layout (runs/signoff_first.rst).

A rerun of the whole flow at commit fec9f90 in ``build/flow``, on four threads, repeated the converged run round by round (27,260, 5,690, 3,205 and on to 4) and wrote a final DEF identical to the one that the first whole sign-off run read. The flow therefore rebuilds that layout from the netlist.
