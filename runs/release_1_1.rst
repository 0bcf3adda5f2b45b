Release 1.1
===========

Release 1.1 is commit 7eb380c. Its functional ECO database was signed off in the working checkout: ``make func-eco-db func-eco-gds`` built the layout at 7eb380c, ``signoff run signoff/sf_slice_func_eco.toml -j 12 --record`` gave ``SIGNOFF PASS``, and ``make func-eco-checks`` passed. The two release 1.0 databases were rebuilt by ``make signoff`` from a clean clone of bbd0bd9, whose patch and flow differ from 7eb380c only in how the functional ECO picks the clock leaf net of a new flip-flop, so the base and kit-update layouts are the same at both commits.

.. code-block:: none

   SIGNOFF PASS sf_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record   (clean clone of bbd0bd9)
   SIGNOFF PASS sf_slice_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record   (clean clone of bbd0bd9)
   SIGNOFF PASS sf_slice_func_eco: 30 passed; not applicable: antenna, rebuilt, levels, record   (working checkout, 7eb380c)

Lock is not applicable in a clone, which has no locked copy beside it. The base and kit-update layouts came out with the DEF checksums of release 1.0, so the release 1.0 databases rebuild unchanged and the figures of the run records *Closing sign-off of the base layout* and *Kit-update ECO on the closed base layout* hold for them.

.. list-table::
   :header-rows: 1

   * - Layout
     - ``final.def`` checksum (MD5)
     - Note
   * - Base
     - 34a951ba80d898b5d535f468ac23e855
     - the same as release 1.0
   * - Kit-update ECO
     - 8e62db93c9b8a25b1234c13b139b938a
     - the same as release 1.0
   * - Functional ECO at bbd0bd9
     - c9a3624f995f9640a1339960999f7b60
     - missed the clock slew limit at TT, 64.4 ps against 60 ps on four pins
   * - Functional ECO at 7eb380c
     - 3862abbf253e99ac81529984d1138e83
     - signed off

Functional ECO at bbd0bd9
-------------------------

In the clean-clone run the functional ECO layout of bbd0bd9 passed every check that ended before the run was stopped, but the clock slew limit at TT in both modes: seven of the 29 new flip-flops had joined one ``clk`` leaf net whose tree was sized for its own sinks. A disk that filled during the run's last checks was cleared, and the run was stopped once the fix was found.

.. code-block:: none

   FAIL  clocks       14 of 16 items passed, 1256 s
           fail slew/func/TT: 64.386 ps (at most 60), u_ingress.reported[1]$_DFFE_PP_/CLK; 4 of 10525 pins over

Functional ECO at 7eb380c
-------------------------

Each leaf net that already took a new flip-flop now counts as 10 um farther, and the 29 flops spread over nearby leaves, at most three to one. The frozen check found 156 cells added, 40 removed (the 40 listed), 0 resized and 0 moved, with 463 nets routed again. The equivalence check proved the final netlist equal to the patched synthesis, and the RTL check equal to the patched RTL. The fault that removes the early report was caught by the ``errors`` run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack at SS, hold slack at FF, functional mode
     - +20.7 ps, +2.6 ps
   * - Setup slack at SS, shift mode
     - +675 ps
   * - Mean ``clk`` arrival, SS and FF; ``clk`` port skew at SS
     - 462.9 ps, 281.0 ps; 16.6 ps
   * - Static IR drop, worst rail
     - 1.70%
   * - DRC markers judged
     - 0
   * - Power at full load (TT, load window), standard cells, clock network
     - 120.5 mW, 14.233 mW, 6.2 mW
   * - Idle standard-cell power, share of full load
     - 1.671 mW, 11.7% (idle window, on the layout of 7eb380c; see *Idle power on the release layout* below)
   * - Coverage and mutants of the patched RTL
     - 99.4% of lines, 98.6% of branches; 100%, 100% in control

``signoff run signoff/sf_slice_func_eco.toml --release -j 14`` then ran on the same layout in the working checkout at 40c4057, whose inputs to the command equal 7eb380c's apart from the recorded figures, and gave ``SIGNOFF PASS sf_slice_func_eco: 31 passed; not applicable: antenna, rebuilt, levels``, with lock and record included.

``make func-eco-checks`` passed on the layout of 7eb380c: the floorplan check (10,525 flops on 16 chains, ``clk`` chains of 678 and 679, longest hop 136.5 um, no hop across a macro column), the scan shift of the final netlist with its new chain record, the four-state run of the patched RTL, the cell check (2.62% SLVT, no banned cell) and the power ratio (10.8% idle on the updated kit). ``make func-eco-handoff`` wrote its views.

Idle power on the release layout
--------------------------------

The idle figure was first measured on the functional ECO layout of bbd0bd9, whose cells differ from 7eb380c's only in the leaf nets of the new flops. It was measured again on the layout of 7eb380c (DEF checksum 3862abbf...) with the sign-off command's power check alone::

   signoff run signoff/sf_slice_func_eco.toml --only power --out build/signoff/func_idle_7eb -j 2 \
       -D power_run=test=idle -D power_from=idle_from_ns -D power_to=idle_to_ns

It gave 83.775 mW in all, of which 82.104 mW are the macros, so 1.671 mW of standard cells, against 14.233 mW at full load on the same layout: 11.7%, as on bbd0bd9 to the stated precision.

.. list-table::
   :header-rows: 1

   * - Layout
     - Idle, all (mW)
     - Idle, macros (mW)
     - Idle, standard cells (mW)
     - Share of full load
   * - bbd0bd9
     - 83.775
     - 82.104
     - 1.671
     - 11.7%
   * - 7eb380c
     - 83.775
     - 82.104
     - 1.671
     - 11.7%

Not run
-------

No ``make signoff`` from a clean clone of 7eb380c was made, so the three layouts were not rebuilt together at the release commit. ``signoff run --release`` was run on the new configuration only, not again on the two release 1.0 configurations. The sign-off command does not trace scan chains, so the chains rest on the own scan check. Timing through a macro and the macros' power are estimates, as in release 1.0, and power was measured at the typical corner only.
