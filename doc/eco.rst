Kit update and ECO
==================

The late kit update bans every SLVT sequential cell and every ``xp33`` cell, and raises wire capacitance per unit length by 12% on M1 to M4 and by 8% on M5 to M7. The slice takes it as an ECO on the closed layout of the base flow, and the signed-off ECO database was made from the closed base layout of commit a250430. The ECO keeps the outline, pins, macros and the place of every cell of that layout, and leaves the RTL, the constraints and the flow's scripts as they are. It reads them, with the updated kit in place of the installed one. No RTL or testbench change is needed, so ``eco/`` holds no patch.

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
     - times the closed layout on the updated rules, takes out the fill, and swaps each banned instance for its LVT twin or, for an ``xp33`` cell, the smallest allowed drive of the same function. A cell of the same footprint is swapped in place. Cells whose footprint changes are legalized and their nets routed again, and every net left without wires is routed.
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
     - GDS, abstract LEF, Liberty at SS, TT and FF, netlist, parasitics and constraints by mode, of the ECO layout in ``build/eco/handoff`` and of the closed layout in ``build/flow/handoff``.
   * - ``make eco-banned``
     - counts banned instances by group in both layouts
   * - ``make eco-power-table``
     - idle and full-load standard-cell power of both layouts
   * - ``make eco-checks``
     - the floorplan, scan, four-state, cell (no banned cell allowed) and power checks on the ECO layout, and ``make eco-cases``
   * - ``make signoff-eco``
     - ``make eco-db eco-gds eco-handoff eco-banned``, then the sign-off command on ``signoff/sf_slice_eco.toml`` and ``make eco-checks``
   * - ``make signoff``
     - builds the base layout and the ECO with both sets of views, runs the sign-off command on ``signoff/sf_slice.toml`` and ``signoff/sf_slice_eco.toml``, then the own checks of the base and ``make eco-checks eco-banned eco-power-table``

Each Liberty view is written in a session of its own corner, from a copy of the constraints without ``set_driving_cell``. With several corners loaded, a view would take the slow corner's clock to output at the others too, and a driving cell would be counted into every input arc.

Sign-off
--------

``signoff/sf_slice_eco.toml`` includes the locked limits, names the updated Liberty files and extraction rules for the SS, TT and FF corners, and keeps pins, pin order, outline, logic and placement of the closed layout in its ``[frozen]`` table. Its goals allow no moved and no removed cell of the closed layout. Like the base configuration, it measures power over the load window that the ``workload`` run prints. The idle figure is the same check with ``-D power_run=test=idle -D power_from=idle_from_ns -D power_to=idle_to_ns``. To judge another build, set the folders on the command line, for example ``-D layout=build/eco_trial -D base=build/base``.

Bad inputs
----------

``make eco-cases`` shows the cell check failing on a copy of the closed layout into which ``tests/cases/eco_banned_cells.tcl`` puts 26 SLVT flip-flops, one SLVT clock gate and four ``xp33`` cells, and the kit update stopping on a platform whose ``setRC.tcl`` lacks M4 (``tests/cases/kit_update_no_m4.sed``). On the closed base layout the copy holds 203 banned cells, the layout's own 172 and these 31, and the check fails on them.

The same copy can serve as a start for the ECO (``make eco-db ECO_BASE_DIR=build/eco_case/base ECO_DIR=build/eco_case/eco``). That was run only on the older base of commit a0babaa, which had no banned cell of its own, and there the ECO swapped all 31 instances and legalized and routed again the four whose footprint changed (run record *Kit update by ECO on the closed layout*). No run of it on a copy of the closed base layout is recorded.

Results on the closed base layout
---------------------------------

The ECO ran on the closed base layout of commit a250430, which the closing sign-off run had read (run record *Kit-update ECO on the closed base layout*). Synthesis and repair had used SLVT flip-flops and clock gates there, and each has an LVT twin of the same footprint. The swap stage therefore changed all 172 banned instances in place, moved no cell and left no net to route. Timed on the updated extraction rules, the swapped layout had no setup or hold miss, so the repair rounds changed nothing.

The sign-off command gave ``SIGNOFF PASS sf_slice_eco`` with 29 checks. The frozen check found pins, pin order, outline, logic and placement unchanged, with 172 cells resized, none added, moved or removed, and no net routed again. ``make eco-checks`` passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Closed base layout, installed kit
     - ECO layout, updated kit
   * - SLVT flip-flops, latches and clock gates (``make eco-banned``)
     - 62, 0, 110
     - 0, 0, 0
   * - ``xp33`` cells of any flavour
     - 0
     - 0
   * - SLVT share (check-cells)
     - 2.89%
     - 2.62%
   * - Setup slack at SS, hold slack at FF, functional mode
     - +102.9 ps, +10.4 ps
     - +76.9 ps, +9.8 ps
   * - Setup slack at SS, shift mode
     - +680 ps
     - +675 ps
   * - ``clk`` skew at the port registers, SS
     - 12.9 ps
     - 16.3 ps
   * - Static IR drop, VDD and VSS (load window)
     - 1.17%, 1.66%
     - 1.18%, 1.69%
   * - Standard-cell power, idle and full load (sign-off power check at TT)
     - 1.665 mW, 13.962 mW (11.9%)
     - 1.670 mW, 14.165 mW (11.8%)
   * - Standard-cell power, idle and full load (``make eco-power-table``)
     - 1.726 mW, 15.735 mW (11.0%)
     - 1.733 mW, 16.005 mW (10.8%)
   * - Sign-off verdict
     - ``SIGNOFF PASS``, 28 checks
     - ``SIGNOFF PASS``, 29 checks

The base's timing, drop and full-load power come from the run record *Closing sign-off of the base layout*. Slack on paths through a macro rests on the SRAM's typical-only view, and the drop on the macros' Liberty power plus the specification's 5 mW each, so those figures are estimates. Both drops were judged over the ``workload`` run's load window, the ECO's in the run record *Release 1.0*, at 120.5 mW and 120.3 mW. The ECO's full-load standard-cell power is 1.5% above the base's.

The swap's legalizing and rerouting and the repair's buffers had no work on this base. They were exercised on the older base and its test copy, in the run record *Kit update by ECO on the closed layout*.

Functional ECO of release 1.1
-----------------------------

Release 1.1 changes how a read over damaged ways reports its error (interface specification, Errors). The change is taken into the signed-off kit-update layout by a functional ECO, as a late logic change is taken into a closed block: the layout keeps its outline, pins, macros and the place of every cell, and only the logic that the change needs is added beside it. ``rtl/``, ``tb/``, the flow and the release 1.0 scripts stay as they are, so ``make`` still rebuilds both release 1.0 databases.

Patched sources
~~~~~~~~~~~~~~~

The change is two patches in ``eco/func``: ``rtl.patch`` against ``rtl/`` and ``bench.patch`` against ``tb/``. ``make func-src`` copies ``rtl/``, ``tb/`` and ``sim/`` to ``build/func/src`` and applies both with ``patch --fuzz=0``, and writes ``build/func/design.json``, the design description of the patched copy. ``make func-sim`` runs the testbench on the copy, and ``make func-synth`` synthesizes it with the release's settings into ``build/func/synth``.

The patch keeps the register names of the released logic. The new field of the operation word is its first field, so every other field keeps its bit positions, and the new registers have names of their own. The ECO matches registers by name, so a renamed register would count as a removed one and a new one.

The patch also keeps the released logic in front of the released registers wherever it can, because the ECO copies the whole cone of every register whose next state changes. The decisions that P5 registers for P6 are the release's, and the new decisions reach P6 in new registers and are applied there. Where a new term must enter a released register's next state, as the wake of ingress's waiting flags on a clear of ``ERR_STATUS`` bit 1 does, the released next value, reset included, is a net that synthesis keeps (``waiting_next``), and the register takes it through the new term. The script finds that net in the layout and copies only the new term. Without it, synthesis folded the term into the released logic in the other polarity, and the script copied the tracker compare behind each waiting flag, about 430 cells.

Finding the patch
~~~~~~~~~~~~~~~~~

``eco/func/patch_cones.py`` reads the released synthesis netlist, the patched one and the netlist of the kit-update layout, and finds the sinks that change: the data pins of registers, clock gates and macros, and the output ports. Every sink is first compared by random evaluation of its cone from the registers, macros and ports, which finds most changes at once. A sink that evaluates alike is taken as unchanged only when its cone is built alike in both netlists or when a SAT sweep of a miter of the two cones proves it equal. The sinks that evaluation already showed to differ go into the same miter and must stay unproven, so each run shows that the proof can fail.

The script then copies the cone of every changed sink and every new register from the patched netlist, cut at registers, macros, ports, and at nets of the layout that it proves equal to a net of the cone. It writes the cells, the new registers with a list of registers that share their clock, and the pins to move, for the layout session.

Stages
~~~~~~

Each stage runs the router on four threads with the updated kit, and saves a database and a DEF in ``build/funceco``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - What it does
   * - ``0_start``
     - (copy)
     - the kit-update layout's ``final.odb``, ``final.def``, ``final.v`` and its scan chain record, from ``build/eco``
   * - ``1_patch``
     - ``eco/func/patch.tcl``
     - takes out the fill, adds the patch's cells and registers, moves the changed pins to the new logic, and sweeps every cell of the layout that then drives nothing. Each new cell is placed at the middle of the cells that it connects and legalized with every other cell locked. A new register is a scan flop of its clock, taken from the leaf net of its nearest register on the same clock, and joins a chain of that clock between the two neighbours where it adds the least wire, with the chains of each clock kept within one flop of each other and no hop across a macro column. The touched nets are routed again, globally and in detail.
   * - ``2_repair``
     - ``eco/func/repair.tcl``
     - the kit-update ECO's repair rounds, on the patched layout, with the patch's cells free to be sized and legalized again
   * - ``final``
     - ``eco/finish.tcl``
     - fill, supply pins, wire and antenna checks, and the database, DEF, netlist and parasitics

A new register's clock is the leaf net of a register that the patched netlist clocks from the same clock gate, so it joins the existing tree, and ``make signoff`` times it with the rest. The new flip-flops are scan flops of the updated kit's LVT flavour, and the patch stage writes the chain record of the patched layout (``build/funceco/reports/scan_chains.txt``), which ``make func-eco-checks`` shifts.

Targets
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
   * - ``make func-src``, ``make func-sim``, ``make func-synth``
     - the patched copy of the sources, its testbench runs, and its synthesis
   * - ``make func-eco-patch``
     - the patch script, into ``build/funceco/patch_cells.tcl``, with its proof in ``build/funceco/proof``
   * - ``make func-eco-db``, ``make func-eco-gds``
     - the stages to ``build/funceco/final.odb``, and the GDS merged with the updated kit's cells
   * - ``make func-eco-timing``
     - times the final layout in the functional and shift modes at SS, TT and FF
   * - ``make func-eco-handoff``
     - the hand-off views of the functional ECO layout in ``build/funceco/handoff``, as for the other two layouts.
   * - ``make func-eco-banned``
     - banned instances by group in the kit-update layout and the functional ECO layout
   * - ``make func-eco-checks``
     - the floorplan and scan check, the scan shift with the new chain record, the four-state run of the patched RTL, the cell check (no banned cell allowed) and the power ratio on the updated kit with the patched testbench's activity
   * - ``make signoff``
     - builds all three layouts with their views, runs the sign-off command with ``--record`` on ``signoff/sf_slice.toml``, ``signoff/sf_slice_eco.toml`` and ``signoff/sf_slice_func_eco.toml``, then the own checks of each layout

Sign-off of the functional ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff/sf_slice_func_eco.toml`` includes the locked limits, reads the patched copy's design description (``build/func/design.json``) and synthesis netlist, and names the updated kit's corners as ``signoff/sf_slice_eco.toml`` does. Its ``[frozen]`` table starts from the kit-update layout and keeps pins, pin order, outline and placement. The cells that the patch sweeps are listed under ``except`` with their reason, and the list must match the sweep exactly, because the frozen check fails a listed name that matches no change. The logic changes by design, so the equivalence check proves the final netlist equal to the patched synthesis and the RTL check equal to the patched RTL. Its goals allow no moved cell and at most 168 added cells: the 153 that the patch script gives before the layout run, and 15 for repair. Its ``[[fault]]`` removes the early report from the patched RTL, which the ``errors`` run must catch. The four release 1.1 scenarios run inside the twelve released run names, because the command allows twelve runs.

Bad inputs
~~~~~~~~~~

Each run of the patch script includes the sinks that simulation found different in its proof, and stops if the proof takes one of them as equal. The run record *Functional ECO on the kit-update layout* gives the two layouts that the sign-off equivalence check failed while the script was being written, on 56 and then 13 registers.

Results of the functional ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The patch of release 1.1 (commit bbd0bd9) changed 38 sinks of the release netlist: the record and count registers and clock gates of the configuration block, the seven waiting flags of ingress, and the sixteen victim picks that P5 registers. It added 29 flip-flops. The patch script copied 124 logic cells and reused 101 nets of the layout, so the patch stage added 153 cells and swept 40, and repair added 10 hold buffers (run record *Functional ECO on the kit-update layout*). The patch stage first clocked each new flip-flop from the leaf net of its nearest register on the same clock, and seven of them joined one leaf net, which missed the clock slew limit at TT in the clean-clone run of bbd0bd9 (64.4 ps against 60 ps on four pins). At 7eb380c each leaf net that already took a new flip-flop counts as 10 um farther, so the new flops spread over the nearby leaves, at most three to one. The layout of 7eb380c added 156 cells (the 153 of the patch and three hold buffers of repair), swept 40, and gave ``SIGNOFF PASS`` (run record *Release 1.1*).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Kit-update ECO layout
     - Functional ECO layout
   * - Setup slack at SS, hold slack at FF, functional mode
     - +76.9 ps, +9.8 ps
     - +20.7 ps, +2.6 ps
   * - Setup slack at SS, shift mode
     - +675 ps
     - +675 ps
   * - ``clk`` skew at the port registers, SS
     - 16.3 ps
     - 16.6 ps
   * - Static IR drop, worst rail, load window
     - 1.69%
     - 1.70%
   * - Standard-cell power at full load, and idle share (sign-off power check at TT)
     - 14.165 mW, 11.8%
     - 14.233 mW, 11.7%
   * - Changes against the start (frozen check)
     - 172 cells resized, none added, moved or removed
     - 156 added, 40 removed, 0 resized, 0 moved, 463 nets routed again
   * - Sign-off verdict
     - ``SIGNOFF PASS``, 29 checks
     - ``SIGNOFF PASS``, 30 checks

Metal-only ECO of release 1.3
-----------------------------

Release 1.3 adds a lock to ``WAY_DISABLE`` (interface specification, Configuration registers) and takes it into the spare-cell layout of the 1.2 GHz grade (``sf_slice_spare``, see the floorplan document, Spare cells) by a metal-only ECO. The ECO reconnects spare cells and their ties and routes the touched nets again. No cell is added, removed, resized or moved, fill included, so only metal and via masks change. ``rtl/``, ``eco/func`` and the released flows stay as they are.

The change is two patches in ``eco/metal`` on the release 1.1 copy of the sources: ``rtl.patch`` and ``bench.patch``. ``make metal-src`` applies them to a copy of ``build/func/src`` in ``build/metal/src``, ``make metal-sim`` runs the testbench on it, and ``make metal-synth`` synthesizes it with the grade's settings at 833 ps.

The patch ahead
~~~~~~~~~~~~~~~

The patched synthesis has one new register (``u_config.way_disable_lock``) and changes the next state of 33 others: the sixteen ``WAY_DISABLE`` bits, bit 31 of the configuration response, and the sixteen victim picks that P5 registers, because a locked write must also drop a pick of a way that it keeps disabled. Every change is an OR or AND of one new term into the register's present next state, so each is made at the register's D pin, whatever form synthesis gave the present logic.

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Function
     - Spare cells
     - Nets
   * - ``LOCK`` register, next state ``!rst & (LOCK | write & data[31])``
     - scrub island: ``sdfhx1_0``, ``invx1_0`` to ``invx1_2``, ``nor2x1_0``, ``oa21x2_0``
     - the write select ``_23153_`` and reset ``_12808_`` in the other polarity, ``u_link.rx_data[103]`` QN, new ``eco_lock``, ``eco_lock_write``, ``eco_lock_next``, and ``eco_lock_pipeline`` and ``eco_lock_link``, the lock driven to the pipeline and the link's strip by an inverter each
   * - ``WAY_DISABLE[k]`` next state OR ``LOCK & !rst & WAY_DISABLE[k]``
     - scrub island: ``nor2x1_1``, ``ao21x1_0`` to ``ao21x1_15``
     - ``_12808_``, each bit's true output, its old D net, new ``eco_lock_held`` and one new D net a bit
   * - Response bit 31 OR ``LOCK`` at address 0 on a read
     - link island: ``nor2x1_0``, ``ao21x1_0``
     - address 0 ``_12916_`` in the other polarity, the write bit ``_12908_``, the old D net, new ``eco_lock_read``
   * - Victim pick of way k AND NOT (``LOCK`` & read in P4 & ``WAY_DISABLE[k]``)
     - pipeline island: ``nand2x1_0``, ``oa21x2_0`` to ``oa21x2_15``
     - ``_23187_`` (read in P4), each bit's QN, the old D net, new ``eco_lock_read4_n``
   * - Isolation of four disable bits with the least slack for the wire to the pipeline
     - scrub island ``bufx2_0`` and ``bufx2_1``, ingress island ``bufx2_0`` and ``bufx2_1``
     - QN of bits 2, 6, 14 and 15, four new nets

``eco/metal/plan.txt`` holds this as one line a spare cell, written before the run. Each spare comes from the island nearest the register that it serves. The configuration island sits at the median of all 376 configuration registers, in the south with the counters and the error status, 35 um from the ``WAY_DISABLE`` register, which sits beside the scrub island. The response register sits in the link's strip. The lock therefore takes cells of the scrub, link, ingress and pipeline islands, 46 in all, and none of the configuration island.

The ECO script
~~~~~~~~~~~~~~

``eco/metal/eco.tcl`` runs on a copy of the spare-cell layout's final database with its extracted parasitics (``build/metal_eco/0_start``). It reads each field of the plan as a plain string, split on white space, never as a Tcl list, and finds instances and nets by name with and without escaped brackets. A net or a register output is matched in either polarity through the buffers and inverters that carry it. Of the copies of the right polarity it takes the one whose driver has the most setup slack once the wire to the spare is charged at 1.2 ps/um, because a register's own output that took a 100 um wire lost 80 ps on its other paths in a trial. The script frees each taken spare and its tie, reconnects the pins, and stops on a new net without exactly one driver and a load. It then compares every instance's master, place, orientation and status with the start and stops on any change, so no cell can be moved or taken back onto a neighbour. Only the touched nets lose their wires and are routed again, globally and in detail. The script stops on a router violation, on a change to any instance or to the supply shapes, and on a timing or antenna miss, and writes the database, DEF, netlist and parasitics. ``reports/metal_eco_nets.txt`` lists the nets that were routed again.

Targets
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
   * - ``make metal-src``, ``make metal-sim``, ``make metal-sim-seeds``, ``make metal-synth``
     - the patched copy, its testbench runs over one seed or twelve, and its synthesis at 833 ps
   * - ``make spare-gds``
     - the spare-cell layout in ``build/spare/flow``
   * - ``make metal-eco``, ``make metal-eco-gds``
     - the ECO into ``build/metal_eco/final.odb``, and its GDS
   * - ``make metal-eco-masks``, ``make metal-eco-masks-case``
     - the layers that differ between the two GDS files, in ``build/metal_eco/reports/mask_layers.txt``, which may only be metal and via layers, and the same comparison failing on the grade's layout against the spare-cell one
   * - ``make metal-eco-checks``
     - the floorplan check with the spares that the plan takes, the mask comparison and its bad case, the scan shift, the four-state run of the patched RTL, the cell check and the power ratio
   * - ``make spare-checks``
     - the same for the spare-cell layout, with the plan's two bad cases
   * - ``make metal-eco-handoff``, ``make spare-handoff``
     - the hand-off views of each layout, on the updated kit

Sign-off of the metal-only ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff/sf_slice_metal_eco.toml`` includes the grade's locked limits, reads the patched copy's description (``build/metal/design.json``) and synthesis netlist, and names the updated kit's corners. Its ``[frozen]`` table starts from the spare-cell layout and keeps ``base_layers`` (the same cells in the same places, fill too), pins, pin order and outline, and lists the supply layers M8, V8 and M9, whose wires, vias and fill must not change. Its goals allow no added, removed, resized or moved cell. The equivalence check proves the final netlist equal to the patched synthesis and the RTL check equal to the patched RTL, with the taken spare flop paired with the lock register. The taken flop stays in its chain, and the scan shift of ``make metal-eco-checks`` shifts it. The ``[[fault]]`` lets a locked write clear a disable bit, which the lock run must catch.

Results of the metal-only ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO took 46 spare cells, created 45 nets and routed 136 nets again (33 new D nets, 12 other new nets, 17 tie nets and 74 nets of the layout that gained or lost a pin). By the flow's own timing the spare-cell layout had setup +36.1 ps at SS and hold +12.8 ps at FF, and the ECO layout +35.9 ps and +12.8 ps. The script also stops on a slew or load miss by its own timing: the plan's first form drove the lock to the pipeline and the link's strip from one ``INVx1`` and left 347 ps of slew at SS on four pins against 320 ps, which the sign-off electrical check found, and the lock now has an inverter for each of those wires. The layers that differ between the two GDS files are M1 to M7 and V1 to V6, 13 masks (M1 only in the landing pads of V1). The base layers, M8, M9, V7 and V8 are unchanged. The sign-off figures stand in the run record *Metal-only ECO of the WAY_DISABLE lock*.

Functional ECO of release 1.4
-----------------------------

Release 1.4 mends two faults that every earlier database carries (design review, R77 and R78). A remote snoop taken before ``frst_n`` no longer answers after the link is up again, and a ``WAY_DISABLE`` write that adds a way in the cycle in which the walker starts a flush operation restarts the flush at set 0. The mends are one RTL patch, ``eco/fix/rtl.patch``, with its bench ``eco/fix/bench.patch``, both against the release 1.1 copy of the sources. The release 1.3 patch changes none of their lines, so ``make fix-src`` applies them to ``build/func/src`` in ``build/fix/src`` and ``make fastfix-src`` to ``build/metal/src`` in ``build/fastfix/src``. Each copy is synthesized with its release's settings (``make fix-synth`` at 943 ps, ``make fastfix-synth`` with the grade's at 833 ps) and taken into its release's last layout by the stages of the functional ECO of release 1.1:

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - 
     - ``sf_slice_fix``
     - ``sf_slice_fastfix``
   * - Start layout
     - the functional ECO layout of release 1.1 (``build/funceco``, DEF 3862abbf)
     - the metal-only ECO layout of release 1.3 (``build/metal_eco``, DEF d2144708)
   * - Netlists compared
     - ``build/func/synth`` against ``build/fix/synth``
     - ``build/metal/synth`` against ``build/fastfix/synth``
   * - Constraints, kit
     - ``constraints/``, the updated kit
     - ``constraints/fast/``, the updated kit, with the spare settings
   * - Folder, targets
     - ``build/fixeco``, ``make fix-eco-db fix-eco-gds fix-eco-checks fix-eco-picture``
     - ``build/fastfixeco``, ``make fastfix-eco-db fastfix-eco-gds fastfix-eco-checks fastfix-eco-picture``

The tracker marks each entry while the link is down (``link_lost``, 24 new flip-flops), and the link clears the transmit buffer's write of a push whose entry is marked. The push keeps its cycle, its data select and its link reservation, so only the buffer's write pointer, entry enables and count change. The mark is read by the registered index of the engine's action register in the push cycle. The walker's restart term takes one more term, the start of an operation in the cycle of the change.

The patch was shaped for the ECO twice. Its first form cleared the push itself, which changed the select of the transmit data and so 664 data bits of the transmit buffer in the comparison. Its second form loaded the mark into the action register with the action's pick, and on the grade the copied 24-way read behind that late pick missed setup by 415 ps after repair. The form above changes 22 sinks.

Three changes to the release 1.1 scripts let them take a second ECO on a patched layout. Release 1.0 and release 1.1 take none of the new paths, and ``make signoff`` rebuilt their layouts with their recorded checksums:

* ``eco/func/patch_cones.py`` takes a name prefix for the new cells and nets (``fix``, ``fastfix``), because the new patch's cells took the names of the release 1.1 patch's cells, which the layout already has.
* The patch stage stitches each new flop into the chain of its clock where it adds the least wire and keeps the chains within one flop of each other. When no chain that keeps the balance lies within a legal hop of a waiting flop, the remaining flops join the nearest chains, and flops whose next stage reads them directly then move from the longest chains to the shortest, again where they add the least wire. On the grade's lock layout chains 12 and 13 have no member near the tracker, and three flops moved.
* The repair stage puts a cell whose new size does not fit back on its start place, because the swap of a rotated cell kept its far edge and shifted it onto its neighbour (the ``DPL-0033`` stop of earlier runs). It judges a new size against every placed cell, the patch's included, and holds a resized cell of the start layout in place while the new cells are legalized.

Results of the release 1.4 ECOs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - ``sf_slice_fix``
     - ``sf_slice_fastfix``
   * - Sinks compared, changed, registers added
     - 12,173, 22, 24
     - 12,173, 22, 24
   * - Cells of the patch (logic and flip-flops), cells swept
     - 112 (88 and 24), 36
     - 107 (83 and 24), 37
   * - Cells added by repair, rounds
     - 5, 1
     - 78, 3
   * - Cells added and removed against the start, moved
     - 117, 36, 0
     - 185, 37, 0
   * - Flops moved between chains, chains after
     - 0; 14 of 680 and 681 in ``clk``, 2 of 510 and 511 in ``fclk``
     - 3; 14 of 686 and 687 in ``clk``, 2 of 511 and 512 in ``fclk``
   * - Setup at SS and hold at FF, flow after repair
     - +5.4 ps, +4.9 ps
     - +28.2 ps, +8.2 ps

The sign-off configurations ``signoff/sf_slice_fix.toml`` and ``signoff/sf_slice_fastfix.toml`` include the limits of release 1.1 and of the grade. Their ``[frozen]`` tables keep the start layout's pins, pin order, outline and the place of every cell, except the swept ones, which they list, and their goals allow no moved cell and at most the patch's cells and a stated number of repair buffers. Each plants the two mends as faults, with the early report of release 1.1 and, on the grade, the lock of release 1.3. The run record *Release 1.4* gives their sign-off.
