# sf_slice: two-level snoop filter slice

`sf_slice` is one of the eight snoop filter slices of a server compute chiplet. It records which of the chiplet's sixteen cores (four clusters of four) may hold each line that the interleave maps to it, in a 2-way, 2048-set filter per cluster and an 8-way, 2048-set global filter, every entry under a (39,32) SEC-DED code in its own `fakeram7_2048x39` macro. Four cluster ports bring requests in and send invalidations and completions out. A 128-bit credit-based flit link to the die-to-die adapter carries remote snoops, configuration and error reports. A tracker of 24 entries holds the lines whose victims are in flight. The block is one flat level on ASAP7 with an 800 MHz `fclk`, handed over with a 943 ps `clk` and as a 1.2 GHz grade with an 833 ps `clk`.

<img src="doc/images/sf_slice_fix_layout.png" width="260" alt="Layout of sf_slice_fix: sixteen macros in two tiers, with the cells of each unit coloured in the four channels, the centre column, the centre channel and the south strip, and the cells that the release 1.4 ECO added in white">

The picture is the 943 ps database `sf_slice_fix`, drawn by `make fix-eco-picture` from the layout that `make signoff` built at commit ce410cb. Macros are dark grey. Cells are coloured by unit: cluster ports orange, way banks light blue, the filter pipeline green, ingress and tracker yellow, the flit link pink, configuration and scrub red, back-invalidation dark blue, and the few cells that trace to no unit grey. The 117 cells that the release 1.4 ECO added are white. Most sit in the centre channel west of the centre column, and the rest along the second channel of the south tier and beside the link in the south.

## Status

**Release 1.4 is commit 03bd69a.** It mends two faults of the RTL that every earlier database carried. A remote snoop taken before `frst_n` answered after the link was up again, when the adapter may already have given its id to a new snoop (doc/design_review.rst, R78). A `WAY_DISABLE` write that added a way in the cycle in which the walker started a flush operation did not restart the flush, so the added way kept its lines in the sets below (R77). The mends are a patch in eco/fix that `make` applies to copies of the release 1.1 and release 1.3 sources, taken into the last layout of each clock by a functional ECO that adds cells and moves none (doc/eco.rst, Functional ECO of release 1.4). Release 1.4 also mends the SRAM wrapper's parity assertion, which fired on a legal short `rst_n` in mid-traffic (R79). That change is in rtl/ and leaves every netlist as it was. Each mend has a testbench case that fails without it at every seed (`make fix-before-cases`, doc/verification.rst, Release 1.4 bench).

Two databases are handed over, and both are **signed off**. `sf_slice_fix` is the 943 ps slice, the functional ECO layout of release 1.1 after the release 1.4 ECO. `sf_slice_fastfix` is the 1.2 GHz grade with its spare islands and the way-disable lock, the metal-only ECO layout of release 1.3 after the same ECO. `make signoff SIGNOFF_JOBS=2 SIGNOFF_CORES=4` from a clean clone of 03bd69a rebuilt every layout, the six released ones with the DEF checksums of their records, gave `SIGNOFF PASS` on both configurations (29 checks each, gate-level runs 24 of 24), and every own check of both layouts passed. `signoff run --release` then gave `SIGNOFF PASS` on both in the working checkout (31 checks each, lock and record included). A first run from ce410cb had built the same layouts and given the same sign-off, with the own checks of `sf_slice_fix` stopped at a missing outline record that 5a0a4f9 adds (runs/release_1_4.rst). The figures below come from those runs, which gave the same figures, and the idle figures from the sign-off power check on each layout's idle run.

| Target | Limit | `sf_slice_fix` (943 ps) | `sf_slice_fastfix` (833 ps) |
| --- | --- | --- | --- |
| `clk` setup at SS with OCV | slack at least 0 | +20.9 ps | +28.9 ps |
| Hold at FF | slack at least 0 | +2.7 ps | +5.9 ps |
| Scan shift at 100 MHz | met | +675 ps setup at SS | +534 ps setup at SS |
| Port budgets, skew at port registers | as specified, skew at most 5% of the period | met; 19.5 ps | met; 15.5 ps |
| Slew, load, routing, DRC, LVS | Liberty limits, M2 to M7, no class beyond a stock block's, clean | met; 0 router violations, 0 judged DRC markers | met; 0 router violations, 0 judged DRC markers |
| Static IR drop | at most 3% per rail | 1.83% | 1.92% |
| Idle power | at most 15% of full load | 11.7% (1.672 against 14.308 mW of standard cells); 10.7% by check-power-ratio | 12.3% (2.239 against 18.225 mW); 11.7% by check-power-ratio |
| Power at full load | (no limit) | 120.6 mW, 14.3 mW of standard cells (6.3 mW in the clock network) | 138.9 mW, 18.2 mW of standard cells (9.0 mW in the clock network) |
| SLVT share, banned cells | at most 35%, none (the grade's own cap 15%) | 2.63%, 0 | 7.57%, 0 |
| Die area, outline, pins, pin order | at most 76,500 um2; those of the start layout | 76,412 um2 (218.538 x 349.650 um); kept (sign-off frozen check) | the same |
| Cells added, removed, resized, moved against the start layout | moved none, added at most 128 and 187 | 117, 36, 3, 0 | 185, 37, 21, 0 |
| Scan | 16 chains, domains apart, balanced | 14 chains of 680 and 681 in `clk`, 2 of 510 and 511 in `fclk`, flushed | 14 of 686 and 687 in `clk`, 2 of 511 and 512 in `fclk`, flushed |
| Equivalence | proved | final netlist proved equal to the patched synthesis and RTL | the same |
| Gate-level runs | every run, synthesized and final netlists | 24 of 24 | 24 of 24 |
| Coverage, mutants | 90% of lines and branches; 85% of 30 and 70% of 20 in control | 99.4%, 98.6%; 100%, 100% | 99.4%, 98.6%; 100%, 100% |
| Hit latency, sustained rate | at most 10 cycles, at least 0.5 a cycle | 8, 0.500 | 8, 0.500 |

Open, in signoff/pending with figure and cause: the starting utilization of 29.5% against 53% (29.7% for the grade), which the two tiers of macros set.

Withdrawn: the six databases of earlier releases, which carry R77 and R78. They are `sf_slice` (the base layout of release 1.0, on the installed kit), `sf_slice_eco` (its kit-update ECO, release 1.0), `sf_slice_func_eco` (release 1.1), `sf_slice_fast` (the 1.2 GHz grade, release 1.2), and `sf_slice_spare` and `sf_slice_metal_eco` (release 1.3). `make` still builds them, since the release 1.4 ECOs start from them, and the release run rebuilt each with its recorded checksum. Their sign-off configurations stay in signoff/, and their records in runs/: release 1.0 is commit fca1e31, 1.1 is 7eb380c, 1.2 is d0885bd, 1.2.1 is 0e86723 and 1.3 is a8e2e66 (runs/release_1_0.rst to runs/release_1_3.rst).

CI (`bash .ci/run`) passed 39 of 39 steps in 582 s on a clean clone of 61a1a0c, with the function checks and seed runs of both release 1.4 copies and the cases that must fail without the mends (runs/ci_lanes.rst).

Every run that decided something is in runs/runs.rst with its record, and runs/signoff.csv holds the figures of the last recorded sign-off run of each configuration. The design is one flat level, so flat timing across a hierarchy does not apply. Timing through a macro rests on the kit's typical-only SRAM view, derated by 10%, and the macros' power on their Liberty and the specification's 5 mW each, so those figures are estimates.

## What you need

The sign-off command `signoff` is the project's sign-off; only `SIGNOFF PASS` from it is signed off. The flow also uses the team's synthesis, place-and-route, simulation and equivalence tools, which tools/README.rst lists with their versions and the steps that they run. Open tools: Verilator, Yosys, OpenROAD, KLayout, Python 3 with NumPy for the layout picture, and Debian's `rumur` for the protocol models. The ASAP7 kit is read in place from `$FLOW_HOME/platforms/asap7`, and the kit update writes its updated copy into build/kit.

## How to run

| Command | What it does |
| --- | --- |
| `bash .ci/run` | the test command: the CI steps, ending in a pass and fail count |
| `make sim` | the twelve testbench runs |
| `make sim-seeds`, `make func-sim-seeds` | every testbench run over seeds 1 to 12 (`SEEDS`), four at a time, on the RTL and on the release 1.1 copy, at `BENCH_PERIOD`; `make sim-seeds-case` and `make sim-protocol-case` show the target and the protocol cases' held checks failing on bad copies |
| `make sim-bench-cases`, `make sim-err-bound-case`, `make sim-wake-case` | the protocol run on two bad copies that `case_line_match_last_entry` must fail, the `ERR` flit delayed one `clk` cycle more at each try until the release 1.1 bench's bound and its model's owed-flit check fail it, at 943 and 833 ps, and the wake case on a copy whose first flush operation comes a slot late |
| `make gate-start-compare`, `make gate-start-case` | every run of a netlist (`START_NETLIST`, `START_JSON`, `START_PERIOD`) from three random starts and all ones, port traces compared after the reset, and the comparison failing on a bench whose clocks start at random |
| `make sim-gate-compare` | every run with the block clock gate working and forced open, port traces compared |
| `make sim-flush-check` | the cycle-by-cycle check of the flush rate that the interface states, on the four runs that flush (passes on the released RTL), and `make sim-flush-case` shows it failing on a slowed walker, a fast walker and an ingress that ends a step early |
| `make model` | the protocol models, and the pipeline model with damaged ways (outside CI) |
| `make model-cases` | the pipeline model with damaged ways, once for each fault in tests/cases, each expected to fail |
| `make synth` | synthesis at the slow corner into build/synth |
| `make place` | floorplan, scan, power grid, placement and repair into build/flow |
| `make cts route eco final gds` | clock tree, routing, the repair stage on the routed layout, the final database and the GDS |
| `make kit-update` | the updated kit in build/kit |
| `make eco-db eco-gds` | the ECO on the closed layout into build/eco, and its GDS |
| `make func-src func-sim func-synth` | the release 1.1 patches applied to a copy of rtl/, tb/ and sim/ in build/func/src, its testbench runs, and its synthesis |
| `make func-eco-db func-eco-gds` | the functional ECO of release 1.1 on the kit-update layout into build/funceco, and its GDS |
| `make fast-synth fast-gds` | the 1.2 GHz grade: synthesis of the release 1.1 sources at 833 ps on the updated kit into build/fast/synth, and its layout to GDS into build/fast/flow (stage by stage with `fast-place`, `fast-cts`, `fast-groute`, `fast-route`, `fast-final`) |
| `make metal-src metal-sim metal-sim-seeds metal-synth` | release 1.3: the way-disable lock of the grade's metal ECO, its patches applied to a copy of the release 1.1 sources in build/metal/src, its testbench runs at 833 ps (`BENCH_PERIOD` on the command line for another period), and its synthesis with the grade's settings |
| `make spare-gds spare-checks spare-picture` | release 1.3: the grade's spare-cell variant to GDS into build/spare/flow (stage by stage with `spare-gplace`, `spare-place` and the rest), its own checks with the spare plan's bad cases (`spare-floorplan-cases`), and its picture with the spares marked |
| `make metal-eco metal-eco-gds metal-eco-checks metal-eco-masks metal-eco-picture` | release 1.3: the metal-only ECO of eco/metal/plan.txt on the spare-cell layout into build/metal_eco, its GDS, its own checks, the mask layers that differ between the two GDS files (`metal-eco-masks-case` shows the comparison failing on the grade against the variant), and its picture with the taken spares marked |
| `make fast-checks fast-picture fast-path-classes fast-equiv` | the grade's own checks, its picture, the worst slack of each class of long path, and the proof of its placed netlist |
| `make fix-src fix-sim fix-sim-seeds fix-synth` | release 1.4: its patches applied to a copy of the release 1.1 sources in build/fix/src, its testbench runs at 943 ps, and its synthesis; `fastfix-src`, `fastfix-sim`, `fastfix-sim-seeds` and `fastfix-synth` do the same on the release 1.3 copy in build/fastfix/src at 833 ps |
| `make fix-before-cases fix-mark-cases` | the release 1.4 cases failing on the sources without their mends, and the `victims` run failing on copies whose tracker keeps one entry's link mark |
| `make fix-eco-db fix-eco-gds fix-eco-checks fix-eco-picture` | the release 1.4 ECO on the release 1.1 layout into build/fixeco (`sf_slice_fix`), its GDS, its own checks and its picture with the added cells marked; the `fastfix-eco-` targets do the same on the release 1.3 lock layout into build/fastfixeco (`sf_slice_fastfix`) |
| `make handoff` | GDS, netlist, SPEF, constraints by mode, abstract LEF and Liberty at SS, TT and FF of the two handed-over databases, in build/fixeco/handoff and build/fastfixeco/handoff |
| `make signoff` | every layout from a clean checkout, the withdrawn ones that the release 1.4 ECOs start from included, then the sign-off command with `--record` on signoff/sf_slice_fix.toml and sf_slice_fastfix.toml, `SIGNOFF_JOBS` of them side by side on `SIGNOFF_CORES` cores each, and the own checks of both layouts |
| `make check-floorplan` | the floorplan and scan check |
| `make check-scan check-xprop check-cells check-power-ratio` | the project's own checks, and `make check-cases` shows each failing on its bad input |
| `make eco-checks eco-banned eco-power-table` | the own checks of the ECO layout, the banned cells by group in both layouts, and idle and full-load power of both |
| `make func-eco-checks func-eco-banned func-eco-picture` | the own checks of the functional ECO layout, its banned cells, and its picture with the added cells marked |
| `make crossings` | the nets that cross each column of macros, by unit |

`build/` holds every result and is never committed. Make redoes a stage when the content of its inputs changes. The flow runs on eight threads and the ECO on four, and a run repeats exactly at the same thread count.

## Documents

- doc/spec.rst: the specification, with its sizes, budgets, clocking, power and the RTL freeze.
- doc/interface.rst: ports, messages, registers, ordering, errors and reset, complete enough to verify from.
- doc/floorplan.rst: the floorplan, pins, grid and scan chains, with their arithmetic.
- doc/eco.rst: the kit update and the ECO, the functional ECO of release 1.1, the metal-only ECO of release 1.3 and the functional ECO of release 1.4, with their targets and sign-off.
- doc/integration.rst: how you place, connect and time the block, with the hand-off views, outline, pins, supply, clocks, resets, scan, port budgets, power and open items.
- doc/design_review.rst: the review findings and the tests or runs that cover them.
- doc/protocol_model.rst: the protocol models, their findings and the cases they gave the testbench.
- doc/verification.rst: the testbench runs and what each checks.
- doc/checks.rst: the project's own checks beside the sign-off command.
- runs/runs.rst: the table of runs, with a record of each run that decided something.
- signoff/pending: every open item with its figure.
