Release 1.1
===========

Release 1.1 is in progress at commit bbd0bd9. ``make signoff`` ran from a clean clone of it, with an empty ``build/`` and no setting on the command line. It rebuilt the three databases to their GDS and hand-off views (base, kit-update ECO, functional ECO) and ran the sign-off command with ``--record`` on the three configurations, one after the other, at -j 8. When this record was written the base and kit-update runs had ended and the functional ECO's run was in its last checks.

.. code-block:: none

   SIGNOFF PASS sf_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS sf_slice_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   FAIL  clocks       14 of 16 items passed, 1256 s
           fail slew/func/TT: 64.386 ps (at most 60), u_ingress.reported[1]$_DFFE_PP_/CLK; 4 of 10525 pins over

Lock is not applicable in a clone, which has no locked copy beside it. The base and kit-update layouts came out with the DEF checksums of release 1.0, so the release 1.0 databases rebuild unchanged and the figures of the run records *Closing sign-off of the base layout* and *Kit-update ECO on the closed base layout* hold for them.

.. list-table::
   :header-rows: 1

   * - Layout
     - ``final.def`` checksum (MD5)
     - Release 1.0
   * - Base
     - 34a951ba80d898b5d535f468ac23e855
     - the same
   * - Kit-update ECO
     - 8e62db93c9b8a25b1234c13b139b938a
     - the same
   * - Functional ECO
     - c9a3624f995f9640a1339960999f7b60
     - (new, the same as the working checkout's)

Functional ECO layout
---------------------

By the time of writing the functional ECO's run had passed size, structure, design, grid, equivalence with the patched synthesis, parasitics, electrical, slack in both modes at SS, TT and FF, corners, frozen (no start cell moved, the 40 swept cells listed), macros, crossings, placement, LVS, routing, the RTL check against the patched RTL, the bench with the release 1.1 cases, exceptions, constrained, SDC, power and coverage. It failed the clock slew limit at TT in both modes, on four pins of one ``clk`` leaf net that seven of the 29 new flip-flops load (run record *Functional ECO on the kit-update layout*). The layout is therefore not signed off, and the miss stands in signoff/pending. ``signoff run --release`` was not run on the new configuration, since it cannot pass with an open item.

Earlier runs in the working checkout on the same patch gave, at -j 4: design, bench, coverage, mutants (30 of 30, 20 of 20 in control) and faults (the early report removed is caught by ``errors``) passing, and the idle power check (``-D power_run=test=idle -D power_from=idle_from_ns -D power_to=idle_to_ns``) 83.78 mW in all, 82.10 mW of it macros.

Not checked
-----------

The functional ECO's DRC, gate-level, mutant, fault, drop and record checks of the clean-clone run and the own checks of its layout had not ended when this record was written. The fix of the clock slew was not found in this session.
