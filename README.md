# sf_slice: two-level snoop filter slice

`sf_slice` is one of the eight snoop filter slices of a server compute chiplet. It records which of the chiplet's sixteen cores (four clusters of four) may hold each line that the interleave maps to it, in a 2-way, 2048-set filter per cluster and an 8-way, 2048-set global filter, every entry under a (39,32) SEC-DED code in its own `fakeram7_2048x39` macro. Four cluster ports bring requests in and send invalidations and completions out. A 128-bit credit-based flit link to the die-to-die adapter carries remote snoops, configuration and error reports. A tracker of 24 entries holds the lines whose victims are in flight. The block is one flat level on ASAP7 with a 943 ps `clk` and an 800 MHz `fclk`.

<img src="doc/images/sf_slice_layout.png" width="260" alt="Closed layout of sf_slice: sixteen macros in two tiers, with the cells of each unit coloured in the four channels, the centre column, the centre channel and the south strip">

The picture is the closed base layout, drawn by `make layout-picture PICTURE_STAGE=final` from the layout that `make signoff` built at commit a250430. Macros are dark grey. Cells are coloured by unit: cluster ports orange, way banks light blue, the filter pipeline green, ingress and tracker yellow, the flit link pink, configuration and scrub red, back-invalidation dark blue, and the few cells that trace to no unit grey. Each way bank sits in the channel beside its macros, the shared pipeline, ingress and tracker fill the centre column and the centre channel, and the link runs along the south strip under its pins.

## Status

**Release 1.3 is commit a8e2e66.** It adds two databases of the 1.2 GHz grade. `sf_slice_spare` is the grade with 19 islands of spare cells (743 cells, 84.4 um2), placed beside each unit's registers and stitched into the scan chains, so that a late fix costs metal masks only (doc/floorplan.rst, Spare cells). `sf_slice_metal_eco` proves that path: a metal-only ECO on it makes the `WAY_DISABLE` disables set-only once bit 31 (`LOCK`) is written (doc/interface.rst; doc/eco.rst, Metal-only ECO of release 1.3). The ECO took 46 spare cells, added, removed, resized and moved no cell, and changed only the M1 to M7 and V1 to V6 masks. `make signoff SIGNOFF_JOBS=3 SIGNOFF_CORES=5` from a clean clone of a8e2e66 rebuilt all six databases, the four released ones with the DEF checksums of their records (base 34a951ba, kit-update 8e62db93, functional ECO 3862abbf, grade 0a345978) and the new ones as 3459caa1 and d2144708, gave `SIGNOFF PASS` on all six configurations, and every own check of the six layouts passed (runs/release_1_3.rst). `signoff run --release` gave `SIGNOFF PASS` on the spare-cell variant (31 checks, lock and record included). On the metal-only ECO it gave `SIGNOFF PASS` (31 checks) once the working checkout's GDS had been rebuilt; a first run there failed DRC and LVS because that GDS was older than its DEF (it lacked the plan's last two inverters), while the clean-clone run had built its GDS fresh and passed both. Later commits change documents and records, and split one CI lane.

<img src="doc/images/sf_slice_metal_eco_layout.png" width="260" alt="Layout of the metal-only ECO on the spare-cell variant of the 1.2 GHz grade, with the 46 spare cells that it took marked in white">

The picture is the metal-only ECO's layout, drawn by `make metal-eco-picture`, with the 46 spare cells that it took in white (doc/images/sf_slice_spare_layout.png marks all 743 spares). The figures come from the `--record` runs of the release run below on the two layouts, from the sign-off power check on each layout's idle run, and from their own checks.

| Target | Limit | Spare-cell variant | Metal-only ECO |
| --- | --- | --- | --- |
| `clk` setup at SS with OCV | 833 ps, slack at least 0 | +38.3 ps | +38.2 ps |
| Hold at FF | slack at least 0 | +12.8 ps | +12.8 ps |
| Idle power | at most 15% of full load | 12.3% (2.234 against 18.139 mW of standard cells); 11.8% by check-power-ratio | 12.3% (2.234 against 18.147 mW of standard cells); 11.7% by check-power-ratio |
| Static IR drop | at most 3% per rail | 1.91% | 1.92% |
| SLVT share, banned cells | at most 35%, none (the grade's own cap 15%) | 7.44%, 0 | 7.44%, 0 |
| Outline, pins, pin order | those of release 1.1 | equal (sign-off frozen check) | equal |
| Base layers, supply layers M8, V8, M9 | unchanged by the ECO | | equal (sign-off frozen check); masks changed: M1 to M7, V1 to V6 |
| Cells added, removed, resized, moved | none | | 0, 0, 0, 0 (sign-off goals) |
| Equivalence | proved | final netlist proved in sign-off | final netlist proved equal to the patched synthesis and RTL |
| Scan | 16 chains, domains apart, balanced | 14 chains of 684 and 685 in `clk`, 2 of 511 and 512 in `fclk`, flushed | same chains, the lock flop in its chain, flushed |
| Gate-level runs | every run | 24 of 24 | 24 of 24 |
| Spares | plan held by the floorplan check | 743 cells, a spare flop within 119.4 um of every register, each gate type within 130.5 um of every cell | 46 taken, the rest still tied |

Open, in signoff/pending with figure and cause: for every database, the starting utilization of 29.5% against 53% (29.7% for the grade and both new databases). The release 1.3 bench found a fault of the released flush walker, which the release does not change: a `WAY_DISABLE` write that adds a way during a flush, in the cycle in which the walker starts a flush operation, does not restart the flush at set 0, so the added way is not flushed in the sets below (doc/design_review.rst, R77). It shows at 943 ps in 6 of 12 seeds of `way_disable` on the release 1.3 copy, and at seed 2 on a copy of the release 1.1 bench given the same restart, and in no run at the grade's 833 ps. The released benches never placed such a write, so the four released databases carry the fault too. Until a release changes the walker, wait for `STATUS` bit 1 to fall before you disable another way.

Release 1.3 also closes the loose ends of release 1.2.1. The interface states when the first flush operation of a `WAY_DISABLE` write issues, and the wake case wants its exact 3 and 7 cycles (R66). The release 1.1 bench's model fails an owed `ERR` flit at the `clk` edge that ends its bound, where before it could pass one up to half a period late (R67). CI runs its steps in lanes side by side: 680 s before the release 1.3 steps were added (runs/ci_lanes.rst), 1291 s with them on a clean clone of a8e2e66 on ten cores beside the release run, and 637 s (36 of 36 steps) on twelve cores once the two longest release 1.3 steps had lanes of their own (clean clone of 0c8da1e).

**Release 1.2.1 is commit 0e86723.** It mends the two faults of the bench that held the 1.2 GHz grade open and adds the bench targets that check the mends; the RTL, the release 1.1 patch of the design, the flow, the constraints and the four layouts are those of release 1.2. `make signoff` from a clean clone of 0e86723 rebuilt the four databases with the DEF checksums of their records (base 34a951ba, kit-update 8e62db93, functional ECO 3862abbf, grade 0a345978), gave `SIGNOFF PASS` on all four configurations with the changed bench, its mutants and coverage included, and every own check of the four layouts passed. `signoff run --release` on the grade then gave `SIGNOFF PASS` (31 checks, lock and record included) (runs/release_1_2_1.rst). Later commits change documents and records, and mend the project's own random-start comparison (`make gate-start-compare`, a1a4603), which had passed a run whose comparison failed; CI found it, and CI passed 29 of 29 steps with the mend.

The grade is **signed off**. Its gate-level `protocol` run had failed because the bench's clocks began at a random level under the sign-off command's random starts: a clock that began high fell at time 0, the models drew more values from the bench's random stream, every later random delay moved, and one case raced a fixed acknowledge delay against the moved stimulus (doc/design_review.rst, R60 and R61; runs/bench_starts.rst). The clocks are now declared low, and the twelve runs give the same port traces from four random starts on each of the four final netlists (`make gate-start-compare`), so the slice's outputs after a reset do not depend on power-up contents in those runs. `case_line_match_last_entry` and two more protocol cases hold their acknowledges until their checks have run (R61, R64, R65). The release 1.1 bench's bound on the `ERR` flit is the interface's sum at the run's own periods, 16 `clk` periods at 943 ps and 17 at 833 ps (R62), judged at the edge that ends it, where before a flit one cycle late passed (R63). Every run passes over bench seeds 1 to 12 at 943 and 833 ps, on the RTL and on the release 1.1 copy (`make sim-seeds`, `make func-sim-seeds`).

**Release 1.2 is commit d0885bd.** It adds a 1.2 GHz grade of the block: the release 1.1 function with `clk` at 833 ps, built again on the updated kit in the release 1.1 outline, pins, pin order, macro placement and grid, so that it takes the slice's place on the chiplet (doc/spec.rst, 1.2 GHz grade). Everything else, `fclk`, modes, resets, OCV and uncertainties, is as before. The three released databases are built beside it and do not change. `make signoff` from a clean clone of d0885bd gave `SIGNOFF PASS` on the base, kit-update and functional ECO configurations and `SIGNOFF OPEN` on the grade, whose gate-level `protocol` run failed from two of its four random starts, a fault of the bench that release 1.2.1 mends (runs/release_1_2.rst).

<img src="doc/images/sf_slice_fast_layout.png" width="260" alt="Layout of the 1.2 GHz grade: the release 1.1 outline with its sixteen macros in two tiers, and the grade's own cells coloured by unit">

The picture is the grade's final layout, drawn by `make fast-picture`. The figures come from the `--record` run of `make signoff` at 0e86723 on the grade's layout (final DEF checksum 0a345978), which is the layout of the grade's first run (runs/fast_grade.rst) and of release 1.2 and gave the same figures, and from the sign-off power check on its idle run at d0885bd.

| Target | Limit | 1.2 GHz grade | Functional ECO database (release 1.1) |
| --- | --- | --- | --- |
| `clk` setup at SS with OCV | 833 ps (943 ps for release 1.1), slack at least 0 | +48.7 ps | +20.7 ps |
| Hold at FF | slack at least 0 | +12.4 ps | +2.6 ps |
| Cluster port budgets | 375 ps (425 ps) at each end | met | met |
| Mean `clk` arrival at SS, skew at the port registers | skew at most 5% of the period | 400.9 ps, 13.6 ps | 462.9 ps, 16.6 ps |
| Static IR drop | at most 3% per rail, 5.7 mW (5 mW) per macro | 1.57% | 1.70% |
| Idle power | at most 15% of full load | 13.4% (2.361 against 17.590 mW of standard cells); 12.4% by check-power-ratio | 11.7% (1.671 against 14.233 mW) |
| Power at full load | (no limit) | 138.3 mW, 17.590 mW of standard cells (8.4 mW in the clock network) | 120.5 mW |
| SLVT share, banned cells | at most 35%, none (the grade's own cap 15%) | 8.68%, 0 | 2.62%, 0 |
| Outline, pins, pin order | those of release 1.1 | equal (sign-off frozen check) | |
| Scan | 16 chains, domains apart, balanced | 14 chains of 678 and 679 in `clk`, 2 of 510 and 511 in `fclk`, flushed | same lengths |
| Equivalence | proved | final netlist proved in sign-off, placed netlist in CI | proved |
| Gate-level runs | every run, synthesized and final netlists | 24 of 24 | 24 of 24 |
| Hit latency, sustained rate | at most 10 cycles, at least 0.5 a cycle | 8, 0.500 | 8, 0.500 |
| DRC, LVS, routing, slew | as for release 1.1 | met; 0 router violations, 0 judged DRC markers | met |

Open, in signoff/pending with figure and cause: for every database, the starting utilization of 29.5% against 53% (29.7% for the grade).

Release 1.2 also closes two loose ends of release 1.1. The bench patch places a clear of `ERR_STATUS` in a read's report cycle (R30), a `WAY_DISABLE` write in the two cycles before it (R33), and every R42 write in P3 or P4, with a probe that fails a write that lands elsewhere (doc/design_review.rst). The functional ECO database's idle power was measured again on its own layout (7eb380c) and is 11.7%, as stated (runs/release_1_1.rst). An independent review of the grade's plan gave the rows R50 to R59.

**Release 1.1 is commit 7eb380c.** It adds a functional ECO to the two databases of release 1.0: a read that waits over damaged ways now counts and records its error at once, so an `ERR` flit reports it (doc/interface.rst, Errors). The functional ECO database is **signed off**: `signoff run signoff/sf_slice_func_eco.toml --record` on the layout that `make` built at 7eb380c gave `SIGNOFF PASS` (30 checks passed), and the own checks of the layout passed (runs/release_1_1.rst). `make signoff` from a clean clone of bbd0bd9, whose patch and flow differ from 7eb380c only in how the ECO clocks its new flip-flops, rebuilt the base and kit-update layouts with the DEF checksums of release 1.0 and gave `SIGNOFF PASS` on both again, so the release 1.0 databases still rebuild unchanged and their figures below hold. `signoff run --release` on the new configuration then gave `SIGNOFF PASS` (31 checks, lock and record included). No clean-clone run of 7eb380c was made.

<img src="doc/images/sf_slice_func_eco_layout.png" width="260" alt="The functional ECO layout, with the cells that the ECO added marked in white in the centre column">

The ECO added 29 flip-flops and their logic beside the pipeline and the configuration block (marked in white, drawn by `make func-eco-picture`), swept 40 cells that then drove nothing, moved no cell, and kept the pins and outline (runs/func_eco.rst). The change is a patch in eco/func that `make` applies to a copy of the sources, so rtl/ and the release 1.0 flow are unchanged.

| Target | Limit | Functional ECO database (release 1.1) |
| --- | --- | --- |
| `clk` setup at SS with OCV | 943 ps, slack at least 0 | +20.7 ps |
| Hold at FF | slack at least 0 | +2.6 ps |
| Scan shift at 100 MHz | met | +675 ps setup at SS |
| Port budgets, skew at port registers | as specified | met; `clk` port skew 16.6 ps at SS |
| Slew, load, clock slew, routing, DRC, LVS | as for release 1.0 | met; 0 router violations, 0 judged DRC markers |
| Static IR drop | at most 3% per rail | 1.70% on the worst rail |
| Idle power | at most 15% of full load | 11.7% (1.671 against 14.233 mW of standard cells); 10.8% by check-power-ratio |
| Power at full load | (no limit) | 120.5 mW, 14.233 mW of standard cells (6.2 mW in the clock network) |
| SLVT share, banned cells | at most 35%, none | 2.62%, 0 |
| Changes against the kit-update layout | ECO goals: no cell moved, at most 168 added | 156 added, 40 removed, 0 resized, 0 moved, 463 nets routed again |
| Scan | 16 chains, domains apart, balanced | 14 chains of 678 and 679 in `clk`, 2 of 510 and 511 in `fclk`, flushed |
| Equivalence | proved | final netlist proved equal to the patched synthesis and RTL |
| Coverage, mutants of the patched RTL | 90%; 85% and 70% | 99.4% of lines, 98.6% of branches; 100%, 100% in control |

**Release 1.0 is commit fca1e31.** `make signoff` from a clean clone of it rebuilt both databases and gave `SIGNOFF PASS` on both configurations, and every own check passed (runs/release_1_0.rst). The figures below come from the layouts of that run, which are identical to those of the named records.

The base database is **signed off**. `make signoff` from a clean clone of commit a250430 gave `SIGNOFF PASS` (28 checks), and the project's own checks passed (runs/signoff_closing.rst). The RTL was frozen at 77d3ade and changed three times since, each for a reason named in its commit (doc/spec.rst, RTL freeze): the tracker went to 24 entries, a read records the damaged ways that its tries found, and tracker entries are selected by index compare.

The ECO database, the base after the kit update, is **signed off** too. The ECO swapped all 172 banned cells in place and needed no repair, and `signoff run signoff/sf_slice_eco.toml` gave `SIGNOFF PASS` (29 checks, the frozen check included) under the new wire capacitance, with the own checks passing (runs/eco_closed_base.rst).

Closed: the specification, interface and review table (R1 to R35, R40 to R42, R50 to R77); the protocol models, with damaged ways; the RTL and its testbench, which pass the sign-off command's design, bench, coverage, mutant, fault, equivalence and gate-level checks; scan, clock trees, routing, the repair stage on the routed layout, fill, GDS and the hand-off views of both databases; setup and hold in both modes at three corners; slew, load and DRC; the power grid and IR drop; the idle power target; the outline at aspect 1.6 within the specification's die area; the kit update and the ECO. Open, in signoff/pending with its figure and cause: the starting utilization, 29.5% against 53%, which the macros' outline rules out.

| Target | Limit | Base database | ECO database (updated kit) | Run |
| --- | --- | --- | --- | --- |
| `clk` setup at SS with OCV | 943 ps, slack at least 0 | +102.9 ps | +76.9 ps | runs/signoff_closing.rst, runs/eco_closed_base.rst |
| Hold at FF | slack at least 0 | +10.4 ps | +9.8 ps | as above |
| `fclk` | 1250 ps | met | met | as above |
| Scan shift at 100 MHz | met | +680 ps setup at SS | +675 ps setup at SS | as above |
| Port budgets, skew at port registers | as specified | met; `clk` port skew 12.9 ps at SS (at most 47.2 ps) | met; `clk` port skew 16.3 ps at SS | as above |
| Slew, load, port buffers | Liberty limits, a buffer at every port | 0 pins over; worst slew 0.210 ns at SS (at most 0.32) | 0 pins over; worst slew 0.226 ns at SS | as above |
| Routing | M2 to M7 (M1 for pins), no violation | 0 | 0 | as above |
| DRC | no class beyond a stock block's | 0 judged markers | 0 judged markers | as above |
| LVS | clean | passes | passes | as above |
| Static IR drop | at most 3% per rail | 1.17% VDD, 1.66% VSS | 1.18% VDD, 1.69% VSS | as above, runs/release_1_0.rst |
| Die area | at most 76,500 um2 | 76,412 um2 (218.538 x 349.650 um, aspect 1.600) | same outline | as above |
| Starting utilization | 53% | 29.5% (miss: the macros set the outline) | same | check-floorplan, a250430 |
| Hit latency | at most 10 cycles | 8 | same RTL | sign-off bench, a250430 |
| Sustained rate | at least 0.5 requests a cycle | 0.500 | same RTL | sign-off bench, a250430 |
| Idle power | at most 15% of full load | 11.9% (1.665 against 13.962 mW of standard cells); 11.0% by check-power-ratio | 11.8% (1.670 against 14.165 mW); 10.8% by check-power-ratio | sign-off power check at TT on the bench's idle and load windows, runs/eco_closed_base.rst |
| Power at full load | (no limit) | 120.3 mW: 14.0 mW of standard cells (6.2 mW in the clock network) and 106.3 mW of macros (estimate) | 120.5 mW: 14.2 mW of standard cells (6.2 mW in the clock network) | sign-off power check at TT on the bench's idle and load windows, runs/eco_closed_base.rst |
| SLVT share | at most 35% of cells | 2.89% | 2.62% | check-cells |
| Cells banned by the kit update | none after the ECO | 172 (62 SLVT flip-flops, 110 SLVT clock gates) | 0 | eco-banned, runs/eco_closed_base.rst |
| Scan | 16 chains, domains apart | 14 chains of 676 and 677 in `clk`, 2 of 510 and 511 in `fclk`, all flushed | same chains, flushed | check-scan |
| Instances | about 50,000 planned | 35,575 at synthesis (24 tracker entries), 62,925 standard cells placed, taps and fill aside | same cells, 172 resized by the swap, none added, moved or removed | sign-off size check |
| Equivalence | proved | proved, placed netlist in CI and final netlist in sign-off | proved in sign-off | as above |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30, 20 of 20 | same RTL | runs/signoff_closing.rst |
| Coverage | 90% of lines and branches | 99.4% of lines, 98.5% of branches, no exclusion | same RTL | runs/signoff_closing.rst |
| Gate-level runs | every run, synthesized and final netlists | 24 of 24 | 24 of 24 | as above |
| Protocol model check | no error, no deadlock | passes (`make model`) | same RTL | doc/protocol_model.rst |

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
| `make handoff` | GDS, netlist, SPEF, constraints by mode, abstract LEF and Liberty at SS, TT and FF, of the base layout in build/flow/handoff, the ECO layout in build/eco/handoff, the functional ECO layout in build/funceco/handoff, the grade in build/fast/flow/handoff, the spare-cell variant in build/spare/flow/handoff and the metal-only ECO in build/metal_eco/handoff |
| `make signoff` | all of the above from a clean checkout, then the sign-off command with `--record` on the six configurations (signoff/sf_slice.toml, sf_slice_eco.toml, sf_slice_func_eco.toml, sf_slice_fast.toml, sf_slice_spare.toml and sf_slice_metal_eco.toml), `SIGNOFF_JOBS` of them side by side on `SIGNOFF_CORES` cores each, and the own checks of the six layouts |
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
- doc/eco.rst: the kit update and the ECO, the functional ECO of release 1.1 and the metal-only ECO of release 1.3, with their targets and sign-off.
- doc/integration.rst: how you place, connect and time the block, with the hand-off views, outline, pins, supply, clocks, resets, scan, port budgets, power and open items.
- doc/design_review.rst: the review findings and the tests or runs that cover them.
- doc/protocol_model.rst: the protocol models, their findings and the cases they gave the testbench.
- doc/verification.rst: the testbench runs and what each checks.
- doc/checks.rst: the project's own checks beside the sign-off command.
- runs/runs.rst: the table of runs, with a record of each run that decided something.
- signoff/pending: every open item with its figure.
