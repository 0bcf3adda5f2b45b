Integration notes
=================

``sf_slice`` is a hard block of the compute chiplet, one flat level on ASAP7 with sixteen ``fakeram7_2048x39`` macros. The chiplet places eight of them. Each slice talks to the four clusters over its west and east edges and to the die-to-die adapter over its south edge, and it takes its supply from M9. The interface specification gives the behaviour at the ports.

Two databases are handed off, both from release 1.4 (see Release 1.4 databases; run record *Release 1.4*). ``sf_slice_fix`` is the 943 ps slice: the functional ECO layout of release 1.1 on the updated kit after the release 1.4 ECO, which drops the response of a remote snoop taken before the link last went down and restarts a flush that a way joins in the walker's start cycle (design review table, R77 and R78). ``sf_slice_fastfix`` is the 1.2 GHz grade with its spare islands and the way-disable lock, the metal-only ECO layout of release 1.3 after the same ECO. Each keeps the outline, pins, supply straps, macros and the place of every cell of the layout that it starts from, so the outline, pins and supply straps below hold for both, as for the layouts of earlier releases. The six databases of releases 1.0 to 1.3 (base, kit-update ECO, functional ECO, grade, spare-cell variant and metal-only ECO) are withdrawn, because they carry both faults. Their layouts are still built, since the two ECOs start from them, and the sections below that describe them describe the start of each release 1.4 database. Figures marked *base*, *ECO* and *functional ECO* come from the sign-off runs of those layouts (run records *Closing sign-off of the base layout*, *Kit-update ECO on the closed base layout* and *Release 1.1*).

Views
-----

``make handoff`` writes the views of ``sf_slice_fix`` into ``build/fixeco/handoff/`` and those of ``sf_slice_fastfix`` into ``build/fastfixeco/handoff/``, under the same file names. The targets ``base-handoff``, ``eco-handoff``, ``func-eco-handoff``, ``fast-handoff``, ``spare-handoff`` and ``metal-eco-handoff`` still write the views of the withdrawn layouts. Each Liberty view is written from the final layout with its extracted wires and propagated clocks, in the functional mode, in a session that reads only its own corner's libraries. The views of both release 1.4 databases are written on the updated kit, those of ``sf_slice_fastfix`` from the grade's own constraints (``constraints/fast/``).

.. list-table::
   :header-rows: 1
   :widths: 26 40 34

   * - File
     - Content
     - Corner
   * - ``sf_slice.gds``
     - Final layout with the kit's cell layouts merged in (the updated kit's for the ECO)
     - 
   * - ``sf_slice.lef``
     - Abstract: size, pins, and obstructions on M1 to M9 over the whole outline
     - 
   * - ``sf_slice.v``
     - Final netlist with the scan chains, without taps and fillers
     - 
   * - ``sf_slice.spef``
     - Parasitics extracted from the final layout
     - the kit's one set of extraction rules (the updated rules for the ECO)
   * - ``sf_slice_SS.lib``
     - Timing model, functional mode
     - SS, 0.63 V, 100 C
   * - ``sf_slice_TT.lib``
     - Timing model, functional mode
     - TT, 0.7 V, 25 C
   * - ``sf_slice_FF.lib``
     - Timing model, functional mode
     - FF, 0.77 V, 0 C
   * - ``sf_slice.sdc``, ``sf_slice_func.sdc``, ``sf_slice_shift.sdc``
     - The block's constraints: layout, functional mode and scan shift
     - 

The kit ships no layout of the SRAM macro, so the GDS holds each macro as the abstract from its LEF. You must merge the macro's own layout at the chip level. The kit's macro has a typical timing view only, which the block's constraints derate by 10%, and the views of all three corners read that same view, so every arc that passes through a macro is an estimate. The Liberty views are written from a copy of the constraints without ``set_driving_cell``, so their inputs have no driving cell and you apply your own drivers. Scan shift is not in the Liberty views. Time it with the netlist, the SPEF and ``sf_slice_shift.sdc``.

The constraints take the mean clock arrival at the registers from the sign-off command's ``sdc.tcl``, which ``sf_slice.sdc`` sources from the command's installed place. Read them where that command is installed.

Outline and placement
---------------------

The figures are those of the base. The ECO's frozen check found the outline, the pins and the placement unchanged.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Value
   * - Outline, origin at the lower left corner
     - 218.538 x 349.650 um, aspect 1.600
   * - Area
     - 76,411.8 um2, of which the macros take 54,191.6 um2
   * - Orientation
     - R0, as built. The clusters' pins are on the west and east edges and the link on the south edge.
   * - Cells
     - 62,925 standard cells besides taps and fill, and the 16 macros. The ECO resized 172 of them in place.
   * - Signal layers
     - M2 to M7, with M1 used only for cell pins and rails
   * - Supply pins
     - M9 only

The abstract obstructs M1 to M9 over the whole outline, so no chip wire can cross the block. The outer macros stand against the west and east edges and the north tier against the north edge. Their M4 obstructions are wide metal and need 0.072 um to any other M4 shape, so keep your M4 at least that far from those three edges.

Pins
----

Every signal pin is on the die edge, placed by script in port order. Within a group the first name in the table is nearest the origin, and a bus runs from bit 0 upwards. The pins of a group are spread evenly and snapped to the routing tracks, so each pitch in the table is a mean. The pins were read from the DEF of the base.

.. list-table::
   :header-rows: 1
   :widths: 30 12 10 48

   * - Ports, in order
     - Edge
     - Layer
     - Position (um)
   * - ``cl1_req_valid``, ``cl1_req_ready``, ``cl1_req_data[63:0]``, ``cl1_snp_valid``, ``cl1_snp_ready``, ``cl1_snp_data[63:0]``, ``cl1_ack_valid``, ``cl1_ack_data[15:0]``
     - west
     - M6
     - y = 4.560 to 170.256, pitch 1.120
   * - ``rst_n``, ``clk``
     - west
     - M6
     - y = 176.528 and 177.488
   * - ``cl0_*``, in the order of ``cl1_*``
     - west
     - M6
     - y = 179.408 to 345.104, pitch 1.120
   * - ``cl3_*``, in the order of ``cl1_*``
     - east
     - M6
     - y = 4.560 to 170.256
   * - ``cl2_*``, in the order of ``cl1_*``
     - east
     - M6
     - y = 179.408 to 345.104
   * - ``scan_en``, ``test_mode``, then ``scan_in[0]``, ``scan_out[0]`` to ``scan_in[7]``, ``scan_out[7]``
     - south
     - M5, M7 alternating
     - x = 5.148 to 44.560
   * - ``fl_rx_valid``, ``fl_rx_credit``, ``fl_rx_data[127:0]``
     - south
     - M5, M7 alternating
     - x = 49.980 to 107.152, pitch 0.443
   * - ``fclk``, ``frst_n``
     - south
     - M5
     - x = 109.404 and 110.412
   * - ``fl_tx_valid``, ``fl_tx_credit``, ``fl_link_up``, ``fl_tx_data[127:0]``
     - south
     - M5, M7 alternating
     - x = 111.612 to 168.828, pitch 0.440
   * - ``scan_in[8]``, ``scan_out[8]`` to ``scan_in[15]``, ``scan_out[15]``
     - south
     - M5 (``scan_in``), M7 (``scan_out``)
     - x = 174.348 to 213.264

No pin is on the north edge. An M6 pin is 0.070 um deep and 0.032 um wide, an M5 pin 0.024 um wide and 0.084 um deep, and an M7 pin 0.032 um wide and 0.070 um deep. Every port has a buffer between its pin and its register.

Supply
------

VDD and VSS are pins on M9 over the full height of the block, 1.6 um wide, 14 straps of each on a pitch of 16 um. Connect your grid to every strap, from above through V9 or by M9 straps that meet them at the north or south edge.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Net
     - First strap (x, um)
     - Last strap (x, um)
   * - VSS
     - 3.2 to 4.8
     - 211.2 to 212.8
   * - VDD
     - 6.4 to 8.0
     - 214.4 to 216.0

The abstract also shows short VDD and VSS pieces on M8 at the west and east edges, where the block's M8 straps end. They are not meant as connections, and the sign-off command fed the grid at the M9 pins alone.

The sign-off command judged the static drop at the power of the ``workload`` run's load window (run record *Release 1.0*). It counted each macro at its Liberty power plus the specification's 5 mW, so the drops and the block's current of about 172 mA at 0.7 V are estimates. The drop in your grid up to the M9 pins adds to the block's own, and the specification allows 3% for the whole path.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Base
     - ECO
   * - Power at which the drop was judged
     - 120.3 mW
     - 120.5 mW
   * - Static drop in the block, VDD and VSS
     - 1.17%, 1.66%
     - 1.18%, 1.69%
   * - Left for your grid at the block's pins, VDD and VSS
     - 1.83%, 1.34%
     - 1.82%, 1.31%

If your grid keeps within the ECO's share, it serves both databases.

Clocks
------

The two clocks are asynchronous to each other, and only the two link FIFOs and the reset and status synchronizers cross between them. Each clock pin drives one clock buffer (``BUFx12f_ASAP7_75t_L``) inside the block.

.. list-table::
   :header-rows: 1
   :widths: 12 12 16 30 30

   * - Clock
     - Period
     - Uncertainty (setup, hold)
     - Mean arrival at the registers, SS and FF (base, ECO, functional ECO)
     - Domain
   * - ``clk``
     - 943 ps
     - 28 ps, 8 ps
     - 447.2 ps, 273.7 ps (base), 462.7 ps, 280.9 ps (ECO), 462.9 ps, 281.0 ps (functional ECO)
     - Filters, tracker, cluster ports, configuration
   * - ``fclk``
     - 1250 ps
     - 38 ps, 8 ps
     - 161.4 ps, 97.0 ps (base), 167.9 ps, 99.6 ps (ECO), 167.9 ps, 99.6 ps (functional ECO)
     - Flit link registers and credits

Balance your tree on these figures. They are the sign-off command's, on its extracted wires, and each is the mean over every rising-edge register of the clock with macros and clock gates left out (9,475 registers of ``clk`` and 1,021 of ``fclk``). The port budgets in the constraints count from the register nearest this mean, and both sign-off runs met them on that basis. The 795 ``clk`` port registers average 445.8 ps at SS on the base, 1.4 ps before the mean of every register. The skew of ``clk`` at the port registers, the largest distance of a port register's arrival from that mean, was 12.9 ps at SS on the base, 16.3 ps on the ECO and 16.6 ps on the functional ECO, against 47.15 ps allowed. In scan shift both clocks run at 10 ns. Inside the block ``clk`` passes a clock gate that stops the core while the slice is idle, so the idle figures under Power assume that both clocks keep running.

The flow's clock report of release 1.0 gave 331.4 ps at SS on the base, because its extraction never reached the timer and the tree was timed without wires. The report now reads its extraction back and gives 439.3 ps at the port registers and 442.2 ps over every register. The 5 ps left to the sign-off figure comes from the extraction, chiefly the via resistance that the sign-off command gives the cut layers, so use the flow's figure only to compare layouts. The run record *Clock arrival of the flow and of the sign-off command* measures each factor.

Resets
------

Each reset pin is active low and passes a two-stage synchronizer in its own clock domain, and every register resets synchronously, so the reset's clock must run while the pin is low and for three cycles after it rises. A reset takes effect at the third rising edge of its clock after the pin falls and ends at the third edge after the pin rises.

.. list-table::
   :header-rows: 1
   :widths: 12 10 18 60

   * - Reset
     - Clock
     - Shortest pulse
     - Effect of this reset alone
   * - ``rst_n``
     - ``clk``
     - 3 ``clk`` cycles
     - Both filter levels are emptied, waiting ``CMP`` and ``INV`` words are dropped, the configuration registers return to their reset values and acknowledges are ignored. After the pin rises, the slice writes every set invalid for 2048 cycles before any ``clN_req_ready`` rises. The link goes down and comes up after that write.
   * - ``frst_n``
     - ``fclk``
     - not specified (see below)
     - The link goes down: ``fl_link_up`` falls, both link buffers empty and the credits of both directions return to zero. Remote snoops and configuration reads in flight finish their local work, and their responses are dropped. The filters and the cluster traffic are not touched.

``rst_n`` must stay low for at least three ``clk`` cycles, because the pin is asynchronous and the core clock gate opens one cycle after the reset takes effect. The interface specification gives no shortest pulse for ``frst_n``. The testbench's ``reset_fclk`` run holds it low until ``fl_link_up`` has fallen and for 12 ``fclk`` cycles more, so hold it at least that long. No port accepts a transfer while the logic behind it is in reset, and a transfer in the two cycles between the pin falling and the reset taking effect is lost with the reset.

You can release the two resets in either order. ``fl_link_up`` rises only once both domains are out of reset and the start-up write has ended, so the adapter sees the link come up about 2048 ``clk`` cycles after ``rst_n`` rises. While ``fl_link_up`` is low, the adapter must hold its own end of the link in reset and send no flits. A ``clk`` reset is part of a reset of the chiplet's coherence domain, so reset the clusters' caches together with ``rst_n``. In test mode (``test_mode`` high) the raw reset pins reach the registers directly, bypassing the synchronizers.

Scan
----

Every flip-flop is on one of 16 scan chains, which never mix the two clock domains. The chains run from ``SI`` to ``QN``, so each stage inverts the shifted data, and a chain of odd length delivers its pattern inverted.

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - Chains (``scan_in[N]`` to ``scan_out[N]``)
     - Clock
     - Length
     - Output
   * - 4
     - ``fclk``
     - 511
     - inverted
   * - 5
     - ``fclk``
     - 510
     - as shifted in
   * - 8, 11, 13
     - ``clk``
     - 676
     - as shifted in
   * - 0 to 3, 6, 7, 9, 10, 12, 14, 15
     - ``clk``
     - 677
     - inverted

The lengths are from the chain record of the base, 10,496 flip-flops in all, and the ECO keeps its stitching. The functional ECO adds 29 flip-flops, each to a ``clk`` chain where it adds the least wire, with the ``clk`` chains kept within one flop of each other. Its chain record (``build/funceco/reports/scan_chains.txt``) gives these lengths:

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - Chains of the functional ECO
     - Clock
     - Length
     - Output
   * - 4
     - ``fclk``
     - 511
     - inverted
   * - 5
     - ``fclk``
     - 510
     - as shifted in
   * - 11, 14
     - ``clk``
     - 678
     - as shifted in
   * - 0 to 3, 6 to 10, 12, 13, 15
     - ``clk``
     - 679
     - inverted

``make check-scan`` shifted every chain of each database's final netlist with its length and polarity, the functional ECO's through ``make func-eco-checks``. To shift, hold ``scan_en`` and ``test_mode`` high and run both clocks at 10 ns (100 MHz). Every clock gate takes ``scan_en`` as its test enable, so every flip-flop is clocked during shift. The shift constraints give the tester 3 ns, 30% of the period, at each end of a chain. In functional mode hold ``scan_en`` and ``test_mode`` low, and the scan inputs are ignored.

Port budgets
------------

Port delays count from the clock arrival at the register nearest the mean arrival over every register of the clock (see Clocks). The figures below are the outside delays of the specification, as the constraints set them. Every port is driven by a ``BUFx4_ASAP7_75t_L`` and loaded with 10 fF in the constraints. Both sign-off runs met every budget in both modes at SS, TT and FF.

.. list-table::
   :header-rows: 1
   :widths: 28 10 22 20 20

   * - Ports
     - Clock
     - Outside delay, max and min
     - Uncertainty
     - Left inside
   * - ``cl*`` inputs and outputs
     - ``clk``
     - 425 ps, 0 ps
     - 28 ps
     - 490 ps
   * - ``fl_*`` inputs
     - ``fclk``
     - 500 ps, 0 ps
     - 38 ps
     - 712 ps
   * - ``fl_*`` outputs
     - ``fclk``
     - 560 ps, 0 ps
     - 38 ps
     - 652 ps
   * - ``scan_in``, ``scan_out``
     - the clock of the chain
     - 30% of the period, 0 ps
     - 
     - 
   * - ``rst_n``, ``frst_n``
     - own clock
     - arrival within one period of the own clock, no hold check
     - 
     - 

An outside minimum of 0 ps means that your logic must hold each input until the clock edge at the block's registers, and must expect each output to change from that edge on. ``scan_en`` and ``test_mode`` are static in both modes.

Power
-----

The figures are those of the sign-off command's power check on the final layouts, on the basis set out in the run record *Power figures of the base layout*: the typical corner (TT, 0.7 V, 25 C), extracted wires, and the activity of every pin from the testbench run on the final netlist, without glitches. Full load is the ``workload`` run over its load window, with all four clusters busy and traffic on the link. Idle is the ``idle`` run over its idle window, with both clocks running and no requests. Standard-cell power is the total less the macros. The base's full-load figures come from the run record *Closing sign-off of the base layout*, and the other three columns from *Kit-update ECO on the closed base layout*.

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Sign-off power check (mW)
     - Base, idle
     - Base, full load
     - ECO, idle
     - ECO, full load
   * - Standard cells
     - 1.665
     - 13.962
     - 1.670
     - 14.165
   * - of which the clock network
     - 1.253
     - 6.166
     - 1.259
     - 6.226
   * - Macros by the kit's Liberty (estimate)
     - 2.104
     - 26.303
     - 2.104
     - 26.307
   * - Total with the specification's 5 mW a macro added (estimate)
     - 83.77
     - 120.26
     - 83.77
     - 120.47

Idle standard-cell power is 11.9% of full load on the base and 11.8% on the ECO, against the specification's 15%. The macro figures rest on the kit's abstract, typical-only model.

Kit-update ECO
--------------

The kit update bans every SLVT flip-flop, latch and clock gate and every ``xp33`` cell, and raises wire capacitance by 12% on M1 to M4 and 8% on M5 to M7. It is applied by an ECO on the base database, which keeps the outline, the pins, the macros and the place of every cell. On the base every banned cell had an LVT twin of the same footprint, so the ECO swapped all 172 in place, and the repair found no miss to repair. Your placement and connections stay as they are, and you take the ECO's netlist, SPEF, Liberty views and GDS in place of the base's. doc/eco.rst describes the ECO.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Base
     - ECO
   * - SLVT flip-flops, latches and clock gates
     - 62, 0, 110
     - 0, 0, 0
   * - ``xp33`` cells
     - 0
     - 0
   * - SLVT share of the standard cells
     - 2.89%
     - 2.62%
   * - Changes against the base (frozen check)
     - 
     - 172 cells resized, none added, moved or removed, no net routed again
   * - Setup slack at SS, hold slack at FF, functional mode (estimates where a path passes a macro)
     - +102.9 ps, +10.4 ps
     - +76.9 ps, +9.8 ps
   * - Setup slack at SS, shift mode
     - +680 ps
     - +675 ps
   * - Sign-off verdict
     - ``SIGNOFF PASS``, 28 checks
     - ``SIGNOFF PASS``, 29 checks

The cell counts are from ``make eco-banned`` and the SLVT shares from ``make check-cells``, each on the layout named.

Functional ECO of release 1.1
-----------------------------

Release 1.1 changes the behaviour at the ports in the Errors rules of the interface specification only: a read that waits over damaged ways counts and records its error at once, so an ``ERR`` flit goes out, records again after each clear of ``ERR_STATUS`` bit 1 while it waits, and a ``WAY_DISABLE`` write that disables a read's victim pick in flight makes the read try again instead of writing into the disabled way. The ports, their names, pins, budgets and the register map are unchanged. The change was taken into the ECO database by a functional ECO (doc/eco.rst), which kept the place of every cell and added 29 flip-flops and their logic in the centre column beside the pipeline, ingress and the configuration block.

.. image:: images/sf_slice_func_eco_layout.png
   :width: 260
   :alt: The functional ECO layout, with the cells that it added marked in white

The picture is drawn by ``make func-eco-picture`` from the layout of the release run. The added flip-flops are:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Registers
     - Purpose
   * - ``u_ingress.reported[0]`` to ``[3]``
     - a cluster's waiting read has reported
   * - ``u_pipe.operation2[88]`` to ``operation5[88]``
     - the reported flag carried with the operation
   * - ``u_pipe.pick_global5[7:0]``, ``u_pipe.pick_cluster5[7:0]``
     - the victim pick as made, before the ``WAY_DISABLE`` mask
   * - ``u_pipe.report6``, ``u_pipe.report_again6``, ``u_pipe.report_cluster6``, ``u_pipe.cluster_way6``, ``u_pipe.stale6``
     - the early report, its repeat, the way that it names, and a try to repeat at once

Each new flip-flop takes its clock from a leaf net of the existing tree near it, at most three to a leaf net, so the tree needs no change at the top.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ECO
     - Functional ECO
   * - Setup slack at SS, hold slack at FF, functional mode (estimates where a path passes a macro)
     - +76.9 ps, +9.8 ps
     - +20.7 ps, +2.6 ps
   * - Setup slack at SS, shift mode
     - +675 ps
     - +675 ps
   * - Static IR drop, worst rail, load window
     - 1.69%
     - 1.70%
   * - Standard-cell power at full load, idle share (sign-off power check at TT)
     - 14.165 mW, 11.8%
     - 14.233 mW, 11.7%
   * - Flip-flops
     - 10,496
     - 10,525
   * - Changes against the ECO (frozen check)
     - 
     - 156 cells added, 40 removed, 0 resized, 0 moved, 463 nets routed again
   * - Sign-off verdict
     - ``SIGNOFF PASS``, 29 checks
     - ``SIGNOFF PASS``, 30 checks

Take the functional ECO database's netlist, SPEF, Liberty views and GDS in place of the ECO database's. The scan chains change as given under Scan.

1.2 GHz grade
-------------

The 1.2 GHz grade is a second implementation of the release 1.1 function with ``clk`` at 833 ps, built on the updated kit in the outline, pins, pin order, macro placement and grid of the functional ECO database (specification, 1.2 GHz grade). Its cells and wires are its own. You can place it where the slice goes, with the same pins and supply straps, but you must time it with its own views and balance your clock tree to its own arrival, because its tree is shorter. ``make fast-gds`` builds it into ``build/fast/flow``, and ``make fast-handoff`` writes its views into ``build/fast/flow/handoff/`` under the file names of the table under Views, with its own constraints (``constraints/fast/``).

.. image:: images/sf_slice_fast_layout.png
   :width: 260
   :alt: The 1.2 GHz grade's layout, with the cells of each unit coloured in the four channels, the centre column, the centre channel and the south strip

The picture is drawn by ``make fast-picture``. The table gives what differs for you against the functional ECO database. The grade's figures come from the sign-off command on the grade's layout (run record *1.2 GHz grade*).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Functional ECO (release 1.1)
     - 1.2 GHz grade
   * - ``clk`` period, uncertainty (setup, hold)
     - 943 ps, 28 ps, 8 ps
     - 833 ps, 28 ps, 8 ps
   * - Cluster port budgets, outside delay max and min, left inside
     - 425 ps, 0 ps, 490 ps
     - 375 ps, 0 ps, 430 ps
   * - Flit link budgets, ``fclk``, resets, scan
     - as under Port budgets
     - unchanged, with the reset and crossing bounds of ``clk`` at 833 ps
   * - Mean ``clk`` arrival at the registers, SS, TT and FF
     - 462.9 ps, 347.0 ps, 281.0 ps
     - 400.9 ps, 304.2 ps, 249.4 ps
   * - Mean ``fclk`` arrival, SS and FF
     - 167.9 ps, 99.6 ps
     - 175.7 ps, 106.9 ps
   * - ``clk`` skew at the port registers, SS
     - 16.6 ps
     - 13.6 ps, against 41.65 ps allowed
   * - Setup slack at SS, hold slack at FF (functional mode)
     - +20.7 ps, +2.6 ps
     - +48.7 ps, +12.4 ps
   * - Standard-cell power at full load and idle, idle share (TT)
     - 14.233 mW, 1.671 mW, 11.7%
     - 17.590 mW, 2.361 mW, 13.4%
   * - Clock network power at full load (TT)
     - 6.2 mW
     - 8.4 mW
   * - Total power at full load with 5 mW or 5.7 mW a macro (estimate)
     - 120.5 mW
     - 138.3 mW
   * - Static IR drop, worst rail
     - 1.70%
     - 1.57%
   * - SLVT share, banned cells
     - 2.62%, 0
     - 8.68%, 0
   * - Standard cells placed, flip-flops
     - 63,041, 10,525
     - 65,894, 10,525
   * - Scan chains
     - 14 of 678 and 679 in ``clk``, 2 of 510 and 511 in ``fclk``
     - 14 of 678 and 679 in ``clk``, 2 of 510 and 511 in ``fclk``, in its own order

The grade's chains hold the same flip-flops in another order, so use its own netlist's chain record for test patterns. The ``ERR`` flit of a read that reports at its first try leaves within 17 ``clk`` periods of the take in the grade, against 16 at 943 ps (interface specification, Requests over damaged ways).

Spare-cell variant and metal-only ECO
-------------------------------------

Release 1.3 adds two databases of the 1.2 GHz grade. The spare-cell variant (``sf_slice_spare``) is the grade's netlist laid out again with 19 islands of spare cells, 743 cells in all, in the grade's outline, pins, pin order, macros and grid (floorplan document, Spare cells). The metal-only ECO (``sf_slice_metal_eco``) is that layout after the lock of ``WAY_DISABLE`` was made from 46 of its spares, with every cell in its place and only the M1 to M7 and V1 to V6 masks changed (ECO document, Metal-only ECO of release 1.3). Both take the grade's place on the chiplet with the grade's pins and supply straps, and you time each with its own views. ``make spare-handoff`` and ``make metal-eco-handoff`` write their views into ``build/spare/flow/handoff/`` and ``build/metal_eco/handoff/`` under the file names of the table under Views, from the grade's constraints (``constraints/fast/``).

The figures below are the sign-off command's on each layout (run records *Spare-cell variant of the 1.2 GHz grade* and *Metal-only ECO of the WAY_DISABLE lock*). What is not listed is as for the grade.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Spare-cell variant
     - Metal-only ECO
   * - Mean ``clk`` arrival at the registers, SS, TT and FF
     - 404.9 ps, 306.7 ps, 251.0 ps
     - 404.9 ps, 306.8 ps, 251.0 ps
   * - Mean ``fclk`` arrival, SS and FF
     - 173.7 ps, 105.7 ps
     - 173.7 ps, 105.7 ps
   * - ``clk`` skew at the port registers, SS
     - 16.8 ps, against 41.65 ps allowed
     - 16.8 ps
   * - Setup slack at SS, hold slack at FF (functional mode)
     - +38.3 ps, +12.8 ps
     - +38.2 ps, +12.8 ps
   * - Standard-cell power at full load and idle, idle share (TT)
     - 18.139 mW, 2.234 mW, 12.3%
     - 18.147 mW, 2.234 mW, 12.3%
   * - Static IR drop, worst rail
     - 1.91%
     - 1.92%
   * - SLVT share, banned cells
     - 7.44%, 0
     - 7.44%, 0
   * - Standard cells placed, flip-flops, spare cells
     - 66,962, 10,525 and 84 spare flops, 743
     - 66,962, 10,526 with the lock, 697 spares left untaken
   * - Scan chains
     - 14 of 684 and 685 in ``clk``, 2 of 511 and 512 in ``fclk``
     - the same chains, with the lock register in the place of its spare flop

The spare flops are scan flops in the chains, so the chain lengths above count them, and a test program for either database must shift the longer chains. In the metal-only ECO the lock register (``spare_scrub_sdfhx1_0``) keeps the name of its spare, and its scan cell captures the lock in capture mode. The disable bits set while ``LOCK`` is set stay set until ``rst_n`` (interface specification, Way-disable lock).

Release 1.4 databases
---------------------

Release 1.4 takes two mends into the last layout of each clock by a functional ECO (ECO document, Functional ECO of release 1.4). ``sf_slice_fix`` starts from the functional ECO layout of release 1.1 and ``sf_slice_fastfix`` from the grade's metal-only ECO layout of release 1.3. Each keeps its start's outline, pins, pin order, supply straps, macros and the place of every cell, so you place and connect each as its start, with the grade's constraints for ``sf_slice_fastfix``. The ECO adds cells and changes the scan chains, so you time each database with its own views and shift its own chains.

The figures below are the sign-off command's on each layout in the release run (run record *Release 1.4*), and the idle figures its power check on each layout's idle run. What is not listed is as for the start layout.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - ``sf_slice_fix``
     - ``sf_slice_fastfix``
   * - ``clk`` period
     - 943 ps
     - 833 ps
   * - Mean ``clk`` arrival at the registers at SS, skew at the port registers
     - 463.0 ps, 19.5 ps
     - 405.1 ps, 15.5 ps
   * - Setup slack at SS, hold slack at FF (functional mode)
     - +20.9 ps, +2.7 ps
     - +28.9 ps, +5.9 ps
   * - Standard-cell power at full load and idle, idle share (TT)
     - 14.308 mW, 1.672 mW, 11.7%
     - 18.225 mW, 2.239 mW, 12.3%
   * - Static IR drop, worst rail
     - 1.83%
     - 1.92%
   * - Standard cells placed, flip-flops
     - 63,122, 10,549
     - 67,110, 10,550 and 84 spare flops
   * - Cells added, removed and resized against the start layout
     - 117, 36, 3
     - 185, 37, 21

The scan chains of each database are in its chain record (``build/fixeco/reports/scan_chains.txt``, ``build/fastfixeco/reports/scan_chains.txt``), and every chain still runs from ``scan_in[N]`` to ``scan_out[N]``. ``sf_slice_fix`` has 14 chains of 680 and 681 flops in ``clk`` and 2 of 510 and 511 in ``fclk``. ``sf_slice_fastfix`` has 14 of 686 and 687 in ``clk`` and 2 of 511 and 512 in ``fclk``, and three of its flops sit in other chains than in the start layout (``u_backinv.complete_line[37]`` and ``u_tracker.g_entry[23].stored[40]`` in chain 13, ``u_backinv.complete_line[19]`` in chain 12). The polarity of each chain's output follows from its flops and inverters, as ``make check-scan`` traces it, and a test program must take it from the database's own netlist. ``sf_slice_fastfix`` keeps the lock of release 1.3 and the 697 spares that its metal-only ECO left, tied, in their islands.

Open items
----------

Both handed-over databases are signed off. The item below stays listed in ``signoff/pending``.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Item
     - State
   * - Starting utilization
     - 29.5% against 53%, by the floorplan check in the closing sign-off run (29.7% for the grade). The two tiers of macros set the outline, and the netlist cannot fill any outline that the aspect limit of 1.6 allows.

Release 1.2 left two more items open, both faults of the bench and not of the slice, and release 1.2.1 mended them (design review table, R60 to R63). The grade's gate-level ``protocol`` run failed from two of the sign-off command's four random starts, because the bench's clocks began at a random level and moved its random stimulus, against which one case raced a fixed acknowledge delay. The bench's bound on the ``ERR`` flit was 16 ``clk`` periods where the interface gives 17 at 833 ps. With the mended bench the twelve runs give the same port traces from four random starts on each of the four final netlists, so the slice's outputs after a reset do not depend on the contents of its registers and memories at power-up in those runs (run record *Random starts and races in the bench*).

Note also the following:

* The DRC deck ran on 154 of the die's 770 windows in each sign-off run, as the command samples them, and found no judged marker. It does not judge the 48,050 markers of the 13 rules that the kit's stock blocks break too.
* The project's own power check (``make check-power-ratio``) reads about 13% high at full load and 4% high at idle against the figures under Power. It gave 15.735 mW and 1.726 mW (11.0%) on the base and 16.005 mW and 1.733 mW (10.8%) on the ECO.
* Power was measured at the typical corner only.
