Integration notes
=================

``sf_slice`` is a hard block of the compute chiplet, one flat level on ASAP7 with sixteen ``fakeram7_2048x39`` macros. The chiplet places eight of them. Each slice talks to the four clusters over its west and east edges and to the die-to-die adapter over its south edge, and it takes its supply from M9. The interface specification gives the behaviour at the ports.

Figures marked *base layout* come from the layout that the flow of commit a0babaa built. It is the layout that the last whole sign-off run read (run record *Sign-off run of the frozen netlist*), and the base database of the hand-off. The block is not signed off (see Open items).

Views
-----

``make handoff`` writes the views into ``build/flow/handoff/``. The Liberty views are written from the final layout with its extracted wires and propagated clocks, in the functional mode, each in a session with only its own corner's libraries.

.. list-table::
   :header-rows: 1
   :widths: 26 40 34

   * - File
     - Content
     - Corner
   * - ``sf_slice.gds``
     - Final layout with the kit's cell layouts merged in
     - 
   * - ``sf_slice.lef``
     - Abstract: size, pins, and obstructions on M1 to M9 over the whole outline
     - 
   * - ``sf_slice.v``
     - Final netlist with the scan chains, without taps and fillers
     - 
   * - ``sf_slice.spef``
     - Parasitics extracted from the final layout
     - the kit's one set of extraction rules
   * - ``sf_slice_slow.lib``
     - Timing model, functional mode
     - SS, 0.63 V, 100 C
   * - ``sf_slice_fast.lib``
     - Timing model, functional mode
     - FF, 0.77 V, 0 C
   * - ``sf_slice.sdc``, ``sf_slice_func.sdc``, ``sf_slice_shift.sdc``
     - The block's constraints: layout, functional mode and scan shift
     - 

The kit ships no layout of the SRAM macro, so the GDS holds each macro as the abstract from its LEF. You must merge the macro's own layout at the chip level. The kit's macro has a typical timing view only, which the block's constraints derate by 10%, so every arc of the Liberty views that passes through a macro is an estimate. The inputs of the Liberty views have no driving cell, and you apply your own drivers. Scan shift is not in the Liberty views. Time it with the netlist, the SPEF and ``sf_slice_shift.sdc``.

The constraints take the mean clock arrival at the registers from the sign-off command's ``sdc.tcl``, which ``sf_slice.sdc`` sources from the command's installed place. Read them where that command is installed.

Outline and placement
---------------------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Value (base layout)
   * - Outline, origin at the lower left corner
     - 233.118 x 349.650 um, aspect 1.500
   * - Area
     - 81,509.7 um2, of which the macros take 54,191.6 um2
   * - Orientation
     - R0, as built. The clusters' pins are on the west and east edges and the link on the south edge.
   * - Signal layers
     - M1 to M7
   * - Supply layers
     - M8 and M9 only

The abstract obstructs M1 to M9 over the whole outline, so no chip wire can cross the block. The outer macros stand against the west and east edges and the north tier against the north edge. Their M4 obstructions are wide metal and need 0.072 um to any other M4 shape, so keep your M4 at least that far from those three edges.

Pins
----

Every signal pin is on the die edge, placed by script in port order. Within a group the first name in the table is nearest the origin, and a bus runs from bit 0 upwards. The pins were read from the base layout's DEF.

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
     - x = 49.980 to 114.448, pitch 0.484
   * - ``fclk``, ``frst_n``
     - south
     - M5
     - x = 116.700 and 117.660
   * - ``fl_tx_valid``, ``fl_tx_credit``, ``fl_link_up``, ``fl_tx_data[127:0]``
     - south
     - M5, M7 alternating
     - x = 118.908 to 183.372, pitch 0.484
   * - ``scan_in[8]``, ``scan_out[8]`` to ``scan_in[15]``, ``scan_out[15]``
     - south
     - M5 (``scan_in``), M7 (``scan_out``)
     - x = 188.940 to 227.792

No pin is on the north edge. An M6 pin is 0.070 um deep and 0.032 um wide, an M5 pin 0.024 um wide and 0.084 um deep, and an M7 pin 0.032 um wide and 0.070 um deep. Every port has a buffer between its pin and its register.

Supply
------

VDD and VSS are pins on M9 over the full height of the block, 1.6 um wide, 15 straps of each on a pitch of 16 um. Connect your grid to every strap, from above through V9 or by M9 straps that meet them at the north or south edge.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Net
     - First strap (x, um)
     - Last strap (x, um)
   * - VSS
     - 3.2 to 4.8
     - 227.2 to 228.8
   * - VDD
     - 6.4 to 8.0
     - 230.4 to 232.0

The abstract also shows short VDD and VSS pieces on M8 at the west and east edges, where the block's M8 straps end. They are not meant as connections, and the sign-off command fed the grid at the M9 pins alone.

The last whole sign-off run gave a static drop of 1.19% on VDD and 1.41% on VSS, fed over the M9 pins, at 123.3 mW (run record *Sign-off run of the frozen netlist*). That power counts each macro at its Liberty power plus the specification's 5 mW, so the drop and the block's current of about 176 mA at 0.7 V are estimates. The drop in your grid up to the M9 pins adds to the block's own. With the specification's 3% for the whole path, your grid may drop at most 1.81% on VDD and 1.59% on VSS at the block's pins.

Clocks
------

The two clocks are asynchronous to each other, and only the two link FIFOs and the reset and status synchronizers cross between them. Each clock pin drives one clock buffer (``BUFx12f_ASAP7_75t_L``) inside the block.

.. list-table::
   :header-rows: 1
   :widths: 12 12 16 30 30

   * - Clock
     - Period
     - Uncertainty (setup, hold)
     - Mean arrival at the port registers, SS and FF (base layout)
     - Domain
   * - ``clk``
     - 943 ps
     - 28 ps, 8 ps
     - 300.2 ps, 178.7 ps
     - Filters, tracker, cluster ports, configuration
   * - ``fclk``
     - 1250 ps
     - 38 ps, 8 ps
     - 126.3 ps, 74.6 ps
     - Flit link registers and credits

The arrival times are from the flow's clock report of the final stage, with extracted wires. The skew of ``clk`` at the port registers was 23.0 ps at SS in the last whole sign-off run, against 47.2 ps allowed. In scan shift both clocks run at 10 ns. Inside the block ``clk`` passes a clock gate that stops the core while the slice is idle, so the idle figures under Power assume that both clocks keep running.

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
     - 2 ``clk`` cycles
     - Both filter levels are emptied, waiting ``CMP`` and ``INV`` words are dropped, the configuration registers return to their reset values and acknowledges are ignored. After the pin rises, the slice writes every set invalid for 2048 cycles before any ``clN_req_ready`` rises. The link goes down and comes up after that write.
   * - ``frst_n``
     - ``fclk``
     - not specified (see below)
     - The link goes down: ``fl_link_up`` falls, both link buffers empty and the credits of both directions return to zero. Remote snoops and configuration reads in flight finish their local work, and their responses are dropped. The filters and the cluster traffic are not touched.

``rst_n`` must stay low for at least two ``clk`` cycles, because the core clock gate opens one cycle after the reset takes effect. The interface specification gives no shortest pulse for ``frst_n``. The testbench's ``reset_fclk`` run holds it low until ``fl_link_up`` has fallen and for 12 ``fclk`` cycles more, so hold it at least that long. No port accepts a transfer while the logic behind it is in reset, and a transfer in the two cycles between the pin falling and the reset taking effect is lost with the reset.

You can release the two resets in either order. ``fl_link_up`` rises only once both domains are out of reset and the start-up write has ended, so the adapter sees the link come up about 2048 ``clk`` cycles after ``rst_n`` rises. While ``fl_link_up`` is low, the adapter must hold its own end of the link in reset and send no flits. A ``clk`` reset is part of a reset of the chiplet's coherence domain, so reset the clusters' caches together with ``rst_n``. In test mode (``test_mode`` high) the raw reset pins reach the registers directly, bypassing the synchronizers.

Scan
----

Every flip-flop is on one of 16 scan chains, which never mix the two clock domains. The chains run from ``SI`` to ``QN``, so each stage inverts the shifted data, and a chain of odd length delivers its pattern inverted.

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - Chains (``scan_in[N]`` to ``scan_out[N]``)
     - Clock
     - Length (base layout)
     - Output
   * - 0
     - ``fclk``
     - 510
     - as shifted in
   * - 3
     - ``fclk``
     - 511
     - inverted
   * - 7
     - ``clk``
     - 632
     - as shifted in
   * - 1, 2, 4 to 6, 8 to 15
     - ``clk``
     - 631
     - inverted

The lengths are from the chain record of the base layout, 9,856 flip-flops in all, and ``make check-scan`` shifted every chain of the final netlist with its length and polarity (run record *Sign-off run of the frozen netlist*). To shift, hold ``scan_en`` and ``test_mode`` high and run both clocks at 10 ns (100 MHz). Every clock gate takes ``scan_en`` as its test enable, so every flip-flop is clocked during shift. The shift constraints give the tester 3 ns, 30% of the period, at each end of a chain. In functional mode hold ``scan_en`` and ``test_mode`` low, and the scan inputs are ignored.

Port budgets
------------

Port delays count from the mean clock arrival at the block's port registers (see Clocks). The figures below are the outside delays of the specification, as the constraints set them. Every port is driven by a ``BUFx4_ASAP7_75t_L`` and loaded with 10 fF in the constraints. The last whole sign-off run met every budget in both modes at SS, TT and FF.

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

The figures are those of the sign-off command's power check on the base layout: the typical corner (TT, 0.7 V, 25 C), extracted wires, and the activity of every pin from the testbench run on the final netlist, without glitches (run record *Power figures of the base layout*). Full load is the ``workload`` run over its load window, with all four clusters busy and traffic on the link. Idle is the ``idle`` run, with both clocks running and no requests.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Base layout, sign-off power check
     - Idle
     - Full load
   * - Standard cells
     - 1.434 mW
     - 13.590 mW
   * - of which the clock network
     - 1.059 mW
     - 5.212 mW
   * - Macros by the kit's Liberty (estimate)
     - 2.104 mW
     - 26.443 mW
   * - Total with the specification's 5 mW a macro added
     - 83.54 mW
     - 120.03 mW

Idle standard-cell power is 10.6% of full load, against the specification's 15%. The macro figures rest on the kit's abstract, typical-only model.

Kit-update ECO
--------------

The kit update bans every SLVT flip-flop, latch and clock gate and every ``xp33`` cell, and raises wire capacitance by 12% on M1 to M4 and 8% on M5 to M7. It is applied by an ECO on the closed database, which keeps the outline, the pins and the macros in place. The ECO database is the second hand-off. It has the same outline, pins and macros, so your placement and connections stay as they are, and you take its netlist, SPEF, Liberty views and GDS in place of the base's.

The figures of the ECO are not yet known. The table is to be filled from the ECO's sign-off run.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Base layout
     - ECO database (to be filled from the ECO's run)
   * - SLVT flip-flops, latches and clock gates
     - 0 (check-cells, 7b427b5)
     - 
   * - ``xp33`` cells
     - 0 (check-cells, 7b427b5)
     - 
   * - Setup slack at SS, hold slack at FF
     - +29.5 ps, +10.1 ps (last whole sign-off run, estimates where a path passes a macro)
     - 
   * - Static IR drop, VDD and VSS
     - 1.19%, 1.41% (last whole sign-off run, estimates)
     - 
   * - Standard-cell power, idle and full load
     - 1.434 mW, 13.590 mW (sign-off power check, base layout)
     - 
   * - Sign-off verdict
     - ``SIGNOFF FAIL``, two items open (last whole sign-off run)
     - 

Open items
----------

The block is not signed off. The first three items below are listed in ``signoff/pending`` with their figures, and the README's status names the fourth.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Item
     - State
   * - Starting utilization
     - 22.2% against 53%. The two tiers of macros set the outline, and the netlist cannot fill any outline that the aspect limits allow.
   * - Slew
     - Two pins at SS over the 0.32 ns limit, 0.3476 and 0.3288 ns, on long scan-stitch hops over the inner macros (last whole sign-off run).
   * - DRC
     - Two ``V0.M1.AUX.3`` markers where the router's M1 patch meets a cell's ``V0`` in the centre column. The deck ran on 168 of 840 windows, so others may exist (last whole sign-off run).
   * - Kit-update ECO
     - No sign-off run yet.

Note also the following:

* The checkout has 24 tracker entries since commit 94620c4, and the base layout holds 16. The cell count, the scan chain lengths and the timing of the next build of the flow will differ from the figures here, while the outline, pins and supply straps are set by script and stay.
* The project's own power check reads 13% high at full load and 4% high at idle against the sign-off figures above.
* Only the typical corner was used for power, and no view exists at TT.
