Protocol models
===============

The coherence protocol of ``sf_slice`` and the pipeline that carries it are checked with two Murphi models before the RTL of ``sf_filter_pipe`` and ``sf_tracker`` is written. ``model/messages.m`` follows the messages between cores, clusters, the slice and a remote chiplet, and serves each operation as one atomic step. ``model/pipeline.m`` follows the filter pipeline cycle by cycle, with stages P1 to P7, the tracker and its stalls. Both are explicit-state models for the rumur checker (Debian package ``rumur``).

Running the models
------------------

You run the models with ``make model``. It is not part of CI. It checks the message model, the pipeline model, and ``pipeline_damage``, a copy of the pipeline model that make writes under ``build/model/`` with fewer lines and with damaged ways (see the first table below). For each run, make generates the checker's C source under ``build/model/``, compiles it with ``-O2 -mcx16``, and runs it on two threads with a limit of 300 s. The target fails when a model reports an error, when it reaches the limit, or when its log has no final verdict. The log of each run is kept in ``build/model/NAME.log``.

``make model-cases`` runs ``pipeline_damage`` once for each fault script ``tests/cases/model_*.sed``. It passes only when every faulty copy stops with the error of its own property within the limit (see "Deliberate faults").

The models use the smallest size at which requests collide, and ``pipeline_damage`` has one line fewer (see "What the models leave out"). Lines, clusters, cores and tracker entries are symmetric types, so the checker folds states that differ only by a renaming of them.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Size
     - messages
     - pipeline
     - pipeline_damage
   * - Clusters, cores per cluster
     - 2, 2
     - 2, 2
     - 2, 2
   * - Lines (all in one set)
     - 3
     - 3
     - 2
   * - Global ways, cluster ways
     - 2, 1
     - 2, 1
     - 2, 1
   * - Damaged ways at once (``DAMAGED_WAYS``)
     - none
     - 0
     - 2
   * - Tracker entries
     - 4
     - 3
     - 3
   * - Snoop-out queue per cluster (words)
     - 4
     - 3
     - 3
   * - Requests in flight
     - one per cluster
     - one per core, two in all
     - one per core, two in all

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20

   * - Model
     - States
     - Rules fired
     - Run time
   * - messages
     - 699,489
     - 3,147,821
     - 65 s
   * - pipeline
     - 1,361,071
     - 4,274,204
     - 106 s
   * - pipeline_damage
     - 1,403,142
     - 5,958,761
     - 107 s

The figures are from one run of ``make model`` on two threads of the build machine, with other jobs running, and the run times include the liveness pass. Before the damaged ways and the wait were added, the pipeline model explored 1,359,247 states.

The slice itself has 24 tracker entries. The models keep four and three whatever the slice's size, because their size is set by the collisions that they must reach, and the tracker-space rule is the same at any size.

Properties
----------

Every property below holds in every reachable state of the models, unless the table says otherwise. A message that its receiver does not expect stops the run with an error (a ``CMP`` without a matching request, an ``INV`` to a core that neither holds the line nor has an ``EVICT`` of it in flight, an acknowledge for an entry that does not wait for it).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Property
     - Statement
   * - single writer
     - A core that holds a line unique is its only holder.
   * - inclusion of every copy
     - A core that holds a line is in its cluster entry, and the global entry has that cluster's bit, unless a live tracker entry for the line still waits for that cluster's acknowledge.
   * - inclusion of cluster entries
     - A valid cluster entry names at least one core and has a global entry with its cluster's bit.
   * - filter over-approximation (messages)
     - A cluster entry names a core without a copy only while that core's ``EVICT`` or ``CMP`` for the line is in flight.
   * - stale global bit
     - A global bit without a cluster entry exists only under a live cluster victim entry for that line and cluster.
   * - unique entry has one core (messages)
     - A unique cluster entry names exactly one core.
   * - remote snoop answer (messages)
     - ``RSNP_RSP`` is sent only when no core holds the line.
   * - order (pipeline)
     - No ``INV`` for a line is written to a cluster while a ``CMP`` for that line to that cluster still waits in the tracker.
   * - tracker space (pipeline)
     - Allocation never finds the tracker full.
   * - set hazard (pipeline)
     - No operation reads the set at the end of P2 while another operation in P3 to P7 has yet to write it.
   * - reported once (pipeline)
     - A request counts an uncorrectable word at most once, at the try that reports it early or when it takes effect. The model keeps its own count for each request, and a second count stops the run.
   * - reported flag carried (pipeline)
     - The operation of a request in P2 to P6 carries the reported flag that the request holds in ingress.
   * - damaged wait reported (pipeline)
     - A request that waits while a level that must take its line has every way damaged has reported, unless a live tracker entry will wake it for another try.
   * - deadlock
     - No state is without a successor, and from every state the slice can reach the state with every queue, request and tracker entry empty (a liveness property). Damaged ways may remain in that state.

Message model
-------------

Each core issues ``RD_S``, ``RD_U`` (also as an upgrade of a shared copy) and ``EVICT``, and a cluster has one request in flight. A request enters its cluster's request register, and the slice serves it in one step that reads and writes back the set, when its line matches no live tracker entry and the tracker has as many free entries as the operation allocates. The snoop-out queue of each cluster is a FIFO, as the interface requires. The cluster takes the head word whatever its own requests are doing, drops the listed cores' copies for an ``INV`` and acknowledges it. The remote chiplet sends one ``RSNP`` at a time for any line and takes the ``RSNP_RSP``.

Two constants widen the model, and ``make model`` runs with both clear. ``EVICT_BESIDE_READ`` lets one core send an ``EVICT`` while another core of its cluster has a read in flight, so a ``CMP`` can wait in the queue while an ``EVICT`` of the same cluster waits in the request register. ``WITHHOLD_CMP`` lets a cluster hold back a ``CMP`` at the head of its queue while its own ``EVICT`` waits in the request register, which the interface forbids.

Pipeline model
--------------

One clock rule per arbiter choice moves every stage by one edge. An operation is issued into P1 only on slot cycles, one every two cycles. The arbiter takes a cluster request or a completion, in any order, and issues one whenever a source is ready. P1 evaluates the tracker compare against every live entry, the set compare against operations in P2 to P6, the tracker-space rule and the snoop-out reservation. The result is registered and kills the operation in P2, after which its source retries. P1 also records which ways the live entries keep, and P5 chooses victims only among the other ways. A read that finds no eligible way writes nothing and waits. It is issued again only after a tracker entry is freed or a damaged way is cleared, as the specification states. An operation killed in P2 may be issued again at any later slot. The design waits after a tracker match and skips a slot after a set conflict, which the model leaves out. The write-back of P6 and P7 updates the filter, writes the tracker entries and writes ``INV`` and ``CMP`` into the snoop-out queues. When the last acknowledge of a cluster victim or of a waiting ``CMP`` returns, the back-invalidation engine requests a completion, which carries its entry index.

The design also lets a try that was in flight when an entry was freed go again without waiting, because its view of the held ways is older than the free. The model leaves that rule out. With one set, no entry that holds a way can be freed while a read is in flight, since completions are ordered by the set compare and a global victim entry holds no way. A copy of the model with the rule passed with 1,384,998 states, and the same copy with the rule disabled passed with the same number.

Damaged ways
------------

A way of the pipeline model can hold an uncorrectable word. Such a word is never a hit, never free and never a victim, and no operation writes it, as the interface states. A word turns uncorrectable only in a free way, at any step, while fewer than ``DAMAGED_WAYS`` ways are damaged. Another rule clears a damaged way at any step and wakes every waiting request. It stands for the software procedure that disables the way until its flush ends, and for a ``clk`` reset.

Each request keeps a reported flag beside it in ingress, and its operation carries the flag from issue to write-back. A try that finds no eligible way reports when a level that must take the line has every way damaged and none held in the try's view, and the flag is clear. The model has no disabled ways, so that is the interface's condition of a level with no eligible way, none held and at least one damaged. The try sets the flag, and the request waits. A request that takes effect reports when any way of the set is damaged and its flag is clear. The model counts every report against its request.

The following sequences were each seen reached in ``pipeline_damage``, by a copy with an error put in at that point, which the checker found:

* a read whose global level has both ways damaged reports at its first try and waits,
* a read whose cluster level is damaged reports at its first try and waits,
* a request of the other cluster takes effect while such a read waits,
* a read that finds a held way beside a damaged one waits without a report,
* a read that has reported takes effect after the clear, with a damaged word still in the set or with none, and does not count again.

Decisions
---------

The plan leaves the following open. Each model decides them as stated, and the specification must carry them.

#. A read that meets other holders updates the filter at its own write-back. The holders being invalidated are removed, their cluster entries and global bits are cleared when no core is left, and the requester is entered. The completion of a waiting ``CMP`` only writes the ``CMP`` and frees the entry.
#. A global victim entry and a remote snoop entry are freed by the back-invalidation engine at their last acknowledge, which also queues the ``RSNP_RSP``. Only cluster victims and waiting ``CMP`` entries end with a completion operation.
#. When the global victim's line is the line in the requester's cluster way, that way is free for the new line and no cluster victim is taken.
#. A tracker entry keeps the global way of its line. A waiting ``CMP`` entry also keeps the requester's cluster way. The global way of a cluster victim must stay masked until its completion, because a global victim of that line would find a global bit without a cluster entry, and the completion would clear a bit of whatever line replaced it.
#. Completion operations take no part in the tracker compare, for any entry (see the first counterexample). The set compare still orders them.
#. The tracker-space rule counts every request, ``EVICT`` included, as an allocating operation, as the plan states.
#. An operation reserves two snoop-out words in every cluster at issue, and a completion one word in its requester's cluster. A request writes at most two words to one cluster (a cluster victim ``INV`` and either an ``INV`` to the other cores of the requester's cluster or the ``CMP``).
#. The message model excludes a way from victim choice when its line matches any live tracker entry, as the interface states. The pipeline model masks by the ways that entries keep, as the plan states.
#. A read that waits for a held way does not report a word that turns uncorrectable in its other level until its next try, which follows the free of a tracker entry. The report is made at a try, and a new damaged word wakes no request (see "Counterexamples").

What the models leave out
-------------------------

Both models leave out configuration, scrub, flush and way disable, corrected words, link credits and resets. The message model has no damaged words, because it serves each operation in one step and a wait over damaged ways arises in the pipeline's retries. In the message model a cluster has one request in flight, so a cluster's requests never queue behind each other, and no ``CMP`` waits in a queue while an ``EVICT`` of the same cluster waits to be served. With ``EVICT_BESIDE_READ`` set, which adds that case, the model passed once with 1,772,701 states and 7,683,369 rules fired in 261 s, too close to the limit to be part of ``make model``. The pipeline model lets each core have one request in flight, with at most two in all, which is the least that reaches a second request of a cluster while its first waits for acknowledges. An acknowledge reaches the slice in the step in which the cluster takes its ``INV``. For the slice this is the same as an ``INV`` that waits longer in the queue. The liveness property shows that the slice can always drain. It does not show that the arbiter serves every source in the end.

The pipeline model has no remote snoop, which the message model covers. With one set, the set compare admits one operation to P2 to P6 at a time, so the tracker compare against the allocation that P5 registers never decides an outcome. The filter is written at the edge that closes P6, one edge early, and the set hazard property checks that no read falls between that edge and the real write. At two tracker entries the tracker-space rule admits a request only when the tracker is empty, and then no two operations on tracked lines can collide. With three, a request that allocates two entries is admitted while one other entry is live, which is the least that reaches every case of the tracker. With four entries the pipeline model passed once with 1,845,701 states in 260 s and ran past the limit in a second run on a loaded machine, so it keeps three. The message model uses four.

``pipeline_damage`` has two lines because damage at three lines runs past the limit. With one damaged way at a time, a copy at three lines explored 3,417,126 states in about 135 s and had not ended its liveness pass at 300 s. With damage in cluster ways only, it passed with 2,910,749 states in 252 s, too close to the limit. At two lines a global victim is needed only while a global way is damaged, so the copy allows two damaged ways, the least at which the global level can have every way damaged. The pipeline run at three lines keeps every case of the model without damage.

The damaged-way run also leaves out the following:

* ``CNT_UNCORR``, ``ERR_STATUS``, the ``ERR`` flit and the error bit of the ``CMP``. The count for each request stands for the count and the record, and the flit follows from ``ERR_STATUS`` bit 1 alone.
* Damage under a live entry. It loses copies that the filter tracks, which the interface reports with the error bit and leaves to software, so no coherence property holds across it.
* The try at once after a victim pick that lands on a damaged word, and the ingress record of damaged ways. Victim choice in the model skips damaged ways, as if the record already held them.
* ``WAY_DISABLE`` and the flush steps. The clear is one step, so the time that the procedure takes and the flush step's own report are not modelled.
* The reports of completions, which count their own errors. Remote snoops, scrub and flush steps are not in the pipeline model.
* A word that turns uncorrectable after a try's read and before its write-back. Each try in the model reads the set at its write-back.

The liveness property shows that once a damaged way is cleared, every waiting request can complete. It does not show that software clears the way, or that the arbiter then serves the request.

Deliberate faults
-----------------

Each property was seen to fail once on a copy of a model with one fault put in. The copies for the properties of release 1.0 were made by hand under ``build/model/`` and are not kept. The faults of the damaged-way run are kept as sed scripts in ``tests/cases/``, named in the table, and ``make model-cases`` runs them.

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Model
     - Fault
     - Caught by
   * - messages
     - ``RD_U`` invalidates holders in its own cluster only
     - single writer
   * - messages
     - ``RD_U`` leaves the other cores of its own cluster in the entry
     - unique entry has one core
   * - messages
     - A new cluster entry does not set its global bit
     - inclusion of cluster entries
   * - messages
     - ``EVICT`` leaves the core in the cluster entry
     - filter over-approximation
   * - messages
     - ``EVICT`` of the last core leaves the global bit
     - stale global bit
   * - messages
     - A remote snoop frees its entry and answers before the acknowledges
     - inclusion of every copy
   * - messages
     - A remote snoop answers at once without invalidating
     - remote snoop answer
   * - messages
     - The cluster takes the newest snoop-out word instead of the oldest
     - unexpected ``INV`` to a core without the line
   * - messages
     - No completion is issued for a cluster victim
     - deadlock (a state without successors)
   * - pipeline
     - The tracker compare of a completion matches other entries, as in the plan
     - deadlock (liveness)
   * - pipeline
     - A waiting ``CMP`` entry does not mask the requester's cluster way (R3)
     - order
   * - pipeline
     - A cluster victim entry does not mask its line's global way
     - unexpected global bit at a global victim
   * - pipeline
     - The tracker-space rule counts operations in P2 to P5 only (R4)
     - tracker space
   * - pipeline
     - No set compare in P1
     - set hazard
   * - pipeline_damage
     - The waiting request keeps no reported flag (``model_counted_twice``)
     - reported once
   * - pipeline_damage
     - The operation is issued without its request's reported flag (``model_flag_not_carried``)
     - reported flag carried
   * - pipeline_damage
     - A request reports only when it takes effect, as in release 1.0 (``model_no_early_report``)
     - damaged wait reported
   * - pipeline_damage
     - The clear wakes no waiting request (``model_clear_without_wake``)
     - deadlock (liveness)
   * - pipeline_damage
     - No damaged way is ever cleared (by hand, not kept)
     - deadlock (liveness)

In the run of ``make model-cases`` recorded here, the first three copies stopped within a second, after 23,584, 2,634 and 1,314 states. ``model_clear_without_wake`` stopped in its liveness pass after 1,343,948 states in 102 s. The copy without a clear stopped in its liveness pass after 896,826 states in 188 s.

Counterexamples
---------------

The pipeline model, built as the plan states it, fails its liveness property. This is a fault in the plan. A cluster victim masks only the ways that live entries keep, so a line that one cluster is already giving up can be chosen as a victim in a second cluster. Two entries then hold the same line, and the completion of each matches the other entry, so neither is ever issued and ingress stops once the tracker fills. The smallest fix is to exempt completion operations from the tracker compare altogether (decision 5). The interface's rule that two operations for one line never overlap then needs one exception: cluster victims of one line in different clusters run independently, because neither sends a ``CMP``.

The message model with ``EVICT_BESIDE_READ`` and ``WITHHOLD_CMP`` both set stops with a deadlock (a state without successors) nine rules after the start state, after 10,352 states in under a second. Core 1 of cluster 1 reads line A, and core 0 of that cluster then reads A, which hits and queues a ``CMP``. Core 1 drops A and sends ``EVICT``. A remote snoop of A is served before the ``EVICT`` and queues an ``INV`` behind the ``CMP``. The cluster holds the ``CMP`` back until its ``EVICT`` is served, the ``EVICT`` waits for the remote snoop's tracker entry, and the entry waits for the acknowledge of the ``INV``. A global victim in place of the remote snoop closes the same loop. The interface therefore requires a cluster to take every snoop-out word, ``CMP`` included, without waiting for any of its own requests. The testbench's cluster models follow that rule, so this counterexample has no testbench case.

The first form of the damaged-wait property held that a request waiting over a level of damaged ways has always reported. ``pipeline_damage`` broke it after 184,064 states in 6 s. Core 1 of cluster 1 reads line B unique, and core 0 of cluster 0 then reads B shared, so a waiting ``CMP`` entry keeps B's global way until its completion. Cluster 1 acknowledges the ``INV``. Core 0 of cluster 1 then reads line A, and global way 1, the free one, turns uncorrectable. The read finds the held way beside the damaged one and waits without a report. Then the cluster way of cluster 1, which B's ``INV`` left free, turns uncorrectable. The read now waits over a cluster level with every way damaged, but it reports only at its next try, after the waiting ``CMP`` entry is freed. That follows the reporting rule, which reports at a try, so the property allows a live entry to stand for the try that will come (decision 9). This sequence has no testbench case yet.

The testbench must contain each case below. The first is the counterexample of the model as the plan states it. The R3, R4 and global way cases follow the traces of the deliberate faults above. The others are sequences that the models pass and that the design review or the deliberate faults point to.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Case
     - Sequence and check
   * - ``case_victim_line_in_two_clusters``
     - Clusters 1 and 0 read line A shared. Cluster 0 reads line B and cluster 1 line C in the same set, so A becomes a cluster victim in both, and both acknowledges are held back. While both ``INV`` of A wait, a remote snoop of A and an ``RD_U`` of A from cluster 2 arrive. Both completions must run, the remote snoop must be answered and the ``RD_U`` must complete. If cluster 2 then holds A, a second remote snoop must hit, and at rest ``STATUS`` must show no live entry.
   * - ``case_r2_completion_race``
     - Cluster 0 holds line A and reads line B, so A is a cluster victim. The acknowledge returns, and cluster 0 immediately reads A again. The completion must run first, and A must end with a cluster entry and the global bit of cluster 0.
   * - ``case_r3_victim_of_waiting_line``
     - Cluster 1 holds line A shared. Cluster 0 sends ``RD_U`` of A, and the acknowledge from cluster 1 is delayed. The other core of cluster 0 then reads line B in the same set. It may not take A's way and must be retried until the ``CMP`` for A has been written, and the ``CMP`` for A must reach cluster 0 ahead of any ``INV`` for A.
   * - ``case_r4_tracker_space``
     - With slow acknowledges, cluster victims fill all entries but one. A request that needs a cluster victim and a waiting ``CMP`` must then stall at ingress and never find the tracker full.
   * - ``case_cluster_victim_global_way``
     - Cluster 0 gives up line A as a cluster victim while cluster 1 still holds it and the acknowledge is delayed. A read of a third line that misses a full global set must not choose A's global way.
   * - ``case_cmp_then_inv_order``
     - Cluster 1 reads line A shared, and cluster 0 then sends ``RD_U`` of A before cluster 1 takes its snoop-out words. Cluster 1 must receive the ``CMP`` before the ``INV``, and must end without a copy.
   * - ``case_rsnp_waits_for_acks``
     - A cluster holds line A and a remote snoop for A arrives. ``RSNP_RSP`` must leave with hit set, and only after the acknowledge.
   * - ``case_waiting_entry_global_way``
     - Cluster 1 holds line V shared, and core 0 of cluster 0 sends ``RD_U`` of V while cluster 1's acknowledge is held back. Clusters 2 and 3 then read four more lines of V's set, so each read after the first needs a global victim. The waiting entry must keep V's global way, so no ``INV`` of V reaches core 0 before its ``CMP``. V must end unique in core 0, and a remote snoop of V must hit.
   * - ``case_waiting_entry_cluster_way``
     - As above with both ways of cluster 0 enabled, one of them holding a line of core 2. Cores 1, 3 and 2 of cluster 0 read three more lines of V's set, so each needs a cluster victim. The waiting entry must keep V's cluster way.
