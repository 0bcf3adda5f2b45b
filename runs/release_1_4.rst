Release 1.4
===========

Release 1.4 mends two faults of the RTL that every earlier database carries and a false assertion of the SRAM wrapper, and hands over two databases that carry the mends. ``sf_slice_fix`` is the functional ECO layout of release 1.1 at 943 ps after the release 1.4 ECO, and ``sf_slice_fastfix`` the grade's metal-only ECO layout of release 1.3 at 833 ps after the same ECO. The six databases of releases 1.0 to 1.3 are withdrawn. They are still built, since the ECOs start from them.

The faults
----------

* A remote snoop taken before ``frst_n`` answered after the link was up again (design review, R78). The tracker entry lives on to finish the local work, and the back-invalidation engine pushed the response at the last acknowledge, which the link wrote whenever it was up. With the id given to a new snoop, the adapter took the stale flit as that snoop's answer. The tracker now marks every entry while the link is down, and the link writes no push whose entry is marked.
* A ``WAY_DISABLE`` write that added a way in the cycle in which the walker started a flush operation did not restart the flush (R77). ``sf_scrub`` set the walk back to set 0, but the operation that started in that cycle kept its set and, unmarked, moved the walk on to the set after its own. The restart term now takes the start of an operation too.
* The SRAM wrapper's parity assertion fired on a legal two- or three-cycle ``rst_n`` in mid-traffic (R79), because it compared the start-up write with reads from before the reset. It now forgets its history in reset. Synthesis of the changed ``rtl/`` gave a netlist equal byte for byte to that of d7f7fb0.

Each case fails before its mend at every seed at 943 and 833 ps (``make fix-before-cases``) and passes after it (verification plan, Release 1.4 bench).

Shaping the patch and the ECO runs
----------------------------------

Every run below started from the same layouts, the functional ECO layout of release 1.1 (DEF 3862abbf) for ``sf_slice_fix`` and the metal-only ECO layout of release 1.3 (DEF d2144708) for ``sf_slice_fastfix``, on four threads.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Patch and scripts
     - Layout
     - Outcome
   * - First form: the push cleared for a marked entry, the mark loaded into the action register with the action's pick
     - ``sf_slice_fix``
     - 686 sinks differed in the netlist comparison, 664 of them data bits of the transmit buffer, because the push also selects the buffer's data. Stopped.
   * - Second form: the push kept, the buffer's write cleared
     - ``sf_slice_fix``
     - Stopped in the patch stage on ``could not add eco__61649_``: the new cells took the names of the release 1.1 patch's cells.
   * - Second form
     - ``sf_slice_fastfix``
     - Stopped in the patch stage on ``no chain can take u_tracker.link_lost[10] without a long or crossing hop``: the three last flops were owed to chains 12 and 13, which have no member near the tracker.
   * - Second form, cells and nets named by ECO
     - ``sf_slice_fix``
     - The patch stage left ``-164.2 ps`` at SS on a 22-load inverter of ``link_up``, and repair stopped on ``DPL-0033``: ``remap13236``, taken back to its size, overlapped ``_41646_``. A rerun with a print of both cells showed the take-back shifting the rotated (``R180``) cell by the width it had gained.
   * - Second form, chains balanced after stitching
     - ``sf_slice_fastfix``
     - Three flops moved between chains and the chains closed balanced, but repair left one miss, ``-414.9 ps`` at ``u_backinv.action_link_lost``: the copied 24-way read of the mark behind the late pick of the lowest ready entry.
   * - Third form: the mark read by the action register's own index in the push cycle
     - ``sf_slice_fix``
     - Closed after one repair round, +5.4 ps setup at SS and +4.9 ps hold at FF by the flow.
   * - Third form, take-back on the start place
     - ``sf_slice_fastfix``
     - Repair stopped on ``2 cells of the closed layout moved``: two resized start cells that fit among the start cells had been legalized past patch cells. With resized start cells held in place, it stopped on an overlap of ``fastfix__40588_`` with the resized ``_40748_``.
   * - Third form, new sizes judged against every placed cell
     - ``sf_slice_fastfix``
     - Closed after three repair rounds, +28.2 ps setup at SS and +8.2 ps hold at FF by the flow.

The script changes are in the ECO document (Functional ECO of release 1.4). Release 1.0 and 1.1 take none of their new paths, and the release run below rebuilt their layouts with their recorded checksums.

A sign-off run of each configuration on the working checkout's layouts passed 30 checks and failed only ``record``, which a run with ``--record`` writes. Its mutant check left survivor 107 alive on both copies (``u_tracker.link_lost[22] stuck at 1``), since no snoop of the bench took tracker entry 22. The ``victims`` run now sends a snoop over 0 to 22 live tracker entries, which take entries 1 to 23, and ``make fix-mark-cases`` shows it failing on copies with entry 3, 22 or 23 stuck (verification plan, Release 1.4 bench).

Release run
-----------

``make signoff SIGNOFF_JOBS=2 SIGNOFF_CORES=6`` ran from a clean clone of commit ce410cb. It rebuilt every layout from the committed files, the hand-off views included, in about 28 minutes, ran the sign-off command with ``--record`` on the two configurations side by side, and ran the own checks of both layouts and the checks' bad cases. The six released layouts came out with the DEF checksums of their records (base 34a951ba, kit-update ECO 8e62db93, functional ECO 3862abbf, grade 0a345978, spare-cell variant 3459caa1, metal-only ECO d2144708), and the two new ones with the checksums of the working checkout's runs.

.. code-block:: none

   SIGNOFF PASS sf_slice_fix: 29 passed; not applicable: lock, antenna, rebuilt, levels, record
   SIGNOFF PASS sf_slice_fastfix: 29 passed; not applicable: lock, antenna, rebuilt, levels, record

Lock is not applicable in a clone, which has no locked copy beside it. The mutant check left no survivor on either copy (100% of 30, 100% of 20 in control), and each planted fault failed its run.

.. list-table::
   :header-rows: 1

   * - Layout
     - ``final.def`` checksum (MD5)
     - Setup at SS, hold at FF
     - Verdict
   * - ``sf_slice_fix``
     - c92d33edf345ecb17ef024231531d9c8
     - +20.9 ps, +2.7 ps
     - ``SIGNOFF PASS``
   * - ``sf_slice_fastfix``
     - 2212a84562175cddfba125f858e9432d
     - +28.9 ps, +5.9 ps
     - ``SIGNOFF PASS``

The own checks passed on ``sf_slice_fastfix`` (floorplan with the spare plan and the 46 spares that the metal-only ECO takes, scan shift, four-state run, cells, power ratio 11.7%) and on the checks' bad cases. On ``sf_slice_fix`` the floorplan check stopped:

.. code-block:: none

   Error: check_floorplan.tcl, 141 couldn't open "build/eco/reports/base_outline.txt": no such file or directory

The record of the base outline was made by the own checks of the kit-update layout, which ``make signoff`` no longer runs. Commit 5a0a4f9 makes it a prerequisite of the check. In the same clone, moved to 5a0a4f9 with the same layouts, ``make fix-eco-checks`` passed: floorplan check with the longest chain hop 136.5 um and the chains 680 to 681 in ``clk``, scan shift of all 16 chains, four-state run, 2.63% SLVT and no banned cell, and the power ratio at 10.7%.

Release run of 03bd69a
----------------------

``make signoff SIGNOFF_JOBS=2 SIGNOFF_CORES=4`` then ran from a clean clone of commit 03bd69a, which adds the outline record and later records to ce410cb, beside the two ``--release`` runs below. All eight layouts came out with the same DEF checksums (the six released ones, c92d33ed and 2212a845), both configurations gave ``SIGNOFF PASS`` with 29 checks and the same figures, ``runs/signoff.csv`` was written again without a change, and every own check passed, the floorplan check of ``sf_slice_fix`` included (exit 0).

``signoff run --release`` ran on both configurations in the working checkout, with the lock beside it, on the same layouts:

.. code-block:: none

   SIGNOFF PASS sf_slice_fix: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS sf_slice_fastfix: 31 passed; not applicable: antenna, rebuilt, levels

Before and after
----------------

The start layouts' figures are those of the release 1.3 run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Functional ECO layout (release 1.1)
     - ``sf_slice_fix``
     - Metal-only ECO layout (release 1.3)
     - ``sf_slice_fastfix``
   * - Setup at SS, hold at FF
     - +20.7 ps, +2.6 ps
     - +20.9 ps, +2.7 ps
     - +38.2 ps, +12.8 ps
     - +28.9 ps, +5.9 ps
   * - Standard-cell power at full load, idle share
     - 14.233 mW, 11.7%
     - 14.308 mW, 11.7%
     - 18.147 mW, 12.3%
     - 18.225 mW, 12.3%
   * - Static IR drop, SLVT share
     - 1.70%, 2.62%
     - 1.83%, 2.63%
     - 1.92%, 7.44%
     - 1.92%, 7.57%
   * - Scan chains in ``clk``
     - 678 and 679
     - 680 and 681
     - 684 and 685
     - 686 and 687

The grade lost 9.3 ps of setup and 6.9 ps of hold against its start. Its worst paths after repair were not read for this record.

Not checked
-----------

* The mark of tracker entry 0: no snoop takes entry 0, so no run checks it (verification plan, Release 1.4 bench).
* The release 1.4 ECO adds cells, so the grade's spares are not used for it. The spare plan still holds on the new layout, but whether the mends could have been made by metal only was not tried.

