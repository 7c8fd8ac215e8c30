release-2.1: the release run of 2.1
===================================

Release 2.1 is commit 9cb6177 (local tag release-2.1). In a clean clone of that commit, with an empty HOME and the locked limits in place beside the clone, alone on the 15-core machine:

.. code-block:: text

   make signoff SIGNOFF_RUN_FLAGS=--release HANDOFF_RUN=release-2.1      93.1 minutes, exit 0

``make signoff`` built both kits' netlists of the 2.0 RTL and the 2.0 layout from the floorplan to GDS, ran every project check on the 2.0 database, and ran the sign-off command on the 2.0 configuration under the release bars and on its IHP reference. It then ran the metal-only ECO of release 2.1 on that database, the project's own checks on the 2.1 layout, the sign-off command on the 2.1 configuration under the release bars and on the 2.1 IHP reference, built the 2.1 hand-off views and wrote the worst paths of both sign-off runs:

.. code-block:: text

   SIGNOFF PASS euraquilo_olt: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PARTIAL euraquilo_olt_ihp (not signed off): 4 passed; not run: coverage, mutants, ...
   SIGNOFF PASS euraquilo_olt_mask_key: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PARTIAL euraquilo_olt_ihp_mask_key (not signed off): 4 passed; not run: coverage, mutants, ...
   handoff: build/handoff/MANIFEST.txt names 13 views, commit 9cb6177, run release-2.1

Both IHP reference runs are limited to lock, design, bench and size (``--only``), which all passed: 29,113 cells for the 2.0 RTL and 29,148 for the patched RTL of 2.1. The record item of the 2.0 run held its figures against the row of run trial-3, that of the 2.1 run against the row of run eco-8, and both passed (20 of 20 figures each). Every figure of the 2.0 run equals that of run release-2.0, and every figure of the 2.1 run equals that of run eco-8.

CI, ``.ci/run`` on another clean clone of 9cb6177 with an empty HOME, passed its 15 steps in 861 seconds, alone on the machine, before this run.

Sign-off of 2.1
---------------

.. code-block:: text

   PASS  frozen       9 of 9 items passed
   PASS  goals        10 of 10 items passed
   PASS  faults       21 of 21 items passed, 577 s
   PASS  record       20 of 20 items passed
   SIGNOFF PASS euraquilo_olt_mask_key: 32 passed; not applicable: rebuilt, levels

The frozen items, each against the 2.0 final DEF of the same run: base_layers, placement, ports, pins, pin_order, outline, clock_tree, layer met5 and layer via4, each with 0 changes, and no exception. The goals: cells added, removed, resized and moved 0 each (at most 0), nets rerouted 35 (at most 35), power 105.68 mW (at most 110), and the payload, trigger latency, lock cycle and die area goals. Mutants on the patched RTL: 28 of 30 caught (survivors 17 and 24) and 20 of 20 control; coverage 99.758% of lines and 99.663% of branches. Gate-level simulation, equivalence, DRC, LVS, antenna and IR drop (0.457% VDD, 0.433% VSS) passed.

Sign-off of 2.0 in the same run: setup +1.099 ns, hold +0.070 ns, power 105.68 mW, synth_cells 23,279, 15 of 15 faults, mutants 27 of 30 (survivors 14, 17 and 24) and 20 of 20 control, with the main line's two new test phases that catch release 2.0's control survivors 109 and 110 (18 of 20 in run release-2.0).

Own checks
----------

On the 2.0 database, as in run release-2.0, each passed with the same figures, and the base check found the rebuilt 2.0 final DEF equal to the committed fingerprint (145 groups) with its twelve cases. On the 2.1 layout (``make eco-checks-mask_key``) each passed:

.. code-block:: text

   base: PASS 145 groups equal to eco/base-2.0.txt                 (before the edit, and again on the 2.1 final DEF)
   eco route: 30104 nets held with 605503 shapes, 35 nets to route
   eco route: 0 violations
   splice: 30360 other nets read exactly as in build/layout/final.def
   eco finish: no antenna violation
   ok   the ECO added 0.0 um2 of cells to the released 367698.9 um2
   ok   8 chains of at most 1020 flops, each in one domain and ending on a reset flop, covering 7111 flops, 57 spare flops off the chains
   ss_100C_1v60  clk_line port registers   643   4.118   4.307   4.538   0.420  0.300  ok, worst +0.231
   ff_n40C_1v95  clk_line port registers   643   1.541   1.593   1.646   0.106  0.300  ok, worst +0.054
   south_band             148525       280897    52.9%
   gating: PASS 4 upstream gates, 192 register bank gates and 12 SRAM port gates
   192 register bank gates clock 3546 registers; worst enable setup 1.897 ns at ss, hold 0.363 ns at ff
   corner: 6480 trials, 4248 with B under way at the ports, 641 with a stale zero cycle at the disable, 0 stale stops
   corner: 641 trials, 418 with B under way at the ports, 0 replays differ from the list
   spares: 684 cells, 6633 um2, 1.80% of 367509 um2 cell area, 12 used

The others: four-state reset on the patched RTL, its synthesized netlist and the final netlist; scan shift through all eight chains of the final netlist; the floorplan and scan targets; the testbench on the 2.1 IHP reference and the sky130 final netlist, all twelve tests with identical figures; the pin table; the final report (setup +1.098 ns at slow, hold +0.067 ns at fast, 0 slew, capacitance and fanout violations); the splice case; and the hand-off checks, read-backs and model checks with their cases, and the spare list with its cases.

Hand-off
--------

The 2.1 views were built from the 2.1 database, the final netlist and the 2.1 IHP netlist, and read back: the GDS, both netlists, the parasitics of the three corners and the constraints of both modes; the timing models of the three corners were each held against the block. After the run, in the same clone, ``make handoff-release-2.0`` built the 2.0 views into ``build/handoff-2.0`` and the abstract comparison held the 2.1 abstract against them:

.. code-block:: text

   python3 scripts/compare_lef.py --old build/handoff-2.0/euraquilo_olt.lef --new build/handoff/euraquilo_olt.lef
   lef_compare: build/handoff-2.0/euraquilo_olt.lef: 2048.38 x 1640.16 um, 735 pins, 1127 pin shapes, 16 obstructions
   lef_compare: build/handoff/euraquilo_olt.lef: 2048.38 x 1640.16 um, 735 pins, 1127 pin shapes, 16 obstructions
   lef_compare: PASS outline, pins and keep-out obstructions are equal

The 2.0 spare list of that build gives 627 spares free and 0 used, the 2.1 list 615 free and 12 used.

Spares used
-----------

From the edit stage and the spare report of the 2.1 final layout. The distance is from the spare to the mean place of the logic pins that its gate joins, and to the nearest logic cell that it joins (none for a gate that joins only other spares).

.. list-table::
   :header-rows: 1

   * - gate
     - spare
     - kind
     - cluster
     - to the logic it joins (um)
     - to the nearest logic cell (um)
   * - mask_hold_0
     - spare_19_mux2_0
     - mux2_2
     - 19
     - 110.3
     - 59.0
   * - mask_hold_1
     - spare_18_mux2_0
     - mux2_2
     - 18
     - 156.6
     - 107.3
   * - mask_hold_2
     - spare_20_mux2_0
     - mux2_2
     - 20
     - 198.3
     - 117.3
   * - mask_hold_3
     - spare_22_mux2_0
     - mux2_2
     - 22
     - 224.4
     - 121.3
   * - key_miss_24_26
     - spare_33_or2_0
     - or2_2
     - 33
     - 109.2
     - 31.4
   * - key_miss_25_27
     - spare_33_nand2_0
     - nand2_1
     - 33
     - 81.5
     - 9.1
   * - key_hit_24_27
     - spare_33_nor2_0
     - nor2_1
     - 33
     - 13.9
     - \-
   * - key_hit_west
     - spare_33_and2_0
     - and2_1
     - 33
     - 39.5
     - 64.6
   * - key_hit_29_31
     - spare_36_nor2_0
     - nor2_1
     - 36
     - 123.2
     - 89.0
   * - key_hit_east
     - spare_36_and2_0
     - and2_1
     - 36
     - 84.3
     - 169.3
   * - key_match
     - spare_27_and2_0
     - and2_1
     - 27
     - 90.9
     - \-
   * - key_drive
     - spare_27_buf_0
     - buf_8
     - 27
     - 9.4
     - \-

The four multiplexers hold each mask bit unless the key matches; they stand 110 to 224 um from the mask flops because the nearest free multiplexer of each cluster round the register unit is one per cluster. The hand-off spare list gives 615 spares free, 12 used and 57 tie cells, and names the 12 above as taken since the base.

Nets rerouted
-------------

The 35 nets that the fix changes, all routed again, and no other (``eco_nets.txt`` of the edit stage; the sign-off goal counts 35):

- the eight key bit nets into the compare: ``_0025_``, ``_0026_``, ``_0027_``, ``_0028_``, ``_0029_``, ``_0030_``, ``_0031_``, ``_0032_``;
- the four nets that drove the mask flops' D pins in release 2.0 and now drive the multiplexers' ``A1``: ``_0017_``, ``net5054``, ``net5055``, ``net861``;
- the four mask outputs that feed back into the multiplexers' ``A0``: ``_0314_``, ``_0315_``, ``_0316_``, ``_0317_``;
- the 12 new nets: ``mask_key_miss_24_26``, ``mask_key_miss_25_27``, ``mask_key_hit_24_27``, ``mask_key_hit_29_31``, ``mask_key_hit_west``, ``mask_key_hit_east``, ``mask_key_match_local``, ``mask_key_match``, ``mask_next_0`` to ``mask_next_3``;
- the tie nets of the seven clusters whose spares were taken: ``spare_18_low``, ``spare_19_low``, ``spare_20_low``, ``spare_22_low``, ``spare_27_low``, ``spare_33_low``, ``spare_36_low``.

The route held the other 30,104 routed nets as special wiring (605,503 shapes), and the splice found the 30,360 other nets of the final DEF exactly as in the 2.0 final DEF of the same run.

Layers changed
--------------

``reports/eco_layers.rpt`` of the 2.1 layout, the 35 changed nets against the 23 of them that release 2.0 had:

.. list-table::
   :header-rows: 1

   * - layer
     - release 2.0 (um)
     - release 2.1 (um)
     - change (um)
   * - met1
     - 704.0
     - 2,024.7
     - +1,320.7
   * - met2
     - 1,020.2
     - 3,215.9
     - +2,195.7
   * - met3
     - 872.3
     - 1,401.1
     - +528.8
   * - met4
     - 1,145.7
     - 669.1
     - -476.6
   * - met5
     - 0
     - 0
     - 0

Vias: li1 to met1 249 to 261, met1 to met2 167 to 416, met2 to met3 67 to 197, met3 to met4 47 to 44; none on via4. met5 and via4 keep the supply grid alone and showed 0 changes; the base check showed the supply wiring on every layer, the met4 straps included, equal to that of release 2.0.

Worst paths
-----------

``make worst-paths-eco`` on the 2.1 sign-off run:

.. code-block:: text

   setup, mode func, ss_100C_1v60: 5 worst
      1.099  g_channel[2].u_channel.u_ranging.drift[0]$_DFF_P_ -> g_channel[2].u_channel.u_ranging.drift_next[31]$_DFF_P_
      1.185  g_channel[0].u_channel.u_ranging.drift[0]$_DFF_P_ -> g_channel[0].u_channel.u_ranging.drift_next[31]$_DFF_P_
      1.191  g_channel[2].u_channel.u_ranging.drift[0]$_DFF_P_ -> g_channel[2].u_channel.u_ranging.drift_next[25]$_DFF_P_
      1.208  g_channel[3].u_channel.u_ranging.drift[0]$_DFF_P_ -> g_channel[3].u_channel.u_ranging.drift_next[31]$_DFF_P_
      1.221  g_channel[0].u_channel.u_ranging.reference_quarter[1]$_DFF_P_ -> g_channel[0].u_channel.u_ranging.filter_sum[29]$_DFF_P_
   setup, mode shift, ss_100C_1v60: 5 worst
     22.115  g_channel[2].u_channel.u_payload.u_buffer.u_macro -> g_channel[2].u_channel.u_payload.u_buffer.rdata[30]$_DFFE_PP_
     22.160  g_channel[2].u_channel.u_payload.u_buffer.u_macro -> g_channel[2].u_channel.u_payload.u_buffer.rdata[28]$_DFFE_PP_
     22.223  g_channel[2].u_channel.u_payload.u_buffer.u_macro -> g_channel[2].u_channel.u_payload.u_buffer.rdata[27]$_DFFE_PP_
     22.315  g_channel[2].u_channel.u_payload.u_buffer.u_macro -> g_channel[2].u_channel.u_payload.u_buffer.rdata[12]$_DFFE_PP_
     22.361  g_channel[2].u_channel.u_payload.u_buffer.u_macro -> g_channel[2].u_channel.u_payload.u_buffer.rdata[13]$_DFFE_PP_
   hold, mode func, ff_n40C_1v95: 5 worst
      0.067  trig_cmd[2] -> u_trigger.input_cmd[2]$_DFF_P_
      0.097  reg_wdata[21] -> u_regs.held_data[21]$_DFF_P_
      0.102  reg_addr[8] -> u_regs.held_address[8]$_DFF_P_
      0.103  reg_wdata[22] -> u_regs.held_data[22]$_DFF_P_
      0.105  reg_addr[9] -> u_regs.held_address[9]$_DFF_P_
   hold, mode shift, ff_n40C_1v95: 5 worst
      (the same five)

The setup paths are those of release 2.0, within 0.001 ns. The fix's own paths are not among them: the edit stage timed them at +6.835 ns setup and +0.371 ns hold into the mask flops on the placement estimate. The worst hold path is still ``trig_cmd[2]``, +0.067 ns against +0.070 ns in the 2.0 run: the path did not change, but the port budgets are taken from the clock pin of the port register nearest the mean clock arrival, and on the re-extracted 2.1 layout that reference moved (run eco-8).

Power
-----

``make power-split`` on the 2.0 and 2.1 sign-off runs of this release run, the same workload. Both read the 2.0 final netlist to sort the instances, whose names and cells are the same in 2.1. Every SRAM figure is an estimate.

.. list-table:: By kind (mW)
   :header-rows: 1

   * - kind
     - release 2.0
     - release 2.1
   * - SRAM macros, own Liberty power
     - 3.535
     - 3.535
   * - flip-flops and latches
     - 15.215
     - 15.215
   * - clock buffers and clock gates
     - 10.819
     - 10.822
   * - combinational cells
     - 4.112
     - 4.112
   * - SRAM allowance
     - 72.000
     - 72.000
   * - power_mw
     - 105.680
     - 105.685

The fix adds 0.005 mW, all of it switching power (10.577 mW in the power table against 10.573 mW): the new wires and the spares' pins on nets that switch, 0.003 mW of it on clock cells.

Pictures
--------

The full layout picture of 2.1, which the finish stage draws, and the region that the fix changed, drawn by ``flow/picture_eco.tcl`` (419 to 808 um in x and 297 to 864 um in y): the 12 spares taken and the wires of the 35 changed nets highlighted.

.. image:: release-2.1.png
   :alt: Routed layout of release 2.1, run release-2.1

.. image:: release-2.1-region.png
   :alt: Region changed by release 2.1, with the spares taken and the changed nets, run release-2.1
