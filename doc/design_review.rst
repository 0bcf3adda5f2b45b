Design review
=============

The architecture plan was reviewed once before design work, by reviewers who had only the requirements and the plan and who worked concrete cases through it. Each finding below is carried by the plan and by this specification. The last column names the test or run that covers it. Test names are runs of the testbench (``+test=NAME``), described in the verification plan.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 26 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A read driven in P2 and a write in P6 land four edges apart, on the same parity. At one operation every two cycles, one operation's read and an older operation's write meet at one macro's single address port on the same edge, so the rate halves.
     - high
     - The write word, address and enable are registered beside each macro and sampled at the end of P7, five edges after the read.
     - The assertion in ``sf_way`` that a read and a write never share an edge, in every run, and ``FIGURE requests_per_cycle`` of the ``workload`` run.
   * - R2
     - A cluster victim's completion clears the global bit of line V, but V's own tracker entry blocks it, and after 16 victims ingress stops. If the entry were freed at the last acknowledge instead, a new ``RD_S`` for V could allocate first and the late completion would clear that cluster's bit, which breaks inclusion.
     - high
     - The completion carries its entry index, is exempt from matching that entry, and frees it at its own write-back.
     - The ``victims`` run (cluster victim, last acknowledge, and an immediate request for the victim line from the same cluster, with inclusion checked by the reference model), and the pipeline model of the protocol model check.
   * - R3
     - ``RD_U`` of L holds a tracker entry while another cluster's acknowledge is pending. Two more misses in the requester's set choose L as victim, and the ``INV`` overtakes the waiting ``CMP``. The core then holds L unique with no filter entry, and a remote snoop misses.
     - high
     - Tracker entries keep their ways, P1's set match lets P5 mask those ways from victim choice, and an operation with no eligible way tries again.
     - The ``victims`` run (a delayed acknowledge and two further misses to the same set), and the pipeline model.
   * - R4
     - The tracker-space stall counted only operations in P2 to P5. A ``RD_U`` that needed two entries reached P5 with no free entry.
     - high
     - Ingress stalls when free entries are fewer than two for every allocating operation in P1 to P5, the one in P1 included. Completions are exempt.
     - The assertion in ``sf_tracker`` that allocation never finds the tracker full, in the ``victims`` run with slow acknowledges that fills the tracker, and the pipeline model.
   * - R5
     - A reset of one domain zeroed one end of a Gray-pointer FIFO, which the other end read as 11 entries, and credits were lost or doubled across a reset of either side.
     - high
     - Either reset takes the link down and ``fl_link_up`` tells the adapter. Each domain holds its FIFO ends until it has seen the other domain's reset, credits restart from zero, and the receive depth is granted after the link comes up. A ``clk`` reset alone is part of a coherence-domain reset, and acknowledges are ignored until the start-up write ends.
     - The ``reset_clk`` and ``reset_fclk`` runs: each reset alone in mid-traffic and an access in the first cycle after it ends, with credits counted by the link model.
   * - R6
     - At about 50,000 ASAP7 instances the standard cells come to about 7,000 to 7,700 um2. Two tiers of macros need 333.2 um of height, so 53% utilization at an aspect of at most 1.6 needs at least 8,055 um2 of cells.
     - high
     - The threshold is stated, the trial synthesis area decides the outline, and a shortfall is listed as a miss with its arithmetic. No logic is added to reach a size.
     - The trial synthesis record in runs/ and the floorplan check's utilization and aspect figures.
   * - R7
     - A scrub walker that took every idle slot ran at the full pipeline rate at idle, so idle power was near full load. Under saturation it never ran, so a disabled way was never flushed and a corrected word was never written back.
     - medium
     - Scrub takes one slot per programmed interval (1024 cycles from reset), flush one slot in eight, and corrected words are always written back.
     - The ``idle`` run's power against the ``workload`` run's, the ``errors`` run (single-bit and double-bit errors through ``ERR_INJECT``) and the ``way_disable`` run.
   * - R8
     - A stage budget of 835 ps left out the flip-flop clock to output and took fast-corner gate delays. At the slow corner it is 744 ps, about 18 levels, and P1 with a same-cycle compare against P5's logic came to about 742 ps.
     - medium
     - The budget is corrected, and P1 compares against a registered allocation. The arbiter's grant moves a cycle earlier if P1 proves short.
     - Placed timing at the slow corner with scan flip-flops, clock gates, OCV and uncertainty, recorded in runs/.

Later changes to the pipeline went through the same review, working the failing case through the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 26 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R9
     - The first placement at the slow corner missed by 110 ps in P1. The path ran from the live bits of the tracker through a population count, the space stall, the 640-bit line compare and arbitration, about 30 levels against 18.
     - high
     - The free count and the needed space are registered. The line and set compares and the kill move to P2, on the registered operation, against the entries live at issue. Operations issue two cycles apart, so the operations in P2 to P6 at issue are those in P3 to P6 one cycle later, and the outcome does not change. Victim choice moves to P3. Hit latency stays at 7 cycles.
     - Port traces of the previous and new RTL compared cycle by cycle over 12 seeds; the ``victims`` and ``random`` runs; placed timing recorded in runs/.
   * - R10
     - The first routes of the placed slice ended with about 240,000 detailed-routing violations and -290 ps of setup slack at the centre line. Each of the sixteen way banks sent its decoded word to the centre and took a write word and an error-flip mask back, about 1,280 wires unique to one way, and every one of them crossed the macros on M6, the only horizontal signal layer above M4.
     - high
     - Each way bank forms its write word from the operation's tag, which it already receives on a shared bus, and a few status bits of its own, builds its error-flip mask from the shared bit index, compares its tag with the other level's victim tag locally, and sends only its status, flags and, from the chosen victim, its tag, merged per pair of ways in the channel. Wires unique to one way fall to 480. The pipeline stages and the ports do not change.
     - All twelve testbench runs; global-route overflow at placement (runs/runs.rst); routed timing at the slow corner.

A second review of the plan worked five more cases through it. Four held on the design as it stood, and each now has a test that fails on the fault. The fifth needed a change of the design and of the interface.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 26 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R11
     - Line V is shared by clusters 0 and 1, and misses in V's set make it a cluster victim in both, so two tracker entries hold V. If a completion were exempt only from its own entry, each completion would match the other's entry, neither would issue, and a remote snoop of V would wait for ever.
     - high
     - None needed. Completions are never compared against tracker lines, only against the sets in P3 to P6. The protocol models now have enough tracker entries for a second allocation while one is live (four in the message model, three in the pipeline model).
     - ``case_victim_line_in_two_clusters`` in the ``protocol`` run, which sends a remote snoop and a third cluster's ``RD_U`` of V while both victims wait. It hangs when completions are matched against other entries.
   * - R12
     - An ``RD_U`` of V waits for another cluster's acknowledge. If its tracker entry protected only one of V's two ways, a miss in the same set could make the other way a victim, and the core would own V with no filter entry once its ``CMP`` arrived.
     - high
     - None needed. A waiting ``RD_U`` entry holds both its cluster way and its global way, and P5 masks both from victim choice.
     - ``case_waiting_entry_global_way`` and ``case_waiting_entry_cluster_way`` in the ``protocol`` run. Each fails when its hold bit is cleared.
   * - R13
     - A flush rebuilds a victim's address from the stored tag and the set, and has no request of its own for bits 2 to 0. Formed as zero, the ``INV`` would name a line of another slice, and a bench with slice bits 0 would not see it.
     - medium
     - None needed. The filter keeps bits 2 to 0 of the last request or remote snoop, and the interface says so.
     - The ``way_disable`` run, which fills one set in every way before the flush and always uses nonzero slice bits. With the bits forced to zero it fails on the reference model's ``INV`` check, where the old run passed.
   * - R14
     - A cluster holds ``snp_ready`` low on a ``CMP`` until its own ``EVICT`` of A is taken. An ``INV`` of A waits behind that ``CMP``, the ``EVICT`` waits for A's tracker entry, and the entry waits for the ``INV``'s acknowledge, so the slice deadlocks although the cluster obeyed the stated rule for ``INV``.
     - high
     - The interface requires a cluster to take every snoop-out word, ``CMP`` included, without waiting for its own requests.
     - The message model's ``WITHHOLD_CMP`` setting, whose counterexample is a deadlock after 9 rules. With the rule followed the model passes.
   * - R15
     - Two bits flip in the global entry of a line that a core holds unique, and a remote snoop arrives. A word that decodes as uncorrectable was taken as invalid and written back so, which answered the snoop as a miss while the core kept the line, or freed the way for a new line without an ``INV``.
     - high
     - An uncorrectable word is never a hit, a free way or a victim, and only a flush step of its disabled way or the start-up write replaces it. The operation that reads it sets an error bit in its ``CMP`` or ``RSNP_RSP``, and the first such error after ``ERR_STATUS`` bit 1 is cleared sends an ``ERR`` flit on the link.
     - The ``errors`` run (the case at both levels, a damaged way under a full set, and the clear by disabling the way) and the assertion in ``sf_filter_pipe`` that no operation but a flush step writes an uncorrectable word back.

Two later changes to the clocking and the floorplan were reviewed in the same way, by working the failing case through the changed plan.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 26 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R16
     - With every register group behind a leaf clock gate, 714 ``clk`` flip-flops still ran free, and the tree builder balanced their short branches against the deep subtrees under the leaf gates with chains of large buffers. At idle that tree toggled every cycle, and idle power came to 23.8% of full load against 15%.
     - high
     - A block-level clock gate clocks every register and leaf gate that cannot change at idle. Its enable is one flip-flop, set a cycle ahead of any work and held a cycle after it, so no port reaches a gate's enable. Each macro's clock passes a gate on its own chip enable, which keeps it a leaf of the gated tree beside its way bank.
     - ``make check-power-ratio`` (8.9% on the repaired layout), ``make sim-gate-compare`` (port traces of every run equal with the gate forced open) and the checker that no leaf gate is enabled while the block gate is closed.
   * - R17
     - At aspect 1.6 the centre column was 14.9 um wide, and every way bank's wires to the shared logic cross an inner macro on M6 to reach it. A netlist a few gates different began detailed routing with 135,000 violations around the column and did not converge.
     - high
     - An outline that the netlist cannot fill takes aspect 1.5, which doubles the column, and the M5 straps and their stacks to M8 are halved to a 4.32 um pitch. Utilization falls from 27% to 22%, which misses the 53% target either way.
     - runs/route_widened.rst: four netlists since then routed clean, each starting with 8,900 to 10,200 violations.

Four cases came up after the RTL freeze, from the size rule of the requirements and from the handling of uncorrectable words and of the link. Each was worked through the design in the same way.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 26 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R18
     - The requirements plan 16 tracker entries and about 50,000 instances, and accept 12 to 24 entries once trial synthesis gives the area. Synthesis of the frozen RTL gave 32,605 instances, and an entry costs about 335, so no accepted size reaches the plan. The specification kept 16 entries, which is not the accepted size nearest the planned count. At 24 entries the 5-bit tracker index also has values past the last entry, where two array reads were undefined, and the equivalence check of the placed netlist ended without a proof.
     - medium
     - ``TRACKER_ENTRIES`` is 24. The specification gives the measured synthesis figures (35,288 instances at 24 entries, 35,524 with R19's record) as the planned size, and the 50,000 as an estimate that the complete function does not reach. No logic is added to reach a size. Both reads select by index compare, which reads zero past the last entry.
     - The tracker boundary of the ``victims`` run (gaps of the stall at 18 to 23 live entries, all 24 live), ``case_line_match_last_entry`` at 23 live entries in the ``protocol`` run, and the equivalence check of the placed netlist in CI.
   * - R19
     - Way 0 of cluster 0 holds an uncorrectable word in a full set, and core 0.2 reads a new line there while cluster 1 issues in every third slot. The victim turn moves by two between the read's tries, so its cluster-level pick lands on the damaged way on every try, and the read had not completed after 4,000 cycles. When both ways of a cluster's set are damaged, what the read does was not specified.
     - high
     - Ingress records the ways that a read's tries found uncorrectable and victim choice skips them, so a read tries again at once at most ten times, in practice once. A read with every way damaged waits without a report until a way is cleared, and the specification and the interface say so, with the recovery.
     - The ``errors`` run (four reads under cluster 1's traffic within 40 cycles each, and the read over two damaged ways through its recovery), and the assertion in ``sf_ingress``, which fails after 11 tries without the record.
   * - R20
     - An uncorrectable word is found while ``frst_n`` holds the link down, and in another case while an ``ERR`` waits in the transmit buffer without a credit when the link goes down. Neither case had a test.
     - medium
     - None needed. The ``ERR`` waits and is sent once after the link comes up, and one already in the transmit buffer is lost, with ``ERR_STATUS`` keeping the error, as the interface states.
     - The ``reset_fclk`` run.
   * - R21
     - With the transmit entry kept for ``ERR`` taken away, responses fill all eight entries while the adapter withholds credits, and the next ``ERR`` overwrites the oldest response. Every run passed with that fault.
     - medium
     - A test that withholds credits, fills the transmit buffer with responses and raises an ``ERR``.
     - The ``reset_fclk`` run, and the sign-off fault that removes the entry, which must fail that run.

The layout was then taken back to the outline that the specification's die-area limit allows, and the last two sign-off misses were traced to their causes. No macro or unit moved, so the floorplan itself was not reviewed again.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 26 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R22
     - The scan stitching sorted each domain's flops by height before column, so neighbours in a chain alternated between columns and crossed the inner macros inside the tiers on M6. Those hops were three quarters of the nets that crossed the inner columns (988 of 1,139 over global way 1 in the south tier), which R17 had put down to width. Two of them left pins over the slew limit at sign-off, where the router detoured them round the centre crossing.
     - high
     - Each domain is ordered in one tour along the south strip and the centre channel, looping through each column of each tier, and the outline goes back to aspect 1.6 (76,412 um2 against at most 76,500).
     - The floorplan check (no hop across a macro column more than 12 um inside a tier, longest hop at most 180 um, each seen to fail on a bad case) and runs/closure_aspect16.rst: three placements at aspect 1.6 on two netlists routed clean, starting at 3,430 to 3,754 violations.
   * - R23
     - The router drew M1 wires and patches on cell pins, 29,868 on the layout of a0babaa. Two of them widened M1 over a cell's own V0 cut, which V0.M1.AUX.3 forbids, and the deck samples a fifth of the die, so more were likely.
     - medium
     - Signals route on M2 to M7, and M1 is left to the cells' pins. Global routing shows the vertical capacity that M1 gave up is not needed (M3, the busiest layer, at 29.6%).
     - The floorplan check's count of signal wires and patches below M2 (none on the routed layouts since, 29,868 on the old one) and the drc check of the sign-off runs since (runs/signoff_t4.rst).
   * - R24
     - The base layout kept the kit update's banned cells out of every stage, so the block closed on a kit that it was not yet built for, and the ECO had nothing to replace.
     - low
     - The base flow bars only the stock flow's drives below 1x and RVT logic, each for its own reason, and synthesis and repair may use SLVT flip-flops and clock gates. The ECO takes the update's bans.
     - check-cells on the base layout, which reports the banned count as it comes out (210 SLVT sequential cells on t4).
   * - R25
     - The interface gave a flush at most one operation slot in eight, about 2048 x 16 x N cycles for N ways. The walker spaces its flush steps by eight cycles, which is one slot in four, and a one-way flush in the ``errors`` run ended in 16,908 cycles.
     - low
     - The interface now states the rate that the design has. A flush takes one step per set with one flush operation per way, the next operation due 6 cycles after the one before within a step and 8 cycles after the last of a step, so N ways take 2048 x (6N + 2) cycles and requests keep 2N + 1 of every 3N + 1 slots. Release 1.1 corrects the release 1.0 statement, one flush operation every eight cycles and about 2048 x 8 x N cycles, which held for one-way flushes only and was found wrong when the cycle-by-cycle flush check failed the two-way and eight-way flushes of the ``way_disable`` and ``errors`` runs. The design was not changed, because requests keep more than two slots in three during any flush and the sustained-rate target is measured without one.
     - ``make sim-flush-check``, which judges the flush operations of the ``reset_clk``, ``errors``, ``way_disable`` and ``protocol`` runs against their due slots, the ``way_disable`` run's one-way flush time (16,387 cycles) and the ``errors`` run's one-way flush (16,908 cycles).
   * - R26
     - The sign-off run gave 123.3 mW at full load and the own power check 14.63 mW of standard cells, with no account of the difference. The own check, whose figures set the idle ratio, lost the activity of the macros' read data and of every gated clock, and read the routed layout with estimated wires.
     - medium
     - The own check takes both activities from the testbench, fails when one is missing, and reads the extracted wires. The hand-off quotes the sign-off command's power check on the load and idle windows of the bench, at TT.
     - runs/power_reconciliation.rst, and two bad cases in ``make check-cases`` (activity without the macros' read data, and without the clock gates' outputs).

Release 1.1 changes how a read that waits over damaged ways reports its error. The cases below were worked through the changed rule and the patched RTL while the change was written, and were not reviewed again by anyone outside it. The runs named here are those of the release 1.1 bench (verification plan, Release 1.1 bench).

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 26 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R27
     - Both ways of cluster 2 in set 350 hold uncorrectable words and scrub is disabled. Core 2.2 reads a new line there. In release 1.0 the read waits without counting or recording, so no ``ERR`` flit is sent, cluster 2's later requests wait behind it, and nothing reports until another operation reads the set. In the ``errors`` run on release 1.0 the bench read ``ERR_STATUS`` as clear 2,000 cycles after the read was taken.
     - high
     - The try whose level has no eligible way, no way held by the tracker and an uncorrectable word reports at once. It counts in ``CNT_UNCORR`` and records ``ERR_STATUS``, so the adapter sees the ``ERR`` flit within 16 ``clk`` periods of the take cycle at an idle slice. On the patched RTL the ``errors`` run reads ``0x0015EC02`` there (way 12, set 350).
     - ``+test=errors``: the read over set 350 must give its ``ERR`` flit within 16 cycles of the take, naming way 12 of set 350, and so must the global-level read over set 520 later in the run. The configuration's fault ``no_early_report`` fails ``errors`` there.
   * - R28
     - Every global way of a set holds an uncorrectable word, none is held, and a read needs a new global entry. The read waits silently as in R27, and a cluster-level check alone would not report it.
     - high
     - The same rule applies to the global level, with its eight ways, held ways and uncorrectable words taken from this try's read.
     - ``+test=errors``: the read of core 0.3 over the eight damaged global ways of set 520 must give its ``ERR`` flit within 16 cycles, naming global way 0, and completes once that way is recovered. ``+test=reset_clk`` repeats the global case in set 531 after ``rst_n``.
   * - R29
     - A request that reports at a try is tried again whenever a tracker entry is freed or ``WAY_DISABLE`` changes. Reporting at every try would count it many times, and again when it takes effect over the word that is still damaged.
     - high
     - Ingress keeps a reported flag for each cluster's request, the operation carries it, and a request that has reported neither counts nor records its uncorrectable error again. The flag is cleared only when the request takes effect and by a ``clk`` reset, not when ``WAY_DISABLE`` changes.
     - Assertions in ``sf_ingress`` and ``sf_filter_pipe``, both seen to fire in the ``errors`` run on a copy that drops the flag from the report, and the ``CNT_UNCORR`` checks of ``+test=errors``: three reads count 3, and tries, clears of bit 1 and each read's completion leave the count as it was. ``+test=reset_fclk`` checks the same across ``frst_n``.
   * - R30
     - Software clears ``ERR_STATUS`` bit 1 in the cycle in which a waiting read reports. The report wins and bit 1 stays set, so no ``ERR`` flit is sent, and the read does not report again.
     - medium
     - None in the design, because the rule that a new error wins over a clear is kept. The interface states the order and tells software to read ``ERR_STATUS`` after a clear.
     - ``+test=errors``: while bit 1 is set from an earlier error, a clear of bit 1 is taken in the P6 cycle of a read of core 2.0 over both damaged ways of cluster 2 in set 560. The clear is queued on the link behind a remote snoop that waits for a tracker entry, and the pipeline probe fails the run if it is taken in any other cycle or if the read does not report in that cycle. No ``ERR`` flit may follow, ``ERR_STATUS`` must name way 12 of set 560 with bit 1 set, and ``CNT_UNCORR`` must read 1. Tries woken by the clear and by six freed entries must then send no ``ERR`` flit and leave ``ERR_STATUS`` and ``CNT_UNCORR`` as they were, and the read completes once way 12 is recovered. A copy of the RTL in which the clear wins over the report fails there, on the ``ERR`` flit of the read's second record.
   * - R31
     - ``frst_n`` takes the link down while the ``ERR`` flit of a read's early report is in the transmit buffer. The flit is lost and the read has reported, so it waits with nothing more sent.
     - medium
     - None in the design. The count and the record stay, and the interface tells software to read ``ERR_STATUS`` after the link comes up.
     - ``+test=reset_fclk``: the read's ``ERR`` flit waits without a transmit credit and is lost with the link. No flit may arrive, ``ERR_STATUS`` keeps the report with one count, and a clear of bit 1 brings one record and its flit, uncounted.
   * - R32
     - ``rst_n`` falls while a read waits over damaged ways, after it has reported. A reported flag that survived the reset would keep the next request of the cluster from reporting.
     - medium
     - The flag is reset with ingress, and the port's buffer drops the request. The start-up write clears every damaged word.
     - ``+test=reset_clk``: after ``rst_n`` drops a read that had reported, cluster 2's first read over damaged ways must report and count. A copy that keeps the flag through the reset fails there.
   * - R33
     - ``WAY_DISABLE`` is written in the cycle before a waiting read's report cycle, to start the flush that will clear a damaged way. The try decided without the change, and if ingress set the read waiting after the change was seen, the read would never be tried again once the way came back.
     - medium
     - None needed. Ingress sees the change in the first cycle of the new value, and a change in the try's P6 cycle or the cycle after clears the wait, so the read is tried again. The interface gives the cycles.
     - ``+test=errors``: the ``WAY_DISABLE`` write that disables the named way to start its recovery is taken in the P5 cycle of the reporting try of a read of core 1.0 over both damaged ways of cluster 1 in set 570, and in the P6 cycle of that of core 3.0 in set 574. Each write is queued behind a waiting remote snoop. The pipeline probe fails the run if the write is taken in another cycle, if the try does not report, or if the read is not in P3 again exactly 3 cycles (write in P5) or 7 cycles (write in P6) after its report (R66). The report must send one ``ERR`` flit and count once, and the read must complete within 400 cycles of the way's enable without counting or recording again. A copy of ingress that keeps a request waiting when a ``WAY_DISABLE`` change comes in the cycle of its retry or the cycle after fails there.
   * - R34
     - Core 3.0 holds a line shared, both ways of cluster 2 in its set hold uncorrectable words, and core 2.2 reads it unique. The read reports at its first try, waits, and takes effect after a way is cleared. Because it must invalidate core 3.0, its ``CMP`` leaves later from a tracker entry, whose error flag the first patch took from the count of the uncorrectable error. A request that has reported does not count again, so that ``CMP`` would leave without its error bit.
     - high
     - Fixed in the patch at 2067ba0. The tracker entry's flag takes the take-effect error (``completion_error``), as in release 1.0, and not the count. The case was found when the first functional ECO listed the tracker's error flags among the changed registers.
     - ``+test=errors``: the unique read in set 500 must invalidate core 3.0, and its ``CMP`` must carry the error bit.
   * - R35
     - A read waits for a global way that the tracker holds, and the only other global way is damaged. Meanwhile the last free way of its cluster level is damaged too. The read now waits over a level in which every way is damaged, but it reports only at its next try, which follows the free of the tracker entry, because a new damaged word wakes no request.
     - low
     - None in the design. The report is made at a try, as the interface states. The pipeline model with damaged ways allows a live tracker entry to stand for the try that will come (*Protocol models*, Decisions, item 9).
     - ``make model`` (``pipeline_damage``). No testbench run places the damage while the read waits.

The rows below come from an independent review pass of the release 1.1 patch, made from the requirements, the interface specification and the patch alone, with no part in the change. It read the interface specification in full, the specification, and the patched RTL of the pipeline, ingress, tracker, back-invalidation engine, configuration block, scrub walker and transmit link, and worked each case cycle by cycle through that RTL. It ran the bench on the patched copy (``make func-sim``), where eleven runs pass and ``errors`` fails at the release 1.0 wait as R27 says, and ran directed cases in a scratch copy of the testbench that the repository does not keep. Each row says whether its case was demonstrated in those runs or argued from the RTL alone. The fixes were proposed there, and the fix column says how each was then applied to the patch.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 26 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R40
     - Global way 0 and both ways of cluster 2 in set 360 hold uncorrectable words, scrub is off, and a global way is free. Core 2.2 reads a new line in set 360 and waits at the cluster level. Its try reports at once, but the record takes the lowest uncorrectable way of the sixteen, so ``ERR_STATUS`` and the ERR flit read ``0x00168002`` (global way 0, set 360), a way outside the level that blocks the read. You follow the recovery of the interface specification (Requests over damaged ways) and disable, flush and enable global way 0. The flush step counts and names way 0 again. The read then waits with bit 1 clear and no further ERR flit, because it has reported and nothing else reads the set, and ways 12 and 13 are never named. Argued from the RTL, the same happens beside any damaged global way or damaged way of a lower-numbered cluster, and to a read that waits at both levels.
     - high
     - Fixed in the patch at 91de731. The early report names the lowest uncorrectable way of the level that blocks the read, the global level when both levels block, and an operation that takes effect keeps the lowest uncorrectable way of the sixteen. With the fix of R41, a read that waits at both levels is named again at its cluster level once its global way is cleared and bit 1 is clear. The interface specification (Requests over damaged ways) gives the rule and the recovery by the named way. The way was first chosen in P5, inside the error record's way choice, whose whole cone the functional ECO then copied into the layout. Since f21b9cc, P5 registers only that the cluster level alone blocks the read and the lowest damaged way of the requester's pair, and P6 puts that way into the record.
     - The review demonstrated the case in a directed run on the first patch. ``+test=errors``: global way 0 and both ways of cluster 1 in set 360 are damaged, and the report of core 1.2's read there must leave ``ERR_STATUS`` at ``0x00168A02`` (way 10, set 360). The read completes once way 10 alone is recovered. On the first patch ``errors`` fails there, reading ``0x00168002``. No run covers a read that waits at both levels.
   * - R41
     - Both ways of cluster 2 in set 350, of cluster 3 in set 370 and of cluster 1 in set 380 hold uncorrectable words, and scrub is off. Reads of new lines from the three clusters, taken 40 cycles apart, each report once, and ``CNT_UNCORR`` reads 3. Only the first raises bit 1, so one ERR flit is sent (``0x0015EC02``, set 350), and ``ERR_STATUS`` keeps the last report (``0x0017CA02``, way 10, set 380). You read both and clear bit 1. Set 370 has then been named nowhere, the read of cluster 3 has reported, and in the next 8,000 cycles nothing more is sent while all three reads wait. Argued from the RTL, two reports are enough when bit 1 is still set from an earlier error.
     - medium
     - Fixed in the patch at 91de731, as proposed. A read that has reported records again, without counting, at a try that meets the early-report rule while bit 1 is clear in its report cycle (one new register, ``report_again6``), and a write that clears bit 1 wakes the waiting requests as a ``WAY_DISABLE`` change does. The count stays at one per request. Which waiting read records after a clear is free, and the arbiter can name the same read after several clears until its way is cleared, so the interface tells you to recover the named way and clear bit 1 until no ``ERR`` flit follows.
     - The review demonstrated the case in a directed run on the first patch, with the figures given here. ``+test=errors``: reads in sets 520, 500 and 360 count 3 with one ``ERR`` flit, each of two clears of bit 1 must bring one record and ``ERR`` flit that name a waiting read with ``CNT_UNCORR`` unchanged, and three rounds of recovering the named way and clearing bit 1 must let all three complete, with no flit after the last clear. Copies without the wake and the second record, and with the second record counted, fail ``errors``. The assertion in ``sf_filter_pipe`` on a repeated record fired on a copy that also repeats it when the read takes effect. A clear taken in a report cycle is placed by the case of R30.
   * - R42
     - Way 12 of cluster 2 in set 601 holds a line and way 13 is free. Core 2.1 reads a new line there, and a ``WAY_DISABLE`` write that disables way 13 is taken in the read's P4 cycle, two cycles before its P6. Victim choice in P3 used the old value and picked way 13. P5 sees way 13 disabled and no free way, so it takes that pick as a cluster victim although the way holds nothing. The slice writes the new line into the disabled way, counts ``CNT_CVICT``, allocates a cluster victim entry for the line with tag 0, and sends cluster 2 the ``INV`` ``0x0000000012CD0000``, which lists no core. The row on ``WAY_DISABLE`` in the interface specification (Requests over damaged ways) says that such a write is seen by the try, and release 1.0 behaves the same. Argued from the RTL only, a write taken in the P3 cycle has the same effect, and if a line with tag 0 is held in the set, the victim entry holds its global way, and the completion after the acknowledge clears the cluster's bit there while the cluster still holds the line. At the global level the same window takes a free way as a victim and counts a false ``CNT_GVICT``.
     - medium
     - Fixed in the patch at 91de731 at both levels, and reshaped at a7aff56. P5 decides the victim as release 1.0 does, and a pick that is disabled or holds no valid word in P5 makes the try retry at once through ``retry`` and ``retry_soon``. P6 then cancels its writes and invalidations as for any retry, and the try allocates, counts, reports and completes nothing. The first form put the test into the victim terms, which feed the way commands of all sixteen ways, and the functional ECO had to copy 86 changed register cones. The reshaped patch changes 26. An assertion in ``sf_filter_pipe`` checks in P6 that every victim that a read takes is valid and enabled by the value of its P5 cycle. Since 5e63652 the ports behave as at a7aff56, but the retry no longer enters the decision registers of P6, whose cones the functional ECO copied whole. The pick is masked as it is registered for P5, with the ``WAY_DISABLE`` value that will be in force in P5, so P5 finds the level without that way, and a mark of the dropped pick, registered for P6, clears the try's report and makes ingress try the read again at once. Assertions check that no read reaches P5 with a disabled pick and that a marked try neither takes effect nor reports. Release 1.0's RTL and databases keep the fault, as the specification says.
     - The review demonstrated the case in a directed run on the first patch and on release 1.0. ``+test=way_disable``: 32 tries at each level send a write that disables the only way that a read's P3 pick can take, with the way stepped over the eight cluster ways and the eight global ways. The write is queued behind a remote snoop that waits for a tracker entry, so that it is taken in the read's P3 cycle in half of the tries and in its P4 cycle in the other half, and the pipeline probe fails a try whose write is taken in another cycle. Every read must take exactly one victim, the victim count, the ``INV`` count and the lines kept in the set must agree, and the reference model fails an ``INV`` that lists no core. A copy of the bench that takes each write a cycle later fails on its first try, and copies without the P5 mask at either level, without it at the global level alone, and with ``disabled_next[11]`` stuck at 0 fail ``way_disable``.

The rows below come from an independent review of the 1.2 GHz grade's plan (specification, 1.2 GHz grade), made from the requirements, the specification and the grade's constraints, settings and sign-off configuration by a reviewer with no part in the plan. It measured the grade's first routed layout with its own timing sessions at SS and FF on the final netlist and extracted wires, the project's power check and four-state run at 833 ps, and seven ``errors`` runs at 833 ps. Each row says whether its case was measured or argued.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 26 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R50
     - The plan as first written left the grade without its own checks. The four-state run held a 943 ps clock, and neither ``make signoff`` nor CI built or checked the grade.
     - medium
     - The four-state run takes its period from a plusarg, and ``make fast-checks`` runs the floorplan and scan check, the scan shift, the four-state run at 833 ps, the cell check, the power ratio and the clock report on the grade. ``make signoff`` and CI build and check it.
     - ``make fast-checks`` (measured: the four-state run printed an 833 ps clock and passed), the CI steps of the grade.
   * - R51
     - The plan's idle estimate took the SLVT fillers for logic cells, which put an SLVT cell's leakage at 3 nW instead of 15.5 nW, and it scaled idle and full load alike with the clock. The grade's first layout measured 12.4% idle by the project's check against 10.8% for release 1.1, because its tree holds 2,265 clock buffers against 1,912. At the specification's 35% of SLVT the share would come to about 14.7% on the sign-off basis, against 15%.
     - medium
     - The plan's power section gives the measured figures. The grade holds SLVT to 15% of cells by its own cell check, and the sign-off power check is run on the idle run as well as the load run.
     - ``make fast-checks`` (cell check at 15%, power ratio), the sign-off power check on the ``idle`` run of the grade.
   * - R52
     - The grade's mean ``clk`` arrival is about 395 ps at SS and 245 ps at FF, against 463 ps and 281 ps for release 1.1. A chip balanced for release 1.1 would clock the grade's registers 63 ps early at SS and 32 ps early at FF, which breaks hold at the chip's registers against the outside minimum of 0 ps. Measured by the flow's clock report.
     - medium
     - The integration notes give the grade's own arrivals and port skew, and say that a chip balances to them. No delay is added to the grade's root, which would cost clock power at idle.
     - The sign-off clock figures of the grade, in the integration notes.
   * - R53
     - The interface gives the ``ERR`` flit bound as 16 ``clk`` periods, from a sum at 943 ps. At 833 ps the same sum is 13,747 ps, 16.5 periods. Seven ``errors`` runs at 833 ps measured 12 to 14 cycles and passed, but the bound cannot be proved, and the release 1.1 bench checks 16.
     - low
     - The interface states 17 periods for the grade. The bench that judges the grade is the released one, so its 16 stands, and the item is listed as open.
     - ``+test=errors`` at 833 ps in the grade's sign-off (passes). Listed in the open items.
   * - R54
     - The plan said that every repair keeps a 15 ps hold margin. The repair on the routed layout mends only missed hold, and the first layout ended at +11.8 ps on a macro address pin of way 10.
     - low
     - The plan states the margins as they are. Sign-off judges hold with its own 8 ps uncertainty.
     - The sign-off hold figure at FF.
   * - R55
     - The sign-off configuration asked 250 ps for the scan ports in functional mode, where the constraints set 249.9 ps, so the check passed only within its rounding. The same entry holds the ``fclk`` chains' ports to 250 ps where their constraints give 375 ps.
     - low
     - The configuration asks 240 ps, rounded down as for the release. It stays stricter than the ``fclk`` chains' 375 ps, and both are met.
     - The sign-off constraints and slack checks in functional mode.
   * - R56
     - The plan's IR estimate left out the macros' own Liberty power, 26.3 mW in release 1.1 and about 29.6 mW in the grade. Corrected, the drop is about 1.95%, and up to about 2.3% at a clock buffer. Argued from the reports.
     - low
     - The plan gives the corrected basis.
     - The sign-off IR check of the grade.
   * - R57
     - The plan's P3 budget named only the capture of the read word (+482.7 ps on the first layout). The longer branch computes the syndrome (about 300 ps at SS), and the macro clock arrives up to 63 ps after its capture register's, so the worst P3 path is the syndrome at +192.0 ps. Measured.
     - low
     - The plan's class table names the syndrome, and the class report counts it with P3.
     - ``make fast-path-classes``.
   * - R58
     - The grade's worst path was not in the plan: ``cl2_snp_ready`` through six cells into the enable of the port's output clock gate, whose clock arrives about 200 ps before the port registers. It had +53.3 ps by the review's query.
     - low
     - The plan's class table names port inputs into clock gate enables, and the class report counts gate enables.
     - ``make fast-path-classes``, the sign-off setup figure at SS.
   * - R59
     - The documents carried release figures for the grade: ``clk`` at 943 ps in the interface, the 425 ps budgets and the release's insertion delays in the integration notes, and a plan sentence that put ``frst_n`` on the ``clk`` period.
     - low
     - The interface gives the grade's clock and ``ERR`` bound, the integration notes have a section on the grade, and the plan's sentence is corrected.
     - Reading of the documents.

The rows below come from the trace of the grade's failing gate-level ``protocol`` run (run record, Random starts and races in the bench) and from a reading of the bench, and its release 1.1 patch, for expectations that race the stimulus. Each is a fault of the bench, not of the slice.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 26 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R60
     - The bench declared ``clk`` and ``fclk`` without a value and set them low at time 0. A gate-level run from a random start gave them a random first level, and a clock that began high fell at time 0. Every model then ran one more falling edge and drew more values from the shared random stream, so every later random acknowledge delay and stall moved. On the grade's final netlist at 833 ps, in the sign-off command's gate-level build, seed 1 began with ``clk`` high and seed 2 low, and the port traces first differ after the reset at ``clk`` cycle 2337, the ``RSNP_RSP`` of ``case_victim_line_in_two_clusters``. The ``protocol`` run then failed from seed 1 and all ones (R61). Measured.
     - medium
     - The clocks are declared low. With that, the twelve runs give the same port traces from all four starts on each of the four final netlists, so the slice's outputs after the reset do not depend on power-up contents in these runs, and no line of the interface changes.
     - ``make gate-start-compare`` on the four final netlists, and in CI on the grade's placed netlist; ``make gate-start-case`` sees the comparison fail with the clocks left to the random start.
   * - R61
     - ``case_line_match_last_entry`` expected ``STATUS`` to show 23 live entries, which holds only while the 22 ``INV`` messages to cluster 3, the ``RD_U`` of line a and the ``STATUS`` read all come within cluster 3's fixed acknowledge delay of 250 cycles, and ordered the ``RD_S`` of line a against cluster 1's fixed 600 cycles. From seed 1 of the grade's final netlist the read came 263 cycles after the first ``INV`` and ``STATUS`` read 21. Measured (release 1.2 run record, Gate-level ``protocol`` run).
     - medium
     - Cluster 3 holds its acknowledges until ``STATUS`` has answered, and cluster 1 holds the acknowledge of line a until the ``RD_S`` of a has been taken and has waited 40 cycles, which must not complete it. Both checks are kept.
     - The ``protocol`` run; ``make sim-bench-cases``, whose copies with ``STATUS`` one entry short at 16 or more live, and with a line match that leaves out the last two entries, fail inside the case.
   * - R62
     - The release 1.1 bench bounded the ``ERR`` flit of an early report by 16 ``clk`` periods, where the interface's sum of 9 ``clk`` and 5 ``fclk`` periods gives 17 at 833 ps.
     - low
     - The bound is that sum in whole ``clk`` periods at the run's own periods: 16 at 943 ps, 17 at 833 ps.
     - ``make sim-err-bound-case`` at both periods.
   * - R63
     - The timed read's wait stopped at the first falling edge past the bound and then took a flit that had come in that last half period, and the reference model's countdown let one more cycle pass, so a flit 17 cycles after its read passed a bound of 16. Found when the bad copy of R62 with 4 cycles of delay passed at 943 ps.
     - medium
     - The wait counts rising edges from the one that begins the cycle of the take and fails a flit not seen by the edge that ends the bound. The model fails a flit still owed at the falling edge in the bound's last cycle, half a period after that edge.
     - ``make sim-err-bound-case``: at 943 ps the timed flit comes 15 cycles after its read with 2 cycles of delay and fails with 3; at 833 ps it comes 17 cycles after with 4 cycles of delay and fails with 5.
   * - R64
     - ``case_victim_line_in_two_clusters`` counted the two waiting ``INV`` messages of line a, and sent a remote snoop and an ``RD_U`` of a that had to arrive while both waited, against acknowledges due 120 cycles after each ``INV``. Over seeds 1 to 12 at 943 and 833 ps the checks ran at least 114 cycles before the acknowledges, so no run failed, but the case raced a fixed delay. A copy of the RTL whose line match leaves out cluster victims passed the case and failed the run only in the next case. Found by reading the bench.
     - low
     - Clusters 0 and 1 hold their acknowledges until the ``RD_U`` has been taken, the snoop has been sent and ``LINE_MATCH_WAIT`` cycles have passed, and the case then checks that neither has finished before it releases them.
     - ``make sim-protocol-case``: a bench that lets cluster 1 acknowledge early fails with ``1 INVs of line a wait, expected 2``, and the copy whose line match leaves out cluster victims fails inside the case.
   * - R65
     - Both ``case_waiting_entry`` cases checked that the ``RD_U`` of line v had not completed after misses whose victims take random acknowledge delays, against a fixed acknowledge delay of 400 cycles for v. The margin was at least 357 cycles over seeds 1 to 12. Found by reading the bench.
     - low
     - Cluster 1 holds the acknowledge of v until the check has run.
     - ``make sim-protocol-case``: a bench that acknowledges v at once fails ``RD_U of v completed before the misses``.
   * - R66
     - The release 1.1 bench's wake case expects a read woken by a ``WAY_DISABLE`` write in its P6 cycle to be in P3 again within ``WAKE_RETRY_CYCLES`` (9) cycles. Every seed from 1 to 12 at both periods gave 7 cycles, so one issue slot is spare, and that slot rests on when the first flush operation of the write issues, which the interface does not specify. Found by the seed runs.
     - low
     - The interface now states that the first flush operation of a write at an idle walker is due in the first issue slot from the write's cycle 3, ahead of requests, and that the change wakes the read for the first slot from cycle 2. With the report cycle as P6 that gives exactly 3 cycles for a write in P5 and 7 for one in P6, and the case now wants those figures. A bound of 9 passed a slice whose first flush operation came a slot late, because the read then went ahead of the flush and came back in 5 cycles. The flush check also judges the first operation of a flush at an idle walker.
     - ``make sim-wake-case``: the copy ``flush_first_late.sed`` fails ``errors`` at 943 and 833 ps with ``the read was in P3 again 5 cycles after its report, expected 7``; ``make sim-flush-case`` with the same copy on the release 1.0 RTL; ``make func-sim-seeds`` at 943 and 833 ps.
   * - R67
     - The release 1.1 reference model counted an owed ``ERR`` flit down at the falling edges of ``clk`` and failed it at the falling edge half a period after the edge that ends the bound, so a flit that came in that half period passed the model and only the timed read failed it. On the release 1.1 copy at 943 ps with the flits of set 350 delayed 3 cycles, the flit came 0.198 ns after the edge that ends the bound of 16 and the model passed it. Measured with copies of the bench that printed the times to the picosecond, not kept.
     - low
     - The model fails a flit still owed at the rising edge of ``clk`` that ends the bound, the edge at which the timed read fails it.
     - ``make sim-err-bound-case``: on the first copy past the bound, the model's ``no ERR flit within 16 cycles of a read over the damaged ways of set 350`` (17 at 833 ps) must come at the same edge as the timed read's failure and before the late flit.
   * - R68
     - The release 1.3 change gave the interface no ``LOCK`` text. Its ``WAY_DISABLE`` row still said that clearing a bit makes the way available again and that bits 31:16 are reserved, and no outcome was given against a flush, a waiting request, a read in P5 or either reset. A locked write of 0 then left ``0x8000_0010``. Found by an independent review of the change.
     - high
     - The ``WAY_DISABLE`` row gives bit 31, and the interface's Way-disable lock section gives the register and its outcome against each of those events, cycle by cycle from the cycle in which the write is taken.
     - The release 1.3 cases of the ``way_disable``, ``reset_clk`` and ``reset_fclk`` runs (``make metal-sim``).
   * - R69
     - With ``LOCK`` set and cluster 0 way 0 disabled, way 1 of cluster 0 holds an uncorrectable word in set 600, and a ``RD_S`` of a second line of the set reports and names way 9. The recovery that the interface gave (set the bit, wait for ``STATUS`` bit 1 to fall, clear the bit) left ``0x8000_0003``, and 2000 cycles after the clear the read had not completed. A level with no enabled way holds its request, and the later requests of its cluster, until ``rst_n``. Found by an independent review of the change.
     - high
     - No RTL change, because the lock exists to keep a disabled way disabled. Both recovery procedures of the interface state that the clear is ignored under ``LOCK``, and the Way-disable lock section says that such a request and the requests behind it wait until ``rst_n``, and that software must check that a level keeps an enabled way before it disables a way under the lock. A recovery under the lock would need a change of the requirement.
     - The ``way_disable`` run of ``make metal-sim``, whose pipeline probe watches the read's tries: with both cluster 0 ways disabled under the lock, a read of core 0.0 and a hit of core 0.1 behind it must wait, a locked write that changes nothing must not send the read to P3 within 60 cycles, and one that disables cluster 3 way 0 must send it there within 9 cycles (``LOCK_WAKE_LIMIT``), after which both still wait. A bench copy that makes the first write change a bit fails with ``a locked write that changed nothing woke the read of cluster 0``, and one that makes the second change nothing fails with ``was not tried again``.
   * - R70
     - No run wrote bit 31. ``eco/metal/bench_runs.txt`` added no run, the random stimulus writes only ``SCRUB_CTRL``, and the twelve runs and 60 seed runs passed with ``LOCK`` never set, so neither reset was tested with the lock. Found by an independent review of the change.
     - high
     - The lock cases extend ``way_disable``, ``reset_clk`` and ``reset_fclk``, because the sign-off command's design check takes at most twelve runs. ``tests/faults/no_way_lock.patch`` makes a locked write take its data as it is.
     - ``make metal-sim`` and ``make metal-sim-seeds``. With the fault patch applied to a copy, ``reset_clk``, ``reset_fclk`` and ``way_disable`` fail.
   * - R71
     - The reference model cleared its copy of ``WAY_DISABLE`` and ``LOCK`` when it saw ``rst_n`` fall, but the adapter model kept sending until the link went down. A write of ``0x8000_0001`` sent two cycles after ``rst_n`` fell set the model's lock, which the reset had discarded in the design. The model then added every later write to its copy, and two reads in set 700 of cluster 0 failed ``cluster 0 holds 1 lines of set 700, its filter has 0 enabled ways``. The design was right. Found by an independent review of the change.
     - medium
     - The model ignores a ``WAY_DISABLE`` write sent while ``rst_n`` is low, and a write lost with the link while ``rst_n`` is low leaves the reset values known, because the reset clears the register whether or not the write landed.
     - The ``reset_clk`` run sends ``0x8000_0001`` two cycles after ``rst_n`` falls, fails when the model cannot check ``WAY_DISABLE`` after the reset or still holds ``LOCK``, and reads two lines of set 700 into cluster 0. The previous model fails the run with ``the model leaves WAY_DISABLE reads unchecked (value known 0, LOCK known 1)``, and without that check with ``cluster 0 holds 2 lines of set 700, its filter has 1 enabled ways``.
   * - R72
     - The model's handling of a write lost with the link took only the address. A lost ``WAY_DISABLE`` write marked ``LOCK`` unknown whenever it was clear, even for data without bit 31, and a write with ``LOCK`` unknown kept the value unknown. After a write of ``0x1`` in flight at ``frst_n`` and two more writes without bit 31, every later ``WAY_DISABLE`` read went unchecked until ``rst_n``. Found by an independent review of the change.
     - medium
     - The adapter model passes the lost flit's data. ``LOCK`` becomes unknown only when bit 31 of that data was set and ``LOCK`` was clear, so the next write without the lock makes the value known again, as in release 1.1.
     - The ``reset_fclk`` run loses a ``WAY_DISABLE`` write without bit 31 at ``frst_n``, fails when the write was answered, writes the register again, and fails when the model cannot check the read that follows. The previous model fails with ``the model leaves WAY_DISABLE reads unchecked (value known 0, LOCK known 0)``.
   * - R73
     - The comment above the lock register said that it is on the free-running clock. It is on the clock of ``sf_config``, which is the slice's core clock from the block clock gate (``u_active_gate``), and not on the control gate. A copy on the free clock clears one cycle earlier when ``rst_n`` falls at an idle slice, which no port shows but an equivalence proof that pairs the two registers reports. Found by an independent review of the change.
     - medium
     - The comment is corrected. The logic is not changed, and the layout's spare flop hangs on the same core clock (floorplan document, Spare cells).
     - The equivalence and RTL checks of the metal ECO's sign-off configuration, which pair the spare flop with the lock register. A trial with the spare flop on the free clock failed both on 33 registers, and with the flop on the core clock both passed (run record *Metal-only ECO of the WAY_DISABLE lock*).
   * - R74
     - The write that sets ``LOCK`` is taken with the lock still clear and replaces bits 15:0. After ``0x104``, a write of ``0x8000_0010`` enables ways 2 and 8 again and drops them from the running flush, so software that locks by writing ``0x8000_0000`` enables every disabled way. Found by an independent review of the change.
     - medium
     - No RTL change, because the write takes effect as any write does. The interface states that the locking write replaces the bits and that software locks the ways disabled now by writing their bits with bit 31 set.
     - The ``reset_fclk`` run disables cluster 2 way 0, lets its flush end, and then locks with ``0x8000_0004``, which must read back as ``0x8000_0004``. The model checks the read, and its capacity check then counts cluster 2 way 0 as enabled.
   * - R75
     - A ``CFG_WR`` in flight when ``frst_n`` falls can be taken before the link stops and take effect, with its ``CFG_RSP`` lost. A write of ``0x1`` in flight left ``WAY_DISABLE`` at ``0x0001``, and a locking write can set ``LOCK`` in the same way. The ``frst_n`` row of the interface spoke only of reads. Found by an independent review of the change.
     - medium
     - The ``frst_n`` row of the interface's reset table states that a ``CFG_WR`` in flight can take effect or be dropped with its ``CFG_RSP`` lost, and that software reads back every register that it wrote while the link went down, ``LOCK`` included.
     - The ``reset_fclk`` run, whose model leaves the register unknown after a lost write and checks it again after the next write (R72).
   * - R76
     - No document of the project described release 1.3: the specification, the README, the ECO document and the verification plan had no lock, and this table had no row for the change. Found by an independent review of the change.
     - low
     - The specification's Metal ECO of the grade section, the README's target table, the ECO document's Metal-only ECO of release 1.3 and the verification plan's Release 1.3 bench describe the change, and this table carries the review's rows.
     - None, because these are documents.
   * - R77
     - A ``WAY_DISABLE`` write that disables another way during a flush, taken in the cycle in which ``sf_scrub`` starts a flush operation, sets the walk back to set 0, but that operation keeps the set that it read and its completion moves the walk to the set after its own. The flush goes on from there with both ways, so the added way is not flushed in the sets below, and a walk at set 2047 would drop it altogether, while ``STATUS`` bit 1 falls as for a finished flush. The ``way_disable`` run at 943 ps failed at seeds 2, 3, 4, 6, 8 and 10 with ``flush ended 16029 cycles after its write, expected at least 24576`` (seed 2), and a copy of the release 1.1 bench without the lock failed in the same way on the release 1.1 copy at seed 2. Found by the seed runs.
     - high
     - Release 1.4 (eco/fix) marks the operation that starts in the cycle of the change as restarted, so its completion leaves the walk at set 0. No other term of the walker samples the change in that window: a change in the cycle of an operation's completion already leaves the walk at set 0, and the running step's ways are those it started with, as the interface states.
     - The ``way_disable`` run of the release 1.4 bench: 24 tries that each add a way 0 to 23 cycles after the flush ``INV`` of set 30, on 48 full sets, and fail when a set below 31 still holds a line of the added way. It fails at every seed at 943 and 833 ps without the mend (``make fix-before-cases``) and passes at every seed with it (``make fix-sim-seeds``, ``make fastfix-sim-seeds``), and the sign-off fault ``no_flush_restart`` must fail it.
   * - R78
     - A remote snoop taken before ``frst_n`` whose acknowledge comes after the link is up again sends its ``RSNP_RSP``: the tracker entry lives on to finish the local work, and the link writes every push while it is up. The adapter may have given the id to a new snoop by then, takes the stale flit as that snoop's answer with the other line's hit, and later gets a second response to one id. Seen with ``RSNP`` id 59 for line 0x6e85bbda92, held acknowledge, ``frst_n`` low for 12 to 31 ``fclk`` cycles: the response came 14 ``fclk`` cycles after the link came up, every time.
     - high
     - Release 1.4 (eco/fix) marks every tracker entry while the link is down, reads the mark of the entry in the engine's action register by its registered index, and clears the transmit buffer's write of that entry's push, which keeps its cycle and frees its link reservation. Configuration responses leave one cycle after their take, within the link's hold, and an ``ERR`` flit waits for the link by design, so no other response outlives the reset. Two assertions of the link hold what the mark relies on: a flit is held only while the link is up, and the link stays down for at least five cycles.
     - The ``reset_fclk`` run of the release 1.4 bench: 97 snoops across ``frst_n``, the reported case among them, with ``frst_n`` falling from 2 ``fclk`` cycles before the snoop's flit to 21 after it and the old id sent again after the link is up. The adapter model fails any response to a flit sent before the link last went down. It fails at every seed without the mend and passes with it, and the sign-off fault ``no_link_drop`` must fail it.
   * - R79
     - The SRAM wrapper's parity assertion fires on a legal short ``rst_n`` in mid-traffic: it compares each write with the reads two and four edges before it across the reset, and the start-up write writes on every edge. With all four clusters reading and ``rst_n`` low for two or three cycles, a read of the last operation lay four edges before the second start-up write.
     - low
     - The wrapper takes ``rst``, clears its read history in reset and checks no write in reset, so the history starts again with the start-up write. The way bank's single-port check is unchanged. The netlist does not change.
     - The ``reset_clk`` run: pulses of exactly two and three cycles, with edges on both sides of the clock, while all four clusters send, then checks that the slice works. It fails at every seed with the release 1.3 wrapper check (``make fix-before-cases``).

Smaller points that the plan carries: the kit's SRAM model ORs writes, so the project simulates the macro with its own model; cluster pins go on M6 because the outer macros block M1 to M4 along the west and east edges; supply pins run the full length of the M9 stripes, since feeding from the edges alone drops about 3.3%; each macro input needs one or two hold delay cells at the fast corner; the link budgets include the 38 ps uncertainty of ``fclk``.
