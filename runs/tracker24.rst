Tracker at 24 entries
=====================

Commit 94620c4 set ``TRACKER_ENTRIES`` to 24. The runs below took the slice through synthesis, the CI placement and the equivalence check at that size, and then at the two late changes that followed (commits d26f2f4 and d3dd5a1). Each synthesis is ``make synth SYNTH_THREADS=4`` on a clean copy of the commit named, and each placement is ``make ci-place FLOW_THREADS=4``. The equivalence check is ``make equiv EQUIV_NETLIST=build/flow/4_gplace.v EQUIV_NAME=gplace EQUIV_THREADS=4 EQUIV_WALL_S=1200``, on four threads where CI uses eight.

Undefined reads past the last entry
-----------------------------------

At 24 entries the tracker index keeps its five bits, so index values 24 to 31 name no entry. Synthesis of 94620c4 warned that three array reads could pass the end of their arrays, and that simulation and the netlist would then disagree: the back-invalidation engine's read of an entry and of its acknowledge count in ``sf_tracker``, and the error flag of the entry that the engine releases in ``sf_slice``. The RTL freeze at 16 entries gave no such warning. The equivalence check of the placed netlist of d26f2f4 then ended after about three minutes with no proof (exit 2), which fails the CI step. It found no relation between the registers and left 582 of them without a partner.

Commit d3dd5a1 replaced the three reads with a select that compares each index, which reads zero past the last entry. Synthesis then gave no warning, and the same equivalence check proved the placed netlist equal to the RTL (exit 0).

Figures
-------

Instances count the sixteen macros. The synthesis slack is its own estimate of the layout, and the placement slack is that of global placement before the repair stage, with ideal clocks.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Commit
     - Instances
     - Registers
     - Cell area (um2)
     - Synthesis estimate
     - Global placement WNS, TNS (ps)
     - Equivalence of the placed netlist
   * - 77d3ade, 16 entries
     - 32,605
     - 9,856
     - 5,355
     - met, 2 ps to spare
     - -517.3, -5,059
     - (not run here)
   * - 94620c4, 24 entries
     - 35,288
     - 10,436
     - 5,770
     - met, 1 ps to spare
     - -590.1, -30,647
     - (not run here)
   * - d26f2f4, damaged-way record
     - 35,580
     - 10,496
     - 5,789
     - met, 4 ps to spare
     - (not kept)
     - no proof, exit 2
   * - d3dd5a1, index compares
     - 35,524
     - 10,496
     - 5,783
     - met, 8 ps to spare
     - -400.5, -4,978
     - proved, exit 0

The floorplan check passed on every placement. It gives the starting utilization as 22.2% at 16 entries, 23.9% at 94620c4 and 24.0% at d3dd5a1, against the 53% target, which stays listed as a miss. The global placement slack moves by a few hundred picoseconds between netlists at this stage, in both directions, and only the repaired layout decides timing. No layout of the 24-entry netlist went past global placement in these runs.
