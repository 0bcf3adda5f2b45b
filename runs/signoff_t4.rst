Sign-off run of the first layout at aspect 1.6
==============================================

``signoff run signoff/sf_slice.toml -j 8 --record`` ran on the layout of run t4 (runs/closure_aspect16.rst), built by the flow of commit 9b9e542 from the netlist of c568b94 (24 tracker entries, SLVT registers allowed). It took 28 minutes.

Result
------

``SIGNOFF FAIL``, 25 checks passed. The three checks that failed, electrical, drc and goals, failed only because their rows in signoff/pending had nothing left under them: no pin over the slew or capacitance limits, no DRC marker beyond the classes that stock blocks break, and a die of 76,412 um2 against at most 76,500. The rows were removed after this run.

.. code-block:: none

   slack setup/func/SS         0.084768 ns, u_tracker.live[20] to u_backinv.action_id[6]
   slack output_setup/func/SS  0.049745 ns, g_port[1].u_port.snp_data[40] to cl1_snp_data[40]
   slack hold/func/FF          0.011138 ns, u_pipe.g_way[1].u_way.macro_address[8] to the macro's addr_in[8]
   electrical slew/func/SS     0 pins over; worst rebuffer41/A 0.2351 ns (at most 0.32)
   electrical capacitance      0 pins over; worst remap13229/Y 11.14 fF (at most 23.04)
   drc deck                    ran 258 rules, on 154 of the die's 770 windows
   ir drop/VSS                 1.142 % (at most 3)
   goals die_area_um2          76412 (at most 76500)

.. list-table::
   :header-rows: 1

   * - Figure
     - Last run at aspect 1.5 (runs/signoff_final.rst)
     - This run
   * - Setup slack at SS (ps)
     - +29.5
     - +49.7
   * - Hold slack at FF (ps)
     - +10.1
     - +11.1
   * - Slew pins over the limit at SS
     - 2
     - 0
   * - DRC markers judged
     - 2 (V0.M1.AUX.3)
     - 0
   * - Die area (um2)
     - 81,514
     - 76,412
   * - Static IR drop, worst rail
     - 1.41%
     - 1.14%
   * - Clock-port skew at SS (ps)
     - 23
     - 22.7
   * - Power at full load (mW)
     - 123.3
     - 123.5, of which 111.7 in the macros
   * - Standard-cell area (um2)
     - 8,232
     - 9,216

Not covered
-----------

This run read the RTL of c568b94. A later RTL change (the damaged-way record of a read) changes the netlist, so this is not the closing run. Mutants, coverage and the bench passed on that RTL. The own checks were run on the same layout: the floorplan check and the scan shift passed, and check-cells counted 3.84% SLVT and 210 SLVT sequential cells, which the kit update bans later. The power ratio was not run on it.
