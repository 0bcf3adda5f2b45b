Sign-off run of the frozen netlist
==================================

The sign-off command ran in full, with ``--record``, on the layout that the flow of commit 7b427b5 built from the frozen netlist (RTL of 77d3ade) in ``build/flow_f``, read with ``-D layout=build/flow_f``. The flow's files have not changed since that commit, so ``make gds handoff`` at the current commit builds the same layout. The command took 47 minutes on eight cores and gave ``SIGNOFF FAIL``: 26 checks passed and two failed, both listed in ``signoff/pending``.

.. code-block:: text

   PASS  lock, size, design, structure, crossings, grid, equiv, placement, rtl, coverage,
         macros, lvs, parasitics, corners, slack, bench, power, ir, routing, gatesim,
         exceptions, constrained, clocks, sdc, mutants, goals
   FAIL  electrical   slew/func/SS: 2 pins over; worst load_slew26317/A 0.3476 ns (at most 0.32),
                      g_port[0].u_port.request_second[12]$_DFF_P_/SI 0.3288 ns (at most 0.32)
   FAIL  drc          rule/V0.M1.AUX.3: 2 markers, at (114.60, 138.92) and (108.08, 228.56);
                      stock blocks have none (the deck ran on 168 of 840 windows)

.. list-table::
   :header-rows: 1

   * - Figure
     - make signoff at 5a5bdc6
     - This run
   * - Setup slack at SS, hold slack at FF
     - +28.0 ps, +10.1 ps
     - +29.5 ps, +10.1 ps
   * - Setup slack in scan shift at SS
     - +582 ps
     - +582 ps
   * - Pins over the slew limit at SS
     - 9
     - 2
   * - DRC markers beyond a stock block's
     - 2
     - 2 (the same two)
   * - Clock skew at the ``clk`` port registers, SS; clock slew, TT
     - 23.0 ps; 36.5 ps
     - 23.0 ps; 36.5 ps
   * - Static IR drop, VDD and VSS
     - 1.19%, 1.42%
     - 1.19%, 1.41%
   * - Power, workload, TT, macros at 5 mW each; clock network
     - 123.3 mW; 5.0 mW
     - 123.3 mW; 5.0 mW
   * - Placed cells, cell area, wire length
     - 55,375, 8,230 um2, 1,121,503 um
     - 55,397, 8,232 um2, 1,121,137 um
   * - Coverage (lines, branches), mutants
     - 99.3%, 98.5%; 30 of 30, 19 of 20
     - 99.3%, 98.5%; 30 of 30, 19 of 20

The repair stage's rounds took the slew pins from nine to two. Its own extraction left three misses after five rounds, on two-pin nets of long scan-stitch hops that cross the inner macros near the centre channel. Each hop had been buffered, and the router still took the new net round the crossing of the centre column and channel, so a net whose ends are 47 um apart carries about 45 fF.

The two DRC markers are where the router's M1 patch meets a cell's V0, in ``_36784_`` (``OR2x2_ASAP7_75t_SL``) and ``_39903_`` (``AO21x1_ASAP7_75t_L``) of the centre column. The placement there is the same as in the run before, so the markers are too. The deck ran on a fifth of the windows, so others may exist.

Own checks on the same layout
-----------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make check-floorplan CHECK_STAGE=9_eco``
     - passes, with the starting utilization (22.2%) pending; placed cells 8,232 um2, 30.1% of the free core
   * - ``make check-scan`` on ``final.v``
     - passes: 14 chains of 631 to 632 flip-flops in ``clk``, 2 of 510 and 511 in ``fclk``, all flushed
   * - ``make check-xprop``
     - passes: no control output unknown after reset
   * - ``make check-cells``
     - passes: 6.57% SLVT, no SLVT sequential cell and no ``xp33`` cell
   * - ``make check-power-ratio``
     - passes: idle 1.305 mW against 14.629 mW at full load, 8.9%
   * - ``make check-cases`` (at 5a5bdc6)
     - passes: every check fails on its bad input

Not done
--------

The two electrical pins and the two DRC markers need a change of placement or of the scan stitching (shorter hops over the macros, or signal routing from M2 up), which means a new run of the whole flow and of the command. That was not run.
