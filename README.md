# sf_slice: two-level snoop filter slice

`sf_slice` is one of the eight snoop filter slices of a server compute chiplet. It records which of the chiplet's sixteen cores (four clusters of four) may hold each line that the interleave maps to it, in a 2-way, 2048-set filter per cluster and an 8-way, 2048-set global filter, every entry under a (39,32) SEC-DED code in its own `fakeram7_2048x39` macro. Four cluster ports bring requests in and send invalidations and completions out. A 128-bit credit-based flit link to the die-to-die adapter carries remote snoops and configuration. The block is one flat level on ASAP7 with a 943 ps `clk` and an 800 MHz `fclk`.

<img src="doc/images/sf_slice_placed.png" width="260" alt="Placed sf_slice: sixteen macros in two tiers, cells in the four channels, the centre column, the centre channel and the south strip">

The picture is the placed layout of commit 834b74d, drawn by `make layout-picture`.

## Status

The design is **not signed off**, and no whole sign-off run has been made yet. Closed: the specification, interface and review table; the protocol models; the RTL and its testbench, which pass the sign-off command's design, bench, coverage and mutant checks; synthesis with equivalence to the RTL; the floorplan, scan and placement, which meet the clock at placement; the early sign-off check of the placed layout; and the project's own checks. Open: detailed routing does not converge (about 191,000 router violations at the centre line), so there is no clean routed database, GDS, extraction, DRC, LVS or IR-drop figure; the idle power ratio misses its limit; the starting utilization misses its target, which the outline of the macros rules out. The kit-update ECO has not started. Every open item is in signoff/pending.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| `clk` setup at SS with OCV | 943 ps, slack at least 0 | +80.9 ps at placement (ideal clocks); +20.0 ps after the clock tree; -181.5 ps on global routes | build/flow at 11bfc8b |
| `clk` hold at FF | slack at least 0 | +15.0 ps after the clock tree; +4.1 ps on global routes | build/flow at 11bfc8b |
| `fclk` | 1250 ps | met at every stage so far | build/flow at 11bfc8b |
| Detailed routing | no violation | 191,281 violations | build/flow at 11bfc8b, runs/runs.rst |
| Hit latency | at most 10 cycles | 8 | bench run `latency`, 97d5d99 |
| Sustained rate | at least 0.5 requests a cycle | 0.500 | bench run `workload`, 97d5d99 |
| Outline aspect | 1.2 to 1.6 | 1.600 (218.538 x 349.650 um) | build/flow at 11bfc8b |
| Starting utilization | 53% | 27.1% (miss) | build/flow at 11bfc8b |
| Signal layers | M1 to M7, M8 and M9 for power | held by the flow and the floorplan check | build/flow at 11bfc8b |
| Scan | 16 chains, domains apart | 14 chains of 626 to 627 in `clk`, 2 of 510 to 511 in `fclk`, all flushed | check-scan at 11bfc8b |
| SLVT share | at most 35% of cells | 7.2% | check-cells on the routed layout, 11bfc8b |
| Cells banned by the kit update | none after the ECO | 0 SLVT sequential, 0 xp33 | check-cells, 11bfc8b |
| Idle power | at most 15% of full load | 23.8% (3.60 against 15.09 mW, estimate, miss) | check-power-ratio on the routed layout, 11bfc8b |
| Static IR drop | at most 3% per rail | not run | |
| Instances | about 50,000 planned | 32,100 at synthesis (16 tracker entries) | `make synth` at 11bfc8b |
| Equivalence, placed netlist to RTL | proved | proved | CI at 97d5d99 |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30, 19 of 20 | sign-off mutant check, 97d5d99 |
| Coverage | 90% of lines and branches | passes | sign-off coverage check, 834b74d |
| Protocol model check | no error, no deadlock | passes; found one fault, fixed in the RTL and the interface | `make model` |

The bench figures come from the sign-off command's bench check and `make sim`. The layout figures come from `make place`, `make cts global-route route` and the checks in `build/flow`. Older runs are listed in runs/runs.rst with their records. The design is one flat level, so flat timing across a hierarchy does not apply.

## What you need

The sign-off command `signoff` is the project's sign-off; only `SIGNOFF PASS` from it is signed off. The flow also uses the team's synthesis, place-and-route, simulation and equivalence tools, which tools/README.rst lists with their versions and the steps that they run. Open tools: Verilator, Yosys, OpenROAD, KLayout and Debian's `rumur` for the protocol models. The ASAP7 kit is read in place from `$FLOW_HOME/platforms/asap7`.

## How to run

| Command | What it does |
| --- | --- |
| `bash .ci/run` | the test command: the CI steps, ending in a pass and fail count |
| `make sim` | the twelve testbench runs |
| `make model` | both protocol models (outside CI) |
| `make synth` | synthesis at the slow corner into build/synth |
| `make place` | floorplan, scan, power grid, placement and repair into build/flow |
| `make cts route final gds` | clock tree, routing, the final database and the GDS |
| `make check-floorplan` | the floorplan and scan check |
| `make check-scan check-xprop check-cells check-power-ratio` | the project's own checks, and `make check-cases` shows each failing on its bad input |

`build/` holds every result and is never committed. Make redoes a stage when the content of its inputs changes.

## Documents

- doc/spec.rst: the specification, with its sizes, budgets, clocking and power.
- doc/interface.rst: ports, messages, registers, ordering and reset, complete enough to verify from.
- doc/floorplan.rst: the floorplan, pins and grid, with their arithmetic.
- doc/design_review.rst: the review findings and the tests or runs that cover them.
- doc/protocol_model.rst: the protocol models, their findings and the cases they gave the testbench.
- doc/verification.rst: the testbench runs and what each checks.
- doc/checks.rst: the project's own checks beside the sign-off command.
- runs/runs.rst: the table of runs, with a record of each run that decided something.
- signoff/pending: every open item with its figure.
