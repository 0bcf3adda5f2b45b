Closing sign-off of the base layout
===================================

``make signoff`` ran from a clean clone of commit a250430, with an empty ``build/`` and no setting given on the command line. It synthesized the RTL (35,559 cells and 16 macros, 24 tracker entries), ran the flow to the GDS and the hand-off views on eight threads, ran ``signoff run signoff/sf_slice.toml -j 8 --record``, and then the project's own checks. The whole target took 38 minutes and ended with exit status 0. runs/signoff.csv holds the recorded figures.

Result
------

``SIGNOFF PASS sf_slice: 28 passed``. Not applicable: lock (the clone has no locked copy beside it to compare with), frozen, antenna (ASAP7 has no antenna rules), rebuilt, levels and record (figures were written, not compared).

.. code-block:: none

   slack setup/func/SS         0.10291 ns, u_config.scrub_interval[14] to active/D
   slack hold/func/FF          0.010353 ns, u_pipe.g_way[15].u_way.macro_address[5] to the macro's addr_in[5]
   slack setup/shift/SS        0.67995 ns
   electrical slew/func/SS     0 pins over; worst rebuffer131/A 0.2096 ns (at most 0.32)
   electrical capacitance      0 pins over; worst remap12641/Y 12.08 fF (at most 23.04)
   drc deck                    ran 258 rules; 0 judged markers
   ir drop/VDD                 1.1747 % (at most 3)
   ir drop/VSS                 1.6613 % (at most 3)
   clocks port_skew clk SS     0.012914 ns (at most 0.04715)
   goals die_area_um2          76412 (at most 76500)
   faults no_error_entry       caught by bench:run/test=reset_fclk

The own checks that ``make signoff`` runs after the command all passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - check-floorplan on the repaired layout
     - PASS, with the starting utilization pending (29.5%). Longest scan hop 62.0 um, no hop across a macro column inside a tier, chains of 676 and 677 flops in ``clk`` and 510 and 511 in ``fclk``
   * - check-scan on the final netlist
     - PASS, every chain flushed
   * - check-xprop
     - PASS
   * - check-cells on the repaired layout
     - PASS, SLVT 2.89%, 172 cells that the kit update bans (SLVT sequential)
   * - check-power-ratio
     - PASS, idle 1.726 mW against 15.735 mW of standard cells, 11.0%
   * - check-cases
     - PASS, every check fails on its bad input

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - t4 (runs/signoff_t4.rst)
     - This run
   * - Setup slack at SS (ps)
     - +49.7
     - +102.9
   * - Hold slack at FF (ps)
     - +11.1
     - +10.4
   * - Static IR drop, worst rail
     - 1.14%
     - 1.66%
   * - Power, load window (mW)
     - 123.5 (whole run)
     - 120.3, of which 106.3 in the macros (their Liberty and 5 mW each) and 6.2 in the clock network
   * - Standard-cell area (um2)
     - 9,216
     - 9,200
   * - Placed cells
     - 63,163
     - 62,925

The power check now measures the bench's load window (runs/power_reconciliation.rst), so the total is not comparable with t4's whole-run figure.

Not covered
-----------

The DRC deck ran on 154 of the die's 770 windows, as the command samples them. The starting utilization stays listed. The layout carries 172 SLVT sequential cells, which the kit update bans and the ECO replaces.
