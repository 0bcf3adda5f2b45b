# sf_slice: two-level snoop filter slice

`sf_slice` is one of the eight snoop filter slices of a server compute chiplet. It records which of the chiplet's sixteen cores (four clusters of four) may hold each line that the interleave maps to it, in a 2-way, 2048-set filter per cluster and an 8-way, 2048-set global filter, every entry under a (39,32) SEC-DED code in its own `fakeram7_2048x39` macro. Four cluster ports bring requests in and send invalidations and completions out. A 128-bit credit-based flit link to the die-to-die adapter carries remote snoops, configuration and error reports. The block is one flat level on ASAP7 with a 943 ps `clk` and an 800 MHz `fclk`.

<img src="doc/images/sf_slice_placed.png" width="260" alt="Repaired layout of sf_slice: sixteen macros in two tiers, cells in the four channels, the centre column, the centre channel and the south strip">

The picture is the repaired layout of the frozen netlist (cells and macros, without wires), drawn by `make layout-picture PICTURE_STAGE=9_eco` from the layout of commit 7b427b5 that the last sign-off run read.

## Status

The design is **not signed off**. The RTL is frozen at commit 77d3ade (doc/spec.rst, RTL freeze). The last whole run of the sign-off command, on the layout that the flow of commit 7b427b5 built, gave `SIGNOFF FAIL` (runs/signoff_final.rst). Of its 28 judged checks 26 pass, including setup and hold in both modes at three corners, routing, LVS, IR drop, equivalence, gate-level runs, coverage and mutants. Two fail, and both are listed: two pins 3% and 9% over the slew limit at SS, and two DRC markers of one rule at cell pins. `make signoff` has run once in full, at commit 5a5bdc6 (runs/signoff_third.rst), and the project's own checks pass on the final layout, with the utilization miss pending.

Closed: the specification, interface and review table (R1 to R17, with the second review's five cases and the later clocking and outline changes); the protocol models; the RTL and its testbench, which pass the sign-off command's design, bench, coverage, mutant, equivalence and gate-level checks; scan, clock trees, routing, the repair stage on the routed layout, fill, GDS and the hand-off views; setup and hold in both modes at three corners; the power grid and IR drop; the idle power target, met by a block-level clock gate. Open, each in signoff/pending with its figure: the two slew pins on long scan-stitch hops that the router detours round the centre crossing, the two V0.M1.AUX.3 markers, and the starting utilization, which the macros' outline rules out. The kit-update ECO has not started.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| `clk` setup at SS with OCV | 943 ps, slack at least 0 | +29.5 ps (extracted, sign-off) | runs/signoff_final.rst |
| Hold at FF | slack at least 0 | +10.1 ps (extracted, sign-off) | runs/signoff_final.rst |
| `fclk` | 1250 ps | met | runs/signoff_final.rst |
| Scan shift at 100 MHz | met | +582 ps setup at SS | runs/signoff_final.rst |
| Port budgets, skew at port registers | as specified | met; `clk` port skew 23.0 ps at SS (at most 47.2 ps) | runs/signoff_final.rst |
| Slew, load, port buffers | Liberty limits, a buffer at every port | 2 pins over at SS (0.3476 and 0.3288 ns against 0.32, miss); every port buffered | runs/signoff_final.rst |
| Routing | M1 to M7, no violation | 0 | runs/signoff_final.rst |
| DRC | no class beyond a stock block's | 2 markers of V0.M1.AUX.3 (miss) | runs/signoff_final.rst |
| LVS | clean | passes | runs/signoff_final.rst |
| Static IR drop | at most 3% per rail | 1.19% VDD, 1.41% VSS | runs/signoff_final.rst |
| Hit latency | at most 10 cycles | 8 | bench run `latency` (`make sim`), d3dd5a1 |
| Sustained rate | at least 0.5 requests a cycle | 0.500 | bench run `workload` (`make sim`), d3dd5a1 |
| Idle power | at most 15% of full load | 10.6% (1.434 against 13.590 mW of standard cells, sign-off power check on the `idle` and `workload` runs), 9.7% by check-power-ratio | sign-off power check on the base layout of a0babaa, runs/power_reconciliation.rst |
| Power at full load | (no limit) | 120.0 mW in the load window: 13.6 mW of standard cells (5.2 mW of it in the clock network), 26.4 mW of macros by their Liberty (estimate) and the 5 mW a macro that IR drop is judged at | sign-off power check on the base layout of a0babaa, runs/power_reconciliation.rst |
| Outline aspect | 1.2 to 1.6 | 1.500 (233.118 x 349.650 um) | check-floorplan, 7b427b5 |
| Starting utilization | 53% | 22.2% (miss: the macros set the outline) | check-floorplan, 7b427b5 |
| Final utilization | (plan's definition) | 30.1% (8,232 um2 of placed cells) | check-floorplan on the repaired layout, 7b427b5 |
| Scan | 16 chains, domains apart | 14 chains of 631 to 632 in `clk`, 2 of 510 and 511 in `fclk`, all flushed | check-scan on the final netlist, 7b427b5 |
| SLVT share | at most 35% of cells | 6.57% | check-cells on the repaired layout, 7b427b5 |
| Cells banned by the kit update | none after the ECO | 0 SLVT sequential, 0 xp33 (before the ECO) | check-cells, 7b427b5 |
| Instances | planned size from synthesis (50,000 was an estimate) | 35,524 at synthesis with 24 tracker entries (`make synth`, d3dd5a1); 55,397 placed with 16 entries (7b427b5) | sign-off size check |
| Equivalence | proved | proved, placed netlist in CI and final netlist in sign-off | runs/signoff_final.rst |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30, 20 of 20 | `signoff run --only lock,design,bench,coverage,mutants`, d3dd5a1 |
| Coverage | 90% of lines and branches | 99.4% of lines, 98.5% of branches, no exclusion | `signoff run --only lock,design,bench,coverage,mutants`, d3dd5a1 |
| Gate-level runs | every run, synthesized and final netlists | 24 of 24 | runs/signoff_final.rst |
| Protocol model check | no error, no deadlock | passes (`make model`) | doc/protocol_model.rst |

Every run that decided something is in runs/runs.rst with its record, and runs/signoff.csv holds the figures of the last recorded sign-off run. The design is one flat level, so flat timing across a hierarchy does not apply.

## What you need

The sign-off command `signoff` is the project's sign-off; only `SIGNOFF PASS` from it is signed off. The flow also uses the team's synthesis, place-and-route, simulation and equivalence tools, which tools/README.rst lists with their versions and the steps that they run. Open tools: Verilator, Yosys, OpenROAD, KLayout, ImageMagick for the picture, and Debian's `rumur` for the protocol models. The ASAP7 kit is read in place from `$FLOW_HOME/platforms/asap7`.

## How to run

| Command | What it does |
| --- | --- |
| `bash .ci/run` | the test command: the CI steps, ending in a pass and fail count |
| `make sim` | the twelve testbench runs |
| `make sim-gate-compare` | every run with the block clock gate working and forced open, port traces compared |
| `make model` | both protocol models (outside CI) |
| `make synth` | synthesis at the slow corner into build/synth |
| `make place` | floorplan, scan, power grid, placement and repair into build/flow |
| `make cts route eco final gds` | clock tree, routing, the repair stage on the routed layout, the final database and the GDS |
| `make handoff` | GDS, netlist, SPEF, constraints, abstract LEF and a Liberty view for each corner in build/flow/handoff |
| `make signoff` | all of the above from a clean checkout, then the sign-off command with `--record` and the own checks |
| `make check-floorplan` | the floorplan and scan check |
| `make check-scan check-xprop check-cells check-power-ratio` | the project's own checks, and `make check-cases` shows each failing on its bad input |

`build/` holds every result and is never committed. Make redoes a stage when the content of its inputs changes. The flow runs on eight threads, and a run repeats exactly at the same thread count.

## Documents

- doc/spec.rst: the specification, with its sizes, budgets, clocking, power and the RTL freeze.
- doc/interface.rst: ports, messages, registers, ordering, errors and reset, complete enough to verify from.
- doc/floorplan.rst: the floorplan, pins and grid, with their arithmetic.
- doc/design_review.rst: the review findings and the tests or runs that cover them.
- doc/protocol_model.rst: the protocol models, their findings and the cases they gave the testbench.
- doc/verification.rst: the testbench runs and what each checks.
- doc/checks.rst: the project's own checks beside the sign-off command.
- doc/integration.rst: how you place, connect and time the block, with the hand-off views, outline, pins, supply, clocks, resets, scan, port budgets, power and open items.
- runs/runs.rst: the table of runs, with a record of each run that decided something.
- signoff/pending: every open item with its figure.
