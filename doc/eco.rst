Kit update and ECO
==================

The late kit update bans every SLVT sequential cell and every ``xp33`` cell, and raises wire capacitance per unit length by 12% on M1 to M4 and by 8% on M5 to M7. The slice takes it as an ECO on the closed layout of the base flow. The ECO keeps the outline, pins, macros and the place of every cell of that layout, and leaves the RTL, the constraints and the flow's scripts as they are. It reads them, with the updated kit in place of the installed one. No RTL or testbench change is needed, so ``eco/`` holds no patch.

Updated kit
-----------

``make kit-update`` runs ``eco/kit_update.tcl`` on the installed platform and writes the updated copy to ``build/kit/platforms/asap7``. The copy holds every file that the flow and the sign-off command read:

.. list-table::
   :header-rows: 1

   * - File
     - Change
   * - ``setRC.tcl``
     - layer capacitance of M1 to M4 times 1.12 and of M5 to M7 times 1.08; the signal and clock values that stand for all layers times 1.12
   * - ``rcx_patterns.rules``
     - coupling and fringe capacitance of wires on M1 to M7 by the same factors; resistance unchanged
   * - Liberty files of the SS, TT and FF corners, RVT, LVT and SLVT
     - ``dont_use`` on every banned cell
   * - Cell LEFs of RVT, LVT and SLVT
     - banned cells taken out
   * - Technology LEF, macro views, KLayout files, GDS
     - linked to the installed files

A cell counts as sequential when its Liberty cell has an ``ff`` or ``latch`` group or the clock gating attribute, whatever its name. The script prints every changed layer value and the banned cells by group, lists every changed value of the extraction rules in ``kit_update.txt``, and stops on a file or a value that it expects and does not find. M8, M9 and all resistances stay as they are.

The values that hold for all layers are raised by the larger factor, because a mix of layers never rises by more than 12%.

ECO stages
----------

Each stage runs the router on four threads (``ECO_THREADS``) with ``FLOW_HOME`` pointed at the updated kit, and saves a database and a DEF in ``build/eco``. Make redoes a stage when the content of one of its inputs changes.

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - What it does
   * - ``0_base``
     - (copy)
     - the base build's ``final.odb``, ``final.def`` and ``final.v`` from ``ECO_BASE_DIR`` (``build/flow``)
   * - ``1_swap``
     - ``eco/swap.tcl``
     - times the closed layout on the updated rules, takes out the fill, and swaps each banned instance for its LVT twin or, for an ``xp33`` cell, the smallest allowed drive of the same function; cells whose footprint changes are legalized and their nets routed again
   * - ``2_repair``
     - ``eco/repair.tcl``
     - repairs slew, load, setup and hold on the extracted wires in rounds, each round placing only new cells and routing only the nets that changed
   * - ``final``
     - ``eco/finish.tcl``
     - fills, joins the supply pins, checks wires and antennas, and writes the database, DEF, netlist and parasitics

The repair keeps the cells of the closed layout where they are. It moves no cell and rebuilds no logic. A resized cell goes back to its old origin, and a new size that overlaps a neighbour is taken back. It stops picking SLVT cells at a share of 33%, two points under the limit. Each round also splits a routed two-pin net that breaks the slew limit with a buffer at the midpoint of its ends, because the router's detours round the macros otherwise stay on one net. The stage fails on any setup or hold miss, and reports slew or load misses that are left.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
   * - ``make kit-update``
     - writes the updated kit
   * - ``make eco-db``
     - runs the ECO stages to ``build/eco/final.odb``
   * - ``make eco-timing``
     - times a stage (``ECO_TIMING_STAGE``, default ``final``) in the functional and shift modes at SS, TT and FF
   * - ``make eco-gds``
     - merges the GDS with the updated kit's LEFs, so a banned instance stops it
   * - ``make eco-handoff``, ``make base-handoff``
     - GDS, abstract LEF, Liberty at SS, TT and FF, netlist, parasitics and constraints by mode, of the ECO layout in ``build/eco/handoff`` and of the closed layout in ``build/flow/handoff``
   * - ``make eco-banned``
     - counts banned instances by group in both layouts
   * - ``make eco-power-table``
     - idle and full-load standard-cell power of both layouts
   * - ``make eco-checks``
     - the floorplan, scan, four-state, cell (no banned cell allowed) and power checks on the ECO layout, and ``make eco-cases``
   * - ``make signoff-eco``
     - all of the above, then the sign-off command on ``signoff/sf_slice_eco.toml``

Each Liberty view is written in a session of its own corner, from a copy of the constraints without ``set_driving_cell``. With several corners loaded, a view would take the slow corner's clock to output at the others too, and a driving cell would be counted into every input arc.

Sign-off
--------

``signoff/sf_slice_eco.toml`` includes the locked limits, names the updated Liberty files and extraction rules for the SS, TT and FF corners, and keeps pins, pin order, outline, logic and placement of the closed layout in its ``[frozen]`` table. Its goals allow no moved and no removed cell of the closed layout. To judge another build, set the folders on the command line, for example ``-D layout=build/eco_trial -D base=build/base``.

Bad inputs
----------

``make eco-cases`` shows the cell check failing on a copy of the closed layout into which ``tests/cases/eco_banned_cells.tcl`` puts 26 SLVT flip-flops, one SLVT clock gate and four ``xp33`` cells, and the kit update stopping on a platform whose ``setRC.tcl`` lacks M4 (``tests/cases/kit_update_no_m4.sed``). The same copy serves as a start for the ECO (``make eco-db ECO_BASE_DIR=build/eco_case/base ECO_DIR=build/eco_case/eco``), which swaps all 31 instances.

The figures of the first ECO are in the run record *Kit update by ECO on the closed layout*.
