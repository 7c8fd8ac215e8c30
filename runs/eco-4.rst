eco-4: the channel enable fix ECO, signed off and recorded
=========================================================

The sign-off command's full run on the release 1.2 configuration at commit acafa01, with ``--record``, on the database of trial eco-3. The testbench patch of release 1.2 (``eco/enable_fix/bench.patch``) had landed in between. It changes only the testbench and the model, so the copy was made again, while synthesis, the ECO stages and the layout kept their inputs and were not run again. The configuration now holds the goals taken from eco-3.

.. code-block:: text

   PASS  frozen       6 of 6 items passed
   PASS  goals        9 of 9 items passed
   PASS  faults       3 of 3 items passed
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS euraquilo_olt_enable_fix: 31 passed; not applicable: rebuilt, levels, record

Every check passed. runs/signoff.csv now holds the 18 figures of this run for ``euraquilo_olt_enable_fix``, beside those of route-6 and eco-2.

The ECO
-------

The database is that of eco-3: 4 OR gates, 1 repair buffer and 3 router diodes beside 38,446 cells of the 1.1 database without fill. The sign-off command counted 5 cells added (at most 8), none removed, resized or moved, and 21 nets rerouted (at most 32). Every frozen item, the clock tree included, was kept with no exception. The new nets, their lengths and slews are those of eco-3, with a worst slew of 1.192 ns against 1.5 ns.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (eco-2)
     - eco-4
   * - setup, ss, func
     - +0.652 ns
     - +0.652 ns
   * - hold, ff
     - +0.097 ns
     - +0.097 ns
   * - clock gating, new paths, setup at ss and hold at ff
     - no such path
     - +6.292 ns and +0.888 ns at worst
   * - clock gating, worst into any upstream gate enable
     - +3.675 ns and +1.061 ns
     - +3.127 ns and +0.888 ns
   * - cell area
     - 374,985 um2
     - 375,021 um2
   * - IR drop, VDD
     - 0.567%
     - 0.567%
   * - power, workload, tt
     - 146.7 mW
     - 146.7 mW
   * - DRC, antenna, LVS
     - 0, 0, clean
     - 0, 0, clean
   * - lines, branches
     - 99.8%, 99.7%
     - 99.76%, 99.69%
   * - mutants, default draw
     - 27 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - planted faults
     - 4 of 4
     - 3 of 3

The clock gating figures come from ``scripts/check_gating.tcl`` on the extracted final layouts of 1.1 and 1.2 (run eco-3); the sign-off command's slack check covers the same pins and passed.

Faults
------

.. code-block:: text

   faults wrong_gate pass the command exited with 2 and printed 'FAIL clock gate'
   faults fix_removed pass caught by bench:run/test=disable: channel 0 unexpected readout word 3eda237b tag 15
   faults control_cut pass caught by bench:run/test=reg_reset: CONTROL 00010f05 after a write of 00080f05 over 0001050f cut either

``fix_removed`` takes the fix out of the patched copy, and the corner check of the run ``disable`` delivers the burst that the re-enable should ignore. ``control_cut`` breaks the CONTROL write that ``rst_reg_n`` cuts. ``wrong_gate`` pairs each OR with the next channel's gate, and the ECO stage stops.

Mutants
-------

The default draw caught 28 of 30 and 20 of 20. The survivors are 18 (bit 2 of the grant record head's lateness held at 0) and 24 (``commit_wait`` in the payload unit). A head can start later than lateness 17 only when RTT is lowered while grants are outstanding, for which the Interface gives no outcome, and ``commit_wait`` is the one branch that the design never reaches (route-6). Both are argued, not tested. The second draw (``--seed 2``) is in release-1.2.
