Snoop filter slice interface
============================

The slice ``sf_slice`` tracks, for the lines that the chiplet's interleave maps to it, which of the chiplet's sixteen cores hold a copy. Four cluster ports carry requests in, invalidations and completions out, and acknowledges in. A credit-based flit link to the die-to-die adapter carries remote snoops and configuration accesses. This document gives everything that is visible at the ports and in the configuration registers. You can verify the slice from it without reading the RTL.

All ``clk`` ports are sampled and driven on the rising edge of ``clk``. All ``fl_`` ports are sampled and driven on the rising edge of ``fclk``. Reserved fields must be driven as zero and are returned as zero. Fields that a word or flit does not use (bit 2 of an ``INV``, the line of a ``CFG_RSP``, the register field of an ``RSNP_RSP``, and so on) are returned as zero too.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 10 52

   * - Port
     - Width
     - Dir
     - Clock
     - Function
   * - ``clk``
     - 1
     - in
     - 
     - Filter clock, 943 ps (833 ps in the 1.2 GHz grade)
   * - ``rst_n``
     - 1
     - in
     - ``clk``
     - Reset of the ``clk`` domain, active low, synchronized inside
   * - ``fclk``
     - 1
     - in
     - 
     - Link clock from the die-to-die adapter, 1250 ps, asynchronous to ``clk``
   * - ``frst_n``
     - 1
     - in
     - ``fclk``
     - Reset of the ``fclk`` domain, active low, synchronized inside
   * - ``clN_req_valid``
     - 1
     - in
     - ``clk``
     - Request from cluster N (N is 0 to 3) is valid
   * - ``clN_req_ready``
     - 1
     - out
     - ``clk``
     - The slice takes the request in this cycle if ``clN_req_valid`` is high
   * - ``clN_req_data``
     - 64
     - in
     - ``clk``
     - Request word
   * - ``clN_snp_valid``
     - 1
     - out
     - ``clk``
     - Snoop-out word is valid
   * - ``clN_snp_ready``
     - 1
     - in
     - ``clk``
     - The cluster takes the snoop-out word in this cycle if ``clN_snp_valid`` is high
   * - ``clN_snp_data``
     - 64
     - out
     - ``clk``
     - Snoop-out word, ``INV`` or ``CMP``
   * - ``clN_ack_valid``
     - 1
     - in
     - ``clk``
     - Acknowledge of one ``INV``; always accepted, there is no ready
   * - ``clN_ack_data``
     - 16
     - in
     - ``clk``
     - Acknowledge word
   * - ``fl_rx_valid``
     - 1
     - in
     - ``fclk``
     - Flit from the adapter is valid; uses one credit
   * - ``fl_rx_data``
     - 128
     - in
     - ``fclk``
     - Flit from the adapter
   * - ``fl_rx_credit``
     - 1
     - out
     - ``fclk``
     - One receive credit returned to the adapter per cycle high
   * - ``fl_tx_valid``
     - 1
     - out
     - ``fclk``
     - Flit to the adapter is valid; uses one credit
   * - ``fl_tx_data``
     - 128
     - out
     - ``fclk``
     - Flit to the adapter
   * - ``fl_tx_credit``
     - 1
     - in
     - ``fclk``
     - One transmit credit granted by the adapter per cycle high
   * - ``fl_link_up``
     - 1
     - out
     - ``fclk``
     - The link is up: both domains are out of reset and the start-up write has ended
   * - ``scan_en``
     - 1
     - in
     - 
     - Scan shift enable, 0 in functional mode
   * - ``test_mode``
     - 1
     - in
     - 
     - Test mode, 0 in functional mode; selects the raw reset pins
   * - ``scan_in``
     - 16
     - in
     - 
     - Scan chain inputs
   * - ``scan_out``
     - 16
     - out
     - 
     - Scan chain outputs, driven low in the RTL until the chains are stitched

Line addresses
--------------

A line address is 40 bits, physical address bits 45 to 6. Bits 2 to 0 select the slice, bits 13 to 3 are the set index, and bits 39 to 14 are the 26-bit tag. Every line that reaches one slice must carry the same bits 2 to 0, as the chiplet's interleave ensures. The filter entries store only the tag, and the set gives bits 13 to 3, so an ``INV`` for a victim carries bits 2 to 0 of the last request or remote snoop that the slice served. This holds for the victims of a flush as well, which has no line of its own. The tracker compares all 40 bits.

Cluster request
---------------

A request is taken in the cycle in which ``clN_req_valid`` and ``clN_req_ready`` are both high. The cluster must hold the word stable while valid is high and ready is low.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - 1:0
     - opcode
     - 0 ``RD_S``, 1 ``RD_U``, 2 ``EVICT``, 3 reserved (ignored, completed as ``EVICT`` of nothing)
   * - 3:2
     - core
     - Requesting core within the cluster, 0 to 3
   * - 11:4
     - txn
     - Transaction identifier, returned in the ``CMP``
   * - 51:12
     - line
     - Line address
   * - 63:52
     - 
     - Reserved

Every request gets exactly one ``CMP`` with its transaction identifier. A core has at most one request outstanding for a given line, and a cluster has at most 256 requests outstanding. A core sends ``RD_S`` or ``RD_U`` only for a line that it does not hold, or ``RD_U`` for a line that it holds shared (an upgrade). A core sends ``EVICT`` when it has dropped the line, and the dropped line is gone from the core when the ``EVICT`` is sent.

Snoop-out word
--------------

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - 1:0
     - type
     - 0 ``INV``, 1 ``CMP``
   * - 2
     - unique
     - ``CMP`` only: 1 grants a unique copy, 0 a shared copy; 0 for a completed ``EVICT``
   * - 3
     - error
     - ``CMP`` only: 1 if the request found an uncorrectable word in its set (see Errors). 0 in an ``INV``
   * - 7:4
     - cores
     - ``INV``: the cores of the cluster that must drop the line (at least one bit set). ``CMP``: one-hot requesting core
   * - 15:8
     - id
     - ``INV``: tracker index, returned in the acknowledge. ``CMP``: transaction identifier of the request
   * - 55:16
     - line
     - Line address
   * - 63:56
     - 
     - Reserved

The cluster must take every snoop-out word, ``CMP`` included, and acknowledge every ``INV``, without waiting for any of its own requests. An ``INV`` can be what a request waits for, and it can stand behind a ``CMP`` in the queue. A cluster that holds back a ``CMP`` until the slice has served one of its own requests (an ``EVICT`` of a line that a victim ``INV`` behind the ``CMP`` removes, for example) can therefore stop the slice. Snoop-out words of one cluster leave in the order in which the slice wrote them.

Acknowledge word
----------------

One acknowledge is sent for each ``INV``, after every core listed in the ``INV`` has dropped the line. ``clN_ack_valid`` is high for one cycle per acknowledge, and acknowledges can come in back-to-back cycles.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - 7:0
     - id
     - Tracker index of the ``INV``
   * - 15:8
     - 
     - Reserved

Flit link
---------

Each direction is 128 bits wide and flow-controlled by credits. The sender of a flit must hold a credit, and each flit uses one. In the receive direction the slice returns one credit per cycle of ``fl_rx_credit`` after it has taken a flit out of its receive buffer. In the transmit direction the adapter grants one credit per cycle of ``fl_tx_credit``. The adapter must never have more than 255 credits granted and not yet used.

While ``fl_link_up`` is low, both ends of the link hold no credits. The adapter must not send flits, and must reset its own end of the link. Flits that the adapter sends while ``fl_link_up`` is low are dropped, and ``fl_tx_credit`` pulses are ignored. After ``fl_link_up`` rises, the slice grants its receive depth of 8 credits on ``fl_rx_credit`` and counts transmit credits from zero.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - 3:0
     - opcode
     - Received: 1 ``RSNP``, 2 ``CFG_WR``, 3 ``CFG_RD``; other values are dropped. Sent: 4 ``RSNP_RSP``, 5 ``CFG_RSP``, 6 ``ERR``
   * - 15:8
     - id
     - Identifier chosen by the adapter and returned in the response. 0 in ``ERR``
   * - 55:16
     - line
     - ``RSNP`` and ``RSNP_RSP``: line address
   * - 56
     - hit
     - ``RSNP_RSP``: 1 if a local copy of the line was invalidated
   * - 57
     - error
     - ``RSNP_RSP``: 1 if the snoop found an uncorrectable word in its set (see Errors)
   * - 71:64
     - register
     - ``CFG_WR``, ``CFG_RD`` and ``CFG_RSP``: register address
   * - 103:72
     - data
     - ``CFG_WR``: write data. ``CFG_RSP``: read data, or zero after a write. ``ERR``: the value of ``ERR_STATUS``
   * - 127:104
     - 
     - Reserved

A remote snoop removes every local copy of its line. The slice sends ``INV`` to every cluster that holds the line, clears the line from both filter levels, and sends ``RSNP_RSP`` with hit set once every acknowledge has returned. A remote snoop that finds no copy is answered with hit clear. Every ``CFG_WR`` and ``CFG_RD`` is answered by one ``CFG_RSP``, in the order received. The slice also sends ``ERR`` on its own, as described under Errors. Responses and ``ERR`` can leave in any order relative to each other.

The slice keeps one entry of its 8-entry transmit buffer for ``ERR``, so responses never occupy more than 7. An ``ERR`` waits until the transmit buffer has emptied once after the ``ERR`` before it, so that no two share the entry.

Configuration registers
-----------------------

Registers are 32 bits, addressed by the register field of ``CFG_WR`` and ``CFG_RD``. An address that is not listed reads as zero and ignores writes. Counters count in the ``clk`` domain, saturate at all ones, and are cleared by any write.

.. list-table::
   :header-rows: 1
   :widths: 10 20 12 58

   * - Address
     - Name
     - Reset
     - Fields
   * - 0x00
     - ``WAY_DISABLE``
     - 0
     - Bits 1:0 disable ways 1:0 of cluster 0's filter, bits 3:2 of cluster 1's, bits 5:4 of cluster 2's, bits 7:6 of cluster 3's, and bits 15:8 global ways 7:0. Setting a bit starts a flush of that way. Clearing it makes the way available again. A request in flight decides with the value in force in its P5 cycle and never takes a way that is disabled then (see Filter operation). A change wakes every waiting request. Bit 31 is ``LOCK`` in the metal ECO database of the 1.2 GHz grade and reserved elsewhere. While it is set, a write can set disable bits but clear none (see Way-disable lock). Bits 30:16 are reserved.
   * - 0x04
     - ``SCRUB_CTRL``
     - 0x0004_0001
     - Bit 0 scrub enable. Bits 31:8 scrub interval in cycles, at least 16 (a smaller value counts as 16). A new interval applies from the cycle after the write. The next step then falls due when the cycles since the last one fell due reach the new interval, or at once if they already have.
   * - 0x08
     - ``STATUS``
     - 
     - Read only. Bit 0 start-up write done. Bit 1 flush in progress. Bits 12:8 live tracker entries, 0 to 24.
   * - 0x0C
     - ``ERR_STATUS``
     - 0
     - Bit 0 a corrected error was seen. Bit 1 an uncorrectable error was seen. An operation that finds both sets bit 1 only (it still counts in ``CNT_CORR``). Bits 11:8 way of the last error (0 to 7 global ways, 8 to 15 cluster ways in the order cluster 0 way 0, cluster 0 way 1, cluster 1 way 0 and so on). Bits 22:12 set of the last error. An operation that finds errors in several ways records one of them, an uncorrectable one first, in the lowest such way. The early report of a request that waits over damaged ways names a way of the level that blocks it instead (see Requests over damaged ways). Writing a 1 to bit 0 or 1 clears it. A new error in the same cycle as the write wins. Writing a 1 to bit 1 also wakes every waiting request.
   * - 0x10
     - ``ERR_INJECT``
     - 0
     - Bit 0 arm. Bit 1 double-bit error (0 single-bit). Bits 7:4 way, numbered as in ``ERR_STATUS``. Bits 13:8 first bit position (0 to 38); a double-bit error also flips the next position (38 wraps to 0). The next write-back of that way, in any set, flips the chosen bits of the stored word, and bit 0 then clears.
   * - 0x20
     - ``CNT_REQ``
     - 0
     - Cluster requests completed
   * - 0x24
     - ``CNT_HIT``
     - 0
     - ``RD_S`` and ``RD_U`` requests that hit in both levels
   * - 0x28
     - ``CNT_CVICT``
     - 0
     - Cluster-level victims, flush victims included
   * - 0x2C
     - ``CNT_GVICT``
     - 0
     - Global-level victims, flush victims included
   * - 0x30
     - ``CNT_RSNP``
     - 0
     - Remote snoops
   * - 0x34
     - ``CNT_CORR``
     - 0
     - Operations that corrected a word, each counted once
   * - 0x38
     - ``CNT_UNCORR``
     - 0
     - Operations that found an uncorrectable word, each counted once

Filter operation
----------------

Each cluster filter holds, per line, the cores of its cluster that may hold the line and the state: shared (any number of cores) or unique (exactly one core). The global filter holds, per line, the clusters whose filter has an entry for the line. Both levels are inclusive: a cluster entry always has a global entry with that cluster's bit set. The slice never holds a line unique in one core while any other core holds it.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Request
     - Outcome
   * - ``RD_S``, no other holder is unique
     - The core is added to the cluster entry and the cluster to the global entry. ``CMP`` shared.
   * - ``RD_S``, another core holds the line unique
     - ``INV`` to that core. ``CMP`` shared after its acknowledge. The line is then shared, held by the requester alone.
   * - ``RD_U``
     - ``INV`` to every other holder, one ``INV`` per cluster with the cores of that cluster. ``CMP`` unique after every acknowledge. The line is then unique in the requester, and no other cluster has an entry.
   * - ``EVICT``
     - The core is removed from the cluster entry. When no core is left, the cluster entry and the cluster's global bit are removed, and when no cluster is left, the global entry. ``CMP`` with unique clear. An ``EVICT`` of a line that the filter does not show in that core changes nothing.

A new entry takes an invalid way that is not disabled. If there is none, a valid way is chosen as victim, among those that no tracker entry holds and that are not disabled. A cluster victim gets an ``INV`` to its cores, and its global bit is cleared after the last acknowledge. A global victim gets an ``INV`` to every cluster that holds it, and its cluster entries are removed at once. When this empties an enabled way of the requester's cluster and that cluster has no invalid way that is not disabled, the request takes the emptied way and makes no cluster victim. When that way is disabled and the request also needs a cluster victim, it waits and is tried again, as for a level with no eligible way. Which eligible way is chosen is free. When no way is eligible, the request waits and is tried again, and other requests go on.

A request decides its ways with the ``WAY_DISABLE`` value in force in its P5 cycle (Requests over damaged ways gives the cycles of a try). It never writes a new entry into a way that is disabled then, and it never takes as victim a way that is disabled then or that holds no valid entry. A ``WAY_DISABLE`` write that disables the way that the request had chosen as victim sends it to be tried again at once, and that try writes, counts and reports nothing. A victim therefore always holds a line.

Ordering
~~~~~~~~

Requests from different clusters, remote snoops, scrub and flush steps are served in an order that is free, but each one takes effect as a whole, in one read and one write-back of its set. Requests of one cluster are taken in port order but can complete out of order. Two operations for the same line never overlap, with one exception. The second waits until every ``INV`` of the first has been acknowledged and its ``CMP`` or ``RSNP_RSP`` has been written. The exception is a line that is victimized in two clusters: each cluster's ``INV`` and the clearing of its global bit proceed on their own, because neither sends a ``CMP``. An ``INV`` for a line and a ``CMP`` for the same line to the same cluster leave in the order in which their operations took effect, so a ``CMP`` is never overtaken by the ``INV`` of a later operation.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

The filter accepts one operation every two cycles. A cluster issues at most one request every 6 cycles, so one cluster alone reaches 1/6 of a request a cycle, and the filter's rate needs requests from three or more clusters. A request that hits in both levels and needs no ``INV`` gives its ``CMP`` at the port 7 cycles after the request was taken, or 8 when it waits for a slot, with no other traffic. The specification's limit is 10 cycles.

Errors
~~~~~~

Every stored word carries a (39,32) Hsiao SEC-DED code. A single-bit error is corrected and written back corrected, and the operation that found it counts once in ``CNT_CORR``, however many words it corrects.

A word with an uncorrectable error is never a hit, never a free way and never a victim, and no request, completion, remote snoop or scrub step writes it. It stays as stored, so every later read of the set finds it again. For the choice of a new entry's way it counts as a way that is not eligible, so a request whose level then has no eligible way waits and is tried again, as for held or disabled ways.

Every operation whose set read finds an uncorrectable word in any of the sixteen ways, whether it is a request, a completion, a remote snoop, a scrub step or a flush step, counts once in ``CNT_UNCORR`` and records the way and set in ``ERR_STATUS`` with bit 1 set. An operation that is tried again counts only when it takes effect, except for a request that waits over damaged ways, which reports at the try described below. The ``CMP`` of such a request has its error bit (bit 3) set, and so does the ``RSNP_RSP`` of such a snoop (bit 57). The error bit means that the filter could not read every entry of the set, so copies of the line may be left that the slice no longer tracks. The other fields keep their meaning. For example, a snoop whose global entry is damaged still invalidates the copies that the cluster entries show and answers with hit set.

When ``ERR_STATUS`` bit 1 goes from 0 to 1, the slice sends one ``ERR`` flit with id 0 and the new value of ``ERR_STATUS`` in the data field. Another ``ERR`` follows only after software has cleared bit 1 and a new uncorrectable error sets it again. If bit 1 is set again before the first ``ERR`` has entered the transmit buffer, that flit carries the newer value and no second one is sent. An ``ERR`` waits while the link is down and is sent after it comes up, but one already in the transmit buffer is lost when the link goes down. Software must treat an uncorrectable error as fatal to coherence.

A damaged word is cleared in two ways. The flush step of a disabled way reports the error like any other operation and writes the word invalid, so you can clear a damaged way by setting its ``WAY_DISABLE`` bit, waiting for ``STATUS`` bit 1 to fall, and clearing the bit again. This recovery needs ``LOCK`` clear in a database that has the way-disable lock, because the lock keeps the bit set (see Way-disable lock). A ``clk`` reset clears every word with its start-up write.

Requests over damaged ways
^^^^^^^^^^^^^^^^^^^^^^^^^^

A ``RD_S`` or ``RD_U`` that needs a new entry takes it in the requester's cluster level (two ways) or in the global level (eight ways). A try of the request can find that level with no eligible way, none of its ways held by the tracker, and at least one of its ways holding an uncorrectable word in this try's read. The request then reports its error at that try, unless it has reported already. It counts once in ``CNT_UNCORR`` and records the way and set in ``ERR_STATUS`` with bit 1 set. The way is the lowest uncorrectable way of the level that blocks the request, the global level when both levels block, so clearing the named way lets the request go on at that level. This can differ from the way that an operation that takes effect records, which is the lowest uncorrectable way of the sixteen. If bit 1 was clear, the ``ERR`` flit follows by the rule above. The try writes no way and allocates no tracker entry, and the request waits. It is tried again when a tracker entry is freed, when ``WAY_DISABLE`` changes and when a write of ``ERR_STATUS`` clears bit 1.

A request counts at most once, however many times it is tried, but it can record more than once. A request that has reported records again, without counting, at every later try that meets the rule above in a report cycle in which ``ERR_STATUS`` bit 1 is clear. The record names the way by the same rule, sets bit 1 and so sends an ``ERR`` flit. Because a clear of bit 1 wakes every waiting request, each clear of bit 1 while requests wait over damaged ways is followed by one record and one ``ERR`` flit that name one of them. Which of them records is free, and the same request can be named after several clears until its way is cleared. ``ERR_STATUS`` keeps only the last record, so a request that reports while bit 1 is set sends no ``ERR`` flit of its own and is named after a later clear.

When a request that has reported later takes effect, it neither counts in ``CNT_UNCORR`` nor writes ``ERR_STATUS`` if its read finds an uncorrectable word, and its ``CMP`` has the error bit set in that case. If this read corrects a word, it counts once in ``CNT_CORR`` as usual. If the read finds corrected words and no uncorrectable one, the request records the corrected error in ``ERR_STATUS`` like any other operation.

A try does not report early in these cases, and the request reports when it takes effect, or at a later try that meets the rule above:

* another way of the level is still eligible, as in the try at once after a victim pick that landed on an uncorrectable word,
* a ``WAY_DISABLE`` write has disabled the way that the try had chosen as victim, so the request is tried again at once,
* a way of the level is held by the tracker, so the request waits for that entry,
* every way of the level is disabled or held and none holds an uncorrectable word.

The wait lasts until software clears a damaged way of the level, which the ``ERR`` flit names. The later requests of the cluster wait behind the request, and the other clusters go on. To let it complete, you set the ``WAY_DISABLE`` bit of the named way, wait for ``STATUS`` bit 1 to fall, and clear the bit. The request then takes the cleared way, and its ``CMP`` has the error bit set while a damaged word remains in the set. A request that waits at both levels is named first at the global level. Once that way is cleared, it waits at its cluster level and records again, naming the cluster way, at its next try in which bit 1 is clear. While ``LOCK`` is set, the clear is ignored, so the request waits until ``rst_n`` (see Way-disable lock).

Several requests can wait over damaged ways at once. After each recovery, read ``ERR_STATUS`` and write a 1 to bit 1. If a request still waits over damaged ways, it records and an ``ERR`` flit follows, and you repeat the recovery for the way that it names. When no ``ERR`` flit follows the clear, no request waits over damaged ways. At an idle slice whose transmit buffer has emptied since the last ``ERR`` flit, the flit follows by the path in the table below, with the cycle in which the configuration block takes the write as cycle 0.

The ``ERR`` flit of a request that reports at its first try leaves within a fixed time. Cycle 0 is the cycle in which the request is taken at its port (``clN_req_valid`` and ``clN_req_ready`` high), at an idle slice with the link up, at least one transmit credit held, the transmit buffer empty and ``ERR_STATUS`` bit 1 clear. The table gives the path.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Cycle
     - Step
   * - 0
     - The request is taken into the port's input register
   * - 1 or 2
     - The request issues in the next issue slot (P1)
   * - 6 or 7
     - The try decides in P5 and reports in P6. ``CNT_UNCORR`` and ``ERR_STATUS`` take the report at the end of the cycle.
   * - 7 or 8
     - The ``ERR`` flit is written into the transmit buffer
   * - up to 4 ``fclk`` cycles
     - The write pointer passes the two-stage synchronizer into ``fclk``, which can take one ``fclk`` cycle more for the phase of ``fclk`` and one for a missed sampling edge. The link then reads the flit and registers it onto ``fl_tx``.

The buffer's write pointer therefore changes at the latest at the ``clk`` edge that ends cycle 8, which is 9 ``clk`` periods after the edge that begins cycle 0, and the ``fclk`` edge that drives ``fl_tx_valid`` high with the ``ERR`` flit comes at most 4 ``fclk`` periods later. At 943 ps and 1250 ps this is 9 x 943 + 4 x 1250 = 13,487 ps. The adapter samples the flit at the next ``fclk`` edge, at most 14,737 ps after the edge that begins cycle 0, so the ``ERR`` flit is seen on ``fl_tx`` within 16 ``clk`` periods (15,088 ps). In the 1.2 GHz grade, with ``clk`` at 833 ps, the same sum is 9 x 833 + 5 x 1250 = 13,747 ps, so the bound there is 17 ``clk`` periods (14,161 ps). Other traffic can delay the flit, because it enters the transmit buffer only in a cycle in which no response is written.

The report meets other events as follows. The report cycle is the P6 cycle of the try, at whose end ``ERR_STATUS`` and ``CNT_UNCORR`` change. No two operations report in the same cycle, because they reach P6 at least two cycles apart, and two operations in one set never overlap, so the request and a scrub or flush step in its set take effect in the order of their reads.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Event
     - Outcome
   * - Write of ``ERR_STATUS`` that clears bit 1
     - The write clears the bit at the end of the cycle in which it is taken, and wakes every waiting request in that cycle. A write taken before the report cycle clears the bit, and the report sets it again and sends an ``ERR`` flit. A write taken in the report cycle loses to a report: bit 1 stays set with the request's way and set, and no ``ERR`` flit is sent, because the bit never fell. A request that would record again in that cycle sees bit 1 set and does not record, but the wake sends it to be tried again at once, so it records at that try. A write taken after the report cycle wakes the request, which records again at its next try. After you clear bit 1, read ``ERR_STATUS`` again, because a set bit 1 then means an error that came with the clear and sends no flit.
   * - Write of ``CNT_UNCORR``
     - The write wins over the count in the same cycle, as for every counter, and the request does not count again.
   * - Write of ``WAY_DISABLE``
     - The try decides with the ``WAY_DISABLE`` value in force in its P5 cycle, the cycle before the report cycle, for its victim as well as for its wait. A write that takes effect two or more cycles before the report cycle is seen by the try and has decided it, unless it disables the way that the try had already chosen as victim. That try is tried again at once without a report, and the next try decides. A way that the write has disabled is never taken. A write in the cycle before or in the report cycle is not seen, and the change sends the request to be tried again, in the first issue slot from the second cycle after the write. At an otherwise idle slice, a request woken by a write in its P5 cycle is therefore in P3 again 3 cycles after its report cycle. A write in the report cycle that disables a way, as the recovery of a damaged way does, has its first flush operation in the slot 3 cycles later, ahead of the request, which is then in P3 again 7 cycles after its report cycle. The request keeps the fact that it has reported in both cases. Setting the bit of a damaged way also starts its flush.
   * - Flush step in the set
     - A flush step counts and records its own error, as every operation does, and writes the damaged word of its way invalid. If it comes first, the way is still disabled, so the request still has no eligible way. It reports at its next try if an uncorrectable word is left in its level and it has not reported, or records again if it has reported and bit 1 is clear then. Otherwise it waits with nothing to report until the bit is cleared. If the request reports first, the flush step counts and records again. The second report sends no ``ERR`` flit unless bit 1 was cleared between them.
   * - Scrub step in the set
     - A scrub step counts and records its own error and leaves the word as stored. The request counts once of its own, before or after it. Whichever sets bit 1 first sends the ``ERR`` flit.
   * - ``rst_n``
     - The waiting request is dropped with the port's buffer, together with the fact that it has reported. ``ERR_STATUS`` and the counters return to zero, and a report in the cycle in which the reset takes effect is lost. An ``ERR`` flit that has not yet been driven on ``fl_tx`` is lost, because the link goes down. The start-up write then clears every damaged word.
   * - ``frst_n``
     - The report is counted and recorded as usual, because the filters are not touched. An ``ERR`` flit that has not yet entered the transmit buffer waits and is sent after the link comes up. One already in the transmit buffer is lost, and the request records again only after bit 1 is cleared, so after the link comes up you should read ``ERR_STATUS``. Bit 1 set with no ``ERR`` flit seen means that a report was lost, and a clear of bit 1 then brings a new record and ``ERR`` flit from a request that still waits.

Scrub and flush
~~~~~~~~~~~~~~~

While scrub is enabled, the slice reads and writes back one set per scrub interval, in increasing set order, starting at set 0 after a ``clk`` reset and going on from the set after the last one scrubbed when scrub is enabled again. It corrects single-bit errors in every way of that set. A flush victimizes every valid entry of a disabled way, with the same ``INV`` messages as a victim. ``STATUS`` bit 1 is high until it ends.

A flush takes one flush step per set, from set 0 upwards. A step has one flush operation for each way that the flush clears, in increasing way number (the numbering of ``ERR_STATUS``), and every operation of the step reads and writes back the step's set. The walker that issues scrub and flush steps has one operation in the pipeline at a time. While a flush runs, the walker's next operation is due in the operation slot given below, counted from the issue (P1) of its last one. The first flush operation of a ``WAY_DISABLE`` write that finds the walker idle is due in the first issue slot from cycle 3, with the cycle in which the configuration block takes the write as cycle 0. The register takes the new value at the end of cycle 0, the walker sees the newly disabled way in cycle 1, starts its first step in cycle 2 and presents it to ingress from cycle 3, so at an otherwise idle slice the operation issues in cycle 3 or 4 by the phase of the slot. It issues ahead of requests and remote snoops that wait for the same slot. A scrub step that the walker has in the pipeline, or that falls due by cycle 2, goes first, and the flush operation is then due in the later of that slot and the slot 8 cycles after the scrub step's issue.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Last operation of the walker
     - Next operation due
   * - Took effect in P6, and ways of its step are left
     - 6 cycles after
   * - Took effect in P6, the last of its step
     - 8 cycles after
   * - Tried again in P6, because the tracker holds the entry of its way
     - 6 cycles after
   * - Sent back in P2, because its set was in P3 to P6
     - 4 cycles after

The next operation, and the first one, issues in the slot in which it is due. It issues in a later slot only when, in every slot from the due one on, a completion issued, or the walker lacked tracker or snoop-out space, which a flush operation reserves as a request does, or an operation that was tried again waited for a freed tracker entry. A scrub step that falls due while a flush runs is issued between two flush steps as one operation of its own. The operation that is sent back in P2 has used its slot, and it is issued again, so flush operations can issue 4 cycles apart. Otherwise they are at least 6 cycles apart within a step and 8 cycles apart between steps.

A flush of N ways therefore takes 6N + 2 cycles per set at an otherwise idle slice, 2048 x (6N + 2) cycles in all (16,384 cycles for one way, 28,672 for two and 102,400 for eight), and each scrub step adds 8 cycles. It uses N of every 3N + 1 operation slots, so requests keep the other 2N + 1 (3 in 4 for one way, 5 in 7 for two and 17 in 25 for eight).

A ``WAY_DISABLE`` write that disables another way during a flush lets the running step end and restarts the flush at set 0, with the new way and the ways that were still being flushed. A way that is enabled again during a flush is still flushed by the running step and is dropped from the next step on.

Reset
-----

The slice has two reset domains. No port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - Both filter levels are emptied, every waiting ``CMP`` and ``INV`` is dropped, configuration registers return to their reset values, and acknowledges are ignored. After ``rst_n`` rises, the slice writes every set of every way invalid (2048 cycles) before any ``clN_req_ready`` rises. The link goes down and comes up again after the start-up write. A ``clk`` reset is part of a reset of the chiplet's coherence domain, so the clusters' caches are reset with it.
   * - ``frst_n`` alone
     - The link goes down: ``fl_link_up`` falls, both link buffers are emptied, and the credits of both directions return to zero. Remote snoops and configuration reads in flight still finish their local work, and their responses are dropped, so every ``RSNP_RSP`` and ``CFG_RSP`` answers a flit sent since ``fl_link_up`` last rose. A ``CFG_WR`` in flight can take effect or be dropped, and its ``CFG_RSP`` is lost in both cases. After the link comes up, read back every register that you wrote while the link went down, including ``WAY_DISABLE`` with its ``LOCK`` bit. The filters and the cluster traffic are not touched.

Each reset pin passes a two-stage synchronizer, so a reset takes effect at the third rising edge of its clock after the pin falls, and ends at the third edge after the pin rises. From the cycle in which it takes effect until the start-up write has ended, every ``clN_req_ready`` and ``clN_snp_valid`` is low and acknowledges are ignored. A transfer in the two cycles between the pin falling and the reset taking effect is lost with the reset, together with the cluster state that a ``clk`` reset clears. The same holds for ``frst_n`` and the ``fl_`` ports, counted in ``fclk`` cycles. ``rst_n`` must stay low for at least three ``clk`` cycles, because the pin is asynchronous and the core clock gate opens one cycle after the reset takes effect.

``fl_link_up`` is high only while both domains are out of reset and the start-up write has ended.

Way-disable lock
----------------

The lock applies to the 1.2 GHz grade's database ``sf_slice_fastfix``. In ``sf_slice_fix``, ``WAY_DISABLE`` bit 31 is reserved, and a write takes its bits 15:0 as written.

Boot firmware writes the ways that manufacturing test found damaged to ``WAY_DISABLE`` with bit 31 (``LOCK``) set, so that no later write can enable them again. ``LOCK`` is 0 after reset. A write with bit 31 set takes effect as any write does and sets ``LOCK``. The write that sets ``LOCK`` is not yet under the lock, so it replaces bits 15:0 as an unlocked write does, and a way that it leaves out is enabled again, as by any write (see Scrub and flush). To lock the ways that are disabled now, write their bits with bit 31 set. A write with bit 31 clear leaves ``LOCK`` as it is. Only ``rst_n`` clears ``LOCK``, together with the disable bits. ``CFG_RD`` returns ``LOCK`` in bit 31, with bits 30:16 zero.

While ``LOCK`` is set, a write sets every disable bit that it writes as 1 and leaves every other bit as it was. You can still disable a way that fails in the field, and its flush starts as for any other disabled way. A write that sets no new bit, such as one that tries to clear a locked bit, leaves ``WAY_DISABLE`` unchanged. Each such write is answered by its ``CFG_RSP`` as usual.

Note that the recovery of a damaged way (Errors) sets the way's bit, waits for ``STATUS`` bit 1 to fall and clears the bit, and while ``LOCK`` is set the clear is ignored. The way then stays disabled until ``rst_n``. A request whose level has no enabled way left waits until ``rst_n``, and the later requests of its cluster wait behind it. Before you disable a way under the lock, check that its level keeps an enabled way.

The lock meets the other events of the slice as follows. Cycle 0 is the cycle in which the configuration block takes the write, and the new value is in force from cycle 1, as for every write.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Event
     - Outcome
   * - Locked write that sets a new bit
     - Cycle 1 has the old bits with the new ones added. The flush of each new way starts and ``STATUS`` bit 1 rises, and the change wakes every waiting request, exactly as for a write without the lock.
   * - Locked write that sets no new bit
     - ``WAY_DISABLE`` keeps its value. No flush starts, ``STATUS`` bit 1 keeps its value, and no waiting request is woken.
   * - Flush in progress
     - A locked write that sets no new bit leaves the flush as it runs. A way being flushed cannot be enabled, so it stays in the flush until set 2047, and the flush takes its full time. A locked write that sets a new bit lets the running step end and restarts the flush at set 0 with the new way and the ways still being flushed, as described under Scrub and flush.
   * - Waiting request
     - A waiting request is tried again when a tracker entry is freed, when ``WAY_DISABLE`` changes and when a write of ``ERR_STATUS`` clears bit 1. The wake follows a change of the value, so a locked write that sets no new bit does not wake the request, which waits for the next of those events. A locked write that sets a new bit wakes it in cycle 1.
   * - Request in its P5 cycle
     - The request decides with the value in force in its P5 cycle. A locked write that sets a new bit meets it exactly as a write without the lock does (Filter operation, and the report cycle under Requests over damaged ways), so one taken in P4 or earlier is seen, and one taken in P5 or P6 is not seen and sends the request to be tried again. A locked write that sets no new bit changes nothing that the request decides with, in whatever cycle it is taken, and never sends it to be tried again. A request whose try then waits, or reports and waits, stays waiting until the next wake.
   * - ``rst_n`` alone
     - ``LOCK`` and every disable bit are 0 from the cycle in which the reset takes effect, together with the other registers. A write in flight when ``rst_n`` falls, or sent after it fell, is either taken before the reset takes effect and cleared by it, or lost with its ``CFG_RSP``, so it never sets ``LOCK``. The link goes down and comes up after the start-up write. The first write after that, which can be the first flit that the adapter sends, is taken with ``LOCK`` clear.
   * - ``frst_n`` alone
     - ``LOCK`` and the disable bits are held in the ``clk`` domain and keep their values. A write in flight when the link goes down is either taken or lost, so read ``WAY_DISABLE`` after the link comes up. The first write after that is taken under the lock as set before the reset.
