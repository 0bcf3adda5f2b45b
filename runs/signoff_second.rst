Second whole sign-off run
=========================

The sign-off command ran in full, with ``--record``, on the layout that the flow of commit 0062e4d built in ``build/flow`` (run C of the run record *Wider centre column and thinner M5 straps*). It took 47 minutes on eight cores and gave ``SIGNOFF FAIL`` with 25 checks passed. The three failures were pending rows under which nothing failed any more (``drc``, ``slack`` and ``record``), and ``electrical`` stayed open.

.. code-block:: text

   PASS  lock, size, structure, design, crossings, rtl, grid, equiv, placement, bench, lvs,
         coverage, macros, parasitics, corners, power, gatesim, ir, routing, exceptions,
         clocks, constrained, sdc, mutants, goals
   OPEN  electrical   slew/func/SS: 1 pins over; worst load_slew25727/A 0.3242 ns (at most 0.32)
                      port_buffers: 1 ports meet logic with no buffer or pad between: cl0_ack_valid
   FAIL  slack        nothing fails under the pending row sf_slice:slack: remove the row
   FAIL  drc          nothing fails under the pending row sf_slice:drc: remove the row
   FAIL  record       nothing fails under the pending row sf_slice:record: remove the row

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - This run
   * - Setup slack at SS
     - -31.4 ps
     - +23.9 ps (``cl1_snp_ready`` to the enable of the snoop-out register's clock gate)
   * - Hold slack at FF
     - +13.5 ps
     - +10.9 ps
   * - DRC markers beyond a stock block's
     - 853 (V7.M7.EN.1)
     - 0
   * - Slew over the limit, ports without a buffer
     - 242 pins, 36 ports
     - 1 pin (0.3242 ns at SS), 1 port
   * - Static IR drop, VDD and VSS
     - 0.94%
     - 1.02%, 1.38%
   * - Clock skew at the port registers, SS
     - 
     - 17.2 ps for ``clk`` (at most 47.2), 2.6 ps for ``fclk``
   * - Clock slew at the pins, TT
     - 45.7 ps
     - 43.2 ps (at most 60)
   * - Power, workload, TT, macros at 5 mW
     - 139.9 mW
     - 139.1 mW
   * - Cell area
     - 8,326 um2
     - 8,127 um2
   * - Wire length
     - 1,477,621 um
     - 1,059,980 um
   * - Coverage, lines and branches
     - passes
     - 99.3%, 98.4%
   * - Mutants
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20

The fixed V7 via removed the enclosure markers, and the request buffer's new enables removed the setup miss. The wider centre column cut the wire length by 28%.

Causes and fixes
----------------

``cl0_ack_valid`` had a buffer after placement, but timing repair later moved an AND gate's input onto the port net, so the port met logic directly. The flow now marks every port net not to be touched once its buffer is in. The one slew miss is on the input of a repair buffer, 1.3% over the limit by the command's extraction, after the repair stage had kept a margin of 5% by the flow's own. The repair stage now keeps 10%.

The rows for ``slack``, ``drc`` and ``record`` were removed from ``signoff/pending``. ``runs/signoff.csv`` holds this run's figures.

Own checks on the same layout
-----------------------------

``make check-scan`` flushed all sixteen chains of the final netlist (14 of 630 to 631 flip-flops in ``clk``, 2 of 510 and 511 in ``fclk``). ``make check-xprop`` found no control output unknown after reset. ``make check-cells`` counted 4.36% SLVT and no banned cell. ``make check-power-ratio`` read idle at 24.5% of full load (3.60 against 14.70 mW), which the block-level clock gate of the next commit addresses.
