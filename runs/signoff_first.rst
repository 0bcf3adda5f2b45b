First whole sign-off run
========================

The sign-off command ran in full on the layout that first routed (the flow of commit 2f51eef before its floorplan change, with the shortened supply stacks, built in a folder of its own and read with ``-D layout=``). It took 33 minutes on eight cores. It gave ``SIGNOFF FAIL``: 22 checks passed and 7 failed.

.. code-block:: text

   PASS  placement, macros, grid, routing, power, ir, lvs, equiv, rtl, size, corners, parasitics,
         clocks, constrained, sdc, exceptions, design, bench, coverage, mutants, lock, goals
   FAIL  slack        setup/func/SS: -0.031379 ns, cl0_req_valid to g_port[0].u_port.u_second_gate.u_cell/ENA;
                      7 of 19982 endpoints miss, by 0.07759 ns in all
   FAIL  electrical   slew/func/SS: 242 pins over; worst u_pipe.g_way[7].u_way.entry_data[24]/SI 0.5808 ns (at most 0.32)
                      port_buffers: 36 ports meet logic with no buffer or pad between
   FAIL  drc          rule/V7.M7.EN.1: 853 markers, at (100.56, 175.36) and others; stock blocks have none
   FAIL  gatesim      every run fails from a start of all ones at 0 ns
   FAIL  structure    116 unread inputs not listed
   FAIL  crossings    1,784 crossings with no entry
   ERROR record       runs/signoff.csv has no row

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack at SS, hold slack
     - -31.4 ps, +13.5 ps
   * - Clock skew, latency, slew at the clock pins
     - 46.9 ps, 327 ps, 45.7 ps
   * - Static IR drop
     - 0.94%
   * - Power (workload, typical corner, macros at 5 mW)
     - 139.9 mW
   * - Placed cells, cell area
     - 56,665, 8,325.9 um2
   * - Router violations by the command's own check
     - 0
   * - Signal wire length
     - 1,477,621 um

Causes and fixes
----------------

``structure`` and ``crossings`` failed on the configuration alone: the reserved bits of the port words are unread by design, and the link's handshake, Gray pointers, FIFO words and reset synchronizers had no entry. Both now have entries with reasons, and a run of those two checks alone on the same layout passes them.

``gatesim`` failed because the testbench's link model judged ``fl_tx_valid`` before any reset, and a start of all ones leaves it high until the synchronized reset arrives. The model now waits for the reset, and a run of the gatesim check alone on the same layout passes all 24 of its items.

``drc`` found 853 markers of V7 enclosure by M7 at the supply via stacks that the routing fix shortened to two rows of cuts. They lie on the grid alone, so the next change is in the grid script's connection from M5 to M8.

``slack`` misses by 31 ps on the path from a cluster port's ``req_valid`` into the enable of the clock gate of the request buffer's second register. The enable of an integrated clock gate must settle half a cycle early, which the port budget of 490 ps inside the block does not leave.

``electrical`` finds long scan-stitch nets without buffers (the chains are stitched after the first repair) and 36 input ports that reach logic directly.

The four markers that the router's own check reported between back-to-back macros were not counted by the command's routing check, which passed.
