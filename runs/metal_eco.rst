Metal-only ECO of the WAY_DISABLE lock
======================================

The ECO takes the lock of release 1.3 into the spare-cell layout by reconnecting spare cells (ECO document, Metal-only ECO of release 1.3). The plan was written from the patched synthesis at 833 ps and the spare-cell layout's netlist, and every trial ran ``make metal-eco`` on eight threads or four.

Trials on a second build of the spare-cell layout
-------------------------------------------------

The first trials ran on a build of the spare-cell layout at four threads, whose spare flops were still clocked from the ``clk`` port.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Trial
     - Result
     - Cause and change
   * - Plan with the lock logic, the 16 write gates and the read-back in the configuration island, each bit's register output taken as it is
     - stopped: a tie net may not be touched (ODB-0372)
     - the layout keeps spares and ties out of optimization; the script frees each taken cell and its tie
   * - Same
     - stopped: no net of the other polarity for way 8
     - its QN drives only buffers; the script follows buffers to an inverter
   * - Same
     - routed clean, setup -86.9 ps at SS
     - ``way_disable[15]`` QN took a 22.6 fF wire to the pipeline island and slowed its path to ``allocate_other6``; the script now takes the copy of a signal with the most setup slack once the wire is charged
   * - Slack-first choice, then wire-charged choice
     - -32.5 ps, then -29.0 ps
     - four disable bits had no copy with slack to spare; the plan buffers them with spare ``BUFx2`` near the register
   * - Four buffers
     - +8.0 ps at SS, +8.3 ps at FF
     - equivalence, RTL and frozen checks of the sign-off command: equivalence and RTL failed on 33 registers; the spare flop on the free ``clk`` found no partner in the lock register, which the RTL clocks from the core clock behind the block clock gate

The spare flops of ``clk`` now hang on the block clock gate's output, and the pipeline island and the register islands got the way and register mixes (run record *Spare-cell variant of the 1.2 GHz grade*).

On the final spare-cell layout
------------------------------

The first run on the final layout (``make spare-gds`` at eight threads) took the 16 write gates from the configuration island and missed setup by 7.7 ps, on the reset path into ``way_disable[5]``: the gate added 88 ps and a round trip of wire. The configuration island sits at the median of all 376 configuration registers, at y = 62.7 um with the counters, while the ``WAY_DISABLE`` register sits at y = 95 to 108 um beside the scrub island (y = 96.6 um), and the response register at y = 11.6 um beside the link's island. The plan now takes each spare from the island nearest the register that it serves: the lock and its 16 write gates from the scrub island, the read-back from the link's island, two of the four buffers from the ingress island on the way to the pipeline, and the victim terms from the pipeline island. The wire charge was raised from 0.8 to 1.2 ps/um, the figure that the trial of -29.0 ps showed.

The sign-off command then passed every check of that layout but one. Its electrical check found 347 ps of slew at SS on four pins of ``eco_lock``, against 320 ps: one ``INVx1`` in the scrub island drove the lock over about 150 um of wire to the pipeline and link islands. Two more spare inverters of the scrub island now take one wire each, and the script stops on any slew or load miss by its own timing. That check was not seen failing on a bad layout; its limit is the same 320 ps, and its worst pin on the final layout is 236.6 ps.

::

    metal eco: 46 spare cells taken, 12 new nets, 136 nets routed again
    router violations: 0
    supply shapes unchanged: M5 338 via 96168 M6 2263 M8 57 M9 28 M2 6276 M1 6276 M4 16203 M3 16203
    WNS slow setup 35.9 ps, hold 32.4 ps
    WNS fast setup 204.4 ps, hold 12.8 ps
    slew and load misses: 0
    antenna violations: 0

The layer comparison of the two GDS files (``make metal-eco-masks``, in the release run) found 13 layers changed, all metal and via:

::

    gds_mask_diff: 1095037 and 1096156 instances, 1965 placements differ
    19/0 M1 drawing: 269 placements of VIA_VIA12
    20/0 M2 drawing: 408 polygons of the top cell; 269 placements of VIA_VIA12; 584 placements of VIA_VIA23
    30/0 M3 drawing: 565 polygons of the top cell; 584 placements of VIA_VIA23; 558 placements of VIA_VIA34
    40/0 M4 drawing: 416 polygons of the top cell; 558 placements of VIA_VIA34; 279 placements of VIA_VIA45
    50/0 M5 drawing: 313 polygons of the top cell; 279 placements of VIA_VIA45; 119 placements of VIA_VIA56
    60/0 M6 drawing: 137 polygons of the top cell; 119 placements of VIA_VIA56; 156 placements of VIA_VIA67
    70/0 M7 drawing: 78 polygons of the top cell; 156 placements of VIA_VIA67
    gds_mask_diff: 13 layers differ, 0 outside ^(M[1-9]|V[1-8])

The masks that the ECO changes are therefore M1 (the landing pads of V1 only), V1, M2, V2, M3, V3, M4, V4, M5, V5, M6, V6 and M7. The base layers, V7, M8, V8 and M9 are unchanged. ``make metal-eco-masks-case`` shows the comparison failing on the grade's layout against the spare-cell one, where every base layer differs.

``make metal-eco-checks`` passed: the floorplan check with the taken spares (mix, places and reach held, the untaken spares still tied), the layer comparison and its bad case, the scan shift through the 16 chains with the lock flop in its chain, the four-state run of the patched RTL, the cell check (SLVT 7.44%, no banned cell) and the power ratio (idle 11.7% of full load), on the 44-spare layout and again in the release run on the final one.

Sign-off
--------

The release run of ``make signoff`` (run record *Release 1.3*) rebuilt the ECO layout with the DEF checksum d2144708 of the final run above and gave ``SIGNOFF PASS`` with 29 checks. The frozen check found the base layers, the pins, their order, the outline and the M8, V8 and M9 wires unchanged, and its goals 0 cells added, removed, resized or moved, with 150 nets routed again. The equivalence check proved the final netlist equal to the patched synthesis and the RTL check equal to the patched RTL, with the spare flop paired with the lock register.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Spare-cell variant
     - Metal-only ECO
   * - Setup slack at SS, hold slack at FF, functional mode
     - +38.3 ps, +12.8 ps
     - +38.2 ps, +12.8 ps
   * - Setup slack at SS, shift mode
     - +533.9 ps
     - +533.9 ps
   * - Mean ``clk`` arrival at SS, skew at the port registers
     - 404.9 ps, 16.8 ps
     - 404.9 ps, 16.8 ps
   * - Standard-cell power at full load, idle share (TT)
     - 18.139 mW, 12.3%
     - 18.147 mW, 12.3%
   * - Static IR drop, worst rail
     - 1.91%
     - 1.92%
   * - Gate-level runs, coverage of lines and branches, mutants
     - 24 of 24, 99.4% and 98.6%, 100%
     - 24 of 24, 99.4% and 98.6%, 100%
