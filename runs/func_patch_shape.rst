Release 1.1 patch shaped for the functional ECO
===============================================

The functional ECO copies the whole fan-in cone of every register whose next state the patch changes from the patched synthesis netlist into the routed kit-update layout, unsized. The patch of a7aff56 changed 26 sinks and needed 629 cells. Twelve of the sinks were decision registers that P5 fills for P6, because the patch folded the retry of R42 into ``retry`` and ``retry_soon`` and the early report's way of R40 into ``error_way5``. After the patch stage of its functional ECO the slow corner missed by 309.8 ps, on a chain of copied cells from a way bank's flags to ``error_way6``, and the repair stage stopped on a placement check. Those figures are read from the logs of that run in the main build and were not run again here.

.. code-block:: none

   eco: patch of 629 logic cells, 10 registers, 26 rewired pins
   WNS slow setup -309.8 ps, hold -18.8 ps
   Error: repair.tcl, 29 DPL-0033

Cause and fix
-------------

At f21b9cc the pick of R42 was masked as it is registered for P5, and the early report's cluster way was chosen in P6 from two new registers. The P5 decision registers left the list, but 609 cells remained. Most of them were the tracker compare in the cone of ingress's seven waiting flags, which the wake on a clear of ``ERR_STATUS`` bit 1 changes. Synthesis had folded the wake into the released logic with the other polarity, so the script found no layout net to stop at. At e0501f8 the released next value of the waiting flags, reset included, became a kept net, and the flags take it through the wake. The script proves it equal to the flags' data net in the layout and copies only the wake.

The masked pick made a try with no other eligible way wait and report early, where the interface specification, as changed on main since, says that the try is tried again at once and reports nothing. A scratch copy that compared every output port with a7aff56's patch showed the difference as an earlier ``ERR`` flit. 5e63652 keeps the pick as made in sixteen new P5 registers and marks a level that is stuck only because its pick was dropped. The mark clears the try's report decisions and, registered for P6, makes ingress try the read again at once.

Two forms were tried and dropped on the way. Putting the mark into ``stage6_free_seen`` changed the kept ``waiting_next`` net, and the waiting flags' cones grew to 985 cells again. Marking the drop in P4 with the way banks' decoded error flag added the decoder's late output to the pick registers, which missed by 60.9 ps after the patch stage before repair closed it.

.. code-block:: none

   patch: 12148 sinks compared, 38 differ in simulation, 29 added, 0 removed
   patch: 38 sinks changed, 0 of them unproven though alike in simulation
   patch: 1249 nets of the layout proved equal to nets of the patch's cones, 56 candidates unproven
   eco: patch of 124 logic cells, 29 registers, 38 rewired pins
   eco: 2 misses before the repair
   eco: 0 misses after round 1, 2.62% SLVT

Figures
-------

``make func-synth`` synthesized each patched copy on four threads. ``eco/func/patch_cones.py`` compared it with the release synthesis and the kit-update layout's netlist, in the form before 55ff5bc for the first three columns and in the form of 55ff5bc, which proves reused nets on the layout's own netlist, for 90d0acb. The form before 55ff5bc gave 132 cells for the same patch. For e0501f8 and 90d0acb, ``make func-eco-patch`` and the ``1_patch`` and ``2_repair`` stages then ran on a copy of the release's kit-update layout. Slack in the layout rows is the flow's own timing, before extraction.

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Figure
     - a7aff56
     - f21b9cc
     - e0501f8
     - 90d0acb
   * - Changed sinks
     - 26
     - 38
     - 38
     - 38
   * - P5-to-P6 registers among them
     - 12
     - 0
     - 0
     - 0
   * - Copied cells
     - 629
     - 609
     - 123
     - 124
   * - New registers
     - 10
     - 12
     - 12
     - 29
   * - Synthesis WNS / TNS (ps)
     - -75.6 / -9,012
     - -114.8 / -16,401
     - -99.0 / -19,928
     - -92.1 / -9,151
   * - After the patch stage, setup WNS SS (ps)
     - -309.8
     - not run
     - +2.5
     - +9.3
   * - After the patch stage, hold WNS SS / FF (ps)
     - -18.8 / -20.6
     - not run
     - -16.4 / -18.4
     - -27.5 / -27.1
   * - After the repair stage, setup WNS SS / hold WNS SS / FF (ps)
     - stopped (DPL-0033)
     - not run
     - +2.5 / +26.0 / +7.1
     - +9.3 / +22.9 / +2.5

The changed sinks of 90d0acb are the configuration block's error record and counter enables (15), ingress's waiting flags (7) and the picks registered for P5, ``victim_global5`` and ``victim_cluster5`` (16). The synthesis WNS of every patch lies in logic that it does not change, which the ECO keeps from the layout: a counter's carry chain in the configuration block for a7aff56, e0501f8 and 5a7b120, and ingress's ``tracker_need`` for f21b9cc. The worst layout path of 90d0acb after the patch stage ends at ``report6``.

Not run
-------

The ``final`` stage, the GDS merge and the sign-off of the functional ECO were not run for any of these patches, so no extracted or sign-off figure is given. The +9.3 ps is the flow's estimate and leaves little margin. The patch of 90d0acb sweeps 40 cells and adds 153 before repair, and the functional ECO's sign-off configuration lists those 40 cells and bounds the added cells at 168 since a331416. The repair stage stopped with DPL-0033 on a7aff56's patch and, in a trial of a form not kept, once on this branch: a resized cell that did not fit in place kept its size and still overlapped its neighbour. That is a fault of the repair script's handling, which this record does not fix.
