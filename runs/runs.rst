Runs
====

Each row is one run that decided something. Slack is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and 28 ps of setup uncertainty on ``clk``. Placement slack is with ideal clocks and parasitics estimated from placement. Hold is at the fast corner. Overflow is in tracks of global routing. Cell area is the standard cells' area.

.. list-table::
   :header-rows: 1

   * - Run
     - Record
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - Router violations
     - Cell area (um2)
   * - Trial synthesis, commit 16cac61
     - synth_trial.rst
     - synthesis
     - -264 (ideal wires, before buffering)
     - -221,175
     - 
     - 
     - 
     - 5,295
   * - First placement, flow of 3d62c36
     - place_round2.rst
     - placement
     - -109.7
     - -3,638.7
     - 
     - 28,171
     - 
     - 5,969
   * - Round 2, run 1 (centre channel, south strip)
     - place_round2.rst
     - placement
     - -31.4
     - -84.9
     - 
     - 16,501
     - 
     - 5,976
   * - Round 2, run 2 (centre column 10 um)
     - place_round2.rst
     - placement
     - +15.9
     - 0
     - 
     - 7,481
     - 
     - 5,976
   * - Round 2, run 3 (column 14.9 um), commit 6a7f011
     - place_round2.rst
     - placement
     - +28.4
     - 0
     - 
     - 32
     - 
     - 5,976
   * - Retimed netlist at density 0.65
     - place_density.rst
     - placement
     - +42.0
     - 0
     - 
     - 2,900
     - 
     - 5,907
   * - Density 0.50, commit 08dc203
     - place_density.rst
     - placement
     - +52.1
     - 0
     - 
     - 12
     - 
     - 5,907
   * - Density 0.50 after the mismatch fix
     - place_density.rst
     - placement
     - +72.1
     - 0
     - 
     - 2,663
     - 
     - 5,910
   * - First clock tree and route, first placement
     - route_first.rst
     - detailed route, stopped
     - -429.7 (global routes)
     - -50,743
     - -38.5
     - 27,455
     - 261,466
     - 
   * - Clock tree and route, round-2 placement
     - route_first.rst
     - detailed route, stopped
     - -291.9 (global routes)
     - 
     - -13.6
     - 4,020
     - 238,462
     - 
   * - Way banks form their own words, commit 11bfc8b
     - place_density.rst, design_review.rst (R10)
     - placement
     - +80.9
     - 0
     - 
     - 498
     - 
     - 6,027
   * - Clock tree, global and detailed route of 11bfc8b
     - this table; reports in build/flow
     - detailed route, stopped
     - +20.0 after the tree; -181.5 on global routes
     - -9,994 on global routes
     - +15.0 after the tree; +4.1 on global routes
     - 590
     - 191,281
     - 
   * - Shortened supply stacks, converged route, first whole sign-off
     - route_converge.rst, signoff_first.rst
     - sign-off (FAIL, 22 of 29 checks pass)
     - -31.4 (extracted, sign-off)
     - -77.6 (sign-off)
     - +13.5 (sign-off)
     - 0
     - 0 by sign-off (4 by the router, between macros)
     - 8,326
   * - Trial A: sign-off fixes at aspect 1.6, netlist of d46c3e9
     - route_widened.rst
     - detailed route, stopped
     - -133.8 (global routes)
     - 
     - +10.3 (global routes)
     - 0
     - 18,996 after 9 iterations
     - 
   * - Control: trial A with repair margins at zero
     - route_widened.rst
     - detailed route, stopped
     - -252.9 (global routes)
     - 
     - +15.7 (global routes)
     - 0
     - 59,213 after 4 iterations
     - 
   * - Run B: aspect 1.5, M5 straps at 4.32 um
     - route_widened.rst
     - detailed route, clean
     - -32.7 (extracted, flow)
     - 
     - +11.5 (extracted, flow)
     - 0
     - 0
     - 
   * - Run C, commit 0062e4d, second whole sign-off
     - route_widened.rst, signoff_second.rst
     - sign-off (FAIL on three stale pending rows; 25 checks pass, electrical open)
     - +23.9 (extracted, sign-off)
     - 0
     - +10.9 (sign-off)
     - 0
     - 0
     - 8,127
   * - Block-level gate, macros on the free clock
     - signoff_final.rst
     - repair stage, 5 router violations left
     - -27.2 before repair (extracted, flow)
     - 
     - +5.7 before repair (extracted, flow)
     - 0
     - 5 after the repair stage
     - 
   * - make signoff at 5a5bdc6 (frozen netlist, block clock gate)
     - signoff_third.rst
     - sign-off (FAIL, 26 checks pass; electrical and drc)
     - +28.0 (extracted, sign-off)
     - 0
     - +10.1 (sign-off)
     - 0
     - 0
     - 8,230
   * - Repair in rounds, flow of 7b427b5, last sign-off run
     - signoff_final.rst
     - sign-off (FAIL, 26 checks pass; 2 slew pins, 2 DRC markers)
     - +29.5 (extracted, sign-off)
     - 0
     - +10.1 (sign-off)
     - 0
     - 0
     - 8,232
   * - t1, scan chains by column, signals from M2, aspect 1.6, flow of f1d1f45
     - closure_aspect16.rst
     - GDS, repair stage clean
     - +64.4 (extracted, flow)
     - 0
     - +11.5 (extracted, flow)
     - 0
     - 0
     - 
   * - t4, scan tour, flow of 9b9e542
     - closure_aspect16.rst
     - GDS, repair stage clean
     - +65.3 (extracted, flow)
     - 0
     - +12.1 (extracted, flow)
     - 0
     - 0
     - 
   * - Sign-off of t4
     - signoff_t4.rst
     - sign-off (FAIL on three pending rows with nothing under them, 25 checks pass)
     - +49.7 (extracted, sign-off)
     - 0
     - +11.1 (sign-off)
     - 0
     - 0
     - 9,216
   * - t5, netlist of a3e9d17 (damaged-way record)
     - closure_aspect16.rst
     - GDS, repair stage clean
     - +63.4 (extracted, flow)
     - 0
     - +10.9 (extracted, flow)
     - 0
     - 0
     - 
   * - Power on the base layout of a0babaa (the last sign-off run's layout), own check fixed
     - power_reconciliation.rst
     - sign-off power check alone (PASS), on the load and idle windows
     - 
     - 
     - 
     - 
     - 
     - 
   * - 24 tracker entries, commit d3dd5a1, CI placement
     - tracker24.rst
     - global placement, equivalence proved
     - -400.5 (ideal clocks, before repair)
     - -4,978
     - 
     - 
     - 
     - 6,548
   * - make signoff from a clean clone of a250430
     - signoff_closing.rst
     - sign-off (PASS, 28 checks), own checks pass
     - +102.9 (extracted, sign-off)
     - 0
     - +10.4 (sign-off)
     - 0
     - 0
     - 9,200
   * - Closed layout of a0babaa on the updated kit (before the ECO)
     - eco_kit_update.rst
     - routed, timed (sign-off FAIL on electrical, 3 slew pins)
     - -14.9 (extracted, flow); +8.9 (sign-off)
     - -38.0 (flow)
     - +11.3 (flow); +10.6 (sign-off)
     - 
     - 0
     - 8,232
   * - Kit-update ECO on that layout, four threads
     - eco_kit_update.rst
     - ECO GDS and views; sign-off timing, layout and frozen pass
     - +1.5 (extracted, flow); +26.9 (sign-off)
     - 0
     - +7.8 (flow); +7.6 (sign-off)
     - 
     - 0
     - 8,241
   * - Kit-update ECO on the closed base of a250430, and its sign-off
     - eco_closed_base.rst
     - sign-off of the ECO configuration (PASS, 29 checks), own checks pass
     - +76.9 (extracted, sign-off, updated kit)
     - 0
     - +9.8 (sign-off)
     - 0
     - 0
     - 9,200
   * - Release 1.0, make signoff from a clean clone of fca1e31
     - release_1_0.rst
     - sign-off of both configurations (PASS, PASS), own checks pass
     - +102.9 base, +76.9 ECO (extracted, sign-off)
     - 0
     - +10.4 base, +9.8 ECO (sign-off)
     - 0
     - 0
     - 9,200
   * - Clock arrival of the flow's clock report against the sign-off command's, base layout of release 1.0
     - clock_arrival.rst
     - timing of the final layout (clock report fixed, no stage run)
     - 
     - 
     - 
     - 
     - 
     - 
   * - Release 1.1 patch of 90d0acb, functional ECO on the kit-update layout of release 1.0
     - func_patch_shape.rst
     - repair stage of the functional ECO (final stage and sign-off not run)
     - +9.3 (flow's timing, before extraction)
     - 0
     - +2.5 (FF, flow's timing)
     - 
     - 0
     - 
   * - Functional ECO of the release 1.1 patch on the kit-update layout, from the first patch to the final one
     - func_eco.rst
     - final layout and GDS of the functional ECO
     - +9.3 (flow's timing, final patch)
     - 0
     - +2.5 (FF, flow's timing)
     - 
     - 0
     - 
   * - Release 1.1: make signoff from a clean clone of bbd0bd9 (base and ECO), and the functional ECO's sign-off at 7eb380c
     - release_1_1.rst
     - sign-off of the base and ECO configurations (PASS, PASS, clean clone) and of the functional ECO configuration (PASS, working checkout)
     - +102.9 base, +76.9 ECO, +20.7 functional ECO (extracted, sign-off)
     - 0
     - +10.4 base, +9.8 ECO, +2.6 functional ECO (sign-off)
     - 
     - 0
     - 
   * - 1.2 GHz grade, first implementation at 833 ps on the updated kit (synthesis at high effort, flow of bb3b14f)
     - fast_grade.rst
     - final layout, GDS and sign-off of the grade (every check passed but one gate-level run of the bench)
     - +48.7 (extracted, sign-off)
     - 0
     - +12.4 (sign-off)
     - 0
     - 0
     - 9,532
   * - Release 1.2: make signoff from a clean clone of d0885bd (four databases), and signoff run --release on the grade
     - release_1_2.rst
     - sign-off of all four configurations (PASS, PASS, PASS, OPEN on the grade's listed gate-level run); release bar of the grade FAIL on that run
     - +102.9 base, +76.9 ECO, +20.7 functional ECO, +48.7 grade (extracted, sign-off)
     - 0
     - +10.4, +9.8, +2.6, +12.4 (sign-off)
     - 
     - 0
     - 
   * - Gate-level runs of the grade's final netlist from random starts, traced; make gate-start-compare on the four final netlists; the bench over seeds 1 to 12
     - bench_starts.rst
     - bench only: the random start moved the bench's stimulus through its clocks' first level; with the clocks declared low every run gives equal port traces from four starts on all four netlists, and every run passes at seeds 1 to 12
     - 
     - 
     - 
     - 
     - 
     - 
   * - Release 1.2.1: make signoff from a clean clone of 0e86723 (four databases, mended bench), and signoff run --release on the grade
     - release_1_2_1.rst
     - sign-off of all four configurations (PASS on all four, the grade's gate-level runs 24 of 24); release bar of the grade PASS
     - +102.9 base, +76.9 ECO, +20.7 functional ECO, +48.7 grade (extracted, sign-off)
     - 0
     - +10.4, +9.8, +2.6, +12.4 (sign-off)
     - 
     - 0
     - 
   * - CI in six lanes side by side, timed once on a clean clone of bdda885 held to 12 cores
     - ci_lanes.rst
     - CI only: 30 of 30 steps passed in 680 s, against about 22 minutes one step at a time at release 1.2.1
     - 
     - 
     - 
     - 
     - 
     - 
   * - Spare-cell variant of the grade, first layout (unit mix, spare flops on the clock ports) and final layout (way and register mixes, spare flops on the block clock gate), at 7dbe292
     - spare_cells.rst
     - sign-off: first layout PASS but for the record row; final layout ``SIGNOFF PASS`` (30 checks), own checks passed
     - +44.1 first, +38.3 final (extracted, sign-off)
     - 0
     - +9.0, +12.8 (sign-off)
     - 0
     - 0
     - 9,636
   * - Metal-only ECO of the WAY_DISABLE lock: trials on a second build of the spare-cell layout, and the final ECO of 46 spares at a8e2e66
     - metal_eco.rst
     - sign-off: a trial failed equivalence on 33 registers (spare flop on the free clock) and one electrical on four pins (347 ps of slew); final ``SIGNOFF PASS`` (29 checks), masks changed M1 to M7 and V1 to V6
     - +38.2 (extracted, sign-off)
     - 0
     - +12.8 (sign-off)
     - 0
     - 0
     - 9,636
   * - Release 1.3: make signoff from a clean clone of a8e2e66 (six databases), and signoff run --release on the two new ones
     - release_1_3.rst
     - sign-off of all six configurations PASS; release bars of the spare-cell variant PASS, of the metal-only ECO FAIL on a stale GDS of the working checkout, then PASS with the GDS rebuilt
     - +102.9 base, +76.9 ECO, +20.7 functional ECO, +48.7 grade, +38.3 spare-cell variant, +38.2 metal-only ECO (extracted, sign-off)
     - 0
     - +10.4, +9.8, +2.6, +12.4, +12.8, +12.8 (sign-off)
     - 
     - 0
     - 
   * - Release 1.4: functional ECOs of the two mends on the release 1.1 and release 1.3 layouts, their development runs, and make signoff from a clean clone of ce410cb
     - release_1_4.rst
     - sign-off of sf_slice_fix and sf_slice_fastfix PASS; own checks PASS on sf_slice_fastfix, and on sf_slice_fix after the outline record was added (5a0a4f9); make signoff from a clean clone of 03bd69a PASS with every own check; signoff run --release PASS on both (31 checks)
     - +20.9 sf_slice_fix, +28.9 sf_slice_fastfix (extracted, sign-off)
     - 0
     - +2.7, +5.9 (sign-off)
     - 
     - 0
     - 9,235 and 9,660
