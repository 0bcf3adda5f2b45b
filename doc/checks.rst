Project checks
==============

The sign-off command covers timing, equivalence, the testbench, the layout and
the power grid. Four targets of the specification are outside it, and you check
them with the make targets below. Each target prints its progress and ends with
a ``PASS`` or ``FAIL`` line, and exits non-zero on ``FAIL``. A check that cannot
run (a missing file, a tool that fails, an unparsed report) also ends in
``FAIL``. Outputs go to ``build/checks/``, or to the folder that you give in
``CHECKS_DIR``. ``CHECKS_THREADS`` (2 by default) sets the build jobs of the
simulator. The simulator's commands and options are set in
``tools/mk/checks.mk``, and ``tools/README.rst`` names the tool for each step.

.. list-table::
   :header-rows: 1

   * - Target
     - Measures
     - Limit
     - Default input
   * - ``check-scan``
     - shift through every scan chain of a stitched netlist
     - every chain delivers the pattern after exactly its length
     - ``build/flow/4_gplace.v``
   * - ``check-xprop``
     - control outputs in a four-state run of the RTL
     - never unknown after reset
     - the RTL and ``sim/fakeram7_2048x39.v``
   * - ``check-cells``
     - SLVT share of standard cells, and cells that the kit update bans
     - SLVT at most 35%, banned cells reported
     - the last placed or final DEF in ``build/flow/``
   * - ``check-power-ratio``
     - idle against full-load standard-cell power
     - idle at most 15% of full load
     - RTL activity of the testbench, on ``final.def`` and ``final.spef`` in
       ``build/flow/``, or else the last DEF from placement on

Run ``make check-cases`` to see every check fail on its bad input. It passes
only if each check fails, and fails for the expected reason.

Scan shift
----------

``make check-scan`` traces each chain from ``scan_out`` back to ``scan_in``
through the scan flops' ``QN`` and ``SI`` pins and any buffers and inverters,
and compares each length with the stitcher's record
(``build/flow/reports/scan_chains.txt``). ASAP7 scan flops have only ``QN``, so
a chain of odd length delivers the inverted pattern, and the check expects
that. The netlist is then simulated with the kit's cell models, read from the
installed platform at run time. The kit has Verilog for RVT cells only, so
``scripts/cell_models.tcl`` writes renamed LVT and SLVT copies into the build
folder.

The testbench holds ``scan_en`` and ``test_mode`` high and runs both clocks at
10 ns. It shifts 0011 repeated, then zeros, then a single 1 and zeros again into
all sixteen chains at once. Every ``scan_out`` must show each bit exactly its
chain's length later, with the chain's polarity. The lone 1 pins the delay to
one cycle, which the repeated pattern alone cannot.

The kit's models have no delay, so a flop behind a clock gate sees the new
value of a flop on the ungated clock in the same time step. The generated
models add 10 ps to every flop and latch output to avoid this race.

To check another netlist, such as the final one, give ``SCAN_NETLIST``, and
``SCAN_RECORD`` if its chain record is elsewhere. The whole check takes about
20 seconds: 8 for the build and 5 for the shift.

Unknown outputs after reset
---------------------------

``make check-xprop`` runs the RTL in the simulator's four-state mode with every
register starting unknown. Both resets are held for 16 ``fclk`` cycles, every
other input is low, ``clk`` runs at 943 ps and ``fclk`` at 1250 ps, and the run
goes on for 5000 ``clk`` cycles after the resets end, well past the start-up
write of 2048 cycles. Every cycle after reset, each ``req_ready`` and
``snp_valid`` is checked on ``clk`` and ``fl_rx_credit``, ``fl_tx_valid`` and
``fl_link_up`` on ``fclk``. The run also fails on any error that the design's
own assertions report, because a run that ends in error proves nothing about the
outputs.

The design's assertions are switched off until the resets are released. The
reset synchronizer takes three ``clk`` edges to reach the registers, so the
macro enable and write of every way are unknown at the edges at 472, 1416 and
2360 ps. The edge parity assertion in ``sf_sram_2048x39`` evaluates
``$past()`` over those values and fails, once for each of the sixteen
wrappers at each of the three edges. From the fourth edge on, both signals are
0, and in the 5000 cycles after reset the assertion holds. A forced read and
write two edges apart after reset still fails the run, so the assertion is
checked.

Vt mix and banned cells
-----------------------

``make check-cells`` counts the standard cells of a DEF or netlist by threshold
voltage and prints a table. Tap, fill and decap cells and the macros are left
out of the share. The cells that the kit update bans are counted separately:
SLVT flops, latches and clock gates (``DFF``, ``SDF``, ``DHL``, ``DLL`` and
``ICG`` with the ``_SL`` suffix) and every ``xp33`` cell of any flavour. The
check fails on an SLVT share above 35%. Banned cells are only reported, unless
you give ``BANNED_MAX``, as the kit-update ECO does::

   make check-cells CELLS_DESIGN=build/flow/5_place.def BANNED_MAX=0

Idle power
----------

``make check-power-ratio`` builds the testbench on the RTL with an activity
dump bound into it (``scripts/power_dump.sv``). It runs ``+test=workload`` and
``+test=idle`` once each without the dump, and each run must end in ``BENCH
PASS``. The run prints its measuring window (``FIGURE load_from_ns`` and
``load_to_ns``, or ``idle_from_ns`` and ``idle_to_ns``). The same run is then
repeated with ``+dump=FILE``, ``+dump_from_ns`` and ``+dump_to_ns``, which
dumps the values of ``sf_tb.dut`` alone within the window and ends the run at
its end. The testbench writes no file without ``+dump``.
``scripts/vcd_activity.py`` reduces each dump to a toggle count and a high time
for every bit.

``scripts/power_ratio.tcl`` then reads the typical-corner libraries, the DEF
and the functional constraints in OpenROAD. The DEF is ``final.def`` in
``build/flow/`` where it exists, read with the extracted ``final.spef`` beside
it, and otherwise the last DEF from placement on (``5_place.def`` or later),
with parasitics estimated from the placement. Give ``POWER_DEF`` and
``POWER_SPEF`` to choose others, or ``PLACED_DIR`` for another layout folder.
Synthesis keeps each register's name in its flop's instance name
(``u_link.u_tx.fl_tx_data[54]$_DFF_P_``), so each flop's ``QN`` gets its
register's toggle rate and the complement of its duty. Each clock gate's
``ENA`` and ``GCLK`` pins, every macro output and every input port except the
clocks are set from the dump in the same way. The timer propagates this
activity through the logic and the clock trees.

The timer drops the activity set on a macro's read data, because the macro's
Liberty times ``rd_out`` from the clock edge and the macro has no register
function. The check therefore reads the macro's Liberty with that arc made
combinational, from a copy that it writes into its folder. The gate outputs
are set from the dump because the timer's own estimate from the enable's duty
gave the gated clocks up to half as many edges again as the run had.

The check sums the power of every instance except the sixteen macros, for each
run, and fails if idle is above 15% of full load. It also fails if fewer than
95% of the flops find their register in the dump, which happens when the
netlist and the RTL have drifted apart, and if any macro output or gate output
has no activity, or the timer drops it. Note that a layout keeps matching when
the RTL has gained registers (more tracker entries, for example), so build the
testbench from the RTL that the layout was made from (``BENCH_RTL`` and
``BENCH_FILES``).

The figure rests on the RTL's activity at the register outputs, the clock
gates, the macro outputs and the inputs, propagated through the netlist by
probability. It leaves out glitches, and any correlation between signals that
the propagation cannot see. On the base layout of commit a0babaa that puts its
full-load figure 13% and its idle figure 4% above the sign-off command's power
check on the same runs and windows, so its idle share reads about one point
low (run record *Power figures of the base layout*). The macros' power is
reported beside the figure but not counted. Because the figures rest on the
typical corner, they are estimates.

The sign-off command gives the figures that the hand-off quotes. Its power
check takes the ``workload`` run's load window, and the same check gives the
idle figure with::

   signoff run signoff/sf_slice.toml --only power --out build/signoff/power_idle \
       -D power_run=test=idle -D power_from=idle_from_ns -D power_to=idle_to_ns

The RTL runs and the reduction take about 40 seconds, and OpenROAD about four
minutes with the SPEF, of which reading the design takes one minute and each
run's power about a minute and a half.

The 1.2 GHz grade
-----------------

``make fast-checks`` runs the same checks on the grade's final layout in
``build/fast/flow``, with the grade's inputs: the floorplan and scan check on
the final database, the scan shift of its final netlist with its own chain
record, the four-state run of the release 1.1 RTL with ``clk`` at 833 ps
(``XPROP_PLUSARGS=+period_ns=0.833``), the cell check with no banned cell and
an SLVT share of at most 15%, and the power ratio on the testbench's runs at
833 ps with the grade's functional constraints and the updated kit. The SLVT
cap is the grade's own, below the specification's 35%, because each SLVT logic
cell adds to the idle figure (specification, 1.2 GHz grade). It ends with the
clock report of the final layout on its own extraction. On the grade's first
layout every check passed, with 8.68% SLVT and 12.4% idle (run record
*1.2 GHz grade*).

``make fast-path-classes CLASS_STAGE=STAGE`` prints the worst setup slack of
each class of long path at a saved stage of the grade, and ``make
path-classes`` does the same for the release's layout. It is a report for
comparing layouts, and not a check.

Results
-------

These results are for the RTL and the layouts in ``build/flow/`` as they stood
when the checks were last run. Run times are wall-clock times on one to three
cores.

.. list-table::
   :header-rows: 1

   * - Check
     - Input
     - Result
     - Run time
   * - ``check-scan``
     - ``4_gplace.v``
     - PASS: all 16 chains (9,787 flops) deliver the pattern after their
       length, with their polarity
     - 21 s
   * - ``check-xprop``
     - the RTL
     - PASS: no control output unknown in 5000 cycles after reset, and no
       assertion fails
     - 2 s
   * - ``check-cells``
     - ``8_route.def``
     - PASS: SLVT 7.19% of 59,546 cells, no banned cell
     - 3 s
   * - ``check-power-ratio``
     - ``5_place.def``, no clock tree
     - PASS: idle 1.123 mW, full load 10.302 mW, 10.9%
     - 4 min 52 s
   * - ``check-power-ratio``
     - ``6_cts.def``
     - FAIL: idle 3.522 mW, full load 14.430 mW, 24.4%
     - 3 min 29 s
   * - ``check-power-ratio``
     - ``8_route.def``
     - FAIL: idle 3.595 mW, full load 15.088 mW, 23.8%
     - 4 min 15 s
   * - ``check-power-ratio``
     - ``final.def`` and ``final.spef`` of the base layout of a0babaa, RTL
       activity of a0babaa
     - PASS: idle 1.497 mW, full load 15.357 mW, 9.7%
     - 4 min 4 s

The clock tree decides the idle figure. On ``8_route.def`` the cells that
OpenROAD counts as clock network (the tree's buffers and the clock gates) take
2.46 mW at idle against 4.50 mW at full load, because the trunk up to every
clock gate and to every ungated flop toggles in both runs. Before the tree is
built, the same activity gives 10.9%. Every flop of these layouts found its
register in the dump. No routed SPEF was available, so all three runs use wires
estimated from the placement. They also ran before the check set the macros'
read data and the gate outputs from the dump. The last row is the check as it
stands, on the layout that the last whole sign-off run read.

Bad inputs
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Expected failure
   * - ``check-scan``
     - the netlist with ``SI`` of the 100th flop of chain 5 tied low, written by
       ``tests/cases/check_scan_broken_chain.tcl``
     - the trace stops in chain 5, and chain 5 fails in the shift simulation
   * - ``check-xprop``
     - the RTL with the request buffer's occupancy left without reset, by
       ``tests/cases/check_xprop_no_reset.sed``
     - ``req_ready`` unknown
   * - ``check-cells``
     - ``tests/cases/check_cells_slvt.def``, three SLVT cells of eight, one of
       them a scan flop, and one ``xp33`` inverter
     - SLVT share of 37.5%, two banned cells with ``BANNED_MAX=0``
   * - ``check-power-ratio``
     - the two activity files swapped
     - idle above 100% of full load
   * - ``check-power-ratio``
     - the full-load activity without the macros' read data, by
       ``tests/cases/check_power_no_macro_outputs.sed``
     - no activity for a macro output
   * - ``check-power-ratio``
     - the full-load activity without the clock gates' outputs, by
       ``tests/cases/check_power_no_gated_clocks.sed``
     - no activity for a gated clock

``make check-cases`` took 6 min 35 s on the base layout of commit a0babaa, with
the final SPEF, the broken netlist written and built, and the activity files
already made. Most of the time is the three power cases, of which the swapped
files take about four minutes and the other two about a minute each, because
they stop at the first missing pin.
