1.2 GHz grade
=============

The grade's first implementation ran from the release 1.1 sources to GDS at commit bb3b14f, on eight threads, and was signed off with the grade's configuration at commit 0da03c3, whose flow and constraints equal bb3b14f's. The plan (specification, 1.2 GHz grade) was written while these stages ran, from the release's figures, and the independent review then measured this layout (design review table, R50 to R59).

Synthesis at 833 ps
-------------------

Synthesis read the release 1.1 copy of the sources, the updated kit's slow corner in LVT and SLVT without the SLVT sequential cells, and the grade's functional constraints. Two efforts were tried, each taken through global routing with the same layout settings. The estimate of synthesis is pessimistic at this design, as it was for the release (it gave -92 ps at 943 ps for a layout that closed with +103 ps), so the choice was made at global routing.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Medium effort
     - High effort (kept)
   * - Cells, SLVT share
     - 35,627, 3.9%
     - 35,739, 3.1%
   * - Worst estimate: tracker check, P5 decision, cluster ports, rest (ps)
     - -86.8, -0.5, +11.7, -77.1
     - -59.1, -21.8, -27.9, -96.6
   * - Setup at SS after global routing (flow)
     - +6.5 ps
     - +22.5 ps
   * - Hold at FF after global routing (flow)
     - +11.8 ps
     - +11.9 ps

The high-effort netlist was kept, and ``make fast-synth`` uses it.

Layout
------

Every stage ran once with the grade's settings. Placement, the tree and global routing needed no change, and no stage overflowed. Figures are the flow's, at SS for setup and FF for hold, after each stage's repair.

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 14 12 12 12

   * - Stage
     - Setup (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - Violations
     - Cells, SLVT
   * - Placement (ideal clocks)
     - +56.6
     - 0
     - 
     - 
     - 
     - 
   * - Clock tree
     - -1.3
     - -1.3
     - +2.4
     - 
     - 
     - 46,470, 9.4%
   * - Global routing
     - +22.5
     - 0
     - +11.9
     - 0
     - 
     - 58,173, 8.0%
   * - Detailed routing and the repair stage
     - +51.3
     - 0
     - +11.8
     - 
     - 0
     - 65,894, 8.7%

.. code-block:: none

   outline: 218.538 x 349.650 um, aspect 1.600
   utilization: 6596.9 um2 of cells / (76411.8 - 54191.6 um2 of macros) = 29.7%
   clock clk    slow  port_registers     795    378.2    392.1    407.0     28.9     14.9
   clock clk    slow  registers         9504    372.0    395.6    414.7     42.6     23.6
   router violations: 0
   eco: 0 misses before the repair

The repair stage on the routed layout found nothing to mend. The final layout's checksum is 0a345978.

Sign-off
--------

``signoff run signoff/sf_slice_fast.toml -j 8`` on this layout passed every check but one:

.. code-block:: none

   PASS  frozen       3 of 3 items passed, 363 s
   PASS  slack        36 of 36 items passed, 330 s
   PASS  bench        16 of 16 items passed, 874 s
   PASS  power        4 of 4 items passed, 1765 s
   FAIL  gatesim      23 of 24 items passed, 1768 s
           fail final/test=protocol: fails from seed1, ones: BENCH FAIL STATUS with every RD_U waiting: register 00000008 read 00001503, expected 00001700 under mask 00001f00
   PASS  ir           2 of 2 items passed, 1916 s

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Grade
     - Release 1.1 (functional ECO)
   * - Setup slack at SS, hold slack at FF
     - +48.7 ps, +12.4 ps
     - +20.7 ps, +2.6 ps
   * - Mean ``clk`` arrival at SS, skew at the port registers
     - 400.9 ps, 13.6 ps
     - 462.9 ps, 16.6 ps
   * - Static IR drop, worst rail
     - 1.57%
     - 1.70%
   * - Standard-cell power at full load (TT, load window)
     - 17.590 mW
     - 14.233 mW
   * - Standard-cell power at idle, share of full load
     - 2.361 mW, 13.4%
     - 1.671 mW, 11.7%
   * - SLVT share, banned cells
     - 8.68%, 0
     - 2.62%, 0

The idle figure is the same power check on the ``idle`` run (``-D power_run=test=idle -D power_from=idle_from_ns -D power_to=idle_to_ns``, out folder ``build/signoff/fast_idle``): 95.670 mW in all, 93.310 mW of macros.

``make fast-checks`` passed: the floorplan and scan check (16 chains, ``clk`` 678 to 679, ``fclk`` 510 to 511, longest hop 57.5 um), the scan shift of the final netlist, the four-state run at 833 ps, the cell check (8.68% SLVT, no banned cell) and the power ratio (2.443 against 19.701 mW, 12.4%), and the clock report. ``make fast-handoff`` wrote the views. The abstract has the release 1.1 size (218.538 by 349.65 um), and its 897 pins have the same shapes as in the functional ECO's abstract, line for line. Only the obstructions differ.

Gate-level ``protocol`` run
---------------------------

The run fails on the final netlist from two of its four random starts (seed 1 and all ones) and passes from seeds 2 and 3, and from all four on the synthesized netlist. The same run passes on the RTL at 833 ps and 943 ps with bench seeds 1 to 12. The equivalence check proves the final netlist equal to the RTL, so the netlist and the RTL behave alike from the same state, and the difference must come from the random start.

A copy of the sign-off command's gate-level build of the final netlist, with a monitor of the cluster and link ports bound into the slice, repeated the failure from seed 1 and the pass from seed 2 (``sf_tb`` with ``+verilator+rand+reset+2``). Both runs reach the case ``case_line_match_last_entry`` in a different state of the cluster models' random stalls, because the random start shifts the slice's cycles by a few before the case begins.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Event in the case (ns)
     - Seed 1 (fails)
     - Seed 2 (passes)
   * - 22 INVs taken by cluster 3, first to last
     - 3578.3 to 3736.7
     - 3568.3 to 3685.0
   * - RD_U of line a taken at cluster 0
     - 3738.4
     - 3686.7
   * - STATUS read on ``fl_rx``, answer on ``fl_tx``
     - 3794.7, 3803.4
     - 3742.2, 3752.2
   * - First acknowledge from cluster 3
     - 3787.6
     - 3777.6

Cluster 3 acknowledges each INV 250 cycles (208 ns) after it takes it. From seed 1 its snoop port stalled more often, the INVs drained in 158 ns instead of 117, and the read was taken 263 cycles after the first INV, after two acknowledges had freed their entries. The slice then reports 21 live entries, which is right. The case expects 23, so it assumes that everything up to the read takes less than the acknowledge delay. The bench is locked for the grade, so the run stays failed and is listed in ``signoff/pending``. The monitor and the traced build are not kept.

Release 1.2.1 traced the failure further (run record *Random starts and races in the bench*). The stalls named above were not the cause: the ``protocol`` run sets no random snoop stalls, and only ``case_cmp_then_inv_order`` stalls one port, cluster 1's, for a fixed time. The random start gave the bench's ``clk`` a random first level, seed 1 began with it high, and the extra falling edge at time 0 moved the bench's random stream, so the acknowledge delays of the earlier cases, and with them the time at which this case ran, differed from seed 2's. The mended bench passes this run from every start.
