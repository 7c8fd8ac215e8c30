release-2.0: the release run of 2.0
===================================

Release 2.0 is commit 368eee9 (local tag release-2.0). In a clean clone of that commit, with an empty HOME and the locked limits in place beside the clone, alone on the 15-core machine:

.. code-block:: text

   make signoff SIGNOFF_RUN_FLAGS=--release HANDOFF_RUN=release-2.0      28.5 minutes, exit 0
   make lef-compare REBUILD_1_3=<the work tree of run rebuild-1.3>        exit 0

``make signoff`` built both kits' netlists and the layout from the floorplan to GDS, ran every project check on the 2.0 database, built the hand-off views and ran the sign-off command on the 2.0 configuration under the release bars and on its IHP reference:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  faults       15 of 15 items passed
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS euraquilo_olt: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PARTIAL euraquilo_olt_ihp (not signed off): 4 passed; not run: coverage, mutants, ...
   handoff: build/handoff/MANIFEST.txt names 13 views, commit 368eee9, run release-2.0

The IHP reference run is limited to lock, design, bench and size (``--only``), which all passed. The record item held the run's figures against the row of run trial-3, which this run repeats: the layout is the same, cell for cell, and so is the picture.

A first release run, at commit 6aec4dd in another clone, ended the same (``SIGNOFF PASS euraquilo_olt: 30 passed``, every own check passing, 30.1 minutes) but its lock item was not applicable, because no copy of the locked limits stood beside that clone, and the later ``make lef-compare`` wrote the hand-off manifest again without the run's name. Commit d52fa25 makes the comparison read the abstract alone, and the run above was made again in a clone with the limits in place (design review B15).

Own checks
----------

Each passed in the run, with these figures:

.. code-block:: text

   ok   start utilization 44.15% of the placeable area     (43.23% before the 57 spare clusters)
   spares: 57 clusters, 28945 placed logic cells            (farthest logic cell 145.2 um from a cluster)
   ss_100C_1v60  clk_line port registers   643   4.117   4.305   4.529   0.411  0.300  ok, worst +0.224
   ff_n40C_1v95  clk_line port registers   643   1.540   1.592   1.644   0.104  0.300  ok, worst +0.052
   gating: PASS 4 upstream gates, 192 register bank gates and 12 SRAM port gates
   192 register bank gates clock 3546 registers; worst enable setup 1.897 ns at ss, hold 0.363 ns at ff
   south_band             148525       280897    52.9%
   corner: 6480 trials, 4248 with B under way at the ports, 641 with a stale zero cycle at the disable, 0 stale stops
   corner: 0 violations
   corner: 641 trials, 418 with B under way at the ports, 0 replays differ from the list
   enable_corner: PASS

The others: four-state reset on the RTL, the synthesized and the scan-stitched netlists; scan shift through all eight chains (seven of 1,004 flops on ``clk_line`` and one of 83 on ``clk_reg``, the spare flops and gates left out by name); floorplan and scan targets with the spares, with every case failing; the spare report on the final layout and its case; the bench on the IHP reference and the sky130 final netlist with identical figures, and its cases; the pin table (doc/pins.rst unchanged since release 1.0) and its cases; the channel-count trial; the clock gating report and its three cases; the hand-off checks, read-backs and model checks with their cases, the spare list and its two cases, and the LEF comparison's three cases.

Hold into the SRAMs at ff, from the clock gating report: +0.224 to +0.252 ns into the payload SRAMs and +0.301 to +0.366 ns into the node-state SRAMs (release 1.3: at least +0.135 ns). The half-cycle reads keep at least +3.354 ns at ss.

LEF comparison
--------------

.. code-block:: text

   lef_compare: .../build/rebuild-1.3/src/build/handoff/euraquilo_olt.lef: 2048.38 x 1640.16 um, 735 pins, 1127 pin shapes, 16 obstructions
   lef_compare: build/handoff/euraquilo_olt.lef: 2048.38 x 1640.16 um, 735 pins, 1127 pin shapes, 16 obstructions
   lef_compare: PASS outline, pins and keep-out obstructions are equal

The 1.3 abstract is that of run rebuild-1.3, which rebuilt and signed off releases 1.0 to 1.3 from commit fdfa028 in 96 minutes.

Worst paths
-----------

``make worst-paths`` on the sign-off run:

.. code-block:: text

   setup, mode func, ss_100C_1v60: 5 worst
      1.099  g_channel[2].u_channel.u_ranging.drift[0]$_DFF_P_ -> g_channel[2].u_channel.u_ranging.drift_next[31]$_DFF_P_
      1.184  g_channel[0].u_channel.u_ranging.drift[0]$_DFF_P_ -> g_channel[0].u_channel.u_ranging.drift_next[31]$_DFF_P_
      1.191  g_channel[2].u_channel.u_ranging.drift[0]$_DFF_P_ -> g_channel[2].u_channel.u_ranging.drift_next[25]$_DFF_P_
      1.208  g_channel[3].u_channel.u_ranging.drift[0]$_DFF_P_ -> g_channel[3].u_channel.u_ranging.drift_next[31]$_DFF_P_
      1.220  g_channel[0].u_channel.u_ranging.reference_quarter[1]$_DFF_P_ -> g_channel[0].u_channel.u_ranging.filter_sum[29]$_DFF_P_
   setup, mode shift, ss_100C_1v60: 5 worst
     22.115  g_channel[2].u_channel.u_payload.u_buffer.u_macro -> g_channel[2].u_channel.u_payload.u_buffer.rdata[30]$_DFFE_PP_
     22.160  g_channel[2].u_channel.u_payload.u_buffer.u_macro -> g_channel[2].u_channel.u_payload.u_buffer.rdata[28]$_DFFE_PP_
     22.223  g_channel[2].u_channel.u_payload.u_buffer.u_macro -> g_channel[2].u_channel.u_payload.u_buffer.rdata[27]$_DFFE_PP_
     22.315  g_channel[2].u_channel.u_payload.u_buffer.u_macro -> g_channel[2].u_channel.u_payload.u_buffer.rdata[12]$_DFFE_PP_
     22.361  g_channel[2].u_channel.u_payload.u_buffer.u_macro -> g_channel[2].u_channel.u_payload.u_buffer.rdata[13]$_DFFE_PP_
   hold, mode func, ff_n40C_1v95: 5 worst
      0.070  trig_cmd[2] -> u_trigger.input_cmd[2]$_DFF_P_
      0.097  reg_wdata[21] -> u_regs.held_data[21]$_DFF_P_
      0.102  reg_addr[8] -> u_regs.held_address[8]$_DFF_P_
      0.103  reg_wdata[22] -> u_regs.held_data[22]$_DFF_P_
      0.105  reg_addr[9] -> u_regs.held_address[9]$_DFF_P_
   hold, mode shift, ff_n40C_1v95: 5 worst
      (the same five)

The worst setup paths are the ranging unit's drift and filter adders, between flops behind their own bank gates. Hold is tightest at the trigger and register port inputs.

Power
-----

``make power-split`` on the 2.0 sign-off run of this release run and on the 1.3 sign-off run of run rebuild-1.3, the same workload. Every SRAM figure is an estimate: the macros have a typical-only view, and the limits add 9 mW for each.

.. list-table:: By kind (mW)
   :header-rows: 1

   * - kind
     - release 1.3
     - release 2.0
   * - SRAM macros, own Liberty power
     - 3.535
     - 3.535
   * - flip-flops and latches
     - 27.169
     - 15.215
   * - clock buffers and clock gates
     - 13.260
     - 10.819
   * - combinational cells
     - 4.209
     - 4.112
   * - SRAM allowance
     - 72.000
     - 72.000
   * - power_mw
     - 120.173
     - 105.680

.. list-table:: By unit, flops and the clock cells of the unit's gates, summed over the four channels (mW)
   :header-rows: 1

   * - unit
     - release 1.3
     - release 2.0
   * - ranging
     - 9.533
     - 2.973
   * - payload (SRAM 2.816 in both)
     - 7.758
     - 5.506
   * - aligner
     - 6.709
     - 6.704
   * - framer
     - 3.422
     - 3.469
   * - decoder
     - 0.921
     - 0.912
   * - register unit
     - 1.886
     - 0.208
   * - scheduler
     - 1.614
     - 0.527
   * - trigger
     - 0.846
     - 0.865
   * - clock trees, buffers from the roots and gates to the leaves
     - 13.168 (10 trees)
     - 10.300 (187 trees)
   * - repair, hold and port buffers, ECO cells and other logic
     - 2.154
     - 2.068

The flops lose 11.95 mW, almost all in the ranging units (6.71 mW), the payload units (2.38 mW), the register unit (1.76 mW) and the scheduler (1.10 mW); the aligners and framers, whose banks load at almost every edge, keep theirs. The clock buffers lose 2.44 mW. Run power-2 had estimated 105.7 mW for 156 gated banks; the 188 gates give 105.68 mW.

Start utilization and spares
----------------------------

Start utilization 44.15% with the spares and 43.23% without, on 725,867 um2 placeable (release 1.0: 46.00%). 57 clusters of 12 cells (684 cells, 6,633 um2, 2.07% of the 320,452 um2 of scan-inserted cells), each a tie cell, ``nand2_1``, ``nor2_1``, ``and2_1``, ``or2_2``, two ``inv_2``, ``mux2_2``, ``xor2_1``, ``buf_8``, ``sdfrtp_1`` and ``sdlclkp_1``. The farthest logic cell is 145.2 um from a cluster; the farthest from a spare of one kind is 151.5 um (``or2``, one cell), all other kinds within 150 um.

.. image:: release-2.0.png
   :alt: Routed layout of release 2.0, run release-2.0
