Placement density at the centre
===============================

The floorplan of round 2 (centre column, centre channel and south strip) took the overflow of global routing at placement down to 32 tracks on the netlist of that round. The retimed netlist (31,887 instances, commit 40a6707 and later) placed at the same target density of 0.65 overflowed by 2,900 tracks again. Binned by place, the overflow sat at y = 160 to 200 um, the centre line, and x = 80 to 140 um, the centre column and the macros on both sides of it. That is where the way banks' read data and the decision logic meet, and the placer had packed it to the target density while channels 1 and 4 stayed at about 20%.

A lower target density lets the placer spread the central logic along the column and the centre channel. Each run below is judged at placement, with global routing of the placed design at the slow corner and ideal clocks. A run with routability-driven placement was tried beside the density runs, since the placer then inflates cells where it predicts congestion.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Density
     - Routability-driven
     - Overflow (M2, M4, M6, total)
     - WNS (ps)
     - TNS (ps)
   * - 31,887 instances
     - 0.65
     - no
     - 472, 957, 1,465, 2,900
     - +42.0
     - 0
   * - 31,887 instances
     - 0.50
     - no
     - total 12
     - +52.1
     - 0
   * - 31,929 instances, after the mismatch fix
     - 0.50
     - no
     - 304, 904, 1,453, 2,663
     - +72.1
     - 0
   * - same
     - 0.42
     - no
     - total 1,021
     - +55.4
     - 0
   * - same
     - 0.50
     - yes
     - total 2,509
     - +46.7
     - 0

The density of 0.50 is kept in the flow. The overflow moves by thousands of tracks between netlists that differ by a few gates, so the estimate at placement is near its limit at the centre line, and neither a lower density nor routability-driven placement removes it. The clock tree and routing runs (runs/route_first.rst) show the same region failing in detailed routing. The cause is the number of wires that each way bank sends to and receives from the centre, each unique to its way, which all cross the macros on M6. The next step is in the RTL, forming the write word and the error flip inside the way bank from broadcast fields, and sending only the victim's tag, once per pair of ways.

Cell flavours at placement
--------------------------

The cell counts of the placed design showed 30,070 RVT logic cells where the netlist had none: timing-driven global placement repairs the design as it goes, and it had taken RVT cells, the first library that the layout reads, in place of about 26,000 LVT cells. RVT is barred from logic in every layout stage now (taps and fill stay RVT), and the scan swap's output inverter is LVT.

.. list-table::
   :header-rows: 1

   * - Run
     - LVT
     - RVT logic
     - SLVT
     - WNS (ps)
     - Overflow
   * - Density 0.50, RVT allowed
     - 6,932
     - 31,141
     - 2,971
     - +72.1
     - 2,663
   * - Density 0.50, RVT barred
     - 37,465
     - 0
     - 2,193
     - +78.4
     - 4,735

Slack improves a little and the SLVT count falls. The overflow moves by two thousand tracks again, which is the noise of this region that the paragraph above describes.
