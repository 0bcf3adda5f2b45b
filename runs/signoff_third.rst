First run of make signoff
=========================

``make signoff`` ran at commit 5a5bdc6, the first commit after the RTL freeze. Synthesis and the layout were up to date, so it went straight to the sign-off command with ``--record`` and then to the project's own checks. The command took 42 minutes on eight cores and gave ``SIGNOFF FAIL``: 26 checks passed and two failed.

.. code-block:: text

   PASS  lock, size, structure, design, crossings, equiv, placement, bench, grid, lvs,
         coverage, rtl, macros, parasitics, slack, corners, power, routing, ir, gatesim,
         constrained, clocks, exceptions, sdc, mutants, goals
   FAIL  electrical   slew/func/SS: 9 pins over; worst g_port[0].u_port.request_second[12]$_DFF_P_/SI
                      0.4419 ns (at most 0.32), u_pipe.g_way[11].u_way.raw_word[25]$_DFF_P_/SI 0.3796 ns
   FAIL  drc          rule/V0.M1.AUX.3: 2 markers, at (114.60, 138.92) and (108.08, 228.56); stock blocks have none
                      (the deck ran on 168 of the die's 840 windows)

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack at SS, hold slack at FF
     - +28.0 ps (``cl1_snp_ready`` to a snoop-out count register), +10.1 ps
   * - Clock skew at the ``clk`` port registers, SS
     - 23.0 ps (at most 47.2)
   * - Clock slew at the pins, TT
     - 36.5 ps (at most 60)
   * - Static IR drop, VDD and VSS
     - 1.19%, 1.42%
   * - Power, workload, TT, macros at 5 mW
     - 123.3 mW, of which 5.0 mW in the clock network
   * - Cell area, placed cells, wire length
     - 8,230 um2, 55,375, 1,121,503 um
   * - Coverage, mutants
     - 99.3% of lines and 98.5% of branches, 30 of 30 and 19 of 20

The own checks that followed passed: all sixteen chains flushed on the final netlist, no control output unknown after reset, 6.57% SLVT and no banned cell, idle at 8.9% of full load (1.305 against 14.627 mW), and every check failed on its bad input. The floorplan check on the repaired layout did not finish. Its make target saw that the flow's scripts had changed since the layout was built and began the flow again, and that rebuild was stopped.

Causes and fixes
----------------

The nine slew pins are scan inputs and repair buffers on two-pin nets that the repair stage had buffered. The router took several of those nets round the crossing of the centre column and the centre channel, so a net whose ends are 47 um apart carried 46 fF. The repair stage now repairs in rounds and extracts after each one. On this layout the flow's own count went from 84 misses to 11, 7, 3 and then stayed at 3, on three long scan-stitch hops over the macros that the router detours whatever drives them.

The two DRC markers lie where the router's M1 patch meets a cell's V0 in an ``OR2x2`` and an ``AO21x1`` of the centre column. The deck ran on a fifth of the windows, so there may be more. The first routed layout of the frozen netlist's predecessor had none.
