Clock arrival of the flow and of the sign-off command
=====================================================

On the base database of release 1.0 the flow's clock report (``build/flow/logs/clock_final.log``) gave a mean ``clk`` arrival of 331.4 ps at the port registers at SS, and the sign-off command gave 447.2 ps. Chip integration balances its tree on this figure, so the 115.8 ps between them had to be explained before the hand-off. Both figures were reproduced on copies of the release 1.0 layout (``final.odb``, whose DEF has the checksum that the sign-off run recorded), and the factors were changed one at a time until the two agreed.

How each figure is made
-----------------------

The flow's clock report runs in the router after the finish stage. It reads the slow and fast libraries as two scenes, reads the layout's constraints (``sf_slice.sdc``) with the tree marked as built, propagates both clocks, extracts the routed layout and takes each register's arrival as the middle of its early and late arrival. Its port registers are the registers in the fan-out of the cluster, link and scan input ports and in the fan-in of their output ports.

The sign-off run of release 1.0 was read, not run again. Its timing session writes a layout database from ``final.def``, extracts it in OpenROAD after it gives the cut layers the kit's via resistances (17.2 ohm on V1 to V3, 11.8 on V4 and V5, 8.2 on V6 and V7, 6.3 on V8 and V9), reads the SPEF and the functional constraints (``sf_slice_func.sdc``) with the SS libraries alone, and propagates both clocks. Its arrival figure is the mean over every rising-edge register of the clock, macros and clock gates left out, which is also the mean from which the constraints pick their reference register (``u_pipe.g_way[3].u_way.raw_syndrome[1]``, 447.20 ps). The port-skew item compares its 795 port registers with that mean.

Both sessions take the clock port's driver (``BUFx4_ASAP7_75t_L``), the derates (0.95 and 1.05) and the absence of a source latency from the same constraint lines, and both propagate the clock. The input transition at ``clk`` came out at 19.4 ps in every session with wires.

Runs
----

Each run changes one factor of the run above it. The clock report runs were on a copy of the base layout in the build folder, on three threads or fewer.

#. ``make clock-report CLOCK_STAGE=final`` with the clock report of release 1.0.
#. The same with the fixed clock report (commit bf39204), which writes its extraction to a SPEF and reads it back.
#. ``make clock-report CLOCK_STAGE=final CLOCK_SPEF=...`` on a copy of the sign-off run's SS SPEF.
#. A session of the router with the report's setup and the sign-off SPEF, with ``sf_slice_func.sdc`` in place of ``sf_slice.sdc``.
#. The same with the SS libraries alone, without the fast scene.
#. An OpenROAD session on a copy of the sign-off run's layout database and SPEF, with the SS libraries, ``sf_slice_func.sdc`` and propagated clocks, averaging ``report_arrival`` over the same registers.

Two further runs split the step from run 2 to run 3. OpenROAD extracted the same layout database without the cut resistances, and the router's extraction ran with the cut resistances set in its database. Runs 4 to 6 and these two were short sessions written for this record in the build folder, and they are not kept in the repository.

Results
-------

Mean ``clk`` arrival at SS, in ps. The column of every register counts the 9,475 registers that the constraints' mean counts. Each step is the change along the way from the flow's figure, over the port registers, to the sign-off figure, over every register.

.. list-table::
   :header-rows: 1
   :widths: 8 44 16 16 16

   * - Run
     - Factor changed
     - Port registers (795)
     - Every register (9,475)
     - Step
   * - 1
     - Release 1.0 clock report: extraction never reaches the timer
     - 331.43
     - 326.10
     - 
   * - 2
     - Extraction read back as SPEF
     - 439.27
     - 442.25
     - +107.84
   * - 3
     - Sign-off SPEF in place of the flow's extraction
     - 445.73
     - 447.11
     - +6.46
   * - 
     - Mean over every register in place of the port registers
     - 
     - 447.11
     - +1.38
   * - 4
     - Functional-mode constraints
     - 445.73
     - 447.11
     - 0
   * - 5
     - SS libraries alone
     - 445.73
     - 447.11
     - 0
   * - 6
     - OpenROAD's timer on the sign-off run's layout database
     - 445.80
     - 447.20
     - +0.09
   * - 
     - Sign-off command, release 1.0
     - 
     - 447.20
     - 

The extraction step splits as follows. OpenROAD's extraction without the cut resistances gives 435.49 ps at the port registers (435.90 ps over every register), 3.8 ps below the router's extraction. The cut resistances add 10.2 ps to it. The router's extraction gives 439.27 ps with or without the cut resistances in its database.

The sign-off run wrote one extraction for all three corners (its SS, TT and FF SPEFs have the same content), so the fast scene of run 3 read the same file. At FF and for ``fclk`` the factors act in the same way:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Run
     - ``clk`` SS
     - ``clk`` FF
     - ``fclk`` SS
     - ``fclk`` FF
   * - Release 1.0 clock report, port registers
     - 331.4
     - 198.5
     - 117.8
     - 70.6
   * - Fixed clock report, every register
     - 442.2
     - 269.5
     - 161.5
     - 96.9
   * - Fixed clock report on the sign-off SPEF, every register
     - 447.1
     - 273.7
     - 161.4
     - 97.0
   * - Sign-off command
     - 447.2
     - 273.7
     - 161.4
     - 97.0

Cause
-----

The router's extraction reaches the timer only through a SPEF. Release 1.0's clock report called the extraction and printed ``parasitics: extracted``, but read no SPEF back, so the timer saw no wire behind any of the 65,060 drivers. The report's own line and ``report_parasitic_annotation`` in the same session show it:

.. code-block:: none

   parasitics: extracted
   Found 65060 unannotated drivers.

This accounts for 107.8 ps of the 115.8 ps. The rest is 6.5 ps from the extraction, mostly the via resistance that the sign-off command gives the cut layers, 1.4 ps from the register set (the flow averages the 795 port registers and the sign-off figure every register), and 0.1 ps between the two timers. The register set is a matter of definition. The constraints count the port budgets from the register nearest the mean of every register, so the sign-off figure is the one that the budgets rest on.

Without wires the spread was wrong too. Release 1.0's report put the ``clk`` port registers within 51.1 ps of their mean at SS, and the fixed report puts them within 16.7 ps. The sign-off command gave 12.9 ps from its own mean. The macros' offset from the registers went from -4.9 ps to +2.9 ps.

Fix
---

The clock report now writes its extraction to a scratch SPEF and reads it back, as the finish stage does, and prints a ``registers`` row with the mean over every register beside the port registers. It fails when any clock tree driver has no wires in the timer. ``make clock-report-cases`` shows it failing on ``6_cts`` with a SPEF that holds no clock net (``FAIL parasitics: 2102 of 2102 clock tree drivers have no wires in the timer``), and the placement without a tree still fails on ``FAIL tree``. ``CLOCK_SPEF`` times a stage on a given SPEF, which gave run 3. The report writes no database, and ``final.odb`` and ``6_cts.odb`` were unchanged after it ran. Nothing in the constraints, the flow settings or the databases was changed.

The integration notes keep the sign-off command's figures, 447.2 ps at SS and 273.7 ps at FF on the base.

Not checked
-----------

* The ECO database was not measured. The flow runs no clock report on it, and the integration notes give the sign-off command's figures for it.
* The TT corner was not compared.
* Why the router's extraction lies 3.8 ps above OpenROAD's without cut resistances, and whether it counts via resistance at all, was not found. The flow's own timing reports and the hand-off views use the router's extraction, so their clock arrivals read about 5 ps below the sign-off command's at SS. Their effect on slack was not measured.
* The 795 port registers of the two tools were compared by count only, because the sign-off report names only the count and the farthest register.
* The sign-off command was not run again. Its figures are those of the release 1.0 run.
