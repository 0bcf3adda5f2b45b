Verification plan
=================

The self-checking testbench ``sf_tb`` drives every port of ``sf_slice`` and checks what comes out against a reference model written from the interface specification. Four cluster models present requests, take snoop-out words and acknowledge each ``INV``. A link model acts as the die-to-die adapter and counts credits in both directions. The reference model ``sf_ref_model`` holds the copy of every line that each of the sixteen cores has (invalid, shared or unique), every request, ``INV`` and remote snoop in flight, and the configuration registers that software can predict. It checks every cycle. A run ends with ``BENCH PASS``, or with ``BENCH FAIL`` and the first failed check.

The bench never reaches inside the design and overrides no parameter, so the same runs judge the RTL and the netlists.

Running the bench
-----------------

You run all twelve runs with ``make sim`` and one run with ``make sim-NAME`` (add ``SEED=N`` for another seed). The build and the logs are kept in ``build/bench/``. The simulator and its options are set in ``tools/mk/sim.mk``, where ``SIMULATOR=verilator`` selects plain Verilator, as sign-off uses. Each run takes ``+test=NAME``, ``+seed=N`` and ``+period_ns=P`` (the ``clk`` period, 0.943 by default). ``fclk`` runs at 1.25 ns, with a start offset that depends on the seed. ``+verbose`` prints every transfer at the cluster ports and on the link.

The clock gate model is taken from the PDK at build time, and the macro model is ``sim/fakeram7_2048x39.v``, whose writes replace the stored word.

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
     - No traffic for 3300 cycles with scrub at its reset setting. Nothing leaves any port. ``FIGURE idle_from_ns`` and ``FIGURE idle_to_ns`` bound the idle window.
     - R7, idle power
   * - ``reset_clk``
     - ``rst_n`` alone in mid-traffic, with a flush running. The cluster models are reset with it, stale acknowledges and link flits are sent during the reset, and every port presents a request throughout. Each request must be taken in the first ready cycle, and the first link access with the first credit. Registers read their reset values, and remote snoops of lines held before the reset miss.
     - R5
   * - ``reset_fclk``
     - ``frst_n`` alone in mid-traffic, with remote snoops in flight and the clusters still busy. Flits and credits sent while the link is down must be dropped. ``SCRUB_CTRL`` keeps its value, ``CNT_REQ`` does not fall, and remote snoops of held lines hit afterwards. One transmit credit at a time is then granted.
     - R5
   * - ``victims``
     - Cluster and global victims whose line is requested again 0 to 10 cycles after the last acknowledge, then probed by ``RD_U`` from another cluster and by a remote snoop. ``RD_U`` waiting for a slow acknowledge while two misses fill its cluster set. A victim-heavy phase with acknowledges of 150 to 400 cycles that fills the tracker, with ``STATUS`` read under load.
     - R2, R3, R4
   * - ``errors``
     - Reset values, unlisted addresses and read-only ``STATUS``. Single-bit errors in a global way and a cluster way, a double-bit error planted as an entry is freed, and a single-bit error found by scrub, checked by ``CNT_CORR``, ``CNT_UNCORR``, ``ERR_STATUS`` (way, set and write-one-to-clear) and the traffic that follows. All ways but one are disabled, and the flush must end within 2048 sets at 16 cycles each plus the time scrub took. Counters clear on any write.
     - R7
   * - ``way_disable``
     - A cluster way and a global way are disabled under traffic. ``STATUS`` bit 1 must be set and must clear within 2048 sets at 16 cycles each. Afterwards two lines of one set in that cluster leave one held, and once the ways are enabled again both stay held.
     - R7
   * - ``random``
     - Seeds 1, 2 and 3. Random requests over a small pool of lines, remote snoops, configuration reads and writes, random acknowledge delays, snoop-out stalls, link gaps and transmit depths.
     - R9
   * - ``protocol``
     - Every counterexample case of the protocol models, with the filters cut to one way in each cluster and two global ways: ``case_victim_line_in_two_clusters``, ``case_r2_completion_race``, ``case_r3_victim_of_waiting_line``, ``case_r4_tracker_space``, ``case_cluster_victim_global_way``, ``case_cmp_then_inv_order`` and ``case_rsnp_waits_for_acks``. Then message races: ``EVICT`` against ``RD_U`` and against a remote snoop, two upgrades at once, ``RD_S`` against a unique copy, a reserved opcode and an ``EVICT`` of nothing, a remote snoop against ``RD_S``, and ``RD_U`` from all sixteen cores at once.
     - R2, R3, R4

Decisions
---------

The interface specification leaves the following open. The bench decides them as stated.

* A reset pin reaches the logic behind it within 4 cycles of its own clock. Transfers in that window are not judged.
* Every line of a run has the same slice bits (line bits 2 to 0), chosen by the seed. An entry stores the 26-bit tag alone, so lines that differ only in those bits would share one entry.
* The expected value of a register read is taken when the read is sent, because accesses are served in order.
* A configuration write in flight when the link goes down leaves the register unknown to the bench until the next write.

What is not checked
-------------------

The bench cannot see which eligible way a victim takes, so the victim cases probe the line afterwards instead. Counter saturation is not reached. ``scan_out`` is not checked, because it carries the chains in a netlist. The hit bit of a remote snoop is judged exactly only where its set was quiet.
