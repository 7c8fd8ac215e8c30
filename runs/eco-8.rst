eco-8: sign-off of the mask key ECO, recorded
=============================================

The layout of trial E in run eco-7, unchanged, signed off with the release 2.1 testbench patch and the main line's two new test phases in the patched copy, and recorded with ``--record``. Two runs of the full 2.1 configuration were made. The first, at commit 9906463, passed every item but the planted faults, and the second, at commit c4d9a89 with the faults mended, passed and wrote the row ``euraquilo_olt_mask_key`` of ``runs/signoff.csv``.

First run
---------

``signoff run signoff/euraquilo_olt_mask_key.toml -j 8 --record`` at commit 9906463:

.. code-block:: text

   ERROR faults       19 of 21 items passed, 325 s
           error key_swapped: the command fails without the fault: make[1]: *** [mk/eco.mk:120: build/eco/mask_key/layout/equiv_edit/job.yaml] Error 1
           error held_net_moved: the command fails without the fault: make[1]: *** [mk/eco.mk:117: build/eco/mask_key/layout/eco_edit.v] Error 1
   SIGNOFF FAIL euraquilo_olt_mask_key (not signed off): 30 passed; failed: faults; not applicable: rebuilt, levels, record

The sign-off command plants each fault in a copy of the project and its build, and a build of over 3 GB is copied without its built files of over 1 MB unless a fault names them. The two faults' commands failed on the clean copy because it lacked the synthesis register record of the patched RTL and the edit stage's netlist. Synthesis now writes its netlist and register record as one group and the equivalence jobs name the record, so a copy without it synthesizes again (10 seconds), and the edit stage writes its database, netlist, DEF and net list as one group. The held net fault had edited the built DEF, which a copy may not hold. It became ``held_net_freed``, a patch of the edit stage that frees one net's wiring without listing it. The router then routes that net again, and the route stage's count of routed nets stops it, so the fault names that message. The splice's own comparison of held nets got a bad-input case of its own (``make eco-splice-cases``). Run by hand on copies of the configuration with one fault each, both faults then passed.

Recorded run
------------

``signoff run signoff/euraquilo_olt_mask_key.toml -j 12 --record`` at commit c4d9a89:

.. code-block:: text

   SIGNOFF PASS euraquilo_olt_mask_key: 31 passed; not applicable: rebuilt, levels, record

Every frozen item gave 0 changes, and the figures were 0 cells added, removed, resized and moved and 35 nets rerouted, within the goals. The 21 planted faults were each caught. Mutants on the patched RTL, coverage, gate-level simulation on both netlists, DRC, LVS and antenna passed.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0 (run release-2.0)
     - release 2.1 (run eco-8)
   * - setup slack, ss (ns)
     - +1.099
     - +1.099
   * - hold slack, ff (ns)
     - +0.070
     - +0.067
   * - power on the workload (mW)
     - 105.68
     - 105.685
   * - flops, clock cells, combinational (mW)
     - 15.215, 10.819, 4.112
     - 15.215, 10.822, 4.112
   * - cell area (um2)
     - 367,699
     - 367,699
   * - wire length (um)
     - 2,219,160
     - 2,222,730
   * - synth_cells
     - 23,279
     - 23,322

The worst setup path at ss is unchanged (``g_channel[2].u_channel.u_ranging.drift[0]`` to ``drift_next[31]``). The worst hold path at ff is still ``trig_cmd[2]`` into ``u_trigger.input_cmd[2]``, at +0.067 ns against +0.070 ns. That path did not change, but the constraints take the port budgets from the clock pin of the port register nearest the mean clock arrival, and on the re-extracted 2.1 layout that reference moved from ``g_channel[1].u_channel.u_aligner.sample_stage[1][29]`` to ``g_channel[2].u_channel.u_aligner.sample_stage[0][32]``. The wire length grows by the 7,310 um of the changed nets less the 3,742 um that they had in release 2.0. The spares' new load adds 0.003 mW on the clock cells, and the split of the power by kind comes from ``make power-split`` on runs release-2.0 and eco-8. The 2.1 synthesized netlist has 43 cells more than that of 2.0, and it is the reference that the ECO netlist is proven equal to, not the layout's netlist.

Not part of this run: the project's own checks, which ran on the same layout in ``make eco-checks-mask_key`` and all passed, and the hand-off views.
