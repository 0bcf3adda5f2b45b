Protocol models
===============

The coherence protocol of ``sf_slice`` and the pipeline that carries it are checked with two Murphi models before the RTL of ``sf_filter_pipe`` and ``sf_tracker`` is written. ``model/messages.m`` follows the messages between cores, clusters, the slice and a remote chiplet, and serves each operation as one atomic step. ``model/pipeline.m`` follows the filter pipeline cycle by cycle, with stages P1 to P7, the tracker and its stalls. Both are explicit-state models for the rumur checker (Debian package ``rumur``).

Running the models
------------------

You run both models with ``make model``. It is not part of CI. For each model, make generates the checker's C source under ``build/model/``, compiles it with ``-O2 -mcx16``, and runs it on two threads with a limit of 300 s. The target fails when a model reports an error, when it reaches the limit, or when its log has no final verdict. The log of each run is kept in ``build/model/NAME.log``.

Both models use the smallest size at which requests collide. Lines, clusters, cores and tracker entries are symmetric types, so the checker folds states that differ only by a renaming of them.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Size
     - messages
     - pipeline
   * - Clusters, cores per cluster
     - 2, 2
     - 2, 2
   * - Lines (all in one set)
     - 3
     - 3
   * - Global ways, cluster ways
     - 2, 1
     - 2, 1
   * - Tracker entries
     - 4
     - 3
   * - Snoop-out queue per cluster (words)
     - 4
     - 3
   * - Requests in flight
     - one per cluster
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
     - 95 s
   * - pipeline
     - 1,359,247
     - 4,271,748
     - 127 s

Run times are from ``make model`` on two threads of the build machine, including the liveness pass.

The slice itself has 24 tracker entries. The models keep four and three whatever the slice's size, because their size is set by the collisions that they must reach, and the tracker-space rule is the same at any size.

Properties
----------

Every property below holds in every reachable state of both models, unless the table says otherwise. A message that its receiver does not expect stops the run with an error (a ``CMP`` without a matching request, an ``INV`` to a core that neither holds the line nor has an ``EVICT`` of it in flight, an acknowledge for an entry that does not wait for it).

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
   * - deadlock
     - No state is without a successor, and from every state the slice can reach the state with every queue, request and tracker entry empty (a liveness property).

Message model
-------------

Each core issues ``RD_S``, ``RD_U`` (also as an upgrade of a shared copy) and ``EVICT``, and a cluster has one request in flight. A request enters its cluster's request register, and the slice serves it in one step that reads and writes back the set, when its line matches no live tracker entry and the tracker has as many free entries as the operation allocates. The snoop-out queue of each cluster is a FIFO, as the interface requires. The cluster takes the head word whatever its own requests are doing, drops the listed cores' copies for an ``INV`` and acknowledges it. The remote chiplet sends one ``RSNP`` at a time for any line and takes the ``RSNP_RSP``.

Two constants widen the model, and ``make model`` runs with both clear. ``EVICT_BESIDE_READ`` lets one core send an ``EVICT`` while another core of its cluster has a read in flight, so a ``CMP`` can wait in the queue while an ``EVICT`` of the same cluster waits in the request register. ``WITHHOLD_CMP`` lets a cluster hold back a ``CMP`` at the head of its queue while its own ``EVICT`` waits in the request register, which the interface forbids.

Pipeline model
--------------

One clock rule per arbiter choice moves every stage by one edge. An operation is issued into P1 only on slot cycles, one every two cycles. The arbiter takes a cluster request or a completion, in any order, and issues one whenever a source is waiting. P1 evaluates the tracker compare against every live entry, the set compare against operations in P2 to P6, the tracker-space rule and the snoop-out reservation. The result is registered and kills the operation in P2, after which its source retries. P1 also records which ways the live entries keep, and P5 chooses victims only among the other ways. An operation that finds no eligible way writes nothing, and its source retries. The write-back of P6 and P7 updates the filter, writes the tracker entries and writes ``INV`` and ``CMP`` into the snoop-out queues. When the last acknowledge of a cluster victim or of a waiting ``CMP`` returns, the back-invalidation engine requests a completion, which carries its entry index.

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

What the models leave out
-------------------------

Both models leave out configuration, scrub, flush and way disable, errors, link credits and resets. In the message model a cluster has one request in flight, so a cluster's requests never queue behind each other, and no ``CMP`` waits in a queue while an ``EVICT`` of the same cluster waits to be served. With ``EVICT_BESIDE_READ`` set, which adds that case, the model passed once with 1,772,701 states and 7,683,369 rules fired in 261 s, too close to the limit to be part of ``make model``. The pipeline model lets each core have one request in flight, with at most two in all, which is the least that reaches a second request of a cluster while its first waits for acknowledges. An acknowledge reaches the slice in the step in which the cluster takes its ``INV``. For the slice this is the same as an ``INV`` that waits longer in the queue. The liveness property shows that the slice can always drain. It does not show that the arbiter serves every source in the end.

The pipeline model has no remote snoop, which the message model covers. With one set, the set compare admits one operation to P2 to P6 at a time, so the tracker compare against the allocation that P5 registers never decides an outcome. The filter is written at the edge that closes P6, one edge early, and the set hazard property checks that no read falls between that edge and the real write. At two tracker entries the tracker-space rule admits a request only when the tracker is empty, and then no two operations on tracked lines can collide. With three, a request that allocates two entries is admitted while one other entry is live, which is the least that reaches every case of the tracker. With four entries the pipeline model passed once with 1,845,701 states in 260 s and ran past the limit in a second run on a loaded machine, so it keeps three. The message model uses four.

Deliberate faults
-----------------

Each property was seen to fail once on a copy of a model with one fault put in by hand. The copies are made under ``build/model/`` and are not kept.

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

Counterexamples
---------------

The pipeline model, built as the plan states it, fails its liveness property. This is a fault in the plan. A cluster victim masks only the ways that live entries keep, so a line that one cluster is already giving up can be chosen as a victim in a second cluster. Two entries then hold the same line, and the completion of each matches the other entry, so neither is ever issued and ingress stops once the tracker fills. The smallest fix is to exempt completion operations from the tracker compare altogether (decision 5). The interface's rule that two operations for one line never overlap then needs one exception: cluster victims of one line in different clusters run independently, because neither sends a ``CMP``.

The message model with ``EVICT_BESIDE_READ`` and ``WITHHOLD_CMP`` both set stops with a deadlock (a state without successors) nine rules after the start state, after 10,352 states in under a second. Core 1 of cluster 1 reads line A, and core 0 of that cluster then reads A, which hits and queues a ``CMP``. Core 1 drops A and sends ``EVICT``. A remote snoop of A is served before the ``EVICT`` and queues an ``INV`` behind the ``CMP``. The cluster holds the ``CMP`` back until its ``EVICT`` is served, the ``EVICT`` waits for the remote snoop's tracker entry, and the entry waits for the acknowledge of the ``INV``. A global victim in place of the remote snoop closes the same loop. The interface therefore requires a cluster to take every snoop-out word, ``CMP`` included, without waiting for any of its own requests. The testbench's cluster models follow that rule, so this counterexample has no testbench case.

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
