Release 1.2.1
=============

Release 1.2.1 changes the bench and its release 1.1 patch, the project's own simulation targets and the documents. The RTL, the release 1.1 patch of the design, the flow, the constraints and the sign-off configurations are those of release 1.2, and ``signoff/pending`` lost the grade's gate-level row and the ``ERR`` bound row. The faults, their traces and the runs of the bench are in the run record *Random starts and races in the bench* and in the design review table, R60 to R66.

``make signoff SIGNOFF_CORES=10`` ran from a clean clone of commit 0e86723. It rebuilt the four databases from the committed files, ran the sign-off command with ``--record`` on each configuration with the changed bench, and ran the own checks of the four layouts. All four layouts came out with the DEF checksums of their records, and all four configurations signed off:

.. code-block:: none

   SIGNOFF PASS sf_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS sf_slice_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sf_slice_func_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, record
   SIGNOFF PASS sf_slice_fast: 29 passed; not applicable: lock, antenna, rebuilt, levels, record

Lock is not applicable in a clone, which has no locked copy beside it.

.. list-table::
   :header-rows: 1

   * - Layout
     - ``final.def`` checksum (MD5)
     - Setup at SS, hold at FF
     - Gate-level runs
     - Verdict
   * - Base
     - 34a951ba80d898b5d535f468ac23e855
     - +102.9 ps, +10.4 ps
     - 24 of 24
     - ``SIGNOFF PASS``, as in release 1.2
   * - Kit-update ECO
     - 8e62db93c9b8a25b1234c13b139b938a
     - +76.9 ps, +9.8 ps
     - 24 of 24
     - ``SIGNOFF PASS``, as in release 1.2
   * - Functional ECO
     - 3862abbf253e99ac81529984d1138e83
     - +20.7 ps, +2.6 ps
     - 24 of 24
     - ``SIGNOFF PASS``, as in release 1.2
   * - 1.2 GHz grade
     - 0a3459781302e4c82d9ac8b11d0c7737
     - +48.7 ps, +12.4 ps
     - 24 of 24
     - ``SIGNOFF PASS``; ``SIGNOFF OPEN`` in release 1.2

Every figure of the four reports that release 1.2 recorded came out the same, IR drop and power included (grade: 1.572% and 138.252 mW at full load), so runs/signoff.csv keeps its values. The grade's gate-level check, which failed in release 1.2 from seed 1 and all ones, passed every run from every start:

.. code-block:: none

   PASS  gatesim      24 of 24 items passed, 1228 s

The bench's own checks in these runs: ``bench`` 16 of 16 on every configuration; ``coverage`` 919 of 925 lines and 335 of 340 branches on the release 1.0 RTL, 942 of 948 and 344 of 349 on the release 1.1 copy; ``mutants`` 30 of 30 drawn and 20 of 20 in control logic caught on all four; and the planted faults passed on the three configurations that list one.

Own checks
----------

``make signoff`` ended with exit status 0, so every own check of the four layouts passed, and ``make check-cases`` and the ECO's bad cases failed each check on its bad input as expected. The figures are those of release 1.2. On the grade (``make fast-checks``):

.. code-block:: none

   PASS chain_hops: longest hop 57.5 um (chain 5 at u_link.u_tx.fl_tx_data\[52\]$_DFF_P_), at most 180.0 um
   PASS chain_balance: clk 678 to 679, fclk 510 to 511
   PENDING floorplan_utilization: 6596.9 um2 of cells / (76411.8 - 54191.6 um2) = 29.7%, target 53%
   PASS check-scan build/fast/flow/final.v
   PASS check-cells build/fast/flow/final.def (SLVT 8.68%, 0 banned)
   idle is 12.4% of full load, limit 15%

CI (``bash .ci/run``) passed 29 of 29 steps on a clean clone of 6926456, whose code and bench are those of 0e86723, in 22 minutes beside the end of ``make signoff``, at low priority.

Release bar of the grade
------------------------

``signoff run signoff/sf_slice_fast.toml --release -j 6`` then ran in the working checkout at 6926456, whose bench, design description and layouts equal those of the clean clone (the same final DEF, final netlist and synthesized netlist), with the lock beside it. Nothing was open, and the grade passed the release bar:

.. code-block:: none

   PASS  lock         2 of 2 items passed, 0 s
   PASS  gatesim      24 of 24 items passed, 1820 s
   PASS  faults       1 of 1 items passed, 536 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS sf_slice_fast: 31 passed; not applicable: antenna, rebuilt, levels

Not run
-------

``signoff run --release`` was not run on the three configurations of releases 1.0 and 1.1 in this release. The sign-off command does not trace scan chains, so the chains rest on the own scan checks. Timing through a macro and the macros' power rest on the kit's typical-only SRAM view, and power was measured at the typical corner only.
