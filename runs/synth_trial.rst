Trial synthesis
===============

The first synthesis of the full slice was run on the RTL of commit 16cac61, with ``TRACKER_ENTRIES`` at its default of 16. It decides the outline (finding R6 of the design review) and shows which pipeline stages are short before layout. You can repeat it with ``make synth``, which runs at the slow corner (SS, 0.63 V, 100 C) against ``constraints/sf_slice_func.sdc`` at the real clocks, on four threads, in about 20 s. ``make equiv`` then proved the netlist equal to the RTL in 18 s. The tools and their versions are listed in ``tools/README.rst``.

Cells and area
--------------

These lines are from ``build/synth/counts.txt``:

.. code-block:: text

   instances                    34063
   macros                       16
   cells                        34047
   buffers                      16
   registers                    9343
   clock_gates                  163
   slvt_sequential              0
   area_cells_um2               5295.2
   area_cells_without_buffers_um2 5294.0
   slvt_percent                 5.8

Synthesis leaves the buffering of long nets to layout, so the netlist holds only 16 buffers and the two area figures are almost equal. Placement and repair will add buffers, hold cells and the clock tree. The mean is 0.155 um² an instance, against 0.161 um² in the plan.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Synthesis
     - With scan flops (estimate)
     - Plan
   * - Instances
     - 34,063
     - 34,063
     - about 50,000
   * - Standard-cell area, um²
     - 5,295
     - 5,976
     - 7,000 to 7,700
   * - Utilization of the outline below
     - 34.8%
     - 39.3%
     - 53%

The scan estimate adds 0.0729 um² for each of the 9,343 flip-flops, which is the difference between ``SDFHx1`` and ``DFFHQNx1``.

Outline
-------

The area falls short of the 8,055 um² that 53% utilization needs at aspect 1.6 (finding R6), so the plan's rule applies and no logic is added. The two tiers of macros need 333.2 um of height, so the outline is 208.25 um wide and 333.2 um high (aspect 1.6, 69,390 um²). The sixteen macros cover 54,192 um² of it, which leaves 15,197 um² for standard cells. The synthesized cells fill 34.8% of that, or about 39% once scan is inserted, and the 53% target is listed as a miss with this arithmetic. Note that the eight macros of a tier take 162.6 um of the 208.25 um width, which leaves four channels of 11.4 um, not the 12 um of the plan.

Worst paths
-----------

The stage slacks below are from ``build/synth/stages.txt``. They time the synthesized netlist with ideal clocks and wire loads by fan-out, before any buffering or repair, so the figures on high-fanout nets are pessimistic. Synthesis' own estimate of the layout, which counts the buffers that layout will place, misses the 943 ps clock by 3 ps, on the P4 path.

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Stage
     - Slack, ps
     - Worst path
   * - P1 tracker compare
     - -77
     - From the tracker's live bits, through the count of free entries (a tree of full adders) and the tracker-space stall, into ``u_pipe.held2``. 26 cells.
   * - P3 read capture
     - +660
     - Macro clock to ``rd_out`` (240 ps with the 10% derate) straight into ``raw_word``. The wire to the capture flops is not counted yet.
   * - P4 decode and compare
     - -49
     - ``raw_word`` through the ECC syndrome, the correction and the 26-bit tag compare into ``entry_hit``. 22 cells.
   * - P5 decision
     - +119
     - ``u_pipe.operation5`` through the choice of way into ``way_write6``.
   * - Cluster port input
     - -227
     - ``clN_snp_ready`` (425 ps input delay) into the snoop-out queue entries of the cluster port, through nets that fan out to dozens of entry bits. This input is not registered at the boundary, so it has 490 ps for eight cells and their loads.
   * - Other
     - -82
     - The synchronized ``rst_n`` into the event counters of ``u_config``, one net of high fan-out that layout will buffer.

P1 and P4 are within a few percent of the clock, and the count of free entries could be kept in a register instead of being summed each cycle. The snoop-ready path needs either a register at the port or fewer loads on that input. P3 will lose time to the wire from the macro pins to the capture flops, which only placement shows. A higher synthesis effort (``SYNTH_EFFORT=high``) was also tried at 16 entries. It gave 33,300 instances and 5,268 um², with the estimate 8 ps short, so the default effort was kept.

Tracker size
------------

``TRACKER_ENTRIES`` was also synthesized at 12 and 24, with ``make synth SYNTH_PARAMS=TRACKER_ENTRIES=N SYNTH_DIR=build/synth/trackerN``.

.. list-table::
   :header-rows: 1
   :widths: 14 16 18 14 16 22

   * - Entries
     - Instances
     - Cell area, um²
     - SLVT share
     - P1 slack, ps
     - Estimate against 943 ps
   * - 12
     - 32,582
     - 5,104
     - 4.5%
     - -38
     - 1 ps short
   * - 16
     - 34,063
     - 5,295
     - 5.8%
     - -77
     - 3 ps short
   * - 24
     - 36,775
     - 5,740
     - 6.5%
     - -32
     - 3 ps short

Each entry costs about 350 instances, so no value from 12 to 24 comes near 50,000, which would need about 60 entries. The nearest is 24, at 36,775 instances (26% short) and 5,740 um², still below the R6 threshold. The 50,000 of the requirements was an estimate made before this synthesis, so the instance count alone gives no reason to change the default.

Not checked
-----------

The netlist has no scan flops yet, so the scan area is an estimate. Timing here rests on ideal clocks and estimated wires, and the shift mode was not timed at synthesis. A sign-off early run on this netlist passed its constraint checks (lock, sdc, constrained, exceptions) in both modes, with a trial configuration outside the repository. That configuration added port drivers, loads and shift-mode port budgets, which ``signoff/sf_slice.toml`` will need too. Scan ports were not judged, because the chains are not stitched in this netlist.
