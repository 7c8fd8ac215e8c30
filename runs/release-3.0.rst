release-3.0: the release run of 3.0
===================================

Release 3.0 is commit c525c2f (local tag release-3.0). In a clean clone of that commit, with an empty HOME and the locked limits in place beside the clone:

.. code-block:: text

   make signoff SIGNOFF_RUN_FLAGS=--release HANDOFF_RUN=release-3.0 SIGNOFF_JOBS=8     32 minutes, exit 0
   make rebuild-2.1 REBUILD_2_1_JOBS=7                                                 58 minutes, exit 0

The two ran side by side in the same clone, with ``TOOL_THREADS=4`` (the default). ``make signoff`` built both kits' netlists of the 3.0 RTL and the 3.0 layout from the floorplan to GDS, ran every project check on the 3.0 database, signed off the block under the release bars and ran lock, design, bench and size on its IHP reference. It then built the hand-off views from the 3.0 database and wrote the worst paths of the sign-off run:

.. code-block:: text

   SIGNOFF PASS euraquilo_olt: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PARTIAL euraquilo_olt_ihp (not signed off): 4 passed; not run: coverage, mutants, ...
   handoff: build/handoff/MANIFEST.txt names 13 views, commit c525c2f, run release-3.0

The IHP reference run is limited to lock, design, bench and size (``--only``), which all passed with 29,148 cells. The record item held the run's figures against the row of run merge-2 in ``runs/signoff.csv`` and passed (20 of 20 figures). The flow's final DEF is byte for byte that of runs merge-1 and merge-2 (sha256 7b9a5117...), and so is the layout picture that the finish stage draws (``release-3.0.png``, equal to ``merge-2.png``), so every layout figure below equals that of run merge-2.

An earlier start of the same two runs, on a machine that was then shut down, ended before it finished and gave no figures; both were started again from a fresh clone.

CI, ``.ci/run`` on another clean clone of c525c2f with an empty HOME and no locked limits beside it, passed its 16 steps in 410 seconds, beside the two runs above. After the record and ``make check-reset-x-2.0`` were committed, CI passed its 16 steps again on a clean clone of commit 9345d6b, in 395 seconds.

Sign-off of 3.0
---------------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        42 of 42 items passed, 157 s
   PASS  coverage     3 of 3 items passed, 268 s
   PASS  ir           2 of 2 items passed, 418 s
   PASS  mutants      2 of 2 items passed, 469 s
   PASS  drc          3 of 3 items passed, 747 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       19 of 19 items passed, 417 s
   PASS  record       20 of 20 items passed, 0 s
   figures: ... synth_cells=23314 ... cell_area_um2=3.6557e+05 wire_length_um=2.2424e+06 power_mw=105.86
            period_ns=12.475 setup_slack_ns=0.20505 hold_slack_ns=0.086036 timed_endpoints=33554 ...
   SIGNOFF PASS euraquilo_olt: 31 passed; not applicable: frozen, rebuilt, levels

Setup +0.205 ns at ss and hold +0.086 ns at ff; power 105.86 mW on the workload; static drop 0.472% on ``VDD`` and 0.445% on ``VSS``; coverage 100% of lines (824 of 824) and branches (295 of 295); mutants 29 of 30 (survivor 17, a stuck bit of channel 3's grant record head lateness, the survivor of releases 1.2 to 2.1 argued in run eco-4; 5 and 14 proved equivalent) and 20 of 20 in control logic (2 proved equivalent); planted faults 19 of 19, among them ``commit_late``, which fires the payload unit's assertion. Gate-level simulation (24 items), equivalence, DRC, LVS, antenna and every timing and constraint item passed.

Own checks
----------

Every project check of ``make signoff`` passed on the 3.0 database, with its bad-input cases failing as they must. Excerpts:

.. code-block:: text

   reset_x: ok   g_channel[0] fill_pointer, commit_pointer and read_pointer are zero      (and channels 1 to 3)
   reset_x: FAIL g_channel[0] fill_pointer 2a5, commit_pointer 15a, read_pointer 15a      (its case reset_terms_removed)
   ok   start utilization 44.10% of the placeable area
   spares: 684 cells, 6633 um2, 1.82% of 365322 um2 cell area, 0 used, 3 shut in
   spares: the router finds the report's 3 shut-in spares and no other
   spares: shut-in cases PASS
   ss_100C_1v60  clk_line port registers   645   3.728   3.870   4.143   0.415  0.300  ok, worst +0.273
   ff_n40C_1v95  clk_line port registers   645   1.373   1.436   1.524   0.151  0.300  ok, worst +0.088
   south_band             148293       280897    52.8%
   gating: PASS 4 upstream gates, 192 register bank gates and 12 SRAM port gates
   192 register bank gates clock 3546 registers; worst enable setup 1.939 ns at ss, hold 0.244 ns at ff
   base: PASS 145 groups equal to eco/base-3.0.txt
   pass_over: the edit took spare_19_nand2_0, the next nearest
   final: 0 slew, 0 capacitance, 0 fanout violations, cell area 365567 um2

The others: the four-state reset check on the RTL, its synthesized netlist and the final netlist, with the pointer case; scan shift through all eight chains; the floorplan and scan targets and their cases; the netlist comparison and the clock measurement with their cases; the pin table; the size trial; the enable corner sweep and its netlist replay; the base fingerprint cases; the ECO pass-over case; and the hand-off checks, read-backs and model checks with their cases, and the abstract comparison cases.

Hand-off
--------

The 3.0 views were built from the 3.0 database, the final netlist and the IHP netlist, and read back: the GDS, the abstract, both netlists, the parasitics of the three corners, the constraints of both modes, the timing models of the three corners (each held against the block) and the spare list:

.. code-block:: text

   handoff: abstract 2048.38 x 1640.16 um, 735 pins, 8 obstructions cut round the 579.63 um keep-out
   handoff: ss_100C_1v60 setup WNS 0.204 ns, hold WNS 0.337 ns
   handoff: tt_025C_1v80 setup WNS 3.872 ns, hold WNS 0.167 ns
   handoff: ff_n40C_1v95 setup WNS 4.637 ns, hold WNS 0.086 ns
   spare_list: 684 spare cells in 57 clusters, 11 kinds, 624 free, 3 shut in, 0 used

Rebuild of 2.1 and the abstract
-------------------------------

``make rebuild-2.1`` checked the release 2.1 commit 9cb6177 out into a work tree under ``build/rebuild-2.1/src`` and ran that commit's own ``make signoff`` and ``make handoff`` there. The work tree has no copy of the locked limits beside it, so the lock item had nothing to compare and was not applicable:

.. code-block:: text

   SIGNOFF PASS euraquilo_olt: 30 passed; not applicable: lock, frozen, rebuilt, levels
   SIGNOFF PARTIAL euraquilo_olt_ihp (not signed off): 3 passed; not applicable: lock; ...
   SIGNOFF PASS euraquilo_olt_mask_key: 31 passed; not applicable: lock, rebuilt, levels
   SIGNOFF PARTIAL euraquilo_olt_ihp_mask_key (not signed off): 3 passed; not applicable: lock; ...
   handoff: build/handoff/MANIFEST.txt names 13 views, commit 9cb6177, run rebuild-2.1
   rebuild: ended with exit 0 after 58 minutes

The figures repeat those of runs release-2.1 and rebuild-2.1: setup +1.099 ns on both releases, hold +0.070 ns on 2.0 and +0.067 ns on 2.1, 105.68 mW on both, synthesized cells 23,279 and 23,322, IHP cells 29,113 and 29,148. Then, in the same clone:

.. code-block:: text

   make lef-compare
   lef_compare: build/rebuild-2.1/src/build/handoff/euraquilo_olt.lef: 2048.38 x 1640.16 um, 735 pins, 1127 pin shapes, 16 obstructions
   lef_compare: build/handoff/euraquilo_olt.lef: 2048.38 x 1640.16 um, 735 pins, 1127 pin shapes, 16 obstructions
   lef_compare: PASS outline, pins and keep-out obstructions are equal
   make spare-shut-in-2.0
   spare_list: spare_27_nand2_0 is shut in at Y, and not offered
   spare_list: spare_27_xor2_0 is shut in at X, and not offered
   spare_list: spare_47_or2_0 is shut in at X, and not offered
   router: 3 free spares without an access point, written to build/layout/spare_router/release_2.0.txt
   spares: release 2.0 case PASS

The 3.0 abstract of this release run equals the rebuilt 2.1 one, and on the rebuilt 2.0 layout the spare report and the router find the three shut-in spares of run rebuild-2.1, among them ``spare_27_nand2_0``, which the ECO trial route of run eco-7 had found.

3.0 against 2.1
---------------

Release 2.1 figures are those of run release-2.1 (commit 9cb6177), which the rebuild above repeated.

.. list-table::
   :header-rows: 1

   * - figure
     - release 3.0
     - release 2.1
   * - setup at ss
     - +0.205 ns
     - +1.099 ns
   * - hold at ff
     - +0.086 ns
     - +0.067 ns
   * - power on the workload (estimate)
     - 105.86 mW
     - 105.68 mW
   * - synthesized cells (sky130, synth_cells)
     - 23,314
     - 23,322 (patched RTL)
   * - IHP reference cells
     - 29,148
     - 29,148
   * - start utilization, with the spares
     - 44.10%
     - 44.15% (the 2.0 base)
   * - port register skew, ss and ff
     - 0.273 ns and 0.088 ns
     - 0.231 ns and 0.054 ns
   * - spares
     - 684 cells in 57 fresh clusters; 624 free, 3 shut in and marked, 0 used
     - 684 cells; 615 free, 12 used by the fix
   * - farthest logic cell from a cluster
     - 144.6 um
     - 145.2 um
   * - static drop, VDD
     - 0.472%
     - 0.457%
   * - coverage, lines and branches
     - 100% and 100%
     - 99.76% and 99.66%
   * - mutants, all and control
     - 29 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - planted faults
     - 19 of 19
     - 21 of 21
   * - abstract
     - 2048.38 x 1640.16 um, 735 pins, 1,127 pin shapes, 16 obstructions
     - the same

Worst paths
-----------

``make worst-paths`` on the 3.0 sign-off run of this release run:

.. code-block:: text

   setup, mode func, ss_100C_1v60: 5 worst
      0.205  g_channel[3].u_channel.u_ranging.reference_quarter[0]$_DFF_P_ -> g_channel[3].u_channel.u_ranging.filter_sum[29]$_DFF_P_
      0.322  g_channel[0].u_channel.u_ranging.reference_quarter[0]$_DFF_P_ -> g_channel[0].u_channel.u_ranging.filter_sum[29]$_DFF_P_
      0.380  g_channel[2].u_channel.u_ranging.reference_quarter[2]$_DFF_P_ -> g_channel[2].u_channel.u_ranging.filter_sum[29]$_DFF_P_
      0.416  g_channel[3].u_channel.u_ranging.reference_quarter[0]$_DFF_P_ -> g_channel[3].u_channel.u_ranging.filter_sum[28]$_DFF_P_
      0.451  g_channel[1].u_channel.u_ranging.reference_quarter[1]$_DFF_P_ -> g_channel[1].u_channel.u_ranging.filter_sum[29]$_DFF_P_
   setup, mode shift, ss_100C_1v60: 5 worst
     22.634  g_channel[3].u_channel.u_ranging.u_node_ram.u_macro -> g_channel[3].u_channel.u_ranging.u_node_ram.rdata[29]$_DFFE_PP_
     22.635  g_channel[3].u_channel.u_ranging.u_node_ram.u_macro -> g_channel[3].u_channel.u_ranging.u_node_ram.rdata[15]$_DFFE_PP_
     22.636  g_channel[3].u_channel.u_ranging.u_node_ram.u_macro -> g_channel[3].u_channel.u_ranging.u_node_ram.rdata[30]$_DFFE_PP_
     22.642  g_channel[3].u_channel.u_ranging.u_node_ram.u_macro -> g_channel[3].u_channel.u_ranging.u_node_ram.rdata[28]$_DFFE_PP_
     22.643  g_channel[3].u_channel.u_ranging.u_node_ram.u_macro -> g_channel[3].u_channel.u_ranging.u_node_ram.rdata[26]$_DFFE_PP_
   hold, mode func, ff_n40C_1v95: 5 worst
      0.086  g_channel[3].u_channel.u_payload.pack_word[31]$_DFF_P_ -> g_channel[3].u_channel.u_payload.pack_word[14]$_DFF_P_
      0.100  reg_addr[7] -> u_regs.held_address[7]$_DFF_P_
      0.104  g_channel[3].u_channel.u_payload.pack_word[19]$_DFF_P_ -> g_channel[2].u_channel.u_payload.u_buffer.rdata[21]$_DFFE_PP_
      0.105  reg_wdata[27] -> u_regs.held_data[27]$_DFF_P_
      0.110  reg_wdata[23] -> u_regs.held_data[23]$_DFF_P_
   hold, mode shift, ff_n40C_1v95: 5 worst
      (the same five)

Setup. The five worst paths of 2.1 ran from a ranging unit's ``drift[0]`` to ``drift_next`` at +1.099 to +1.221 ns; in 3.0 the five worst run from ``reference_quarter`` to the drift filter's ``filter_sum``, logic that release 3.0 does not change. The merged netlist moved the placement and the clock tree, and on the worst path the launch clock arrives 0.52 ns after the capture clock (run merge-1). The path meets the clock with the 0.37 ns uncertainty and 5% OCV in place, so the flow stays as released; the margin is listed as open in the README.

Hold. The worst hold path of 2.1 was the trigger input ``trig_cmd[2]`` at +0.067 ns; in 3.0 the trigger inputs are not among the five worst of either mode, so their hold slack is at least +0.110 ns, and the thinnest hold margin, +0.086 ns, is a scan path of the payload unit's ``pack_word`` (the output of ``pack_word[31]`` reaching the scan input of ``pack_word[14]``), timed in both modes. The block's worst hold slack is thus 0.019 ns wider than in 2.1.

Power
-----

``make power-split`` on the 3.0 sign-off run of this release run, against the 2.1 figures of run release-2.1 on the same workload. Every SRAM figure is an estimate.

.. list-table:: By kind (mW)
   :header-rows: 1

   * - kind
     - release 3.0
     - release 2.1
   * - SRAM macros, own Liberty power
     - 3.536
     - 3.535
   * - flip-flops and latches
     - 15.218
     - 15.215
   * - clock buffers and clock gates
     - 10.906
     - 10.822
   * - combinational cells
     - 4.203
     - 4.112
   * - SRAM allowance
     - 72.000
     - 72.000
   * - power_mw
     - 105.863
     - 105.685

3.0 draws 0.18 mW more than 2.1, on clock cells (+0.084 mW) and combinational cells (+0.091 mW), with a new placement and clock tree and 0.9% more routed wire (2,242,386 um against 2,222,730 um in ``runs/signoff.csv``), while its cell area is smaller (365,567 um2 against 367,699 um2). The split was not taken further, net by net; the figure stays 4.14 mW under the 110 mW limit.

Size of three channels
----------------------

From ``make size-channels`` in this run, equal to run synth-3: three channels synthesize to 17,294 sky130 cells with the macros and 5,382 flops, and to 21,850 IHP cells. Six macros do not pack on the 45% outline with the spares (1,776.98 x 1,422.56 um, 353 um short). The smallest 5:4 outlines on which they pack, with a south-west keep-out of a tenth of the area: 1,844.60 x 1,476.96 um by the stacking bound (start 33.99% with the spares), 1,961.90 x 1,569.44 um by the floorplan check's least sizes (23.62%), and 2,007.90 x 1,607.52 um by the four-channel floorplan's rules (20.94%). The Specification gives these figures under Derivatives.

After the release run
---------------------

``make check-reset-x-2.0``, added after the release commit, writes a case patch with git from the release 2.0 commit's ``rtl/`` against the present one and runs the four-state check's pointer case on that RTL, which must fail. Run once in the main checkout:

.. code-block:: text

   reset_x: pointer case on the RTL of commit 368eee9, 4 files differ
   reset_x: FAIL g_channel[0] fill_pointer 2a5, commit_pointer 000, read_pointer 000
   reset_x: FAIL g_channel[1] fill_pointer 2a5, commit_pointer 15a, read_pointer 15a
   reset_x: FAIL g_channel[2] fill_pointer 2a5, commit_pointer 15a, read_pointer 15a
   reset_x: FAIL g_channel[3] fill_pointer 2a5, commit_pointer 15a, read_pointer 15a
   check: FAIL
   reset_x: release 2.0 case PASS, the pointer case fails on the 2.0 RTL

On the 2.0 RTL no fill pointer leaves its start; channel 0's commit and read pointers reach zero from this start, because a busy flag of the two-valued start opens its upstream gate. With the present commit in place of 368eee9 the patch is empty and the target fails, as it must.

Picture
-------

The picture that the release run's finish stage drew, byte for byte equal to ``merge-2.png``, the picture of the same final DEF:

.. image:: release-3.0.png
   :alt: Routed layout of release 3.0, run release-3.0
