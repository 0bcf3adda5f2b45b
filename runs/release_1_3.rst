Release 1.3
===========

Release 1.3 adds two databases of the 1.2 GHz grade: the spare-cell variant ``sf_slice_spare`` and the metal-only ECO ``sf_slice_metal_eco``, which makes the ``WAY_DISABLE`` disables set-only once ``LOCK`` is set. It also changes the release 1.1 bench (the wake case's cycles and the model's ``ERR`` check), the interface, CI and the documents. The RTL of the four released databases, their flows, patches and constraints are unchanged, and the shared flow scripts changed only where the variant hooks in (a list of settings files, and the island script between global placement and stitching).

``make signoff SIGNOFF_JOBS=3 SIGNOFF_CORES=5`` ran from a clean clone of commit a8e2e66. It rebuilt the six databases from the committed files in 22 minutes, ran the sign-off command with ``--record`` on the six configurations three at a time, and ran the own checks of the six layouts. The four released layouts came out with the DEF checksums of their records, and all six configurations signed off:

.. code-block:: none

   SIGNOFF PASS sf_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS sf_slice_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sf_slice_func_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, record
   SIGNOFF PASS sf_slice_fast: 29 passed; not applicable: lock, antenna, rebuilt, levels, record
   SIGNOFF PASS sf_slice_spare: 29 passed; not applicable: lock, antenna, rebuilt, levels, record
   SIGNOFF PASS sf_slice_metal_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, record

Lock is not applicable in a clone, which has no locked copy beside it.

.. list-table::
   :header-rows: 1

   * - Layout
     - ``final.def`` checksum (MD5)
     - Setup at SS, hold at FF
     - Verdict
   * - Base
     - 34a951ba80d898b5d535f468ac23e855
     - +102.9 ps, +10.4 ps
     - ``SIGNOFF PASS``, as in release 1.2.1
   * - Kit-update ECO
     - 8e62db93c9b8a25b1234c13b139b938a
     - +76.9 ps, +9.8 ps
     - ``SIGNOFF PASS``, as in release 1.2.1
   * - Functional ECO
     - 3862abbf253e99ac81529984d1138e83
     - +20.7 ps, +2.6 ps
     - ``SIGNOFF PASS``, as in release 1.2.1
   * - 1.2 GHz grade
     - 0a3459781302e4c82d9ac8b11d0c7737
     - +48.7 ps, +12.4 ps
     - ``SIGNOFF PASS``, as in release 1.2.1
   * - Spare-cell variant
     - 3459caa1a14663e9a12e72dc19817e2f
     - +38.3 ps, +12.8 ps
     - ``SIGNOFF PASS``, new
   * - Metal-only ECO
     - d2144708d434dd50a66a6144c8804e73
     - +38.2 ps, +12.8 ps
     - ``SIGNOFF PASS``, new; frozen check: 0 cells added, removed, resized or moved, 150 nets routed again

Every gate-level run passed (24 of 24 on each configuration), and coverage and mutants kept the locked bars on the release 1.3 copy (lines 99.4%, branches 98.6%, mutants 100%). Every own check of the six layouts passed, and ``make signoff`` ended with exit 0. Among them, the spare-cell variant's floorplan check with the spare plan and its two bad plans, and the metal-only ECO's floorplan check with its taken spares, its layer comparison (13 layers, all metal and via) and the comparison failing on the grade's layout against the variant's; the scan shift of both new layouts; the power ratio, idle 11.8% of full load on the variant and 11.7% on the ECO.

The new databases' ``--release`` runs were made in the working checkout, whose layouts and sources are those of the clone (the same DEF checksums, and the metal copy's sources and synthesis compared equal), with the lock beside it and the records of this run committed: the spare-cell variant gave ``SIGNOFF PASS`` with 31 checks, lock and record included. The first ``--release`` run of the metal-only ECO failed its DRC and LVS checks on 2,033 wires, vias and pins of the database missing from the GDS, with two shorts and three opens at the taken spares: the working checkout's GDS dated from the plan's first form, before the two inverters that drive the lock to the pipeline and the link's strip, while its DEF was the final one. The clean clone built its GDS from the final DEF and passed both checks. ``make metal-eco-gds`` rebuilt the working GDS, and the repeated ``--release`` run gave ``SIGNOFF PASS`` with 31 checks, lock and record included.

CI passed 36 of 36 steps in 1291 s on a clean clone of a8e2e66, on ten cores at low priority beside this run, with the release 1.3 function check (866 s) and its seed runs (386 s) one after the other in its longest lane. With those two split into lanes of their own (65d561e), CI passed 36 of 36 steps in 637 s on a clean clone of 0c8da1e, on twelve cores at low priority beside the metal-only ECO's ``--release`` run; the release 1.3 function check was then the longest step (605 s).
