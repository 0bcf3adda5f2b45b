Placement round 2: congestion and barred cells
==============================================

The first placement (floorplan of 208.44 x 333.45 um, tiers flush with each other and with the south edge, pairs 2 and 3 back to back) left 28,171 tracks of global-route overflow, all horizontal. Binned by place, the overflow sat over the two back-to-back macros between channels 2 and 3 (x = 80 to 130 um) and fell off from the south edge upwards. The macros block M1 to M4, so the only horizontal layer over them is M6. The placement put the tracker, ingress, configuration and link logic into the south halves of channels 2 and 3, and their traffic had to cross 40.7 um of macro on M6. The run also held 253 SLVT scan flops, put in by timing repair.

The runs below all start from one netlist of 34,063 instances (5,295 um2 of cells before scan), which is newer than the first run's. To separate the floorplan's effect from the netlist's, the first run's scripts were run again on it (row "old floorplan"). Every run is judged at global placement and at the global route after placement repair, with the slow corner and ideal clocks. Detailed routing was not run.

Runs
----

1. A centre channel of 11.0 um between the tiers and a south strip of 5.4 um under the south tier, with the aspect limit widening all four channels to 14.0 um. Overflow rose to 16,501. The tracker stayed in the south of channel 2 and the configuration and most of the link in the south of channel 3, and the overflow stayed over the macros between them, now mostly below the centre channel. The centre channel alone does not give that logic a home, because what ties it south is the link.

2. The same rows, with channels back at 11.475 um and the 10.0 um left over as a centre column between pairs 2 and 3. Overflow fell to 7,481. It now sat over the macros next to the column (x = 78 to 104 and 117 to 130 um), at y = 60 to 170 um, where the south halves of channels 2 and 3 were about 80% full. Channels 1 and 4 held about 20% of their rows.

3. Channels 1 and 4 narrowed to 9.0 um, and the column widened to 14.948 um. The shared logic fits in the column, and the overflow is gone but for 32 tracks.

.. list-table::
   :header-rows: 1

   * - Run
     - Outline (um)
     - Utilization
     - M2
     - M4
     - M6
     - Other
     - Total overflow
     - WNS (ps)
     - TNS (ps)
   * - First run, earlier netlist
     - 208.44 x 333.45
     - 39.0%
     - 9,155
     - 12,855
     - 6,160
     - 1
     - 28,171
     - -109.7
     - -3,638.7
   * - Old floorplan
     - 208.44 x 333.45
     - 39.0%
     - 1,962
     - 4,197
     - 2,815
     - 0
     - 8,974
     - -11.9
     - -32.6
   * - 1
     - 218.538 x 349.65
     - 26.9%
     - 4,668
     - 6,194
     - 5,629
     - 10
     - 16,501
     - -31.4
     - -84.9
   * - 2
     - 218.538 x 349.65
     - 26.9%
     - 1,429
     - 2,741
     - 3,311
     - 0
     - 7,481
     - 15.9
     - 0.0
   * - 3
     - 218.538 x 349.65
     - 26.9%
     - 0
     - 1
     - 31
     - 0
     - 32
     - 28.4
     - 0.0

Run 3 from its place log::

  M4              714414        207818           29.09%             1 /  0 /  1
  M6             1951349        672551           34.47%             1 /  0 / 31
  Total          8826456       2508568           28.42%             2 /  0 / 32
  [INFO GRT-0018] Total wirelength: 1674952 um
  WNS 28.4 ps
  TNS 0.0 ps

The first run, for comparison::

  M4              489953        161396           32.94%             3 /  0 / 12855
  Total          7439610       2801784           37.66%             8 /  1 / 28171
  [INFO GRT-9011] Tightest area (87.8, 12.5) (90.1, 14.8) um: 183% of what detailed routing can fill; 42.3% of the die is above 100%.

Barred cells
------------

Every stage now marks the SLVT flops, latches and clock gates and every ``xp33`` cell as not to be used, and the scan swap takes LVT twins. Run 3 has no such cell at any stage, where the old floorplan on the same netlist still got 154 SLVT scan flops from repair. The floorplan check has a new item for them, and a bad case in ``tests/cases`` shows it failing.

Open points
-----------

- The utilization miss grows from 39.0% to 26.9%, and the floorplan check reports it as a failure (``floorplan_utilization``), as it did before.
- The router's own estimate still reads 22.7% of the die above what detailed routing can fill (146% at the tightest spot, over global way 5 where it meets the centre channel). Only detailed routing can show whether that holds.
- Timing is at the slow corner with ideal clocks and placement parasitics. No clock tree, hold repair or sign-off run was made.
- The netlist may change again, and the channel widths rest on this netlist's use of them.
