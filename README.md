# sf_slice: two-level snoop filter slice

`sf_slice` is one of the eight snoop filter slices of a server compute chiplet. It records which of the chiplet's sixteen cores (four clusters of four) may hold each line that the interleave maps to it, in a 2-way, 2048-set filter per cluster and an 8-way, 2048-set global filter, every entry under a (39,32) SEC-DED code in its own `fakeram7_2048x39` macro. Four cluster ports bring requests in and send invalidations and completions out. A 128-bit credit-based flit link to the die-to-die adapter carries remote snoops and configuration. The block is one flat level on ASAP7 with a 943 ps `clk` and an 800 MHz `fclk`.

<img src="doc/images/sf_slice_placed.png" width="260" alt="Placed sf_slice: sixteen macros in two tiers, cells in the four channels, the centre column, the centre channel and the south strip">

The picture is the placed layout of commit 834b74d, drawn by `make layout-picture`.

## Status

The design is **not signed off**. The first whole run of the sign-off command, on the first layout that routed, gave `SIGNOFF FAIL` with 22 of 29 checks passing (runs/signoff_first.rst). Closed: the specification, interface and review table; the protocol models; the RTL and its testbench, which pass the sign-off command's design, bench, coverage and mutant checks; synthesis and equivalence; the floorplan, scan, placement, clock tree and routing, which pass the command's placement, routing, grid, LVS, IR-drop, clock and constraint checks; and the project's own checks but the power ratio. Open, each in signoff/pending with its figure: setup misses by 31 ps at a port into a clock gate's enable; slew on long scan-stitch nets and 36 unbuffered ports; 853 DRC markers at the supply via stacks; the run record; the idle power ratio; and the starting utilization, which the macros' outline rules out. The flow at commit fec9f90 rebuilds that layout exactly from the netlist: a rerun in `build/flow` gave a final DEF identical to the one that was signed off. The kit-update ECO has not started.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| `clk` setup at SS with OCV | 943 ps, slack at least 0 | -31.4 ps, 7 endpoints (extracted, sign-off) | runs/signoff_first.rst |
| Hold at FF | slack at least 0 | +13.5 ps (extracted, sign-off) | runs/signoff_first.rst |
| `fclk` | 1250 ps | met | runs/signoff_first.rst |
| Routing | no violation | 0 by the sign-off routing check | runs/signoff_first.rst |
| DRC | no class beyond a stock block's | 853 markers of V7.M7.EN.1 | runs/signoff_first.rst |
| LVS | clean | passes | runs/signoff_first.rst |
| Static IR drop | at most 3% per rail | 0.94% | runs/signoff_first.rst |
| Hit latency | at most 10 cycles | 8 | bench run `latency`, 97d5d99 |
| Sustained rate | at least 0.5 requests a cycle | 0.500 | bench run `workload`, 97d5d99 |
| Outline aspect | 1.2 to 1.6 | 1.600 (218.538 x 349.650 um) | build/flow at 11bfc8b |
| Starting utilization | 53% | 27.1% (miss) | build/flow at 11bfc8b |
| Signal layers | M1 to M7, M8 and M9 for power | held by the flow, the floorplan check and the sign-off routing check | runs/signoff_first.rst |
| Scan | 16 chains, domains apart | 14 chains of 626 to 627 in `clk`, 2 of 510 to 511 in `fclk`, all flushed | check-scan at 11bfc8b |
| SLVT share | at most 35% of cells | 7.2% | check-cells on the routed layout, 11bfc8b |
| Cells banned by the kit update | none after the ECO | 0 SLVT sequential, 0 xp33 | check-cells, 11bfc8b |
| Idle power | at most 15% of full load | 23.8% (3.60 against 15.09 mW, estimate, miss) | check-power-ratio on the routed layout, 11bfc8b |
| Instances | about 50,000 planned | 32,100 at synthesis (16 tracker entries) | sign-off size check |
| Equivalence | proved | proved, placed netlist in CI and final netlist in sign-off | runs/signoff_first.rst |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30, 19 of 20 | sign-off mutant check, 97d5d99 |
| Coverage | 90% of lines and branches | passes | runs/signoff_first.rst |
| Gate-level runs | every run from three random starts and all ones, synthesized and final netlists | 24 of 24 pass after the bench fix | sign-off gatesim check on the routed layout, 99dbf34 |
| Protocol model check | no error, no deadlock | passes; found one fault, fixed in the RTL and the interface | `make model` |

Older runs are listed in runs/runs.rst with their records. The design is one flat level, so flat timing across a hierarchy does not apply.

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
