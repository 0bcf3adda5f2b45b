Snoop filter slice specification
================================

``sf_slice`` is one of the eight snoop filter slices of a compute chiplet. It records, for every line that the chiplet's interleave maps to it, which of the chiplet's sixteen cores (four clusters of four) may hold a copy. A cluster asks the slice for a shared or unique copy and reports the lines that its cores drop. The slice answers with a completion, and first invalidates the copies that stand in the way. Another chiplet asks, through the die-to-die adapter, that every local copy of a line be removed. The ports, messages and registers are given in the interface specification. This document gives the structure behind them, the sizes and margins, the floorplan and the clocking.

The slice is one flat level on ASAP7. It contains about 35,500 instances after synthesis, sixteen ``fakeram7_2048x39`` SRAMs among them.

Filter organization
-------------------

The slice keeps two inclusive levels, each set-associative with 2048 sets. Every level uses line address bits 13 to 3 as the set index and bits 39 to 14 as the tag.

.. list-table::
   :header-rows: 1
   :widths: 22 12 12 54

   * - Level
     - Ways
     - Macros
     - Entry (32 data bits under a (39,32) Hsiao code)
   * - Cluster filter (one per cluster)
     - 2
     - 8
     - tag (26), core presence (4), state (2): invalid, shared, unique
   * - Global filter
     - 8
     - 8
     - tag (26), cluster presence (4), valid (1), spare bit written as zero

Each way is one macro, so the 2048 words of a macro are the 2048 sets of one way. Because every level uses the same set index, one read of one address in all sixteen macros gives every cluster entry and the global entry of a line together. The decision therefore sees the full state of the line, and one write-back updates both levels at once, which keeps inclusion at every write-back.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Module
     - Function
   * - ``sf_slice``
     - Top level, reset synchronizers, unit wiring
   * - ``sf_cluster_port`` (4)
     - Request input register, snoop-out queue of ``INV`` and ``CMP``, acknowledge register
   * - ``sf_ingress``
     - Picks one operation per two-cycle slot from the back-invalidation engine, the scrub walker, the link and the four clusters
   * - ``sf_tracker``
     - ``TRACKER_ENTRIES`` operations in flight, each with line, set, ways held, kind and acknowledge count, searched by line address
   * - ``sf_filter_pipe``
     - Read, decode and compare, decision and write-back for all sixteen ways
   * - ``sf_way`` (16)
     - One macro with its address and write registers, read capture, ECC decode, tag compare and ECC encode
   * - ``sf_backinv``
     - Counts acknowledges per tracker entry and issues completions
   * - ``sf_link``, ``sf_link_rx``, ``sf_link_tx``, ``sf_async_fifo``
     - ``fclk`` side of the flit link, credits, and Gray-pointer FIFOs into and out of the ``clk`` domain
   * - ``sf_config``
     - Way-disable masks, scrub control, event counters, error status and error injection
   * - ``sf_scrub``
     - Scrub and flush walker
   * - ``sf_ecc_enc``, ``sf_ecc_dec``
     - Hsiao (39,32) SEC-DED encoder and decoder
   * - ``sf_sram_2048x39``, ``sf_clock_gate``, ``sf_sync``
     - Wrappers of the macro, the integrated clock gate and the two-stage synchronizer

Pipeline
--------

Every operation (cluster request, remote snoop, completion, scrub or flush step) reads one set in all sixteen macros and writes back the ways that change. A corrected word always counts as changed. A macro samples a read on the edge that closes P2 and a write on the edge that closes P7. These are five edges apart, so with one operation every two cycles, reads fall on one parity of edges and writes on the other, and the single-port macros never see both on one edge.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - P0
     - Request captured in the port's input register
   * - P1
     - Arbitration and address select against registered counts of free tracker entries and of free snoop-out and link-out space
   * - P2
     - The line is compared with every tracker entry that was live at issue and with the allocation that P5 registered, and the set with the operations then in P3 to P6 and with live tracker entries. A match kills the operation. Address and enable are registered beside each macro, and the read is sampled at the end of the cycle.
   * - P3
     - Read data and its ECC syndrome captured beside the read pins. Victim choice among the ways that no live entry holds.
   * - P4
     - ECC correction and tag compare in each way bank, result registered
   * - P5
     - Decision: hits of both levels, victims, new entries and ``INV`` targets. Tracker allocation registered.
   * - P6
     - ECC encode. Write word, address and enable registered beside each macro. Tracker entry written, and ``CMP`` or ``INV`` written into the snoop-out queue.
   * - P7
     - Write sampled at the end of the cycle. ``clN_snp_valid`` rises at the port.

The first placement put the tracker compare, a population count of the live entries and the space stall into P1, about 30 levels, and missed by 110 ps. The compares therefore run in P2 on the registered operation, against the entries that were live when it issued, and kill it there. The result is the same as a P1 compare, because operations issue two cycles apart. The counts that the stalls compare are kept in registers.

A request that hits in both levels and needs no invalidation gives its ``CMP`` 7 cycles after it is taken, or 8 when it waits for a slot. The specification's limit is 10 cycles.

An operation that matches a live tracker entry, or whose set is still between P2 and P6, is not issued, and its source tries again in a later slot while other sources go on. A completion carries the index of its own tracker entry, and completions and walker steps are never compared against tracker lines, only against the sets in P3 to P6, because two cluster victims of one line would otherwise each wait for the other's entry. Each operation reserves the snoop-out space (two words in each cluster queue) and the link-out entry that it may need at issue, so a full queue stalls ingress and never the pipeline.

Tracker
-------

The tracker has ``TRACKER_ENTRIES`` entries, 24 in this slice (see "Size and outline"). A tracker entry holds the line, its set, the ways that it holds, its kind and its acknowledge count. Its kinds are cluster victim, global victim, waiting ``CMP`` and remote snoop. P5 never chooses as victim a way that a live entry holds, and an operation with no eligible way tries again later. One operation allocates at most two entries (a cluster victim together with either a global victim or a waiting ``CMP``).

Ingress stalls every allocating source when the free entries are fewer than two for every allocating operation in P1 to P5, the one in P1 included. ``RD_S``, ``RD_U``, remote snoops and flush steps count as allocating, whether or not they allocate in the end. ``EVICT``, reserved opcodes, scrub steps and completions allocate nothing and are exempt. Operations issue two cycles apart, so the operations that the rule counts beside the one in P1 are those in P3 and P5. A request therefore issues with two free entries when nothing that allocates is in flight, needs four with one such operation in P3 or P5, and six with both. The counts are registered, and an entry freed in one cycle lets a stalled request issue in the next slot.

A cluster victim holds its entry until its last acknowledge. The back-invalidation engine then issues a completion operation, which clears the cluster's bit in the global entry and frees the tracker entry at its own write-back. A global victim and a remote snoop free their entry at the last acknowledge. A waiting ``CMP`` is written into the requester's snoop-out queue at the last acknowledge, and its entry is freed then.

Victims over uncorrectable words
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Victim choice runs in P3, before the words of the set are decoded in P4, so it can pick a way whose word turns out uncorrectable. Such a word is never a victim. The read then writes nothing, allocates nothing and tries again. While another way of that level is eligible, it tries again at once, without waiting for a tracker entry to be freed.

Ingress keeps, for each cluster's request, the ways that its tries have found uncorrectable among the ten that it can take (the eight global ways and the two of its own cluster), and the request carries them into P3 on its next try. Victim choice skips them there. The record is cleared when the request takes effect and whenever ``WAY_DISABLE`` changes, because an uncorrectable word changes only through the flush of its disabled way.

This bounds the tries at once. Such a try follows only a pick that landed on an uncorrectable word. Victim choice skips the recorded ways, so that word was not recorded, and the try adds it. The record holds at most ten ways, so no request tries again at once more than ten times between two changes of ``WAY_DISABLE``. In practice it is once, because the first try records every uncorrectable word of the set, and a second needs a word of the set to turn uncorrectable while the request waits. An assertion in ``sf_ingress`` counts these tries for each cluster's request and fails above ten.

The victim turn alone does not give such a bound. It steps once for every operation that leaves P2, so the ways that a retried read picks depend on the other traffic. When one other cluster issues in every third slot, the turn moves by two between the read's tries, and the cluster-level pick, which follows the turn's lowest bit, lands on the same damaged way every time (case R19 of the design review).

A ``WAY_DISABLE`` write taken in the read's P3 or P4 cycle can disable the picked way after the pick, and the way can be empty (case R42 of the design review). P5 decides the victim by the same terms as release 1.0, so it would take that way. The pick is therefore masked as it is registered for P5, with the ``WAY_DISABLE`` value that will be in force in P5, which the configuration block gives a cycle ahead (its next value). P5 then finds the level without that way, so the try writes, allocates, counts and completes nothing. An enabled pick is never empty when P5 takes it, because an empty enabled way is a free way, which P5 takes first. A flush keeps its pick, which is a disabled way by design.

Such a try must still be tried again at once, report nothing, and leave the decision to the next try, which picks with the new value. P5 therefore also keeps the pick as made, and marks a try whose level is stuck only because a pick that was not damaged was dropped. The mark clears the try's report decisions and is registered for P6, where ingress takes the try as one that is tried again at once. A damaged pick that the write disables leaves no mark, because P5 never takes a damaged way and decides as for any damaged pick. None of this enters the decision registers that P5 fills for P6, which keep the release's logic, because the functional ECO copies the logic of every register whose next state changes into the routed layout. Assertions in ``sf_filter_pipe`` check that no read reaches P5 with a disabled pick, that a marked try neither takes effect nor reports, and, in P6 where the take is final, that every victim that a read takes holds a valid word and is enabled by the value of the read's P5 cycle.

A level whose eligible ways all hold uncorrectable words has nothing left to pick. The read then waits like one whose ways are all held. It is tried again when a tracker entry is freed or ``WAY_DISABLE`` changes, and waits again while the words stay. A cluster port issues its requests in order, so the cluster's later requests wait behind the read, while the other clusters go on.

Such a read reports its error at once, because nothing else may read the set while it waits (scrub can be disabled). P5 marks the try to report when the level that needs the new entry has no eligible way, no way of it is held by the tracker, and at least one of its ways holds an uncorrectable word in this read. P6 then counts the try in ``CNT_UNCORR`` and records the way and set in ``ERR_STATUS``, and the configuration block sends the ``ERR`` flit when bit 1 rises. The record names the lowest uncorrectable way of the level that blocks the read, the global level when both do, so that the way that software clears is one that releases the read (case R40). Whenever the global level blocks, that way is also the lowest uncorrectable way of the sixteen, so the record departs from the choice of an operation that takes effect only for a read that the cluster level alone blocks. P5 registers that case and the lowest damaged way of the requester's pair in registers of their own, and P6 puts that way into the record, so the way choice of P5 keeps the release's logic. A level with a way held by the tracker does not report early, because the way can be freed without software, and neither does a try with another eligible way, because it is tried again at once. A try that is tried again for a disabled pick reports nothing either, and the next try decides.

Ingress keeps a reported flag for each cluster's request, beside its record of damaged ways, and the request carries it into the pipeline with the operation. A request that has reported neither counts nor records an uncorrectable error again, at a later try or when it takes effect, but its ``CMP`` still has the error bit set when its read finds an uncorrectable word. The flag is cleared only when the request takes effect and by a ``clk`` reset, and never when ``WAY_DISABLE`` changes, so each request counts exactly once.

A request that has reported records again, without counting, at a later try that meets the early-report rule while ``ERR_STATUS`` bit 1 is clear (case R41). P5 marks such a try, and P6 reads bit 1 in the report cycle, so a clear taken in any cycle before the report cycle counts. A write that clears bit 1 also clears the waiting flags of every source in ingress, in the same way as a ``WAY_DISABLE`` change, so a request that waits over damaged ways tries again and names its set after each clear. Without the repeat, several reads that report while bit 1 is set leave only the last record, and after software clears the bit the others wait with no report. Assertions in ``sf_ingress`` and ``sf_filter_pipe`` check that a request that has reported never counts again and that only a read that waits reports at a try. The interface specification gives the recovery, by disabling a damaged way until its flush ends, and the bound on the time to the ``ERR`` flit.

Memories
--------

Each way is one ``fakeram7_2048x39`` (20.33 um by 166.6 um) behind ``sf_sram_2048x39``. Its 92 signal pins sit on M4 along the west edge: read data in the 68 um next to the origin, then write data, then address, enable and clock in the far 26 um. The kit ships only a typical timing view, with 218 ps from clock to read data and 50 ps of setup and hold, so every figure that rests on the macro's timing is an estimate and carries a 10% derate. The kit's simulation model ORs a write into the stored word. The project simulates the macro with its own model of the same pins, in which a write replaces the word, and names it for sign-off.

The macros are not reset. After ``rst_n`` ends, the slice writes every set of every way invalid, one set a cycle for 2048 cycles, before any cluster port raises ``clN_req_ready`` or the link comes up.

Each way bank holds the macro's address and enable registers, the read capture and syndrome registers, the decoder and tag compare, and the write registers. It forms its own write word from the operation's tag, which every way receives on a shared bus, and a few status bits, and builds the error-injection flip from the shared bit index. It sends the centre only its status, flags and match, and the chosen victim's tag, merged with its pair's in the channel. This keeps the wires that each way alone needs to the centre at about 30, because every such wire crosses the macros on M6.

RTL freeze
----------

The RTL is frozen at commit 77d3ade. The last changes before it came from the sign-off reports, the second review of the plan and the power check: the request buffer's clock-gate enables (a setup miss at a port), the handling of uncorrectable words (review case R15), and the block-level clock gate with a gate on each macro's clock (the idle power check). A later change to ``rtl/`` needs a reason from a report, a review or a failing test, named in its commit.

Four changes came after the freeze. The last changes only an assertion, and synthesis of the changed sources gives a netlist equal byte for byte to that of the release 1.3 sources, so every layout rebuilds with its recorded checksum.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Commit
     - Change
     - Reason
   * - 94620c4
     - ``TRACKER_ENTRIES`` from 16 to 24
     - The size rule of the requirements (case R18 of the design review)
   * - d26f2f4
     - Ingress records the ways that a read found uncorrectable, and victim choice skips them on its next try
     - A retry after a damaged victim pick that did not end under steady traffic (case R19)
   * - d3dd5a1
     - The tracker entry read and the entry error flag select by index compare
     - At 24 entries the 5-bit index has values past the last entry, where the array reads were undefined and the equivalence check found no proof (case R18)
   * - 0e220ee
     - The SRAM wrapper's parity assertion forgets the reads at and before a reset
     - A legal short ``rst_n`` in mid-traffic fired the assertion, though no edge carried a read and a write (case R79)

Release 1.1 adds the early report of a read that waits over damaged ways (cases R27 to R31 of the design review) and fixes the three faults of its first patch that cases R40 to R42 show. It is a functional ECO, so ``rtl/`` stays as released and still rebuilds the release 1.0 databases. Case R42 is also a fault of release 1.0, and its RTL and databases keep it: a ``WAY_DISABLE`` write taken in a read's P3 or P4 cycle can let the read take an empty or newly disabled way as victim. The change is the patch ``eco/func/rtl.patch``, which ``make func-src`` applies to a copy of the sources in ``build/func/src``. ``make func-sim`` runs the testbench on that copy and ``make func-synth`` synthesizes it. The patch adds 29 registers to the netlist: the four reported flags in ingress, the flag carried in P2 to P5, the picks as made in P5 (eight for each level), and in P6 the report decision, the repeated record's decision, the mark of a dropped pick, the flag that the cluster level alone blocks the read and the way of the requester's pair that the record then names. The flag in P6, a copy of the P5 ``WAY_DISABLE`` value in P6 and the mark's copy for the count of damaged picks serve only assertions, so synthesis removes them. Synthesis of the patched copy at 91de731, run on two threads, gives 10,506 registers and 35,642 instances, against 10,505 and 35,511 for the first patch on two threads. The table in Size and outline keeps the four-thread figures.

The first fix of R42 put the test into the victim terms of P5, so the ECO had to copy the logic of the 48 way command registers and the allocation. With the test in the retry, ``eco/func/patch_cones.py`` finds 26 changed sinks against the release netlist instead of 86, with the same ten new registers. The table gives both patches, each synthesized on four threads with ``make func-synth`` and compared by the script with the netlist of ``make synth`` and the kit-update layout's netlist. Slack is synthesis's estimate at the slow corner.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 18 18

   * - Netlist
     - Changed sinks
     - New registers
     - Logic cells
     - Worst slack
     - P5 decision slack
   * - Release (``make synth``)
     - none
     - none
     - none
     - -90.2 ps
     - +29.8 ps
   * - Patch at 91de731
     - 86
     - 10
     - 388
     - -100.6 ps
     - -12.8 ps
   * - Patch at a7aff56
     - 26
     - 10
     - 629
     - -75.6 ps
     - +56.8 ps
   * - Patch at 90d0acb
     - 38
     - 29
     - 124
     - -92.1 ps
     - release logic kept

The reshaped patch needs more logic cells although it changes fewer sinks. Of its 629 cells, 403 serve only the seven ingress waiting flags, whose change came with R41 and is the same in both patches. In this netlist, synthesis has grouped the terms of the tracker compare behind the flags differently from the release netlist, so the script finds no layout net equal to a net of the compare and copies it. The cones of the other sinks and the new registers need 226 cells, against 347 for the patch of 91de731.

The patch at 90d0acb keeps the release's logic in front of every decision register that P5 fills for P6. Its changed sinks are the configuration block's error record and counter enables (15), the waiting flags (7) and the picks registered for P5 (16). The waiting flags take the released next value from a net that synthesis keeps, so the script stops there and copies only the wake (Kit update and ECO, Patched sources). The script of 55ff5bc, which proves reused nets on the layout's own netlist, gives its 124 logic cells. Its worst synthesis slack lies in a counter of the configuration block, which the patch does not change and the ECO keeps from the layout. The patch and repair stages of the functional ECO, run on the kit-update layout, end with +9.3 ps of setup slack at the slow corner and +2.5 ps of hold slack at the fast corner by the flow's timing (run record *Release 1.1 patch shaped for the functional ECO*).

Size and outline
----------------

The requirements plan 16 tracker entries and accept 12 to 24 once trial synthesis gives the area. They also give the slice as about 50,000 instances, an estimate made before any synthesis. The tracker takes 24 entries, the value in the accepted range nearest that size. An entry costs about 335 instances, so no accepted value reaches 50,000. The slice does not reach the requirements' estimate with its function complete, and no logic is added to reach a size.

The planned size is the one that synthesis measures, which replaces the estimate. The figures below are from ``make synth`` at the slow corner on four threads, run on each commit named, and instances count the sixteen macros.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 14 20

   * - RTL
     - Instances
     - Registers
     - Clock gates
     - Standard cells
   * - 77d3ade, RTL freeze, 16 entries
     - 32,605
     - 9,856
     - 182
     - 5,355 um2
   * - 94620c4, 24 entries
     - 35,288
     - 10,436
     - 190
     - 5,770 um2
   * - d3dd5a1, 24 entries with the record of damaged ways
     - 35,524
     - 10,496
     - 190
     - 5,783 um2
   * - 4c57489, as d3dd5a1, with SLVT flip-flops allowed in synthesis (c568b94)
     - 35,575
     - 10,496
     - 190
     - 5,787 um2
   * - 766d768, release 1.1 patch on 4c57489's settings (``make func-synth``)
     - 35,604
     - 10,505
     - 190
     - 5,788 um2
   * - a7aff56, release 1.1 patch with the retry for a disabled pick (``make func-synth``)
     - 35,542
     - 10,506
     - 190
     - 5,790 um2
   * - 90d0acb, release 1.1 patch shaped for the functional ECO (``make func-synth``)
     - 35,701
     - 10,525
     - 190
     - 5,804 um2

The outline follows from the macros. The two tiers need 2 x 166.6 = 333.2 um of height, so an aspect ratio of 1.6 needs at least 333.2 / 1.6 = 208.25 um of width and 69,390 um2 of outline. The macros take 16 x 20.33 x 166.6 = 54,192 um2 of it, which leaves 15,199 um2. At 53% utilization that holds 8,055 um2 of standard cells. The scan-inserted netlist of the frozen RTL has about 5,970 um2, and the 24-entry netlist has 5,783 um2 before scan, so 53% cannot be reached at any allowed aspect ratio, and this is listed as a miss.

Routing needed three areas of rows more than the tiers and channels: a centre channel of 11.0 um between the tiers, a centre column between pairs 2 and 3, and a south strip of 5.4 um under the link pins. The height becomes 349.65 um and, at aspect 1.6, the width 218.538 um, which leaves a centre column of 14.9 um. The starting utilization of the 24-entry netlist is 6,568 / (76,412 - 54,192) = 29.6% (runs/closure_aspect16.rst, on the netlist of c568b94). An earlier outline at aspect 1.5 had doubled the centre column, because scan chains that hopped across the macros kept routing at 1.6 from converging; with the chains ordered by column, three placements at 1.6 routed. The floorplan document gives the details.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 14 18 54

   * - Clock
     - Period
     - Uncertainty (setup, hold)
     - Domain
   * - ``clk``
     - 943 ps
     - 28 ps, 8 ps
     - Filters, tracker, cluster ports, configuration, the ``clk`` ends of both link FIFOs
   * - ``fclk``
     - 1250 ps
     - 38 ps, 8 ps
     - Flit link registers, credits, the ``fclk`` ends of both link FIFOs

The two clocks are asynchronous. Only the Gray pointers of the two link FIFOs and the reset and status synchronizers cross between them. Each reset pin passes a two-stage synchronizer in its own domain, and every flip-flop uses a synchronous reset, because no ASAP7 scan flip-flop has an asynchronous one. In test mode (``test_mode`` high) the raw reset pins reach the flip-flops directly.

Inside the slice ``clk`` has two branches. The free branch drives the registers that must watch for new work or count time. Everything else runs on ``core_clk``, which the block-level gate ``u_active_gate`` stops while the slice is idle (see "Power"). The gate's test enable is ``scan_en``, like that of every leaf gate, so every flip-flop is clocked during shift. Each SRAM macro is clocked through its own gate in ``sf_sram_2048x39``, enabled by the macro's chip enable, from the clock of its way bank, which is ``core_clk``.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - On the free ``clk``
     - Reason
   * - ``active`` and its hold-off register
     - They decide when ``core_clk`` runs.
   * - Request buffer control, ``clN_req_ready``, and the request registers behind their own leaf gates
     - A request is taken in the cycle that it arrives, before ``core_clk`` has opened.
   * - Acknowledge strobe and index registers
     - The same, for acknowledges.
   * - Issue slot (``slot``)
     - A request waits for the same slot phase as in a design without the gate.
   * - Scrub interval counter and the waiting scrub flag
     - They count time from reset.
   * - Reset synchronizer, link reset handshake and its synchronizers
     - They follow the other domain, whose changes cannot be seen a cycle ahead.
   * - ``clk`` ends of both link FIFOs, the received flit register and the transmit count
     - Arrivals and the drain of the transmit buffer are seen only through the pointer synchronizers.

``rst_n`` must stay low for at least three ``clk`` cycles, because the pin is asynchronous and the core clock gate opens one cycle after the reset takes effect.

Modes
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - Mode
     - Clocks
     - Settings
   * - ``func``
     - ``clk`` 943 ps, ``fclk`` 1250 ps
     - ``scan_en`` and ``test_mode`` low
   * - ``shift``
     - both 10 ns
     - ``scan_en`` and ``test_mode`` high. Sixteen chains carry every flip-flop.

A chain never mixes the two clock domains and never ends on a synchronizer's first stage. Chain lengths are balanced within each domain. Clock gates take ``scan_en`` as their test enable, so every flip-flop is clocked during shift.

Timing budget
-------------

At the slow corner (SS, 0.63 V, 100 C) a stage has the period less the setup uncertainty, the derate on the clock paths that are not shared and the flip-flop setup time, divided by the 1.05 late derate, less the scan flip-flop's clock to output.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - ps
   * - Period
     - 943
   * - Setup uncertainty
     - -28
   * - Derate on unshared clock paths
     - -20
   * - Setup time
     - -28
   * - Divided by 1.05 (late derate)
     - 826
   * - Scan flip-flop clock to output
     - -82
   * - Logic and wire per stage
     - 744

A loaded LVT inverter takes 21 to 23 ps at this corner and a 4-input gate 45 to 70 ps, so a stage holds about 18 levels of logic. The stages at risk are P3 (the macro's 218 ps clock to output plus the 10% derate of a typical-only view, then up to 60 um of wire to the capture flip-flops), P4 (about 14 levels of XOR, AND and compare), P5 (sixteen way results gathered over up to 170 um) and P1 (arbitration, select, the 40-bit address fanned out to 640 compare bits, then a 40-bit AND and the OR of all entries).

Port budgets
~~~~~~~~~~~~

Port delays count from the mean clock arrival at the registers.

.. list-table::
   :header-rows: 1
   :widths: 24 16 20 20 20

   * - Ports
     - Clock
     - Outside delay
     - Uncertainty
     - Left inside
   * - Cluster, in and out
     - ``clk``
     - 425 ps
     - 28 ps
     - 490 ps
   * - Flit link, in
     - ``fclk``
     - 500 ps
     - 38 ps
     - 712 ps
   * - Flit link, out
     - ``fclk``
     - 560 ps
     - 38 ps
     - 652 ps

Every port is registered at the boundary, with nothing but buffers between the pin and the flip-flop.

At the fast corner every macro input needs 58 ps of hold against about 35 ps of flip-flop clock to output, so one or two delay cells per macro input are placed in the channels.

Buffer depths
-------------

The snoop-out queue of each cluster holds 8 words. An operation reserves two words in every cluster queue at issue, and at most three operations are in flight between P1 and P6 at one operation per two cycles. Six reserved words plus room for the back-invalidation engine's ``CMP`` writes fit in 8 while the cluster takes one word a cycle.

The link receive buffer holds 8 flits, and the slice grants 8 credits. The credit loop (capture, FIFO write, two synchronizer stages into ``clk``, read, two stages back into ``fclk``, credit register, and the adapter's own turn-around) is about 10 ``fclk`` cycles, so 8 credits carry 0.8 flits per ``fclk`` cycle. That is far above the rate of remote snoops that the filter can serve, since they share its one operation every two cycles with the clusters. The transmit buffer also holds 8 flits, and every operation reserves its link-out entry at issue.

Power
-----

Idle power is the standard-cell power with both clocks running and no traffic. The specification's limit is 15% of full load.

Every register group behind a valid or enable sits behind a leaf clock gate. That alone is not enough, because the tree builder balances the short branches of the registers that run on every edge against the deep subtrees under the leaf gates with chains of large buffers, and those toggle every cycle. The core of the slice therefore runs on ``core_clk``, the output of one block-level gate (``u_active_gate``) at the root of ``clk``. At idle the gate is closed, and only the free part of the tree, the registers listed under "Clocks and resets", the ``fclk`` domain and leakage remain. In the ``idle`` run the gate is open for about 30 of the 3303 cycles of the window, for the scrub steps.

The gate's enable is the flip-flop ``active``, with no logic between. The gate's clock arrives well ahead of the registers' mean, so a path from a port or from logic into the enable leaves almost no setup time. ``active`` is set during reset, and otherwise in the cycle after any of the terms below is seen, and it stays set for one more cycle after the last of them. Every term is known a cycle before a core register acts on it, which is why the valid pins of the cluster ports go into ``active`` directly.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Term
     - Work that it covers
   * - ``clN_req_valid``, ``clN_ack_valid``
     - A request or acknowledge that the free-clock input registers take at this edge, and that ingress or the tracker sees in the next cycle
   * - Request held in a port buffer
     - A request waiting for an issue slot, including one that was killed or retried
   * - ``clN_snp_valid``
     - A snoop-out word waiting in a queue or being taken
   * - Link receive
     - A flit held for ingress, or flits in the receive FIFO that the free-clock read side is about to take
   * - Configuration
     - A configuration response or an error report waiting for the link
   * - Start-up write
     - The 2048 writes after reset, until the cluster ports may raise ``clN_req_ready``
   * - Scrub and flush walker
     - The scrub interval expiring, a scrub waiting for its slot, a walker request in flight, and a flush with ways or spacing left
   * - Pipeline
     - Any operation in P2 to P6. An operation in P6 holds the gate open through P7, when the way banks drop the macro enable.
   * - Tracker and back-invalidation
     - Any live tracker entry, a completion offered to ingress, and a ``CMP`` or ``RSNP_RSP`` being pushed

The ``sim-gate-compare`` target of the testbench checks the terms. It runs every bench run once as designed and once with ``active`` forced high, and requires the port traces to match cycle for cycle. The same build checks at every edge that no gate under ``core_clk`` is enabled while ``u_active_gate`` is closed, outside reset and scan shift.

The tracker's compare reads only the registered address of an issued operation, so it is static at idle apart from one scrub step every 1024 cycles.

The figures below are standard-cell power at the typical corner from ``make check-power-ratio``, with the activity of the ``idle`` and ``workload`` runs. The figures before the change are from the routed layout and those after it from the layout after clock tree synthesis, so the later ones leave out the routed wire load and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Layout
     - Idle
     - Full load
     - Idle share
   * - Leaf gates only, routed
     - 3.60 mW
     - 15.09 mW
     - 23.8%
   * - Block-level gate, after clock tree
     - 1.74 mW
     - 14.99 mW
     - 11.6%

These figures come from the project's check before it took the macros' read data and the clock gates' outputs from the testbench, and they are estimates. The figures that the hand-off quotes come from the sign-off command's power check on the ``idle`` and ``workload`` runs, over the windows that the runs print. On the base layout of commit a0babaa they are 1.434 mW of standard cells at idle against 13.590 mW at full load, 10.6% (run record *Power figures of the base layout*).

1.2 GHz grade
-------------

The 1.2 GHz grade is a second implementation of the release 1.1 function for the chiplet's faster bin. It runs ``clk`` at 833 ps and keeps everything else: the outline (218.538 x 349.650 um), the pins in the same places and order, the macro placement and orientation, the grid, 16 scan chains, ``fclk``, the modes, resets, OCV and uncertainties. It is built on the updated kit, so no banned cell (SLVT sequential, any xp33 cell) may appear and every stage prices wires with the updated capacitance. A chiplet can therefore take either grade in the same place. The three released databases are built beside it and do not change.

The grade synthesizes the release 1.1 sources (the patched copy of ``make func-src``) at 833 ps, and then runs the release's floorplan, scan, placement, clock tree, routing, repair, fill and GDS stages with its own constraints (``constraints/fast/``) and a settings file that is read over the release's where they differ (``flow/fast/settings.tcl``). The floorplan script is the release's, so macros, pins, grid and channels are found and placed by the same queries, and the sign-off configuration's frozen table proves that pins, pin order and outline equal the release 1.1 layout's.

Clocking and port budgets
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 18 18 22 22

   * - Clock or ports
     - Mode
     - Period or outside delay
     - Uncertainty (setup, hold)
     - Left inside
   * - ``clk``
     - ``func``
     - 833 ps
     - 28 ps, 8 ps
     - 
   * - ``fclk``
     - ``func``
     - 1250 ps
     - 38 ps, 8 ps
     - 
   * - Both clocks
     - ``shift``
     - 10 ns
     - as in ``func``
     - 
   * - Cluster ports, in and out
     - ``func``
     - 375 ps
     - 28 ps
     - 430 ps
   * - Flit link, in
     - ``func``
     - 500 ps
     - 38 ps
     - 712 ps
   * - Flit link, out
     - ``func``
     - 560 ps
     - 38 ps
     - 652 ps
   * - Scan ports
     - ``func``
     - 30% of the chain's clock period (250 ps in ``clk``)
     - as the clock
     - 

The cluster budget is 45% of the period at each end, as 425 ps is at 943 ps. Port delays count from the mean clock arrival at the registers, as in the release, so the tree's insertion delay does not shorten a port path, but the spread of arrivals at the port registers does. The bounds on ``rst_n``, the static test pins and the clock-domain crossings are one ``clk`` period and follow it to 833 ps. ``frst_n`` keeps its bound of one ``fclk`` period. The scan ports keep 30% of their chain's period, and the sign-off configuration times every scan port against 240 ps, the ``clk`` chains' 249.9 ps rounded down as the release rounds 282.9 ps to 280 ps, which is stricter than the 375 ps of the ``fclk`` chains.

Timing budget at 833 ps
~~~~~~~~~~~~~~~~~~~~~~~

The stage budget is worked out as for the release (Timing budget above).

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Item
     - 943 ps, ps
     - 833 ps, ps
   * - Period
     - 943
     - 833
   * - Setup uncertainty
     - -28
     - -28
   * - Derate on unshared clock paths
     - -20
     - -20
   * - Setup time
     - -28
     - -28
   * - Divided by 1.05 (late derate)
     - 826
     - 721
   * - Scan flip-flop clock to output
     - -82
     - -82
   * - Logic and wire per stage
     - 744
     - 639

A stage loses 105 ps, about 14% of its logic. An LVT gate of the slow corner takes 21 to 70 ps and its SLVT twin about a fifth less, so a stage holds about 15 levels of LVT logic or 18 of SLVT. The table gives each class of long path that the released runs name, its worst slack on the release 1.1 layout at 943 ps (the flow's own extraction, ``make path-classes`` on ``build/funceco``), the slack that the same path would have at 833 ps, and the plan for it.

.. list-table::
   :header-rows: 1
   :widths: 26 12 12 50

   * - Class
     - Release slack at 943 ps
     - Same path at 833 ps
     - Plan
   * - Tracker check, from the registered line address through the compare of all 24 entries to the registered ingress stall (P2)
     - +66.8 ps
     - -43 ps
     - Stays one cycle, as the pipeline fixes it. Synthesis at 833 ps with SLVT logic on the compare tree and the stall OR, then timing repair. Budget 639 ps of logic and wire.
   * - Macro read data to its capture flip-flops and to the registered syndrome (P3)
     - +192.6 ps
     - +83 ps
     - Fits. The macro's 218 ps clock to output with its 10% derate (240 ps) and up to 60 um of wire leave about 350 ps for the capture. The syndrome (an XNOR and three full adders, about 300 ps at SS) is the longer branch, and the macro clock pin arrives up to 63 ps after its capture register's.
   * - ECC decode and 8-way compare (P4)
     - +156.7 ps
     - +47 ps
     - Fits with LVT logic.
   * - Write-back decision and report (P5 into P6)
     - +6.9 ps
     - -103 ps
     - The class that needs most. Synthesis at 833 ps restructures the sixteen way results and the report terms, with SLVT where it needs it. Budget 639 ps.
   * - Cluster port inputs to their registers
     - +72.7 ps
     - +13 ps
     - The outside budget shrinks by 50 ps with the period, so the path loses only 60 ps. Port buffers and registers stay at the edge.
   * - Register to cluster port outputs
     - +126.4 ps
     - +66 ps
     - Fits.
   * - Link, ``clk`` side, and the crossings
     - +116.9 ps
     - +7 ps
     - Held by the crossing bound, which follows the period. The ``fclk`` side does not change.
   * - Configuration counters and scrub interval (the rest)
     - +10.3 ps
     - -100 ps
     - Synthesis at 833 ps, which the release ran at 943 ps with a ripple chain of ORs on the scrub counter.
   * - Cluster port inputs into the enables of the port clock gates (``clN_snp_ready`` into the output gate)
     - not named
     - 
     - The gate's clock arrives about 200 ps before the port registers' mean, so the path has less than the 430 ps left inside. It is timed as any other path and watched in the class report.

If a class cannot fit 833 ps by implementation, an RTL change may follow only as a patch applied after the release 1.1 patch, named with the path report that calls for it, with every behaviour at the ports and registers as the interface specification states and the tracker check in one cycle. The released bench must pass on it unchanged.

Threshold voltages and power
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Flip-flops, latches, clock gates and clock buffers stay LVT, because the update bans SLVT sequential cells and an LVT tree keeps its skew and leakage low. Logic is LVT and SLVT, as in the release, with SLVT where synthesis and timing repair need it. The specification's limit is 35% of cells. The release layouts use 2.6% SLVT, and synthesis at 833 ps maps 3.1% of cells to SLVT (``make fast-synth``), so the plan expects about 10% after repair, and holds the grade to 15% (see below).

Leakage is small at TT, where power is judged, but an SLVT logic cell leaks several times an LVT one. On the release 1.1 layout the sign-off power check gives 1,652 SLVT logic cells leaking 15.5 nW each at idle against 1.9 nW for an LVT cell (the SLVT fillers leak nothing). The first estimate of this plan counted the fillers as logic cells and scaled idle and full load alike with the clock, and gave an idle share near 12% at any allowed mix. The independent review (design review table, R51) measured the grade's first layout with the project's own check instead: idle grew by 1.41 and full load by 1.22 against release 1.1, because the tree built on the updated kit holds 18% more clock buffers, whose free part toggles every cycle.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Standard-cell power at TT, project's check
     - Idle
     - Full load
     - Idle share
   * - Release 1.1 at 943 ps
     - 1.734 mW
     - 16.087 mW
     - 10.8%
   * - Grade, first layout, 8.7% SLVT
     - 2.443 mW
     - 19.701 mW
     - 12.4%
   * - Grade at 15% SLVT (estimate)
     - 2.50 mW
     - 19.75 mW
     - 12.7%
   * - Grade at 35% SLVT (estimate)
     - 2.68 mW
     - 19.90 mW
     - 13.5%

The project's check reads about one point low in the share against the sign-off power check (10.8% against 11.7% on release 1.1), so 35% of SLVT would come to about 14.7% on the sign-off basis, close to the specification's 15%. The grade therefore holds SLVT to 15% of cells by its own cell check, well below the specification's 35%, and the sign-off power check on the idle run gives the figure that the hand-off quotes. These figures rest on the testbench's activity and a typical-only macro model, so they are estimates.

Hold, supply and the clock tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Hold is judged at every corner with 8 ps of uncertainty, as in the release. Faster logic shortens short paths as well. The grade keeps the release's 15 ps hold margin in the repairs of the clock tree and global routing stages, and the repair on the routed layout only mends hold that is missed, as in the release, so that the crowded centre gets no more padding. The delay cells in front of the macro inputs (58 ps of hold at FF, 50 ps of the macro's hold time and 8 ps of uncertainty) stay.

Static IR drop is judged with 5.7 mW in each macro, the 5 mW at 1.06 GHz scaled with the clock, on top of the macros' own Liberty power. The release's worst rail dropped 1.70% with 106.3 mW of macros and 14.2 mW of cells. With about 121 mW and 17 mW the current grows by 15%, so the drop is expected near 1.95%, and up to about 2.3% at the clock buffer where the release's worst node sits, against the specification's 3%, on the same grid.

The clock tree is built as in the release, with LVT buffers and the SRAM clock pins on the register tree. The release's mean ``clk`` arrival was 463 ps at SS with 16.6 ps of skew at the port registers. Because the port budgets count from the mean arrival, the insertion delay itself does not enter them. The skew at the port registers does, and it must stay within the sign-off check's bound of 41.65 ps (5% of 833 ps). The grade's tree is shorter than the release's (about 395 ps at SS on the first layout), so a chip that takes the grade balances its own tree to the grade's arrival, which the integration notes give, and not to the release's (R52).

Metal ECO of the grade
~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 adds a lock on the disable bits to the grade by a metal-only ECO, the database ``sf_slice_metal_eco``. Once boot firmware has written ``WAY_DISABLE`` with bit 31 set, a write can disable further ways but enable none, until the next ``clk`` reset (interface specification, Way-disable lock). The layout change is made with a handful of spare gates and one spare scan flip-flop, so the RTL change is kept to what those can build. The configuration block gets one register, ``way_disable_lock``, on its clock, ``core_clk``, rather than behind the control clock gate, cleared by the ``clk`` reset and set by a ``WAY_DISABLE`` write with bit 31 set. A ``WAY_DISABLE`` write takes the old bits ORed with its bits 15:0 while the lock is set, for the register and for the next value that the pipeline reads in P4, and bit 31 of the read data carries the lock. No other unit changes.

The change is ``eco/metal/rtl.patch`` on the release 1.1 copy, and its bench is ``eco/metal/bench.patch``, both applied by ``make metal-src`` to ``build/metal/src``. The netlist of the ECO layout must be proved equal to this RTL. Synthesis of the patched copy at 833 ps with the grade's settings (``make metal-synth``) maps 10,526 registers, one more than the release 1.1 copy's 10,525 under ``make fast-synth``.
