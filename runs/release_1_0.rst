Release 1.0
===========

Release 1.0 is commit fca1e31. ``make signoff`` ran from a clean clone of it, with an empty ``build/`` and no setting on the command line, and ended with exit status 0 after 70 minutes on eight threads. It rebuilt the base database and the ECO database to their GDS and hand-off views, ran the sign-off command with ``--record`` on both configurations, and ran the own checks of both layouts. Both layouts came out identical to those of the earlier runs (the same DEF checksums), so the figures of runs/signoff_closing.rst and runs/eco_closed_base.rst hold.

.. code-block:: none

   SIGNOFF PASS sf_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS sf_slice_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Lock is not applicable in a clone, which has no locked copy beside it to compare with. The own checks all passed: the floorplan check (utilization pending at 29.5%), the scan shift of both final netlists, the four-state run, check-cells (172 banned cells on the base, none on the ECO layout), the power ratio (11.0% on the base, 10.8% on the ECO layout), and the bad cases of both.

``signoff run --release``
-------------------------

Each configuration was also run with ``--release`` in the working checkout, on the same layouts, at -j 8.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Run on
     - Result
   * - signoff/sf_slice.toml
     - commit 569229a, whose inputs to the command equal fca1e31's apart from the wording of one pending row
     - ``SIGNOFF PASS sf_slice: 30 passed``, lock and record included
   * - signoff/sf_slice_eco.toml
     - the same
     - ``SIGNOFF FAIL sf_slice_eco: 29 passed; failed: record``. The recorded power of 123.71 mW was from the ECO run before its configuration took the load window, and the run gave 120.47 mW
   * - signoff/sf_slice_eco.toml, again
     - fca1e31, after the release ``make signoff`` recorded both configurations
     - ``SIGNOFF PASS sf_slice_eco: 30 passed``, lock, frozen and record included

Both databases are signed off. The starting utilization stays open in signoff/pending, as the macros' outline rules out the target.
