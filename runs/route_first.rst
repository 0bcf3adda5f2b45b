First clock tree and route
==========================

The back half of the layout flow (clock tree, global route, detailed route, fill and the final database, GDS merge) was run for the first time on the first placement, ``build/flow/5_place.odb``. That placement is known to be congested (28,171 tracks of global-route overflow, setup WNS -109.7 ps at SS with ideal clocks), so the run was meant to exercise the stages rather than to close timing. The stages were then run on the round-2 placement (run 3 of the record *Placement round 2: congestion and barred cells*, 32 tracks of overflow) to see them on a placement with little overflow. No run used more than four threads.

You can repeat the runs from a placed database in your own folder. Copy ``5_place.odb`` into it and name it with ``-o``, so that make does not try to rebuild the front half there::

   make -f Makefile -f flow/route.mk -o build/flow_route/5_place.odb cts FLOW_DIR=build/flow_route
   make -f Makefile -f flow/route.mk -o build/flow_route/5_place.odb -o build/flow_route/6_cts.odb \
        global-route FLOW_DIR=build/flow_route ROUTE_OVERFLOW_LIMIT=1000000
   make -f Makefile -f flow/route.mk -o build/flow_route/5_place.odb -o build/flow_route/6_cts.odb \
        -o build/flow_route/7_groute.odb route FLOW_DIR=build/flow_route
   make -f Makefile -f flow/route.mk -o build/flow_route/5_place.odb -o build/flow_route/6_cts.odb \
        -o build/flow_route/7_groute.odb -o build/flow_route/8_route.odb final gds FLOW_DIR=build/flow_route

Once ``flow/route.mk`` is included from ``flow/flow.mk``, the ``-f`` options fall away. ``ROUTE_OVERFLOW_LIMIT`` (default 0) is the overflow at which the global route stage fails after saving its database, and ``ROUTE_ITERATIONS`` (default the router's own) bounds the rounds of the detailed router. The first runs bounded the router by 30 minutes of wall time instead, which only the team's router can do, so the stage now bounds rounds.

What the stages do
------------------

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Stage
     - Database
     - Steps
   * - Clock tree
     - ``6_cts.odb``
     - LVT twins for any banned sequential cell left by placement, clock wires priced on M5, macro clock pins disconnected, trees of ``BUFx12f`` and ``BUFx12`` (LVT) for ``clk`` and ``fclk`` with ``-max_skew 30`` and a 45 ps limit on clock edges, a buffer beside each macro clock pin, the SDC read again with ``::clock_tree_built`` set, setup and hold repair at SS and FF with a hold margin of 15 ps, legalization
   * - Global route
     - ``7_groute.odb``
     - Clock trunks on M5 to M7, signals on M1 to M7, repair on the routes' parasitics at both corners, a second route, antenna repair
   * - Detailed route
     - ``8_route.odb``
     - Route on the saved guides, check the wires afresh with ``drt::check_drc``, fail on any violation
   * - Final
     - ``final.odb``, ``final.def``, ``final.v``
     - Fillers of every flavour, supply connections, violation and antenna counts, extraction (``final.spef``) and the timing report
   * - GDS
     - ``final.gds``
     - KLayout merge of the kit's cell GDS with the DEF, pin shapes copied to the drawn layers, a check of every signal via

``scripts/clock_report.tcl`` runs after the clock tree and the final stage. It measures the arrival of the rising edge at the registers on port paths, per clock, and at the 16 macro clock pins, at SS and FF, and fails when a clock has no tree, a section is empty or an arrival cannot be read. Run on the first placement, which has no tree, it failed as it should::

   FAIL tree: clk drives 631 pins from its port, so no tree is built
   FAIL tree: fclk drives 75 pins from its port, so no tree is built
   clock report: 2 failures

The GDS merge was seen to fail on the unrouted ``5_place.def``, where there are no signal vias::

   GDS FAIL: the DEF has no signal vias, so it is not routed

Run on the first placement
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 14 14 52

   * - Stage
     - Wall time
     - Peak memory
     - Result
   * - Clock tree
     - 1 min 15 s
     - 1.4 GB
     - 1,966 clock buffers, 5,884 hold buffers
   * - Global route
     - 13 min 19 s
     - 2.0 GB
     - overflow 29,339, then 27,455 after repair (repair took 8 min), on three threads
   * - Detailed route
     - 3 min 33 s
     - 3.4 GB
     - 261,466 violations; the router stopped itself
   * - Final
     - 1 min 5 s
     - 2.2 GB
     - fillers and files written, extraction refused (see below)

The tree met its skew limit. By the tree builder's own figures, ``clk`` has 8,307 sinks under 1,735 buffers with a latency of 370.6 to 388.5 ps (17.9 ps of skew), and ``fclk`` has 1,021 sinks under 231 buffers with 217.8 to 230.0 ps (12.2 ps). The largest clock slew at a register was 32.2 ps.

The detailed router stopped by itself after one round, well inside the 30 minutes, and named the wires over the macros (most over the macro of way 5) as the cause. The stage's own check then read::

   router violations: 261466
   FLOW FAIL: 261466 router violations are left, listed in build/flow_route/reports/route_check.rpt

Of the violations, 84,957 are shorts on M6, the only horizontal layer over the macros, which is the overflow that the placement had already shown. The final stage placed 136,346 fillers and wrote ``final.odb``, ``final.def`` and ``final.v``, but extraction refused the shorted layout and the stage failed there. The final stage now times such a layout on its global routes instead and still fails on the violations.

Clock tree and macro clocks
---------------------------

The first version hung each macro clock pin directly on the leaf net of the nearest free-running register. That put two to four macros (25 fF each) on one leaf buffer, which made those macros late and slowed the other registers of the leaf. The macros then arrived 17 to 65 ps after the registers' mean, which costs hold buffers at every macro input and setup time on the read path. The stage now gives each macro a ``BUFx12f`` of its own beside the pin, fed from the net that feeds the nearest leaf buffer. The table compares the two on the round-2 placement, at SS, with placement parasitics (``clock_6_cts.txt``).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure (SS)
     - Macros on leaves
     - Own buffers
   * - clk port registers, skew (ps)
     - 53.8
     - 30.1
   * - clk port registers, farthest from mean (ps)
     - 47.0
     - 23.3
   * - Macro arrivals, spread (ps)
     - 110.2
     - 30.0
   * - Macro mean less register mean (ps)
     - 64.8
     - 17.3
   * - Hold TNS before repair, SS / FF (ps)
     - -12,850 / -35,289
     - -7,598 / -8,987
   * - Setup WNS after repair (ps)
     - 0.6
     - 15.9

The runs above bounded the clock edge at the registers with an option that only the team's router takes. The stage now sets ``set_max_transition -clock_path`` instead. The clock tree stage alone was run again on the round-2 placement with each setting (placement parasitics, ps):

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 16

   * - Figure
     - Router's option, 60 ps
     - No limit
     - 60 ps
     - 45 ps
   * - clk port registers, skew at SS
     - 30.1
     - 42.2
     - 40.2
     - 23.2
   * - clk port registers, skew at FF
     - 24.4
     - 45.7
     - 35.8
     - 19.3
   * - clk port registers, mean at SS
     - 293.7
     - 299.5
     - 311.1
     - 324.4
   * - Macro mean less register mean at SS
     - 17.3
     - 21.4
     - 26.2
     - 13.8
   * - Setup WNS at SS after repair
     - 15.9
     - 11.4
     - 9.1
     - 2.7
   * - Clock buffers, clk and fclk
     - 640 and 76
     - not recorded
     - not recorded
     - 874 and 99

The stage keeps 45 ps, which buys the lowest skew for about 30 ps of insertion delay. The global route and later stages of the round-2 run below were made from the tree of the first column.

The first placement's figures below were taken with the first version.

.. list-table::
   :header-rows: 1
   :widths: 22 10 12 12 12 12 12

   * - Clock report, after the tree
     - Corner
     - Pins
     - Least (ps)
     - Mean (ps)
     - Largest (ps)
     - Skew (ps)
   * - clk, port registers
     - SS
     - 2,537
     - 364.3
     - 370.7
     - 405.9
     - 41.7
   * - clk, port registers
     - FF
     - 2,537
     - 221.0
     - 228.6
     - 254.0
     - 32.9
   * - fclk, port registers
     - SS
     - 227
     - 213.2
     - 217.4
     - 223.9
     - 10.7
   * - fclk, port registers
     - FF
     - 227
     - 127.2
     - 133.9
     - 142.0
     - 14.8
   * - clk, macros
     - SS
     - 16
     - 385.9
     - 403.8
     - 440.8
     - 54.9
   * - clk, macros
     - FF
     - 16
     - 239.6
     - 253.9
     - 292.0
     - 52.4

Timing on the first placement
-----------------------------

Setup is taken at SS and hold at FF, in ps. The SLVT counts leave out taps and fillers.

.. list-table::
   :header-rows: 1
   :widths: 28 12 14 12 12 22

   * - Point
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Hold TNS
     - Cells, SLVT
   * - Placement, ideal clocks
     - -109.7
     - -3,639
     - -9.4
     - -705
     - 45,071, 12.5%
   * - Tree, before repair
     - -158.5
     - -11,494
     - -94.5
     - -28,349
     - 47,037, 12.0%
   * - Tree, after repair
     - -154.2
     - -9,532
     - 4.2
     - 0
     - 53,386, 11.1%
   * - Global route, before repair
     - -629.5
     - -273,078
     - -60.7
     - -2,707
     - 53,386, 11.1%
   * - Global route, after repair
     - -429.7
     - -50,743
     - -38.5
     - -1,883
     - 58,311, 14.3%

The worst setup path after the tree runs from ``u_tracker.live[9]`` to ``u_ingress.kill`` (the P1 tracker compare). On the global routes a cell of that path (``OA211x2``) takes 477 ps at FF, behind a 84 fF net that the congestion stretched, so FF setup fails there too (-20.1 ps). The remaining hold misses at FF are scan shifts into the gated link FIFO entries, whose clock arrives about 90 ps after the ungated pipeline registers that feed them, in rows that the hold repair found packed (112 fixes had no place to go).

The 253 SLVT scan flops that the first placement held were replaced by their LVT twins at the start of the clock tree stage, and no stage added a banned cell: every count after that reads ``SLVT sequential 0, xp33 0``.

Run on the round-2 placement
----------------------------

The same stages, with each macro on its own clock buffer, ran on ``build/flow2/5_place.odb`` (run 3 of the placement record, 218.5 x 349.7 um, 32 tracks of overflow, setup WNS +28.4 ps with ideal clocks), in ``build/flow_route/next``.

.. list-table::
   :header-rows: 1
   :widths: 20 14 14 52

   * - Stage
     - Wall time
     - Peak memory
     - Result
   * - Clock tree
     - 1 min 49 s
     - 1.4 GB
     - 716 clock buffers and 16 macro clock buffers, 3,884 hold buffers, on two threads with the clock report
   * - Global route
     - 4 min 16 s
     - 1.8 GB
     - overflow 50, then 4,020 after repair; the stage failed on its overflow limit of 0
   * - Detailed route
     - 3 min 45 s
     - 3.2 GB
     - 238,473 violations, and 238,462 by ``drt::check_drc`` in the rerun; the router stopped itself
   * - Final
     - 34 s
     - 2.3 GB
     - 341,343 fillers, files written, timed on the global routes, failed on the violations
   * - GDS
     - 3 min 3 s
     - 0.9 GB
     - 187 MB, 1,128,521 signal vias of 6 kinds all found, 1,275 pin shapes copied

The detailed route was run from the saved global route with the overflow check passed by (``-o`` on ``7_groute.odb``), to see what the router makes of it. It stopped by itself after one round::

   router violations: 238473

The largest groups are shorts on M6 (38,079), M2 (16,775), M5 (15,524) and M3 (14,658). They are spread over about 14,400 places on every layer, most of them in the channels next to the centre column around y = 150 to 180 um, where the router found more nets than tracks. The global route had already estimated, before repair, that 22% of the die asked for more than detailed routing can fill, up to 142% near (95.8, 171.0) um. So the placement's overflow of 32 tracks does not mean that the channels can be routed. The repair on the global routes made it worse. Before it, slow-corner setup read -744 ps, because nets that the placement estimate had priced as short were long on the routes (a scan flop drove 53.7 fF with an 873 ps edge). Repair fixed those nets and most of the setup miss, but it added 9,906 cells and raised the SLVT share from 9.2% to 21.3%, and the overflow rose from 50 to 4,020.

.. list-table::
   :header-rows: 1
   :widths: 28 12 14 12 12 22

   * - Point (round-2 placement)
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Hold TNS
     - Cells, SLVT
   * - Tree, before repair
     - -56.7
     - -85
     - -42.9
     - -8,987
     - 43,288, 10.3%
   * - Tree, after repair
     - 15.9
     - 0
     - 15.0
     - 0
     - 47,170, 9.2%
   * - Global route, before repair
     - -744.3
     - -261,978
     - -50.6
     - -1,684
     - 47,170, 9.2%
   * - Global route, after repair (also the final report)
     - -291.9
     - -22,513
     - -13.6
     - -38
     - 57,076, 21.3%

The clock report on the final database gives these figures in ps. Extraction refused the shorted layout, so the report timed it on its global routes, as it says in its first lines::

   parasitics: global_routing
   clock clk    slow  port_registers    2539    281.8    296.4    325.9     44.1     29.5
   clock clk    slow  macros mean less register mean      5.2

.. list-table::
   :header-rows: 1
   :widths: 22 10 12 12 12 12 12

   * - Group
     - Corner
     - Pins
     - Least
     - Mean
     - Largest
     - Skew
   * - clk, port registers
     - SS
     - 2,539
     - 281.8
     - 296.4
     - 325.9
     - 44.1
   * - clk, port registers
     - FF
     - 2,539
     - 169.4
     - 178.5
     - 200.7
     - 31.3
   * - fclk, port registers
     - SS
     - 225
     - 141.6
     - 145.2
     - 148.6
     - 7.0
   * - fclk, port registers
     - FF
     - 225
     - 80.6
     - 85.0
     - 89.4
     - 8.8
   * - clk, macros
     - SS
     - 16
     - 292.4
     - 301.6
     - 313.4
     - 21.0
   * - clk, macros
     - FF
     - 16
     - 174.1
     - 184.2
     - 194.2
     - 20.1

The farthest clk port register lies 29.5 ps from the mean at SS and 22.1 ps at FF, and the macros' mean is 5.2 ps after the registers' mean at SS. Skew here is the spread of the middle of the early and late arrival over the group.

What failed and what was not checked
------------------------------------

- Neither placement routed. Both detailed routes ended after one round with over 238,000 violations, well inside the time limit, so the final databases, the timing figures after the tree and the GDS rest on layouts with shorts. No sign-off run was made on them.
- The first global route run on the first placement failed after 11 minutes, because the second route was called without ``-verbose`` and printed no congestion table to read the overflow from. The stage now always routes with ``-verbose``.
- The first final stage stopped in extraction on the shorted layout, and the first fill stopped because only LVT fillers were named while the rows also hold RVT cells. Both are mended, and the final stage ran through on the round-2 placement.
- The first GDS merge of a routed DEF stopped on its own via check, because KLayout names the cell of the via ``VIA12`` as ``VIA_VIA12``. The check now looks for both names.
- The kit ships no GDS of ``fakeram7_2048x39``, so the macro stays in the GDS as its LEF abstract (pins and outline). No DRC or LVS deck was run on the GDS.
- FF setup on the first placement's global routes missed by 20 ps on wires that the congestion stretched. The round-2 placement met FF setup.
- Extracted timing was not reached on either placement, because extraction needs a layout without shorts. The figures after the global route use its estimates.
- The equivalence checker was not run on ``final.v``.
- The tree's skew bound (``-max_skew``) is an option of the team's router that OpenROAD's tree builder lacks. It is the only such option left in the stages.

Next steps
----------

The channels beside the centre column must take fewer cells and wires before the detailed router can finish. The repair on the global routes adds cells there, so the placement's own estimate should be brought closer to the routes first, for example with routability-driven placement at a lower density in those channels. The stages themselves need no change for that.
