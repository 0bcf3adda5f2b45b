Power figures of the base layout
================================

The last whole sign-off run gave 123.3 mW at full load, and ``make check-power-ratio`` on the same layout gave 14.629 mW of standard cells at full load and 1.305 mW at idle (8.9%). Both were measured again on the routed base layout that the flow of commit a0babaa built from the frozen netlist. It is the layout that the last whole run read, and on it the unchanged check gives exactly the figures above and the sign-off power check again gives 123.29 mW. The sign-off command's power check ran alone on it (``signoff run signoff/sf_slice.toml --only power -D layout=build/base -j 4``), first as configured then, then on the load and idle windows from a copy of the configuration with the ``[power]`` table that is now committed, and last with the committed configuration. The project's check ran with ``PLACED_DIR=build/base``. The testbench for the check's RTL activity was built from the RTL and testbench of a0babaa, because the checkout has moved to 24 tracker entries since and the layout holds 16.

The two figures
---------------

Both use the kit's typical libraries (TT, 0.7 V, 25 C) and the functional mode, and neither counts glitches. They differ in everything else.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * -
     - Sign-off power check, last whole run
     - ``make check-power-ratio`` as ``make signoff`` ran it
   * - Activity
     - Every pin, counted in the ``workload`` run on the final netlist without cell delays
     - The RTL's ``workload`` and ``idle`` runs at flip-flop outputs, clock gate enables and input ports, spread through the netlist by probability
   * - Window
     - The whole run, 0 to 6850.3 ns, with reset and the 2048-cycle start-up write
     - ``load_from_ns`` to ``load_to_ns`` (2092.8 to 6810.3 ns, 5003 cycles) and ``idle_from_ns`` to ``idle_to_ns`` (2029.1 to 5143.9 ns, 3303 cycles)
   * - Parasitics
     - Extracted by the command
     - Estimated from the placement of the routed DEF, because no SPEF was given
   * - Counted
     - Every instance, macros at their Liberty power plus 5 mW each (``power.macro_mw``)
     - Every standard cell, macros left out
   * - Standard cells
     - 11.520 mW (clock network 5.021, sequential 3.409, combinational 3.090)
     - 14.629 mW full load, 1.305 mW idle
   * - Macros
     - 31.767 mW by Liberty, plus 80 mW
     - not counted

The 123.3 mW therefore splits into 11.5 mW of standard cells, 31.8 mW that the macros' Liberty gives over the whole run and 80 mW that the configuration adds for them.

What was off in the own check
-----------------------------

The timer gave all 624 macro read-data pins an activity of zero with the origin ``unknown``, even after ``set_power_activity`` had set them. The macro's Liberty times ``rd_out`` from a clock edge, and the timer drops the activity of such an output on a cell that has no register function. The syndrome encoder and the capture flip-flops' inputs behind the read pins counted as still. The check now reads the macro's Liberty with its clocked arc made combinational (a copy in the check's folder), sets every macro output from the RTL model's pin, and fails if any output has no activity or the timer drops it.

The clock gates' outputs were left to the timer, which estimates a gated clock from the enable's duty. That gave the gated clocks more edges than the run had. The gate of cluster port 0's first request entry got 238 edges in the load window against 164 in the run, and the clock pin of way 0's macro 1.72 edges a nanosecond against 1.54. The macros' Liberty power came out at 35.0 mW against the command's 26.4 mW, and the flip-flops at 5.17 mW against 4.08 mW. The check now sets every gate's ``GCLK`` from the RTL's gate model as well, and fails if one has no activity or the timer drops it.

The routed DEF was read with wires estimated from the placement. ``POWER_DEF`` now defaults to ``final.def`` where it exists, with ``final.spef`` beside it, and the check fails if that SPEF is missing.

The sign-off command counted the whole run, with reset and the start-up write, in which every macro is written each cycle. The bench prints its load window for power, and ``signoff/sf_slice.toml`` now gives the command that window through ``[power]``. The idle figure is the same check on the ``idle`` run with ``-D power_run=test=idle -D power_from=idle_from_ns -D power_to=idle_to_ns``. With the committed configuration the check gives, on the base layout:

.. code-block:: text

   PASS  power        4 of 4 items passed, 517 s
           note: activity is counted from 2092.8 to 6816.6 ns of the run's 6850.31
   figures: power_mw=120.03

Before and after
----------------

Standard-cell power in mW. Each step of the own check adds one fix to the step above it.

.. list-table::
   :header-rows: 1
   :widths: 46 14 14 12 14

   * - Run
     - Full load
     - Idle
     - Idle share
     - Macros by Liberty, full load
   * - Sign-off power check, whole ``workload`` run
     - 11.520
     - 
     - 
     - 31.767
   * - Sign-off power check, load window of ``workload``
     - 13.590
     - 
     - 
     - 26.443
   * - Sign-off power check, idle window of ``idle``
     - 
     - 1.434
     - 10.6%
     - 2.104 (idle)
   * - Own check as ``make signoff`` ran it (estimated wires)
     - 14.629
     - 1.305
     - 8.9%
     - 34.923
   * - With the extracted SPEF
     - 16.785
     - 1.490
     - 8.9%
     - 34.923
   * - With the macro read data
     - 17.055
     - 1.492
     - 8.7%
     - 35.014
   * - With the gated clocks (the check as committed)
     - 15.357
     - 1.497
     - 9.7%
     - 26.378

The fixed check's own lines:

.. code-block:: text

   check-power-ratio: parasitics from build/base/final.spef
   check-power-ratio: 87 s, workload.act, 5003 cycles, 9856 of 9856 flops (100.0%), 182 enables and 182 outputs of 182 clock gates, 624 macro outputs annotated
   run              cells (mW)    macros (mW)
   full load            15.357         26.378
   idle                  1.497          2.104
   idle is 9.7% of full load, limit 15%
   PASS check-power-ratio

Compared instance by instance with the command's ``power/instances.tsv``, and grouped as the command groups them, the fixed check is within 1% on the clock network (5.255 against 5.212 mW) and on the macros, and 7% high on the flip-flops. The rest, 1.4 mW, is in logic and data buffers behind high-fanout logic nets, where spreading activity by probability cannot see the correlation between signals. The check therefore reads 13% high at full load and 4% high at idle, so its idle share is about one point below the command's. That is a limit of the method, and the check stays the quick estimate beside the command.

Basis of the hand-off figures
-----------------------------

The hand-off quotes the sign-off command's power check: the typical corner (TT, 0.7 V, 25 C), parasitics extracted from the final layout, and the activity of every pin from the testbench run on the final netlist, without glitches. Full load is the ``workload`` run from ``load_from_ns`` to ``load_to_ns``, and idle is the ``idle`` run from ``idle_from_ns`` to ``idle_to_ns``, with both clocks running and no requests. Standard-cell power is every standard cell (flip-flops, clock gates, the clock tree, logic, port and hold buffers), with internal, switching and leakage power. The macros are given apart, by the kit's Liberty, which is an abstract with a typical view only, so their figures are estimates. The command's total adds the specification's 5 mW for each macro, at which IR drop is judged.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Base layout (a0babaa), sign-off power check
     - Idle
     - Full load
     - Idle share
   * - Standard cells
     - 1.434 mW
     - 13.590 mW
     - 10.6%
   * - of which the clock network
     - 1.059 mW
     - 5.212 mW
     - 
   * - Macros by Liberty (estimate)
     - 2.104 mW
     - 26.443 mW
     - 
   * - Command's total, with 5 mW a macro added
     - 83.54 mW
     - 120.03 mW
     - 

The idle target (at most 15% of full load) is met on this basis.

Bad input
---------

``make check-cases`` now also runs the check on the full-load activity without the macros' read data (``tests/cases/check_power_no_macro_outputs.sed``) and without the clock gates' outputs (``tests/cases/check_power_no_gated_clocks.sed``). On the base layout every case failed as expected, and the target passed in 6 min 35 s:

.. code-block:: text

   check-cases: power_macros, expecting FAIL, log build/checks_base/cases/power_macros.log
       check-power-ratio: no activity for macro output u_pipe.g_way[0].u_way.u_sram.u_macro.rd_out[0] in build/checks_base/cases/power_no_macro_outputs.act
       FAIL check-power-ratio
   check-cases: power_clocks, expecting FAIL, log build/checks_base/cases/power_clocks.log
       check-power-ratio: no activity for gated clock g_port[0].u_port.g_entry[0].u_entry_gate.u_cell.GCLK in build/checks_base/cases/power_no_gated_clocks.act
       FAIL check-power-ratio
   PASS check-cases

Not checked
-----------

The IR drop check was not run again. It now takes the load window's power, 120.0 mW against 123.3 mW over the whole run, and the last whole run left it at 1.19% and 1.41% against 3%. Only the typical corner was measured. The command's power check ran from the current checkout, whose testbench differs from a0babaa's only in the tracker size that the ``protocol`` run uses. The netlist run ends its load window at 6816.6 ns and the RTL run at 6810.3 ns, so the two windows differ by about 7 cycles in 5000.
