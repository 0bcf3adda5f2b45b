Spare-cell variant of the 1.2 GHz grade
=======================================

The variant ``sf_slice_spare`` is the grade's netlist laid out with 19 islands of spare cells (floorplan document, Spare cells). Every stage ran on eight threads with the grade's settings and the island script between global placement and stitching.

First layout
------------

The first layout gave every island the unit mix (29 spares), clocked the spare flops from the ``clk`` and ``fclk`` ports, and took their scan enable from the port net. Global placement then reported a worst slack of -1,665.8 ps, on the scan enable of the spare flops: the port net had 85 loads and 293 fF before repair, where the grade's flops sit on leaves of the ``scan_en`` tree. The islands now take the scan enable from the leaf net of their unit's nearest register, and global placement reported -513.2 ps, the grade's figure (a clk path of the way banks that placement repair closes).

That layout (706 spare cells) routed clean, and ``signoff run signoff/sf_slice_spare.toml`` passed 30 checks with setup +44.1 ps at SS and hold +9.0 ps at FF. Only the record check failed, because the configuration had no row in ``runs/signoff.csv`` yet.

The trial of the metal-only ECO then showed two faults of the plan (run record *Metal-only ECO of the WAY_DISABLE lock*). A spare flop on the free ``clk`` could not stand in for a register on the gated core clock, and the lock needs a gate for every way in the P5 victim picks, which the pipeline's unit mix (two OA21) could not give. The spare flops of ``clk`` now hang on the block clock gate's output, the pipeline island has the way mix (16 AO21 and 16 OA21), and the register mix of the configuration and scrub islands has 16 AO21.

Final layout
------------

``make spare-gds`` at commit 7dbe292 built 743 spare cells (631 spares and 112 ties) in 84.4 um2, with the DEF checksum 3459caa1. The flow's own timing after the last stage was setup +36.1 ps at SS and hold +12.8 ps at FF, with no router violation. The floorplan check with the spare plan passed every item:

::

    spare cells: 743, 84.4 um2 beside the functional cells, 0.38% of the free core
    PASS spare_mix: 19 islands, 0 faults
    PASS spare_places: 0 faults
    PASS spare_ties: 0 faults
    PASS spare_chains: 0 faults
    spare reach SDFHx1_ASAP7_75t_L     19 islands, furthest register 119.4 um
    spare reach AO21x1_ASAP7_75t_L     19 islands, furthest cell 130.5 um
    PASS chain_balance: clk 684 to 685, fclk 511 to 512

``signoff run signoff/sf_slice_spare.toml --record`` gave ``SIGNOFF PASS`` with 30 checks, and wrote the configuration's row of ``runs/signoff.csv``. ``make spare-checks`` passed: the floorplan check and its two bad plans, the scan shift through the 16 chains with the 84 spare flops, the cell check (SLVT 7.44%, no banned cell), the power ratio (idle 11.8% of full load) and the clock report.

Cost
----

The grade's column is the ``--record`` run of release 1.2.1 on its layout (DEF checksum 0a345978) and the sign-off power check on its idle run. The variant's column is the run above and ``signoff run signoff/sf_slice_spare.toml --only power`` on the idle run (``-D power_run=test=idle -D power_from=idle_from_ns -D power_to=idle_to_ns``). Both columns' SLVT share and starting utilization come from ``make fast-checks`` and ``make spare-checks`` at commit 7dbe292.

.. include:: tables/spare_cost.rst

The spares add 84 flip-flops on the clock tree and 743 cells of leakage, 0.55 mW at full load (0.52 mW of it in the clock network), and 1.1% to the standard-cell area. The worst static IR drop rose from 1.57% to 1.91%, still within the 3% limit; the run did not locate the rail and place, so the cause is not known (the extra clock load is one candidate). Setup slack is 10.4 ps lower than the grade's, because placement and repair ran on a different netlist; the flow's own figure after routing was +36.1 ps for the variant against +35.5 ps for the grade's run in the same session. The idle share and the SLVT share are lower than the grade's. The starting utilization is the functional cells' figure, 29.7%, and stays open in ``signoff/pending``.
