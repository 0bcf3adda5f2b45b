Project checks
==============

The sign-off command covers timing, equivalence, the testbench, the layout and
the power grid. Four targets of the specification are outside it, and you check
them with the make targets below. Each target prints its progress and ends with
a ``PASS`` or ``FAIL`` line, and exits non-zero on ``FAIL``. A check that cannot
run (a missing file, a tool that fails, an unparsed report) also ends in
``FAIL``. Outputs go to ``build/checks/``. The simulator and its options are set
in ``tools/mk/checks.mk``, and ``tools/README.rst`` names the tool for each step.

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
     - ``build/flow/5_place.v`` and its DEF

Run ``make check-cases`` to see every check fail on its bad input. It passes
only if each check fails, and fails for the expected reason.

Scan shift
----------

``make check-scan`` traces each chain from ``scan_out`` back to ``scan_in``
through the scan flops' ``QN`` and ``SI`` pins and any buffers and inverters,
and compares each length with the stitcher's record
(``build/flow/reports/scan_chains.txt``). ASAP7 scan flops have only ``QN``, so
a chain of odd length delivers the inverted pattern, and the check expects
that. The netlist is then simulated in Verilator with the kit's cell models,
read from the installed platform at run time. The kit has Verilog for RVT cells
only, so ``scripts/cell_models.tcl`` writes renamed LVT and SLVT copies into the
build folder.

The testbench holds ``scan_en`` and ``test_mode`` high and runs both clocks at
10 ns. It shifts 0011 repeated, then zeros, then a single 1 and zeros again into
all sixteen chains at once. Every ``scan_out`` must show each bit exactly its
chain's length later, with the chain's polarity. The lone 1 pins the delay to
one cycle, which the repeated pattern alone cannot.

The kit's models have no delay, so a flop behind a clock gate sees the new
value of a flop on the ungated clock in the same time step. The generated
models add 10 ps to every flop and latch output to avoid this race.

To check another netlist, such as the final one, give ``SCAN_NETLIST``, and
``SCAN_RECORD`` if its chain record is elsewhere. The build takes about eight
minutes on two cores, and the shift itself about a second.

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

``make check-power-ratio`` builds the testbench on the placed netlist with an
activity dump bound into it (``scripts/power_dump.sv``), runs ``+test=workload``
and ``+test=idle`` with ``+dump=FILE``, and writes SAIF. The dump is made only
when the plusarg is given, so the sign-off runs of the testbench write no file.
``scripts/power_ratio.tcl`` then reads the typical-corner libraries, the DEF and
the functional constraints in OpenROAD, annotates each run's activity under
``sf_tb/dut`` and sums the power of every instance except the sixteen macros.
The check fails if idle is above 15% of full load.

Until a routed database with extracted parasitics exists, the check runs on
``build/flow/5_place.v`` with parasitics estimated from the placement. Note that
the testbench runs slowly on the netlist with the dump on (about 3 ns of
simulated time a second), so the idle run alone takes about half an hour. Give
``POWER_NETLIST`` and ``POWER_SPEF`` to run it on the final netlist, or
``POWER_FULL`` and ``POWER_IDLE`` to use activity files from elsewhere. Because
the figures rest on the typical SRAM view and estimated wires, they are
estimates.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Input
     - Result
   * - ``check-scan``
     - ``4_gplace.v``
     - FAIL: every chain traces cleanly, but no chain shifts, because most clock
       gates have their test enable tied low in the RTL
   * - ``check-xprop``
     - the RTL
     - FAIL: no control output is unknown, but the macro wrapper's assertion
       reports a write on the read parity at 472 ns and every 944 ns after
   * - ``check-cells``
     - ``5_place.def``
     - PASS: SLVT 5.7% of 40,310 cells, no banned cell
   * - ``check-power-ratio``
     - ``5_place.v``
     - not run to the end: the idle activity was dumped, the workload run was
       not, and OpenROAD stops reading the SAIF at the testbench package's
       scope, which Verilator writes beside the design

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
     - chain 5 fails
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
