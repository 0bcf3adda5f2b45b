Verification plan
=================

The self-checking testbench ``sf_tb`` drives every port of ``sf_slice`` and checks what comes out against a reference model written from the interface specification. Four cluster models present requests, take snoop-out words and acknowledge each ``INV``. They take every snoop-out word, ``CMP`` included, without waiting for any of their own requests, as the interface requires, and stall the snoop-out port only at random or where a test case asks for it. A link model acts as the die-to-die adapter and counts credits in both directions. The reference model ``sf_ref_model`` holds the copy of every line that each of the sixteen cores has (invalid, shared or unique), every request, ``INV`` and remote snoop in flight, and the configuration registers that software can predict. It checks every cycle. A run ends with ``BENCH PASS``, or with ``BENCH FAIL`` and the first failed check.

The bench never reaches inside the design and overrides no parameter, so the same runs judge the RTL and the netlists. The exceptions are the gate comparison and the flush check below, whose code is compiled only with ``SF_GATE_COMPARE`` or ``SF_FLUSH_CHECK`` defined, and the pipeline probe of the release 1.1 bench, which is bound only with ``SF_PLACEMENT_CHECK`` defined, as ``make func-sim`` and CI build it (Release 1.1 bench, Writes placed in a cycle of a read).

Running the bench
-----------------

You run all twelve runs with ``make sim`` and one run with ``make sim-NAME`` (add ``SEED=N`` for another seed). The build and the logs are kept in ``build/bench/``. The simulator and its options are set in ``tools/mk/sim.mk``, where ``SIMULATOR=verilator`` selects plain Verilator, as sign-off uses. Each run takes ``+test=NAME``, ``+seed=N`` and ``+period_ns=P`` (the ``clk`` period, 0.943 by default). ``fclk`` runs at 1.25 ns, with a start offset that depends on the seed. ``+verbose`` prints every transfer at the cluster ports and on the link.

You run every run over bench seeds 1 to 12 with ``make sim-seeds``, and on the release 1.1 copy with ``make func-sim-seeds``, which builds the bench as ``make func-sim`` does. ``SEEDS`` sets the seeds and ``BENCH_PERIOD`` the ``clk`` period. The seed sets the bench's random choices and the start offset of ``fclk``, which takes seven values. The three ``random`` runs differ only by their seed, so each target makes one ``random`` run for each seed, 120 runs in all, four at a time. Each run is judged as in ``make sim`` and has its log in ``seeds/PERIOD/`` under the bench's build folder. The target prints one line for each failing run with its seed, period and first failed check, and fails. A run that has no result after ``SEED_RUN_SECONDS`` (600) fails too. ``make sim-seeds-case`` shows the target failing: on a copy of the bench whose ``latency`` run accepts only 7 cycles, ``sim-seeds`` must list exactly the ``latency`` runs of seeds 1 and 2 and fail.

Every run passed at every seed, before and after the protocol cases below were changed to hold their acknowledges, and again at commit a6633dd, where the wake case wants exactly 3 and 7 cycles and the model judges an owed ``ERR`` flit at the rising edge that ends its bound. There ``make func-sim-seeds`` gave 3 and 7 cycles at all twelve seeds at both periods, and ``make sim-seeds`` was run at 943 ps only:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Target
     - 943 ps
     - 833 ps
   * - ``make sim-seeds``
     - 120 of 120
     - 120 of 120
   * - ``make func-sim-seeds``
     - 120 of 120
     - 120 of 120

The clock gate model is taken from the PDK at build time, and the macro model is ``sim/fakeram7_2048x39.v``, whose writes replace the stored word.

You check the block-level clock gate with ``make sim-gate-compare``. It builds the bench with ``SF_GATE_COMPARE`` into ``build/bench/gate_compare/`` and runs each of the twelve runs twice, once as designed and once with ``+gate_open``, which forces ``active`` high. Each run writes every output port at every ``clk`` and every ``fclk`` falling edge to a trace, and the target fails at the first line where the two traces differ, printing both lines. In the same build, a checker bound into every ``sf_clock_gate`` fails the run when a gate under ``core_clk`` is enabled at a ``clk`` edge for which ``u_active_gate`` is closed, outside reset and scan shift. The target also fails when either run does not pass. A copy of the RTL with ``clN_req_valid`` left out of ``active`` fails it in the ``workload`` run: the checker reports ``u_pipe.u_stage2_gate`` enabled at 2094.0 ns, and the traces first differ at ``clk`` cycle 2224, where ``cl0_req_ready`` and ``cl0_snp_valid`` stay low in the gated run. The bench's own checks pass on that copy, because the request is only served a slot later, so the comparison is the check that catches such a fault.

You check the flush rate with ``make sim-flush-check``. It builds the bench with ``SF_FLUSH_CHECK`` into ``build/bench/flush_check/``, which binds a checker into ``sf_slice``, and runs ``reset_clk``, ``errors``, ``way_disable`` and ``protocol``, the four runs that flush. The checker follows every operation of the walker, scrub steps included, and sets the slot in which the next one is due by the table of the interface specification (Scrub and flush). An issue that is sent back in P2 counts as an operation of its own. A ``WAY_DISABLE`` write that starts a flush while the walker is idle, with no scrub step pending, sets the first flush operation due in the first slot from the write's cycle 3, as the interface states. The checker fails the run when a flush operation issues before its due slot, or while the walker's operation before it is still in the pipeline. While a flush runs, it also fails the run at a due slot in which the walker issues nothing, unless a completion issued there, the walker lacked tracker or snoop-out space, or it waited for a freed tracker entry. Such a slot is counted as excused, and the next slot is then due. For every step, the checker requires one flush operation for each of the step's ways, lowest way first, all on the step's set, and each way taking effect exactly once before the step ends. A step must take the set after that of the step before, or set 0. A run in which no flush operation was judged against its due slot fails. With ``+flush_check_report`` the checker prints each miss and lets the run go on. Each run prints its counts.

The target passes on the released RTL. The table gives the runs of commit ff70f65. The ``protocol`` run flushes less in later commits, because its cases end sooner. Since its acknowledges are held and released by the cases, it gives 430 flush operations in 43 steps, 420 issued when due and 3 later after 15 excused slots, and passes. The operations that are judged are those that follow another operation of the walker while a flush runs, and the first operation of a flush that a write starts at an idle walker. The first operation of a flush that starts behind a scrub step, or that a write adds to a running flush, is judged only against the walker's operation before, and the four of ``protocol`` that are left of a step after its ways were enabled again are not judged. At commit ff70f65 no first operation was judged. With the check of the first operation, the four runs judged 3 (``errors``), 2 (``way_disable``), 1 (``reset_clk``) and 1 (``protocol``) first operations, every one issued in its due slot, and the other counts did not change. On the release 1.1 copy, built the same way from the copy's files and run with ``reset_fclk`` as well, the five runs judged 9 (``errors``), 66 (``way_disable``), 2 (``reset_fclk``), 1 (``reset_clk``) and 1 (``protocol``) first operations, every one in its due slot, with the other counts of the last table below. Both gave the same first operations at 833 ps (``BENCH_PERIOD=0.833``), and ``make sim-flush-case`` passed there too, with ``flush_first_late.sed`` failing the first operation due at cycle 2121.

.. list-table::
   :header-rows: 1
   :widths: 16 14 12 12 10 14 12 10

   * - Run
     - Flush operations
     - Steps
     - Sent back in P2
     - Least gap (cycles)
     - Issued when due
     - Issued later
     - Excused slots
   * - ``reset_clk``
     - 91
     - 91
     - 0
     - 8
     - 73
     - 17
     - 37
   * - ``errors``
     - 20,480
     - 6,144
     - 0
     - 6
     - 20,477
     - 0
     - 0
   * - ``way_disable``
     - 6,147
     - 4,096
     - 3
     - 4
     - 5,506
     - 639
     - 639
   * - ``protocol``
     - 580
     - 58
     - 0
     - 6
     - 572
     - 3
     - 25

On the release 1.1 copy (``make func-src``), built with the same checker from the copy's files, ``reset_clk`` and ``protocol`` gave the same figures and passed at commit f811038. ``errors`` and ``way_disable`` carry the release 1.1 cases, which add the three one-way flushes of the recovery to ``errors`` and 64 flushes that the window stops early to ``way_disable``. ``reset_fclk`` flushes only in release 1.1, so it was run on the copy with ``FLUSH_CHECK_RUNS=reset_fclk``. All three passed:

.. list-table::
   :header-rows: 1
   :widths: 16 14 12 12 10 14 12 10

   * - Run
     - Flush operations
     - Steps
     - Sent back in P2
     - Least gap (cycles)
     - Issued when due
     - Issued later
     - Excused slots
   * - ``errors``
     - 26,624
     - 12,288
     - 0
     - 6
     - 26,617
     - 1
     - 1
   * - ``way_disable``
     - 6,721
     - 4,670
     - 3
     - 4
     - 6,010
     - 642
     - 644
   * - ``reset_fclk``
     - 4,096
     - 4,096
     - 0
     - 8
     - 4,093
     - 1
     - 1

The placed writes of the release 1.1 bench add three one-way flushes to ``errors`` and change the stops of the ``way_disable`` flushes. Run again on the copy with ``FLUSH_CHECK_RUNS="errors way_disable"``, both passed:

.. list-table::
   :header-rows: 1
   :widths: 16 14 12 12 10 14 12 10

   * - Run
     - Flush operations
     - Steps
     - Sent back in P2
     - Least gap (cycles)
     - Issued when due
     - Issued later
     - Excused slots
   * - ``errors``
     - 32,768
     - 18,432
     - 0
     - 6
     - 32,758
     - 1
     - 1
   * - ``way_disable``
     - 6,748
     - 4,697
     - 3
     - 4
     - 6,026
     - 641
     - 644

``make sim-flush-case`` shows the flush check failing on bad inputs. Each case is a copy of the RTL with a script from ``tests/cases/`` applied to one file, and ``way_disable`` runs on it. For the first two, a second run with ``+flush_check_report`` must fail on the bench's own time for the opening one-way flush. The target fails if a run passes or gives another message.

.. list-table::
   :header-rows: 1
   :widths: 22 26 28 24

   * - Case
     - Change
     - Flush check
     - Bench's flush time
   * - ``flush_spacing_sixteen.sed``
     - The walker spaces its flush steps by 16 cycles in place of 8.
     - ``flush operation due at free-clock cycle 2125 not started at cycle 2125, with nothing else waiting`` at 2006 ns
     - ``one-way flush still running 16554 cycles after the way-disable write, bound 16544``
   * - ``flush_step_at_once.sed``
     - The walker starts its next step in the cycle in which its last operation takes effect, with no spacing counter.
     - ``flush operation of set 1 started 6 cycles after the walker's operation before, least 8`` at 2004 ns
     - ``one-way flush ended 12299 cycles after the way-disable write, faster than one set every eight cycles``
   * - ``flush_step_ends_early.sed``
     - Ingress ends the walker's step when the step's first operation takes effect.
     - ``flush step of set 0 ended with ways 0004 of 0204`` at 18500 ns, in the two-way flush
     - not run
   * - ``flush_first_late.sed``
     - The walker loads its spacing counter with 2 as a write disables a way at an idle walker, so the first flush operation comes one slot late.
     - ``first flush operation of the WAY_DISABLE write of free-clock cycle 2114 due at cycle 2117 not started at cycle 2117, with nothing else waiting`` at 1998 ns
     - not run

The walker's own spacing counter does not set the rate. Two copies in which it was loaded with 3 and with 0 in place of 7 gave logs identical to those of the released RTL in the four runs. The walker's next step cannot start before its last operation has left P6, and the first slot after that comes 8 cycles after that operation's issue.

The sign-off configuration also plants one fault of the project's own. ``tests/faults/no_error_entry.patch`` lets responses take every transmit entry, so none is kept for ``ERR``, and the ``reset_fclk`` run must fail on the patched copy and pass on the clean one. You run it with ``signoff run signoff/sf_slice.toml --only faults``. On the patched copy the run stops at the assertion of ``sf_async_fifo`` on a write to the full transmit FIFO, and with that assertion left out the bench fails on a ``CFG_RSP`` out of order.

Checks
------

The checks below apply in every run. A request, ``INV`` or link access that does not finish, and a run that passes its time limit, also fail.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Port
     - Check
   * - Cluster request
     - Every request is taken in port order. No ``clN_req_ready`` is high from ``RESET_LATENCY`` (4) cycles after ``rst_n`` falls until 2048 cycles after it rises.
   * - Snoop-out ``CMP``
     - Every request gets exactly one ``CMP`` with its txn, a one-hot core and its line. The unique bit is set for ``RD_U`` alone. A shared ``CMP`` never arrives while another core holds the line unique, and a unique ``CMP`` never arrives while any other core holds it.
   * - Snoop-out ``INV``
     - Every ``INV`` lists at least one core, and each listed core holds the line or has an ``EVICT`` of it in flight. Its cores drop the line when the word is taken. An id is not sent to a cluster again before its acknowledge.
   * - Snoop-out, both
     - Type is 0 or 1, and reserved bits are zero. No ``clN_snp_valid`` is high during a ``clk`` reset or the start-up write.
   * - Link, receive
     - The slice never returns more than 8 credits, and returns none while ``fl_link_up`` is low. At rest the adapter holds all 8.
   * - Link, transmit
     - The slice never sends without a transmit credit, nor while ``fl_link_up`` is low. Reserved bits are zero, and every response matches an access in flight.
   * - ``RSNP_RSP``
     - No core still holds a copy that it had when the snoop was sent. Hit set is preceded by an ``INV`` for the line. Where nothing else touched the line's set, hit is set exactly when a core held the line.
   * - ``CFG_RSP``
     - One response per access, in order, with the register address of the access. Writes return zero. ``WAY_DISABLE``, ``SCRUB_CTRL`` and unlisted addresses read exactly, and reserved register bits read zero.
   * - Every output
     - No control output is unknown once reset has acted.
   * - At rest
     - When traffic has drained, no cluster holds more lines of a set than its filter has enabled ways, and no set holds more lines than the enabled global ways.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 64 22

   * - Run
     - Sequence and checks
     - Covers
   * - ``workload``
     - Scrub is switched off, and all four clusters keep four requests waiting for lines in sets that nothing else touches. The run prints ``FIGURE requests_per_cycle``, the requests taken per cycle over 800 whole slots. A mixed phase follows with misses, victims, ``EVICT``, reserved opcodes, slow and reordered acknowledges, snoop-out stalls, remote snoops and configuration traffic. ``CNT_REQ`` and ``CNT_RSNP`` must match the traffic. ``FIGURE load_from_ns`` and ``FIGURE load_to_ns`` bound the activity for power.
     - R1
   * - ``latency``
     - Requests that hit in both levels and need no ``INV``, one at a time at both slot phases, and upgrades of a sole holder. Each must take 7 cycles, or 8 when it waits for a slot. The run prints ``FIGURE hit_latency_cycles``. ``CNT_HIT`` and ``CNT_REQ`` must match.
     - Latency target
   * - ``idle``
     - No traffic for 3300 cycles with scrub at its reset setting. Nothing leaves any port. ``FIGURE idle_from_ns`` and ``FIGURE idle_to_ns`` bound the idle window, in which the block-level clock gate opens only for the scrub steps.
     - R7, idle power
   * - ``reset_clk``
     - ``rst_n`` alone in mid-traffic, with a flush running. The cluster models are reset with it, stale acknowledges and link flits are sent during the reset, and every port presents a request throughout. Each request must be taken in the first ready cycle, and the first link access with the first credit. Registers read their reset values, and remote snoops of lines held before the reset miss.
     - R5
   * - ``reset_fclk``
     - ``frst_n`` alone in mid-traffic, with remote snoops in flight and the clusters still busy. Flits and credits sent while the link is down must be dropped. ``SCRUB_CTRL`` keeps its value, ``CNT_REQ`` does not fall, and remote snoops of held lines hit afterwards. One transmit credit at a time is then granted. Global way 0 of a set is then given an uncorrectable word. A request that finds it while ``frst_n`` holds the link down must give one ``ERR`` flit after the link comes up, carrying the value that ``ERR_STATUS`` reads. An ``ERR`` held in the transmit buffer without a credit must be lost when the link goes down, with ``ERR_STATUS`` bit 1 kept. With credits withheld and eight configuration reads waiting, seven responses fill the transmit buffer, and the ``ERR`` must take the eighth entry, after which every response and the ``ERR`` must arrive once credits return. With ``test_mode`` high, ``frst_n`` and then ``rst_n`` are held low, and within two cycles of the pin falling ``fl_link_up``, ``fl_rx_credit``, ``fl_tx_valid``, every ``clN_req_ready`` and every ``clN_snp_valid`` must be low until the pin rises. Both domains must then come back up.
     - R5, R20, R21
   * - ``victims``
     - Sixteen sets (set 0, the eleven sets that differ from it in one address bit, and four more) are filled in all sixteen ways with lines of distinct tags, so a stuck macro address bit makes two of them share a word. A single-bit error is planted in a different way of each set, and ``ERR_STATUS`` must name that way and set. Every line is then taken unique by another core of its cluster and evicted, and the sets are filled again, which must need no victim. A set in which each cluster's copy is removed by ``RD_U`` from the next cluster, and a line removed by a remote snoop (a second snoop must miss), must also fill all eight global ways without a victim, and three lines in one cluster set must give one cluster victim. All seven counters are checked exactly after each of these cases. Eight sets then each take a global victim among lines of which a different one has tag bit 25 set, and every line still held is taken unique by another core of its cluster, which must invalidate its holder. Then cluster and global victims whose line is requested again 0 to 10 cycles after the last acknowledge, then probed by ``RD_U`` from another cluster and by a remote snoop. ``RD_U`` waiting for a slow acknowledge while two misses fill its cluster set. The tracker boundary follows, with cluster 3's acknowledges held so that each ``RD_U`` of cluster 2 keeps exactly one entry. Hits from one to three clusters, sent in the same cycle, count as allocating operations, and the cycles between their ``CMP`` words show when each one issued. They must be 2 and 2 with 18 live entries, 2 and 4 with 19, 2 with 20 and 6 with 21. A single hit must take 7 or 8 cycles with 22, and must stall with 23 until an entry is freed, then complete 7 cycles after the ``CMP`` that freed it. One ``RD_U`` that also takes a cluster victim fills all 24 entries, ``STATUS`` must show 24, a hit must wait and an ``EVICT`` of another cluster must complete. A victim-heavy phase with acknowledges of 150 to 400 cycles then fills the tracker, with ``STATUS`` read under load.
     - R2, R3, R4, R18
   * - ``errors``
     - Reset values, unlisted addresses and read-only ``STATUS``. All ways but global way 7 and way 0 of cluster 0 are disabled. Single-bit errors in both, a double-bit error planted as an entry is freed, and a single-bit error found by scrub, checked by ``CNT_CORR``, ``CNT_UNCORR``, ``ERR_STATUS`` (way, set and write-one-to-clear) and the traffic that follows. A single-bit error is then planted at each of the 39 positions of both ways in turn, each request correcting the previous one, and then a double-bit error at each position as the entry is freed, which the next request must count as uncorrectable. A line of cluster 0 in the only global way is victimized by a new line of cluster 0, which must take the freed cluster way without a cluster victim. All seven counters must match exactly after each of these cases. ``CNT_GVICT`` must read 1 after the one global victim of the run. The flush must end within 2048 sets at 16 cycles each plus the time scrub took. Counters clear on any write. Uncorrectable words are then planted where a core holds a line unique, in its global entry and in its cluster entry, and a remote snoop of the line must be answered with the error bit, with one ``ERR`` flit for the first error. A damaged cluster way must give every ``CMP`` of its set the error bit and must never take a new line while other requests fill the set. Disabling and enabling that way clears the word, after which the set uses both ways again with no error reported. Way 0 of cluster 0 is then damaged in a full set, and four reads of core 0.2 that need a cluster victim there must each complete within 40 cycles while cluster 1 issues in every third slot. Both ways of cluster 2 are damaged in another set, and a read of a new line there must wait without a report, hold cluster 2's next request behind it while cluster 3 goes on, and complete once the flush of one of the ways has ended and the way is enabled. A remote snoop of that set meanwhile must carry the error bit and send the ``ERR`` flit. The reference model predicts every error bit, every ``ERR`` flit and ``CNT_UNCORR``.
     - R7, R15, R19
   * - ``way_disable``
     - With scrub off and no traffic, one cluster way is disabled, and ``STATUS`` bit 1 must stay high for at least 2048 x 8 - 8 cycles after the write's response and fall within 2048 x 8 + 160 cycles (``FLUSH_RATE_MARGIN``), which allows for the first step and for the reads that poll ``STATUS``. The flush was seen to end after 16,387 cycles at commit ff3ed24. One set that the traffic never touches is then filled in all sixteen ways. A cluster way and a global way are then disabled under traffic. ``STATUS`` bit 1 must be set and must clear within 2048 sets at 16 cycles each. The flush must victimize the lines of the full set in both disabled ways, with ``INV`` addresses that the reference model checks, and cluster 0 must keep one line of that set. Afterwards two lines of one set in that cluster leave one held, and once the ways are enabled again both stay held.
     - R7, R13
   * - ``random``
     - Seeds 1, 2 and 3. Random requests over a small pool of lines, remote snoops, configuration reads and writes, random acknowledge delays, snoop-out stalls, link gaps and transmit depths.
     - R9
   * - ``protocol``
     - Every counterexample case of the protocol models, all but the last with the filters cut to one way in each cluster and two global ways: ``case_victim_line_in_two_clusters``, ``case_r2_completion_race``, ``case_r3_victim_of_waiting_line``, ``case_r4_tracker_space``, ``case_cluster_victim_global_way``, ``case_cmp_then_inv_order``, ``case_rsnp_waits_for_acks``, ``case_line_match_last_entry``, ``case_waiting_entry_global_way`` and ``case_waiting_entry_cluster_way``. In the first, clusters 0 and 1 hold the acknowledges of both cluster victims of the line, a remote snoop and an ``RD_U`` of the line arrive and must not finish while the victims wait, and both must finish once the acknowledges are released. In ``case_line_match_last_entry``, twenty-two ``RD_U`` wait for acknowledges, so an ``RD_U`` of line A takes the last entry that a request may take (``STATUS`` must show 23 live entries). ``RD_S`` of line A can issue once the other twenty-two have completed, and must still wait for that ``CMP``. Then message races: ``EVICT`` against ``RD_U`` and against a remote snoop, two upgrades at once, ``RD_S`` against a unique copy, a reserved opcode and an ``EVICT`` of nothing, a remote snoop against ``RD_S``, and ``RD_U`` from all sixteen cores at once.
     - R2, R3, R4, R11, R12, R14

A case that checks that something has not happened yet while an acknowledge is outstanding holds that acknowledge (``ACK_HELD``) until its check has run, and then releases it, so no such check depends on how fast the stimulus runs. This applies to ``case_victim_line_in_two_clusters``, ``case_line_match_last_entry`` and both ``case_waiting_entry`` cases, and to the tracker boundary of ``victims``. Before, the first and the last two used acknowledge delays of 120 and 400 cycles, and over seeds 1 to 12 at both periods their checks ran at least 114 and 357 cycles before those acknowledges. ``make sim-protocol-case`` shows the held checks failing. Each case is a copy of the bench or of the RTL with a script from ``tests/cases/`` applied, and ``protocol`` must fail with the given messages:

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Case
     - Change
     - First failure
   * - ``protocol_victim_acked.sed``
     - The bench lets cluster 1 acknowledge the ``INV`` of the line before the victims are counted.
     - ``case_victim_line_in_two_clusters: 1 INVs of line a wait, expected 2`` at 2049 ns
   * - ``protocol_unique_acked.sed``
     - The bench acknowledges the ``INV`` of line v at once.
     - ``case_waiting_entry_global_way: RD_U of v completed before the misses, so they never met its entry`` at 4393 ns
   * - ``tracker_match_skips_victims.sed``
     - The tracker leaves cluster victims out of its line match.
     - ``case_victim_line_in_two_clusters: RD_U of line a completed while both INVs of a waited`` and the same for the ``RSNP_RSP``, at 2082 ns. With its delays of 120 cycles, the case passed this copy, and the run failed only in ``case_r2_completion_race``.

Random starts and the stimulus
------------------------------

The bench declares ``clk`` and ``fclk`` low. Before release 1.2.1 they were set low only by an initial block, so a gate-level run from a random start could begin with a clock high, which then fell at time 0. Each cluster model draws its snoop-port stall from the bench's one random stream at every falling edge, so that extra edge moved every later random choice of the run, and the grade's ``protocol`` run failed from two of the sign-off command's four starts (design review, R60 and R61; run record, Random starts and races in the bench). The stimulus now depends on the bench seed alone.

You compare a netlist's runs from several random starts with ``make gate-start-compare``. It builds the bench with ``SF_PORT_TRACE`` on the netlist (``START_NETLIST``, the grade's final netlist by default) with the kit's cell models and registers, memories and four-state variables filled at random, and runs each run of a design description (``START_JSON``, or the plusargs in ``START_RUNS``) at ``START_PERIOD`` from seeds 1, 2 and 3 and from all ones. ``scripts/trace_compare.py`` compares the traces with seed 1's from the first line of each clock with its reset input high, with snoop words and transmitted flits only while valid, and without ``scan_out``, and fails at the first cycle that differs, printing both lines. Every run must also pass. Equal traces mean that the slice's outputs after a reset do not depend on what its registers without reset and its memories held at power-up, in that run. ``make gate-start-case`` leaves the bench's clocks to the random start and must see the comparison fail. The four final netlists gave equal traces in all twelve runs (run record, Random starts and races in the bench), and CI compares the ``protocol`` run on the grade's placed netlist.

``case_line_match_last_entry`` now holds cluster 3's acknowledges until ``STATUS`` has answered, and cluster 1's acknowledge of line a until the ``RD_S`` of line a has been taken at its port and has waited ``LINE_MATCH_WAIT`` (40) cycles. It guarantees at every timing that ``STATUS`` reads ``TRACKER_ENTRIES - 1`` live entries with every ``RD_U`` waiting, that the ``RD_S`` of line a has not completed while the ``RD_U`` of a waits for its acknowledge, and, as before, that the ``RD_S`` completes only after the ``CMP`` of the ``RD_U``. ``make sim-bench-cases`` runs ``protocol`` on two copies of the RTL, and each must fail after the case has begun:

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Case
     - Change
     - First failure
   * - ``bench_status_off_by_one.sed``
     - ``STATUS`` shows one live entry less whenever 16 or more are live.
     - ``STATUS with every RD_U waiting: register 00000008 read 00001603, expected 00001700``
   * - ``bench_line_match_short.sed``
     - The tracker's line match leaves out the last two entries, so the ``RD_S`` of line a does not wait for the entry of its ``RD_U``.
     - ``INV 1 names core 0.0 for line 001a802df5, which neither holds it nor has an EVICT in flight``: the ``RD_S`` goes ahead and invalidates core 0.0 before the ``CMP`` of its ``RD_U``, so the reference model fails the run before the ``RD_S`` can complete.

The timed reads of the release 1.1 bench count rising edges of ``clk`` from the one that begins the take cycle and fail a flit that has not been seen by the edge that ends the bound. Before, the wait stopped at the first falling edge past the bound and then took a flit that had come in that last half period, and the model's countdown ran one cycle more, so a flit 17 cycles after its read passed a bound of 16 (R63). ``make sim-err-bound-case`` times the first read of ``errors`` on the release 1.1 copy, then delays the ``ERR`` flits of that read's set by one ``clk`` cycle more at each try (``bench_err_flit_late.sed``, on ``sf_slice``), and requires the timed flit to stay within the bound until a copy fails on it:

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - ``clk``
     - Good run
     - Last copy within the bound
     - First copy past it
   * - 943 ps
     - 14 cycles, bound 16
     - 2 cycles of delay: 15 cycles
     - 3 cycles of delay: ``no ERR flit within 16 clk periods``
   * - 833 ps
     - 14 cycles, bound 17
     - 4 cycles of delay: 17 cycles
     - 5 cycles of delay: ``no ERR flit within 17 clk periods``

The flit crosses into ``fclk``, so a cycle of delay moves it by zero, one or two ``clk`` cycles.

On the first copy past the bound, the reference model's own check of the owed flit must fail too, with ``no ERR flit within 16 cycles of a read over the damaged ways of set 350`` (17 at 833 ps), at the same edge as the timed read and before the late flit comes. The model used to count the owed flit down at falling edges and fail it half a period after the edge that ends the bound (R67). At 943 ps the flit of the copy with 3 cycles of delay comes 0.198 ns after that edge, so the model passed it and only the timed read failed the run. A copy of the bench that printed the times to the picosecond, which the repository does not keep, gave that edge at 124256.360 ns and the flit at 124256.558 ns. At 833 ps the flit of the copy with 5 cycles of delay comes 1.153 ns after the edge, which the earlier model failed as well.

Release 1.1 bench
-----------------

Release 1.1 changes what a read over damaged ways reports (interface, Requests over damaged ways). Its bench is ``eco/func/bench.patch``, which ``make func-src`` applies to the copy of ``tb/`` after the RTL patch, so ``tb/`` keeps the behaviour of release 1.0. The patch adds its cases to four of the twelve runs and adds no run, because the sign-off command takes at most twelve runs in ``design.json``, and a run kept outside them would be neither run by the ``bench`` check nor counted at ``--release``. ``eco/func/bench_runs.txt`` lists the runs that a patch adds, and it is empty for release 1.1. ``make func-sim`` runs the twelve on the copy.

The patch brings the reference model to the new rule. A ``RD_S`` or ``RD_U`` is flagged when it is taken while every way of its cluster level, or every global way, is damaged or disabled, at least one of them is known to be damaged, no core of that level holds the line and no flush is running. Such a read must report at once. If no earlier request of its cluster is waiting, the link is up, a transmit credit is held and ``ERR_STATUS`` bit 1 is clear, the model expects its ``ERR`` flit within ``err_report_cycles`` ``clk`` periods of the edge that begins the take cycle, the interface's bound: its 9 ``clk`` and 5 ``fclk`` periods in whole ``clk`` periods at the run's own periods, 16 at 943 ps and 17 at 833 ps (interface, Requests over damaged ways). The model, like the timed reads below, fails a flit that is still owed at the rising edge of ``clk`` that ends the bound. The flit must name the set and the lowest damaged way of the level that blocks the read, which is the global level while that level blocks. A write that clears bit 1 while flagged reads wait is owed a record, and the next ``ERR`` flit must name one of those reads by the same rule. The runs compare the flagged count and ``CNT_UNCORR`` with what they expect. A read whose level has a way held by the tracker is never flagged. The error bit of every ``CMP`` is checked as before.

Writes placed in a cycle of a read
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three cases need a configuration write that the slice takes in a given cycle of a read: a clear of ``ERR_STATUS`` bit 1 in the report cycle (R30), a ``WAY_DISABLE`` write in the P5 or P6 cycle of a reporting try (R33), and a ``WAY_DISABLE`` write in the read's P3 or P4 cycle (R42). A write sent on the link is taken in ``clk`` a cycle earlier or later with the phase of ``fclk``, so the bench queues it behind a remote snoop that waits at the head of the receive buffer. The snoop's line is held by core N.0 and taken unique by core N.1, and the acknowledge of that ``INV`` is held, so the tracker entry of the ``RD_U`` stops the snoop in P2 at every try. When the bench lets the acknowledge go, the snoop issues 6 or 7 cycles later, by the phase of the issue slot, and takes effect in its P6 cycle. The flits behind it then reach the head one a cycle, because a flit of an unknown opcode is dropped in the cycle in which it reaches the head, and the write is taken in the cycle in which it reaches the head. The read is presented ``HEAD_FIRST_SLOT`` (5) or ``HEAD_SECOND_SLOT`` (8) cycles after the acknowledge is let go, a quarter cycle past the falling edge, so that it issues in the first or the second slot after the snoop for either phase. No dropped flit or one dropped flit ahead of the write then sets the cycle in which the write is taken:

.. list-table::
   :header-rows: 1
   :widths: 16 24 20 40

   * - Case
     - Read issues
     - Dropped flits
     - Write taken in
   * - R30
     - first slot after the snoop
     - 1
     - P6, the report cycle
   * - R33
     - first slot after the snoop
     - 0 or 1
     - P5 or P6 of the reporting try
   * - R42
     - second slot after the snoop
     - 0 or 1
     - P3 or P4

These cycles follow from ``clk`` alone, so the placement holds at every ``clk`` period. The adapter model takes a flit of an unknown opcode for a read that it waits to have answered, so the bench takes each dropped flit off the model's books once it has been sent. The model also takes a write when it is sent, so while the clear of bit 1 waits behind the snoop, the bench keeps the model's copy of bit 1 as it was.

The pipeline probe ``sf_pipeline_probe`` is bound into ``sf_ingress`` when ``SF_PLACEMENT_CHECK`` is defined, which ``make func-sim`` and its CI step do. At every register write, it notes the stage (P2 to P6) of each cluster's request, and for each cluster it notes the cycle of its last report in P6 and of its next P3. A case fails when its write is taken in another stage, when a write queued behind the snoop is answered before the snoop has been let go, and when the read of R30 or R33 does not report in the cycle that the case needs. Without the define, as in the sign-off command's runs on the RTL and the netlists, each case prints that the cycle of its write is not checked. The sign-off command's design check fails a bench that binds into the design outside such a define, which the first form of the probe did. The stimulus at the ports is the same, so the RTL and a netlist that is equal to it take every write in the same cycle as in ``make func-sim``.

The R33 case also requires the read to be in P3 again exactly ``WAKE_RETRY_CYCLES`` after its report cycle R, which is P6 of the try, so the issue slots fall on R + 1, R + 3 and R + 5. The interface wakes the read for the first slot from the write's cycle 2, and sets the first flush operation of the write due in the first slot from its cycle 3, ahead of requests (Scrub and flush). A write in P5 is taken in R - 1, so the read issues in R + 1 ahead of the flush and is in P3 in R + 3. A write in P6 is taken in R, so the flush takes the slot of R + 3 and the read issues in R + 5, in P3 in R + 7. The case therefore wants 3 and 7 cycles, where before it took anything up to 9. ``make sim-wake-case`` runs ``errors`` on a copy of the release 1.1 RTL with ``flush_first_late.sed`` applied to ``sf_scrub``, whose first flush operation comes one slot late. The read woken by the write in its report cycle then takes the slot of R + 3, and at 943 and 833 ps the run fails first with ``WAY_DISABLE write in P6 of a reporting try: the read was in P3 again 5 cycles after its report, expected 7``, while the read woken in P5 keeps its 3 cycles. A bound of 9 cycles, or any upper bound, passes that copy.

.. list-table::
   :header-rows: 1
   :widths: 14 64 22

   * - Run
     - Release 1.1 cases, after the run's release 1.0 sequence unless stated
     - Bounds
   * - ``errors``
     - In the last release 1.0 case, the read of core 2.2 over both damaged ways of cluster 2 in set 350 must give its ``ERR`` flit at once, with ``ERR_STATUS`` naming way 12 of set 350, and the remote snoop that follows finds bit 1 set and sends none. The slice is then reset, which clears every damaged word. Core 3.0 holds a line of set 500, and the run damages all eight global ways of set 520, both ways of cluster 2 in set 500, and both ways of cluster 1 and global way 0 in set 360. ``RD_S`` of a new line by core 0.3 in set 520 must give its ``ERR`` flit at once, naming global way 0 of set 520, while cluster 2 goes on. ``RD_U`` of the held line by core 2.2 and ``RD_S`` of a new line by core 1.2 in set 360 then report while bit 1 is set, so ``CNT_UNCORR`` reads 3 after one ``ERR`` flit, and ``ERR_STATUS`` keeps the last report, which must name way 10 of set 360 and not global way 0 (R40). Cluster 2's next request waits behind its read while cluster 3 goes on, and tries woken by freed entries change nothing. Each of two clears of bit 1 must bring one ``ERR`` flit that names a waiting read, with ``ERR_STATUS`` equal to it and ``CNT_UNCORR`` unchanged (R41). Three times, the way that the last ``ERR`` flit names is then disabled until ``STATUS`` bit 1 falls and enabled again. The flush must add one count for each set that holds a damaged word, the named read must complete with neither a count nor a record while the others still wait, and a clear of bit 1 must bring one ``ERR`` flit while a read waits and none after the last. The ``RD_U`` must have invalidated core 3.0, and an ``EVICT`` in set 500 must then count. Last, way 0 of cluster 1 in set 510 is damaged and way 1 is held by an ``RD_U`` waiting for a held acknowledge. A read of a new line there must wait 300 cycles with no report, count or ``ERR`` flit, and must count twice (the read and its victim's completion) once the acknowledge is released. The slice is then reset once more. Both ways of cluster 2 in set 560 are damaged, which leaves bit 1 set, and the clear of bit 1 is taken in the report cycle of the read of core 2.0 there (R30). No ``ERR`` flit may follow, ``ERR_STATUS`` must keep bit 1 with way 12 of set 560, ``CNT_UNCORR`` must read 1, and the tries woken by the clear and by six freed entries must change none of them. Way 12 is then recovered. Last, the ``WAY_DISABLE`` write that starts the recovery of the named way is taken in the P5 cycle of the reporting try of core 1.0 over both damaged ways of cluster 1 in set 570, and in the P6 cycle of that of core 3.0 in set 574 (R33). Each try must report with one ``ERR`` flit and one count, the change must send the read to P3 again, and the read must complete after the flush and the enable without counting or recording again.
     - ``ERR`` flit within 16 ``clk`` periods of the take at 943 ps, 17 at 833 ps. Each flush within 2048 x 8 + 1000 cycles, each read within 400 cycles of its way's enable. ``ERR`` flits are counted 40 ``fclk`` cycles after each step. A read woken by a ``WAY_DISABLE`` write in P5 or P6 is in P3 again exactly ``WAKE_RETRY_CYCLES`` after its report, 3 cycles for a write in P5 and 7 for one in P6.
   * - ``reset_clk``
     - A read of cluster 2 reports at once over both damaged ways of set 530, and ``rst_n`` alone is asserted while it waits, with stale acknowledges and link flits during the reset. A read of the same line from core 0.0, presented throughout, must be taken in the first ready cycle after the start-up write and complete without the error bit. ``ERR_STATUS`` and ``CNT_UNCORR`` must read zero, no ``ERR`` flit may follow, and a read of cluster 1 in the cleared set must count nothing. Clusters 0, 1 and 3 then damage all global ways of set 531, and cluster 2's first request after the reset, a read of a new line there, must report at once and count (R32). A clear of bit 1 must then bring one record, uncounted. The run ends with that read waiting.
     - ``ERR`` flit within 16 ``clk`` periods of the take at 943 ps, 17 at 833 ps. Read after the reset within 2000 cycles.
   * - ``reset_fclk``
     - Both ways of cluster 2 in set 540 are damaged, and a read of cluster 2 reports while the adapter grants no transmit credit, so its ``ERR`` flit waits in the transmit buffer. ``frst_n`` alone then takes the link down. No ``ERR`` flit may arrive, ``ERR_STATUS`` must keep way 12 of set 540 and ``CNT_UNCORR`` 1, and a clear of bit 1 must bring one record and its ``ERR`` flit, uncounted (R31). A second ``frst_n`` while the read waits must change nothing. Way 12 is then recovered as in ``errors``, and the read must complete without counting. With the link down, a read of cluster 1 over both damaged ways of set 542 must send no ``ERR`` flit, and must send one once the link is up, naming way 10 of set 542, before way 10 is recovered the same way.
     - Each flush within 2048 x 8 + 1000 cycles, each read within 400 cycles of its way's enable.
   * - ``way_disable``
     - 32 tries at each level send a ``WAY_DISABLE`` write that disables the only way that a read's victim pick in P3 can take (R42). Each try fills a level of a new set in way order, empties one way by an ``EVICT``, and has every other line taken unique by another core of its cluster with the ``INV`` not acknowledged, so the tracker holds those ways. The emptied way steps over the eight cluster ways and the eight global ways, four tries on each, and the write is taken in the read's P3 cycle in the first and third and in its P4 cycle in the second and fourth (``DISABLE_TRIES``, 32). The read must wait for a held entry and take its line as a victim, so ``CNT_CVICT`` or ``CNT_GVICT`` must rise by exactly one, by exactly the number of ``INV`` words that the try sends besides the snoop's, and by the number of lines that the set lost. A read that took the disabled way would count a victim with no ``INV`` or with one that lists no core, and keep one line too many.
     - Each read within 400 cycles of the acknowledges' release.

Each of these checks was seen to fail on a copy of the patched RTL of commit f811038 made for it, which the repository does not keep, with the bench as committed. The copy without the P5 mask fails in the same way on the patch of commit da8def5. Where a copy breaks the choice of a victim, the assertions on a read's victim pick in ``sf_filter_pipe`` were taken out of it too, so that the bench's own checks are the ones judged.

.. list-table::
   :header-rows: 1
   :widths: 40 16 44

   * - Copy of the RTL
     - Run
     - First failure
   * - ``tests/faults/no_early_report.patch``: no report before the read takes effect
     - ``errors``
     - ``no ERR flit 17 cycles after the read of line 0003188af5 was taken, bound 16`` (set 350)
   * - The first RTL patch, before the fixes of R40 to R42
     - ``errors``
     - ``last of three reads over damaged ways: ERR_STATUS reads 00168002, expected way 10 set 360``
   * - The first RTL patch
     - ``way_disable``
     - ``INV to cluster 0 for line 000000258d lists no core``
   * - No wake on a clear of bit 1 and no second record
     - ``errors``
     - ``clear of bit 1 while three reads wait: 11 ERR flits so far, expected 12``
   * - A second record counted
     - ``errors``
     - ``CNT_UNCORR after a clear of bit 1: ... read 00000004, expected 00000003``
   * - The reported flag kept through ``rst_n``
     - ``reset_clk``
     - ``CNT_UNCORR after the read reported after rst_n: ... read 00000000, expected 00000001``
   * - No P5 mask of a disabled victim pick
     - ``way_disable``
     - ``INV to cluster 0 for line 000000258d lists no core``
   * - No P5 mask at the global level alone
     - ``way_disable``
     - ``read beside a write that disables way 0 0 cycles ahead of it: 1 victims, 0 INVs, 8 lines held in set 1400``
   * - ``disabled_next[11]`` stuck at 0, the surviving mutant of an earlier sign-off run
     - ``way_disable``
     - ``INV to cluster 1 for line 000000259d lists no core``

The checks of the placed writes were seen to fail on the copies below, made from the patched RTL and bench of the commit that placed them and not kept. The three copies of the P5 mask were made again on that commit, with the same assertions taken out, to show that the placed tries of ``way_disable`` still catch them.

.. list-table::
   :header-rows: 1
   :widths: 40 16 44

   * - Copy
     - Run
     - First failure
   * - RTL in which a clear of bit 1 wins over an uncorrectable error in the same cycle
     - ``errors``
     - ``ERR flit with status 00230c02, but ERR_STATUS bit 1 was not cleared since the last one``, the record of the read over set 560 after the clear
   * - RTL whose ingress keeps a request waiting when a ``WAY_DISABLE`` change comes in the cycle of its retry or the cycle after
     - ``errors``
     - ``WAY_DISABLE write in P5 of a reporting try: the read was not tried again within 9 cycles of its report``
   * - Bench with no dropped flit ahead of the clear of bit 1, and with two
     - ``errors``
     - The model's check of the ``ERR`` flit that then follows, and a cycle later ``clear of bit 1 in the report cycle: write of register 0000000c taken with the read of cluster 2 in P5, expected P6``, or ``taken with no request of cluster 2 in P2 to P6``
   * - Bench with one dropped flit more ahead of each ``WAY_DISABLE`` write of R33, and with two more
     - ``errors``
     - ``WAY_DISABLE write in P5 of a reporting try: write of register 00000000 taken with the read of cluster 1 in P6, expected P5``, or ``taken with no request of cluster 1 in P2 to P6``
   * - Bench with one dropped flit more ahead of each ``WAY_DISABLE`` write of R42
     - ``way_disable``
     - ``cluster try 0, way 8: write of register 00000000 taken with the read of cluster 0 in P4, expected P3``
   * - Bench with three dropped flits more ahead of each write of R42, and no placement check
     - ``way_disable``
     - ``read whose pick, way 8, was disabled in its P3 took 0 victims, expected 1``
   * - Bench whose snoop's line is not held, so that nothing stops the snoop
     - ``errors``
     - ``write queued behind a waiting snoop was answered before the snoop``, after the adapter model's ``CFG_RSP`` order check
   * - RTL without the P5 mask of a disabled victim pick
     - ``way_disable``
     - ``INV to cluster 0 for line 0000002585 lists no core``
   * - RTL without the P5 mask at the global level alone
     - ``way_disable``
     - ``read beside a write that disables way 0 in its P3: 1 victims, 0 INVs, 8 lines held in set 1400``
   * - RTL with ``disabled_next[11]`` stuck at 0
     - ``way_disable``
     - ``INV to cluster 1 for line 000000259d lists no core``

Before the writes were placed, the ``way_disable`` tries sent each write 0 to 3 cycles ahead of the read. A copy of the bench with a monitor bound into the slice, which the repository does not keep, counted 38 of the 64 tries of seed 1 with the write taken in the read's P3 or P4 cycle (34 and 34 for seeds 2 and 3), and the other tries passed without testing the case. The placed tries take every write in P3 or P4, and the pipeline probe checks each one.

In the sign-off ``bench`` check, each ``ERR`` flit that a read owes came 12 or 13 cycles after the take, and the runs with release 1.1 cases took 4.4 s (``errors``), 1.6 s (``way_disable``), 1.1 s (``reset_fclk``) and 0.3 s (``reset_clk``) in Verilator. In ``errors`` the three rounds of recovery cleared the read over set 520, then set 360, then set 500, and in ``way_disable`` 27 of the 32 cluster tries and 30 of the 32 global tries took a victim.

The sign-off command was run on the patch of commit da8def5 with ``--only design,bench,coverage,mutants,faults``, and gave the same results at f811038, with 938 of 944 lines:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - ``design``
     - 14 of 14 items, the twelve runs of ``design.json``
   * - ``bench``
     - the twelve runs passed
   * - ``coverage``
     - lines 99.4% (942 of 948), branches 98.6% (344 of 349), no exclusion
   * - ``mutants``
     - 30 of 30, and 20 of 20 in control logic, caught. ``disabled_next[11]`` stuck at 0 was caught by ``way_disable``.
   * - ``faults``
     - ``no_early_report`` caught by ``errors`` (``no ERR flit 17 cycles after the read of line 0003188af5 was taken``)

This was not a sign-off of release 1.1. An earlier run of the same checks, before the ``way_disable`` window stepped over every way, left one mutant alive, ``disabled_next[11]`` stuck at 0 in the P5 pick mask, because the window then tried way 13 and global way 7 alone.

The twelve runs were made on the placed writes with ``make func-sim``, at the ``clk`` period of 943 ps, and again at the 1.2 GHz grade's 833 ps, once with ``tb/run.sh`` run by hand into ``build/func/bench/logs_833`` and once with ``make func-sim BENCH_PERIOD=0.833``, which writes ``build/func/bench/logs`` like the run at 943 ps. The ``fclk`` period stays at 1250 ps. Every run passed at both periods:

.. list-table::
   :header-rows: 1
   :widths: 24 16 16 44

   * - Run
     - 943 ps
     - 833 ps
     - Figures at 943 ps and 833 ps
   * - ``workload``
     - pass
     - pass
     - ``requests_per_cycle`` 0.500 and 0.500
   * - ``latency``
     - pass
     - pass
     - ``hit_latency_cycles`` 8 and 8
   * - ``idle``
     - pass
     - pass
     - 
   * - ``reset_clk``
     - pass
     - pass
     - 
   * - ``reset_fclk``
     - pass
     - pass
     - 
   * - ``victims``
     - pass
     - pass
     - 
   * - ``errors``
     - pass
     - pass
     - Writes in P6 (R30), P5 and P6 (R33), each read of R33 in P3 again 3 and 7 cycles after its report
   * - ``way_disable``
     - pass
     - pass
     - 64 of 64 writes in P3 or P4, 32 of 32 reads at each level took a victim
   * - ``random`` seeds 1 to 3
     - pass
     - pass
     - 
   * - ``protocol``
     - pass
     - pass
     - 

The placed cases give the same cycles at both periods, because they depend on ``clk`` alone. The bench with the probe was also built with plain Verilator (``SIMULATOR=verilator``), as sign-off builds it, and there ``errors`` at 943 ps and ``way_disable`` at 833 ps passed with every write in its cycle. ``errors`` and ``way_disable`` were also run at 943 ps on a synthesized netlist of the patched RTL, made by an earlier synthesis run and not by the build of this commit, with the kit's cell models and the simulator of ``make func-sim``. The probe was left out there, each placed case printed that its cycle was not checked, and both runs passed, ending at the same time and with the same counts as on the RTL. The sign-off command's gate-level check was not run.

Release 1.3 bench
-----------------

Release 1.3 adds the way-disable lock to the 1.2 GHz grade by a metal ECO (interface, Way-disable lock). Its bench is ``eco/metal/bench.patch``, which ``make metal-src`` applies to a copy of the release 1.1 sources in ``build/metal/src`` after ``eco/metal/rtl.patch``. ``make metal-sim`` runs the twelve runs on that copy at 833 ps, and ``make metal-sim-seeds`` runs them over seeds 1 to 12. ``BENCH_PERIOD`` on the command line sets another ``clk`` period. As for release 1.1, the patch adds its cases to three of the twelve runs and adds no run, because the sign-off command's design check fails a description with more than twelve (``bench/runs: 13 runs (at most 12)``). ``eco/metal/bench_runs.txt`` is therefore empty.

The reference model keeps ``LOCK`` beside its copy of ``WAY_DISABLE``. A write sent with the lock set adds its bits 15:0 to the copy, and one with bit 31 sets the lock. A ``clk`` reset clears both. A write sent while ``rst_n`` is low is ignored, and a write lost with the link then leaves the reset values known, because the reset clears the register whether the write lands before the reset acts or is dropped. Otherwise a ``WAY_DISABLE`` write lost with the link leaves the register unknown until the next write without the lock, and leaves the lock unknown only when the lost write had bit 31 set and the lock was clear. A write sent while the lock is unknown leaves the register unknown until the next ``clk`` reset. Every ``CFG_RSP`` of a ``WAY_DISABLE`` read is checked against the copy with its bit 31, and bits 30:16 must read zero. The capacity check at rest holds every cluster and the global level to the ways that the copy leaves enabled.

.. list-table::
   :header-rows: 1
   :widths: 14 64 22

   * - Run
     - Release 1.3 cases, after the run's earlier sequence unless stated
     - Bounds
   * - ``way_disable``
     - ``WAY_DISABLE`` reads zero, then a write of ``0x8000_0001`` locks the bits with way 0 of cluster 0 disabled, and its flush is timed as in the flush rate phase. Writes of 0 and of ``0x8000_0000`` must leave ``0x8000_0001`` and keep ``STATUS`` bit 1 low over 300 cycles, and two lines of one set in cluster 0 and 800 cycles of traffic must leave one line of the set in cluster 0. Global way 0 is added by a write without bit 31, its flush is timed at an idle slice, and halfway through, writes of 0 and of ``0x8000_0001`` must change neither the value nor the flush. Global way 1 is then added, and global way 2 once that flush has passed set 900, which must restart the flush at set 0 with both ways. Last, both ways of cluster 1 in set 580 are damaged, and a locked write of 0 is placed in the P5 cycle of the first try of a read of core 1.0 there, with the write held behind a snoop whose entry stays held. The read must report in P6 with one ``ERR`` flit naming way 10, and must not be tried again over the next 60 cycles (``LOCK_WAKE_WAIT``), nor after a second locked write that sets no new bit. The freed entry of the snoop must then send it to P3, and so must a locked write that disables way 10, within ``LOCK_WAKE_LIMIT`` (9) cycles of the write. The limit follows from the interface: the write wakes the read for the first slot from its cycle 2, and the flush's first operation and one other woken read can take the slots ahead of it. Once that flush has ended, cluster 0 way 1 is added and its flush is timed, so both ways of cluster 0 are disabled. A read of core 0.0 that needs a cluster 0 entry and a hit of core 0.1 behind it must both wait. A locked write of ``0x3`` must not send the read to P3 within 60 cycles, and a locked write that disables cluster 3 way 0 must send it there within ``LOCK_WAKE_LIMIT`` cycles, after which both requests still wait. The run ends with the reads of clusters 0 and 1 waiting, because no way of their levels can be enabled under the lock.
     - One-way flushes between 2048 x 8 - 8 and 2048 x 8 + 160 cycles of the write's response. The restarted two-way flush between 2048 x 12 and 2048 x 14 + 14 + 160 cycles of the write that adds the second way. A flush that went on from set 900 would end within 1148 x 14 cycles.
   * - ``reset_clk``
     - The way disabled before the traffic is written with bit 31, and a write of 0 must leave ``0x8000_0100`` with the flush running. ``rst_n`` alone then comes in mid-traffic, with the lock set and the flush running. Two cycles after ``rst_n`` falls, a write of ``0x8000_0001`` is sent, which must leave the adapter model before the link goes down, and which the reset discards. The first flit after the link comes up is a write of 0 to ``WAY_DISABLE``, which must be answered, and the read of ``WAY_DISABLE`` behind it must return zero, with ``LOCK`` clear. Under a lock that the reset failed to clear, the write would leave the way disabled. The model must then be able to check ``WAY_DISABLE`` reads with its lock clear, and two lines of set 700 must fit in cluster 0.
     - As in release 1.1
   * - ``reset_fclk``
     - After the start-up write, a write of 0 without bit 31 is sent, and ``frst_n`` falls as soon as it leaves the adapter model, so that its response is lost. After the link comes up and another write of 0, the model must be able to check ``WAY_DISABLE``, and the read must return zero. Cluster 2 way 0 is then disabled and flushed, and a write of ``0x8000_0004`` locks the bits with way 0 of cluster 1 disabled, enables cluster 2 way 0 again and must read back as ``0x8000_0004``. Its flush ends before the traffic. ``frst_n`` alone then comes in mid-traffic. The first flit after the link comes up is a write of 0 to ``WAY_DISABLE``, and the reads behind it must return ``0x8000_0004`` and ``STATUS`` bit 1 low. The lock stays set through the ``ERR`` cases of the run, until the test-mode ``rst_n`` clears it.
     - Each flush within 2048 x 16 cycles, with scrub on

The checks of the ``way_disable`` case that watch the read's tries use the pipeline probe, which now also counts each cluster's P3 cycles. Without ``SF_PLACEMENT_CHECK`` they print that the cycle of the write is not checked, and the port checks of the case remain. The same holds for the waiting read of cluster 0, so the sign-off command's build of the bench, which has no probe, checks only that both requests of cluster 0 still wait and that ``WAY_DISABLE`` reads as expected.

``tests/faults/no_way_lock.patch`` is a copy of the patched ``sf_config`` whose writes take their data as it is under the lock. On a copy of ``build/metal/src`` with it applied, the twelve runs at 833 ps gave:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - First failure
   * - ``reset_clk``
     - ``WAY_DISABLE read 80000000, expected 80000100`` at 1800 ns, the write of 0 under the lock
   * - ``reset_fclk``
     - ``WAY_DISABLE read 80000000, expected 80000004`` at 39,758 ns, the read behind the first write after ``frst_n``
   * - ``way_disable``
     - ``WAY_DISABLE read 80000000, expected 80000001`` at 76,880 ns, the first clear under the lock

The other nine runs passed. The run named for the fault is ``way_disable``, which holds the lock cases.

Three more copies of the patched ``sf_config``, made for this and not kept, were run on ``reset_clk``, ``reset_fclk`` and ``way_disable`` at 833 ps, and each failed at least two of them:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Copy
     - First failures
   * - ``LOCK`` without its reset
     - ``reset_clk``: ``WAY_DISABLE read 80000000, expected 00000000``, the read behind the first write after ``rst_n``. ``reset_fclk`` fails later, on a read that the way left disabled keeps waiting. ``way_disable`` passes, because no ``rst_n`` comes after its lock.
   * - Bit 31 of the read data stuck at 0
     - ``WAY_DISABLE read 00000100, expected 80000100`` in ``reset_clk``, and the same in the other two runs
   * - ``LOCK`` set by every ``WAY_DISABLE`` write
     - ``reset_clk`` as for the lost reset, and ``way_disable``: ``a line was victimized although an enabled way of its set was free``

The checks added for cases R71 and R72 of the design review fail on the previous model. With the release 1.3 bench of this commit and the previous model (``sf_ref_model.sv`` and the one-argument call in ``sf_link_model.sv`` of the bench before), ``reset_clk`` and ``reset_fclk`` at 833 ps gave:

.. code-block:: text

   test=reset_clk   FAIL  [4664.0 ns] CHECK FAILED: after rst_n and a locking write sent as it fell: the model leaves
                          WAY_DISABLE reads unchecked (value known 0, LOCK known 1)
   test=reset_fclk  FAIL  [1809.0 ns] CHECK FAILED: after an unlocked write lost with the link and another write: the
                          model leaves WAY_DISABLE reads unchecked (value known 0, LOCK known 0)

With those two checks taken out of ``reset_clk``, the previous model failed the lines of set 700 with ``cluster 0 holds 2 lines of set 700, its filter has 1 enabled ways`` at 4753 ns. The checks of the waiting read of cluster 0 in ``way_disable`` were seen to fail on two bench copies, which were not kept: one whose first write sets bit 4 fails with ``a locked write that changed nothing woke the read of cluster 0, 1 tries since``, and one whose second write changes nothing fails with ``the read of cluster 0 was not tried again after a locked write disabled cluster 3 way 0``. A third copy with ``LOCK_WAKE_LIMIT`` at 7 fails with ``the read of cluster 0 was tried again 8 cycles after a locked write added a way``.

The twelve runs passed at 833 ps with ``make metal-sim``, and at 943 ps with ``make metal-sim BENCH_PERIOD=0.943``, in 37.3 and 38.8 s on a shared machine. ``way_disable`` took 12.0 and 11.3 s, and ``reset_fclk`` 4.8 and 4.2 s. ``make metal-sim-seeds`` passed 120 of 120 runs at 833 ps, and at 943 ps it passed 114 of 120. Over the seeds that reached them, the cases gave:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Case
     - 833 ps, seeds 1 to 12
     - 943 ps, 6 seeds
   * - Locking write sent after ``rst_n`` fell (``reset_clk``)
     - 3 or 4 cycles
     - 3 or 4 cycles
   * - Read of cluster 1 in P3 after the locked write that disables way 10
     - 4 cycles
     - 4 or 7 cycles
   * - Read of cluster 0 in P3 after the locked write that adds a way (limit 9)
     - 8 or 9 cycles
     - 8 or 9 cycles
   * - Restarted two-way flush
     - 28,677 to 28,690 cycles
     - 28,685 cycles

The read of cluster 0 took 8 or 9 cycles, so at one phase of the slot it reaches the limit with no cycle to spare. The traces were not read to confirm which operations took the slots ahead of it.

At 943 ps, ``way_disable`` failed at seeds 2, 3, 4, 6, 8 and 10, before the cases of the waiting read of cluster 0:

.. code-block:: text

   FAIL way_disable  seed 2   0.943 ns  [125324.0 ns] CHECK FAILED: flush of global ways 1 and 2 from the restart:
        flush ended 16029 cycles after its write, expected at least 24576

At those seeds the write that adds global way 2 is taken in the cycle in which the walker starts a flush operation. ``sf_scrub`` then sets the walk back to set 0, but the operation that starts in that cycle keeps the set that it read, and because it does not mark itself as restarted, its completion moves the walk on to the set after its own. The flush goes on from set 900 with both ways, so global way 2 is never flushed in sets 0 to 899, and a walk at set 2047 would drop the new way altogether. The fault is in the release 1.0 walker, which the metal ECO does not change, and the restart case is the first run that disables a way while a flush runs (case R77 of the design review). A copy of the release 1.1 bench that restarted a flush in the same way, without the lock and not kept, failed in the same way on the release 1.1 copy at seed 2 and 943 ps with the second write 4 cycles later (16,041 cycles), and passed at the other seven delays. The failing seeds are kept as they are.

The sign-off command was run on the patched copy with a configuration made for the run and not kept, the grade's with ``build/metal/design.json`` and ``build/metal/synth/sf_slice.v``, as ``--only design,bench,coverage,mutants`` at 833 ps:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - ``design``
     - 14 of 14 items, the twelve runs of ``build/metal/design.json``
   * - ``bench``
     - the twelve runs passed, 296 s with the build
   * - ``coverage``
     - lines 99.4% (948 of 954), branches 98.6% (349 of 354), no exclusion. Every line and branch of the lock is reached.
   * - ``mutants``
     - 30 of 30, and 20 of 20 in control logic, caught. None of the 50 fell on the lock's lines.

A second configuration of the same kind, with ``tests/faults/no_way_lock.patch`` as its one fault and ``fails = "bench:run/test=way_disable"``, was run as ``--only faults`` and gave ``caught by bench:run/test=way_disable: BENCH FAIL WAY_DISABLE read 80000000, expected 80000001``. The gate-level and equivalence checks were not run. A description with one more run, ``+test=way_lock``, failed the ``design`` check with ``bench/runs: 13 runs (at most 12)``.

For the bench of this commit, a copy of ``signoff/sf_slice_metal_eco.toml`` with its own output folder was run as ``--only design,bench`` at 833 ps. It gave ``PASS design 14 of 14 items passed`` and ``PASS bench 16 of 16 items passed, 330 s``, and ``way_disable`` printed there that the tries of the read of cluster 0 are not checked. Coverage, mutants and the ``[[fault]]`` were not run again for this commit.

Release 1.4 bench
-----------------

Release 1.4 mends two faults of the RTL that every earlier database carries and a false assertion of the SRAM wrapper (design review, R77 to R79). The bench of the mends is ``eco/fix/bench.patch``, which ``make fix-src`` and ``make fastfix-src`` apply to copies of the release 1.1 and release 1.3 sources after ``eco/fix/rtl.patch``. ``make fix-sim`` runs the twelve runs on the first at 943 ps and ``make fastfix-sim`` on the second at 833 ps, and ``make fix-sim-seeds`` and ``make fastfix-sim-seeds`` run them over seeds 1 to 12. The wrapper's mend is in ``rtl/`` itself, because it changes no netlist, so its case is in ``tb/``. The cases extend four runs and add none:

* ``reset_clk`` pulses ``rst_n`` low for exactly two and exactly three ``clk`` cycles, with both edges a quarter period after a rising edge or a quarter period before one, while all four clusters send back to back. After each reset the link must go down and come up after the start-up write, snoops of up to 8 lines held before the reset must miss, ``WAY_DISABLE`` must read 0, a ``RD_U`` must complete, and after traffic ``ERR_STATUS``, ``CNT_CORR`` and ``CNT_UNCORR`` must read 0. The reference model counts its window without transfers from the pin's fall through its rise, since a two-cycle pulse has risen before the reset takes effect.
* ``reset_fclk`` sends 97 snoops across ``frst_n``: the reported case, with ``frst_n`` falling right after the ``INV`` of a held line is taken, and four kinds (a miss, an acknowledge after 2 to 6 cycles, a held acknowledge, a stalled snoop-out port) with ``frst_n`` falling from 2 ``fclk`` cycles before the snoop's flit to 21 after it, which covers the snoop in the receive buffer, the pipeline, the tracker and the engine. Once the link is up, the old id is sent again for a line held by core 2.0 with its acknowledge held, and that snoop must be answered exactly once, with its own line and hit. The adapter model notes every access in flight when the link goes down, and in every run fails a response to one of them, even when the id stands for a new access.
* ``way_disable`` makes 24 tries. Each fills every way of sets 0 to 47, disables one global way, and 0 to 23 cycles after the flush ``INV`` of set 30 sends a write that adds a second global way. Every set 0 to 47 must then hold 6 lines within 48 x 16 + 200 cycles, so a flush that goes on from set 31 fails. The sets are emptied after the tries, so the disable window that follows counts as before.
* ``victims`` sends remote snoops over live tracker entries after its tracker boundary. ``RD_U`` requests of core 2.0 that wait for held acknowledges of cluster 3 hold k entries, and at each k from 0 to 22 the adapter model snoops a line that core 1.0 holds. Each snoop must send its ``INV`` to cluster 1 and be answered within 400 cycles, once, with its own line and hit set. A snoop issues only with two free entries, so 22 live entries is the most over which one can be sent.

``make fix-before-cases`` shows each case failing before its mend: ``reset_clk`` on ``rtl/`` with ``tests/cases/sram_parity_across_reset.sed``, which puts back the release 1.3 wrapper check, and ``reset_fclk`` and ``way_disable`` on the release 1.1 and release 1.3 copies with the bench patch and without ``eco/fix/rtl.patch``. Each run must fail at every seed of ``FIX_BEFORE_SEEDS`` (1 to 12) and both periods with its named message first. At commit 00002aa every one did:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - First failure, seed 1 (all 12 seeds failed at 943 and 833 ps)
   * - ``reset_clk``
     - ``sf_sram_2048x39: write on the read parity`` at 5883.480 ns (943 ps)
   * - ``reset_fclk``
     - ``RSNP_RSP id 83 answers the remote snoop of line 001f402265 sent before the link last went down, while the id stands for a new access`` at 40262 ns on the release 1.1 copy (943 ps)
   * - ``way_disable``
     - ``flush of global way 1 restarted by way 2, 1 cycles after the INV of set 30: set 0 holds 7 lines``, expected 6, at 53339 ns (943 ps)

``make fix-mark-cases`` shows the snoop case failing on copies of both release 1.4 copies in which one tracker entry keeps its link-down mark once the link is up, so that the ``RSNP_RSP`` of every snoop that takes the entry is dropped. ``tests/cases/tracker_mark_stuck.sed`` holds the mark of the entry given in ``FIX_MARK_ENTRIES`` (3, 22 and 23), and ``victims`` at seed 1 must fail first on the snoop whose ``INV`` names that entry. The interface gives the ``INV`` id as the tracker index, so the case prints the entry that each snoop took. Over 0 to 22 live entries the snoops took entries 1 to 23, one above the count of live entries, at every seed on both copies. No snoop took entry 0, and a copy that holds the mark of entry 0 passed all twelve runs on the release 1.1 copy. At commit b7d06e4 the target gave:

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Entry
     - Release 1.1 copy, 943 ps
     - Release 1.3 copy, 833 ps
   * - 3
     - ``remote snoop of line 001e443c65 with 2 live tracker entries, INV id 3, not answered in 400 cycles`` at 9100 ns
     - the same at 8093 ns
   * - 22
     - ``remote snoop of line 001e443cfd with 21 live tracker entries, INV id 22, not answered in 400 cycles`` at 10268 ns
     - the same at 9156 ns
   * - 23
     - ``remote snoop of line 001e443d05 with 22 live tracker entries, INV id 23, not answered in 400 cycles`` at 10327 ns
     - the same at 9211 ns

The case's two other checks were seen to fail once on copies that the repository does not keep. A bench that looked for the ``INV`` at cluster 0 failed with ``sent no INV to cluster 1``, and an RTL copy whose ``RSNP_RSP`` has hit clear in sets 1930 to 1952 failed with ``missed the line of core 1.0``, after the reference model's check of the hit bit.

With the mends, ``make sim-seeds`` passed 120 of 120 runs at 943 and 833 ps, and ``make fix-sim-seeds`` and ``make fastfix-sim-seeds`` passed 120 of 120 at both periods. With the snoops over live entries, ``make fix-sim-seeds`` at 943 ps and ``make fastfix-sim-seeds`` at 833 ps passed 120 of 120 again, and were not run at the other period. A copy that reported instead of stopping, not kept, counted on seeds 1 to 3 that 22 or 23 of the 25 held-acknowledge snoops and 21 or 22 of the 24 stalled ones were answered after the link came up without the mend, while misses and quick acknowledges never were, and that 3 to 6 of the 24 tries missed the restart. The extended runs take 0.8 s (``reset_clk``), 1.9 and 3.5 s (``reset_fclk`` on the two copies) and 5.2 and 8.9 s (``way_disable``) in RTL runs at 943 ps. ``victims`` at seed 1 took 1.0 s on the release 1.1 copy at 943 ps and 1.0 s on the release 1.3 copy at 833 ps with the snoops over live entries, against 0.9 and 0.8 s before (the middle of three RTL runs each).

The two mends are also planted as faults in the sign-off configurations of the two databases: ``tests/faults/no_link_drop_*.patch`` writes every push, and ``reset_fclk`` must fail; ``tests/faults/no_flush_restart_*.patch`` takes back the walker's restart term, and ``way_disable`` must fail.

Decisions
---------

The interface specification leaves the following open. The bench decides them as stated.

* A reset pin reaches the logic behind it within 4 cycles of its own clock. Transfers from the pin's fall until then, or until the pin rises if that is later, are not judged.
* A remote snoop whose flit the adapter sends in the last ``fclk`` cycles before ``fl_link_up`` falls can be taken or emptied with the receive buffer, so the bench judges neither outcome for it.
* Every line of a run has the same slice bits (line bits 2 to 0), chosen by the seed. An entry stores the 26-bit tag alone, so lines that differ only in those bits would share one entry. The ``way_disable`` run takes slice bits 5 where the seed gives 0, because a flush that formed its victim addresses with zero slice bits would otherwise pass.
* The expected value of a register read is taken when the read is sent, because accesses are served in order.
* A configuration write in flight when the link goes down leaves the register unknown to the bench until the next write.
* In test mode a reset pin acts without its synchronizer, so the bench expects the ports held within two cycles of the pin falling.
* The tracker has 24 entries, and an ``RD_U`` that waits for acknowledges holds one of them. The tracker boundary and the snoops over live entries of the ``victims`` run, and ``case_line_match_last_entry``, take the size from ``TRACKER_ENTRIES`` in ``tb/sf_tb_pkg.sv``.
* ``CNT_HIT`` counts a read whose own cluster filter and the global filter both have an entry for the line, whichever core of the cluster holds it.
* ``CNT_RSNP`` counts every remote snoop, hit or miss, and ``CNT_CORR`` counts one for each operation that corrects a word.

What is not checked
-------------------

The bench cannot see which eligible way a victim takes, so the victim cases probe the line afterwards instead. It cannot count retries either, so the bound on retries after a damaged victim pick is checked by the assertion in ``sf_ingress``, and the bench checks only the time that each read takes. In release 1.0, a request with every way damaged is tested at the cluster level only. The global level, which would need eight planted words in one set, waits by the same rule. The release 1.1 bench tests both levels. It does not test a global level whose only undamaged way is held by the tracker, a level in which every way is disabled or held with none damaged, a read that waits at both levels, or two of the events that the interface lists for the report cycle, a write of ``CNT_UNCORR`` there and a scrub step in the set. The release 1.3 bench tests a cluster level with both ways disabled and none damaged, under the lock. Of the writes of ``ERR_STATUS`` and ``WAY_DISABLE``, it places a clear of bit 1 in the cycle of a read's first report and ``WAY_DISABLE`` writes in P5 and P6 of a reporting try, but not a clear in the cycle of a second record, nor a ``WAY_DISABLE`` write two or more cycles before a report. A try at once after a damaged victim pick must not report early, but a report at that try and one a slot later at the next try count the same, so the ports cannot tell them apart. The ``ERR`` flit's time is checked only with the slice idle and a transmit credit held, and the flit that follows a clear of bit 1 is counted but not timed. The cycle of each placed write is checked by the pipeline probe in RTL runs only. A netlist run drives the same ports, so a netlist whose cycles differed from the RTL's would move the writes there, and only the port checks of each case would judge it. A change of the pipeline's timing fails the placed cases until ``HEAD_FIRST_SLOT``, ``HEAD_SECOND_SLOT`` or the dropped flits are set again. The wake case's 3 and 7 cycles hold at an otherwise idle slice only, which the case keeps. Each placed case was set up on seed 1. ``make func-sim-seeds`` found every placed write in its cycle at seeds 1 to 12, at 943 and at 833 ps, and a copy of the bench that printed the issue slot at each release of the snoop, which the repository does not keep, saw both slot phases in every case. Counter saturation is not reached. ``ERR_INJECT`` can flip only adjacent bit pairs, so a double-bit error is never planted at two distant positions. ``scan_out`` is not checked, because it carries the chains in a netlist. Of the checks inside the release 1.4 cases, only the two first failures above and the three checks of the snoops over live entries were seen to fail on a bad input. The held-line misses, the zero ``ERR_STATUS`` and counters after a short reset, the single answer to the reused id and the fill check of the restart tries were not. A remote snoop never takes tracker entry 0, so the link-down mark of that entry is checked by no run. No ``rst_n`` pulse shorter than two cycles, and no ``frst_n`` pulse shorter than the bench's, is driven. The hit bit of a remote snoop is judged exactly only where its set was quiet.

The flush check is not part of the sign-off bench, because its checker reaches inside the design. No run has a flush operation tried again in P6, so that row of the interface's flush table is checked by no run, and only ``way_disable`` sends flush operations back in P2 (three times). The first flush operation of a write that finds the walker busy or a scrub step pending is judged only against the walker's operation before it. In the release 1.1 bench no run disables a way while a flush runs, so the restart at set 0 is not checked there. The release 1.3 bench restarts one flush, and the walker was seen to miss the restart (Release 1.3 bench). The release 1.4 bench restarts 24 flushes at every delay of the walker's start cycle and checks the result in the filters, not the rate of the restarted walk. The checker takes its excuses from the grant, the space check and the waiting flag of ingress, so a fault that holds the walker back for space that it has, or for an entry that it does not need, is excused and not caught.
