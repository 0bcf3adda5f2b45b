Release 1.2
===========

``make signoff SIGNOFF_CORES=10`` ran from a clean clone of commit d0885bd. It rebuilt the four databases from the committed files, ran the sign-off command with ``--record`` on each configuration, and ran the own checks of the four layouts. The three released databases came out with the DEF checksums of their records and signed off again, and the grade's layout came out equal to the layout of its first run (run record *1.2 GHz grade*).

.. code-block:: none

   SIGNOFF PASS sf_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS sf_slice_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sf_slice_func_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, record
   SIGNOFF OPEN sf_slice_fast (not signed off): 28 passed; open: gatesim; not applicable: lock, antenna, rebuilt, levels, record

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
     - ``SIGNOFF PASS``, as in release 1.0
   * - Kit-update ECO
     - 8e62db93c9b8a25b1234c13b139b938a
     - +76.9 ps, +9.8 ps
     - ``SIGNOFF PASS``, as in release 1.0
   * - Functional ECO
     - 3862abbf253e99ac81529984d1138e83
     - +20.7 ps, +2.6 ps
     - ``SIGNOFF PASS``, as in release 1.1
   * - 1.2 GHz grade
     - 0a3459781302e4c82d9ac8b11d0c7737
     - +48.7 ps, +12.4 ps
     - ``SIGNOFF OPEN``, the gate-level ``protocol`` run listed

The grade's open item is the same failure as in its first run, on the same layout and the same random starts:

.. code-block:: none

   OPEN  gatesim      23 of 24 items passed, 1013 s
           fail final/test=protocol: fails from seed1, ones: BENCH FAIL STATUS with every RD_U waiting:
           register 00000008 read 00001503, expected 00001700 under mask 00001f00

The release 1.1 bench of this commit holds the placed-write cases of R30, R33 and R42, and both function configurations ran them. Without ``SF_PLACEMENT_CHECK`` the cases print that the cycle of their write is not checked, and ``make func-sim`` checks the cycles.

Own checks
----------

``make signoff`` ended with exit status 0, so every own check of the four layouts passed, and ``make check-cases`` and the ECO's bad cases failed each check on its bad input as expected. On the grade (``make fast-checks``):

.. code-block:: none

   PASS chain_hops: longest hop 57.5 um (chain 5 at u_link.u_tx.fl_tx_data\[52\]$_DFF_P_), at most 180.0 um
   PASS chain_balance: clk 678 to 679, fclk 510 to 511
   PENDING floorplan_utilization: 6596.9 um2 of cells / (76411.8 - 54191.6 um2) = 29.7%, target 53%
   PASS check-scan build/fast/flow/final.v
   PASS check-cells build/fast/flow/final.def (SLVT 8.68%, 0 banned)
   idle is 12.4% of full load, limit 15%
   clock clk    slow  port_registers     795    378.2    392.1    407.0     28.9     14.9

The four-state run of the release 1.1 RTL at 833 ps passed, as did the clock report. The starting utilization of the grade is 29.7%, which the floorplan check reports under the open item of the release.

Release bar of the grade
------------------------

``signoff run signoff/sf_slice_fast.toml --release -j 10`` then ran in the working checkout at eabebe2, on the same layout (checksum 0a345978) and with the lock beside it. Under the release bar a listed item does not pass, so the gate-level check fails and the grade is not released as signed off:

.. code-block:: none

   FAIL  gatesim      23 of 24 items passed, 1092 s
   PASS  faults       1 of 1 items passed, 445 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF FAIL sf_slice_fast (not signed off): 30 passed; failed: gatesim; not applicable: antenna, rebuilt, levels

Every other check passed, lock and record included.

Not run
-------

``signoff run --release`` was not run again on the three released configurations in this release. The sign-off command does not trace scan chains, so the chains rest on the own scan checks. Timing through a macro and the macros' power rest on the kit's typical-only SRAM view, and power was measured at the typical corner only.
