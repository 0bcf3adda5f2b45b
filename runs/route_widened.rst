Wider centre column and thinner M5 straps
=========================================

The first layout that routed did so at the edge of convergence. The flow changes that the first whole sign-off run called for (the kit's fixed V7 via in the supply stacks, 0.072 um between back-to-back macros, a buffer at every port, repair margins) and the RTL change of the request buffer's clock gates gave a new placement, and its detailed route did not converge.

Runs
----

Every run started from the netlist of the named commit and ran the flow from the floorplan. The router's count is the number of violations after its first pass and then after each optimization iteration.

.. list-table::
   :header-rows: 1
   :widths: 24 30 26 20

   * - Run
     - Settings
     - Detailed route
     - Result
   * - First routed layout (runs/route_converge.rst)
     - aspect 1.6, centre column 14.9 um, M5 straps at 2.16 um
     - 27,260, 5,690, 3,205 ... 0 after 20 iterations
     - clean but for four markers between macros
   * - Trial A, netlist of d46c3e9, six threads
     - the sign-off fixes, aspect 1.6, M5 at 2.16 um
     - 135,143, 116,189, 46,878, 79,652 ... 18,996 after 9 iterations
     - stopped
   * - Control, same netlist, five threads
     - trial A with the repair margins back at zero
     - 140,168, 111,821, 47,983, 79,071, 59,213
     - stopped
   * - Run B, same netlist, six threads
     - aspect 1.5 (centre column 29.5 um) and M5 at 4.32 um
     - 9,468, 3,824, 2,484, 1,067 ... 0
     - routed clean
   * - Run C, netlist of 0062e4d, eight threads (build/flow)
     - as run B
     - 8,894, 3,391, 2,122, 895, 446, 21, 3,598, 0
     - routed clean, repair stage clean, GDS

The control shows that the repair margins were not the cause. A first-pass map of the M6 violations of trial A and of the first routed layout, in 20 by 25 um bins, put both in the same place: x = 80 to 140 um over the whole height, with the peak where the centre column meets the centre channel. That is the centre column and the inner macros on both sides of it, where every way bank's wires to the shared logic cross a macro on M6, the only horizontal signal layer above the macros.

Repair stage trial
------------------

The new repair stage was tried on the database of the first routed layout. With the placement margins (20% slew, 15 ps hold) it inserted 2,907 hold buffers to lift a hold slack of +9.2 ps at FF to +17.3 ps and had to route 9,217 nets again, so it was stopped. With the margins of the repair stage (5% slew, no setup or hold margin) it changed 513 cells and 881 nets, and the router stopped after six rounds with 3,849 violations. It named the wires over the macros as the cause and thinner supply straps over them as one cure. Each M5 strap takes M5 tracks, and each of its stacks to M8 takes room on M6 and M7 every strap pitch along every M8 strap.

Fix
---

``outline_aspect`` in ``flow/settings.tcl`` sizes an outline that the netlist cannot fill at aspect 1.5 instead of 1.6. The height is fixed by the tiers, so the width grows from 218.538 to 233.118 um and the centre column from 14.948 to 29.528 um. Utilization falls from 27.3% to 22.3%, which misses the 53% target either way. ``supply_m5_pitch`` doubles the M5 pitch to 4.32 um in the core grid and the macro grid, which halves the stacks.

Run C took the flow from the floorplan to the GDS and the hand-off views in 10 minutes on eight threads, 4.5 of them in detailed routing. Its repair stage changed 81 cells and routed 152 nets again, and the router left none.

.. list-table::
   :header-rows: 1

   * - Run C, flow's own extraction
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - Clock tree, after repair
     - +54.6
     - +15.0
   * - Global route, after repair
     - -69.5
     - +6.8
   * - Detailed route
     - +27.1
     - +8.1
   * - Repair stage
     - +27.2
     - +12.2

Global routing reads setup about 100 ps worse than the extracted layout, because the flow's wire values are above the extraction's. The extraction names the rules' first corner, which on the first routed layout gave -33.2 ps against the sign-off command's -31.4 ps.

Clock tree power
----------------

Two trees were built on the placement of trial A with a clock slew limit of 45 ps and of 60 ps at SS. The looser limit took the clock buffers from 1,582 to 1,216 and the clock group's power at SS from 5.82 to 5.20 mW (default activity). That saves about 10% of clock power, far from what the idle target needs, so the limit stays at 45 ps.

Not run
-------

The control and trial A were stopped in detailed routing, so they have no sign-off figures. Run B's repair stage ended when the control was stopped, and was run again on four threads, where its router left two violations. Run C's figures from the sign-off command are in runs/signoff_second.rst.
