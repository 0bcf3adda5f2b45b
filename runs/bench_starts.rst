Random starts and races in the bench
====================================

Release 1.2 left the grade open on one gate-level run: ``protocol`` on the grade's final netlist failed from the random starts seed 1 and all ones, in ``case_line_match_last_entry`` (release 1.2 run record, Gate-level ``protocol`` run). This record traces what the random start changed, and gives the runs that judged the bench's mends. The design, the layouts, the flow and the constraints did not change.

What the random start changes
-----------------------------

The sign-off command's gate-level runs fill registers, memories and the bench's four-state variables at random (``+verilator+rand+reset+2 +verilator+seed+N``, or ``+verilator+rand+reset+1`` for all ones). Two copies of its gate-level build of the grade's final netlist (the files of the release 1.2 clean clone at d0885bd) were made with the bench's port trace compiled in (``SF_PORT_TRACE``), one with the bench as released and one with only its clocks declared low, and each ran ``protocol`` at 833 ps. These builds are not kept. Each trace line holds every output at a ``clk`` or ``fclk`` falling edge, and the comparison takes data only with its valid and starts after the reset.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Bench
     - Seed 1
     - Seed 2
   * - As released
     - ``clk`` began high and fell at time 0. ``BENCH FAIL STATUS with every RD_U waiting: register 00000008 read 00001503, expected 00001700``
     - ``clk`` began low. ``BENCH PASS``
   * - Clocks declared low
     - ``BENCH PASS``, trace equal to seed 2's, seed 3's and all ones' after the reset
     - ``BENCH PASS``

With the bench as released, the traces of seeds 1 and 2 agree after the reset up to ``clk`` cycle 2337. There seed 2 writes the ``RSNP_RSP`` flit ``0x0000000000000000010018402bc50304`` into the link (``fl_tx_valid`` at ``fclk`` cycle 1559), and seed 1 writes it later. That is the remote snoop of ``case_victim_line_in_two_clusters``, which waits for acknowledges that the cluster models give after random delays of 0 to 6 cycles.

The state behind the difference is the bench's own: ``clk`` and ``fclk`` were four-state variables with no value of their own, set low by an initial block at time 0. From a random start a clock could begin high, and then fell at time 0. At every falling edge each cluster model draws its snoop-port stall from the bench's one random stream, so the extra edge drew at least four more values, and every later random choice of the run moved: acknowledge delays, and with them the time that each case takes. The slice saw the same reset and the same first requests. ``case_line_match_last_entry`` then met other timing, and its fixed acknowledge delay no longer covered the read of ``STATUS`` (R61).

With the clocks declared low (``logic clk = 1'b0``), the bench's stimulus no longer depends on the start, and ``make gate-start-compare`` compares the port traces of every run from seeds 1, 2 and 3 and all ones, with the kit's cell models and the project's simulator. No output after the reset differed, so the slice's cycles after the reset do not depend on the contents of its registers without reset or of its memories before the start-up write covers them, in these runs, and the interface's reset section needs no change.

.. list-table::
   :header-rows: 1
   :widths: 34 14 16 36

   * - Netlist
     - ``clk``
     - Description
     - Result
   * - Grade, ``build/fast/flow/final.v`` (DEF 0a345978)
     - 833 ps
     - release 1.1 copy
     - 12 runs, each passed from all four starts, traces equal
   * - Release 1.0 base, ``build/flow/final.v`` (DEF 34a951ba)
     - 943 ps
     - ``design.json``
     - 12 runs, each passed from all four starts, traces equal
   * - Kit-update ECO, ``build/eco/final.v`` (DEF 8e62db93)
     - 943 ps
     - ``design.json``
     - 12 runs, each passed from all four starts, traces equal
   * - Functional ECO, ``build/funceco/final.v`` (DEF 3862abbf)
     - 943 ps
     - release 1.1 copy
     - 12 runs, each passed from all four starts, traces equal

All four rows ran with the bench of commit 00af85c, whose clocks are declared low and whose ``case_line_match_last_entry`` holds its acknowledges. The later changes to ``case_victim_line_in_two_clusters`` and the ``case_waiting_entry`` cases (R64, R65) came after these runs; the sign-off command's gate-level check ran the final bench from its four starts on every netlist (run record, Release 1.2.1). ``make gate-start-case`` runs ``protocol`` on the same netlist with the bench's clocks left to the random start (``tests/cases/bench_clock_start.sed``): seed 2 then began with ``clk`` high, and the comparison fails at ``clk`` cycle 2337 and ``fclk`` cycle 1559 with the same flit as in the sign-off command's build above.

Runs over bench seeds
---------------------

``make sim-seeds`` and ``make func-sim-seeds`` (verification plan, Running the bench) gave every run bench seeds 1 to 12, which also set the phase of ``fclk``, at 943 and 833 ps, on the release 1.0 RTL and on the release 1.1 copy. The three ``random`` runs differ only by their seed, so each target makes 120 runs. No run failed, before the protocol cases were changed (at 8d3992e, whose bench already held the acknowledges of ``case_line_match_last_entry``) or after (at cf311e1):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Target
     - 943 ps
     - 833 ps
   * - ``make sim-seeds``
     - 120 of 120
     - 120 of 120
   * - ``make func-sim-seeds``
     - 120 of 120
     - 120 of 120

The failing case of release 1.2 came from the random start alone: on the RTL, whose clocks always began low, its fixed delay held at every seed. A reading of the bench and its patch found two more cases that raced fixed acknowledge delays against the stimulus by wide margins, at least 114 and 357 cycles over these seeds (design review, R64 and R65), and one bound with a single issue slot to spare (R66). The placed writes of R30, R33 and R42 landed in their cycles at every seed and both periods: 804 placements in the 48 ``errors`` and ``way_disable`` runs of ``func-sim-seeds``, each checked by the pipeline probe.

The first form of ``make gate-start-compare`` piped each comparison through ``sed`` and lost its exit status, so it could pass a run whose traces differed. CI's ``gate-start-case`` step found this on the grade's placed netlist, where the comparison printed ``FAIL trace compare`` and the target passed. The target now keeps the status. The logs of the four rows above print ``PASS trace compare`` for each of their twelve runs, so the rows stand. They were run again at commit a1a4603, with the mended target and the bench of release 1.2.1, which adds the held acknowledges of R64 and R65: on each of the four final netlists, every one of the twelve runs passed from all four starts, and every comparison printed ``PASS trace compare`` (logs of ``make gate-start-compare``, not kept in the repository).
