release-1.1: the trigger mask release
=====================================

Release 1.1 is commit eb1c5ae. In a clean clone of that commit, with an empty ``HOME``, ``make signoff HANDOFF_RUN=release-1.1`` ran in 46.5 minutes and ended without an error. It rebuilt synthesis on both kits, the five-channel trial and the 1.0 layout from floorplan to GDS with the released scripts, applied the patches of ``eco/trigger_mask`` to a copy, synthesized it on both kits, ran the ECO stage on the 1.0 database and the released finish and report stages after it, ran the project's own checks on both databases, built and read back the hand-off views of 1.1, and ran the sign-off command on all four configurations, the ECO's under the release bars. signoff/pending was empty.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS euraquilo_olt: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PARTIAL euraquilo_olt_ihp (not signed off): 4 passed; not run: coverage, mutants, gatesim, ...
   PASS  frozen       7 of 7 items passed
   PASS  goals        9 of 9 items passed
   PASS  faults       4 of 4 items passed
   PASS  record       20 of 20 items passed
   SIGNOFF PASS euraquilo_olt_trigger_mask: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PARTIAL euraquilo_olt_ihp_trigger_mask (not signed off): 4 passed; not run: coverage, mutants, gatesim, ...

Release 1.0 signs off as before, with the figures of release-1.0. The ECO configuration passed every check under ``--release``, and its record check held the figures to eco-2's rows of runs/signoff.csv. Each IHP configuration runs lock, design, size and bench, which is its whole scope, and all four passed on each: the 1.0 reference on the released RTL, the 1.1 reference (35,145 cells by the sign-off command's count) on the patched RTL with the twelve runs of 1.1.

The ECO
-------

The ECO's database equals eco-1's and eco-2's: 94 cells added (4 flops, 79 gates, 11 repair buffers), none removed, resized or moved, 290 nets rerouted, the mask flops in line chain 0 (1,007 flops) on the ungated leaf of the CONTROL flops.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - setup, ss, func
     - +0.704 ns
     - +0.652 ns
   * - hold, ff
     - +0.097 ns
     - +0.097 ns
   * - IR drop, VDD and VSS
     - 0.57%, 0.54%
     - 0.57%, 0.54%
   * - power, workload, tt
     - 146.6 mW
     - 146.7 mW
   * - cell area
     - 374,274 um2
     - 374,985 um2
   * - DRC, antenna, LVS
     - 0, 0, clean
     - 0, 0, clean
   * - lines, branches, mutants
     - 99.8%, 99.7%, 27/30, 20/20
     - 99.8%, 99.7%, 27/30, 20/20
   * - planted faults
     - 8 of 8
     - 4 of 4

Worst paths
-----------

The five worst setup paths at ss_100C_1v60 and hold paths at ff_n40C_1v95 in each mode, from the ECO's sign-off timing reports in this run (``make worst-paths``). Those of release 1.0 are in release-1.0. The worst setup path is release 1.0's, 52 ps slower because the router moved a neighbouring wire (eco-1). The hold paths are release 1.0's.

.. code-block:: text

   setup, mode func, ss_100C_1v60: 5 worst
      slack  start -> end
      0.652  g_channel[2].u_channel.u_ranging.update_expected[1]$_DFFE_PP_ -> g_channel[2].u_channel.u_ranging.cycle_difference[11]$_DFF_P_
      0.730  g_channel[3].u_channel.u_ranging.drift[0]$_DFFE_PP_ -> g_channel[3].u_channel.u_ranging.drift_next[30]$_DFF_P_
      0.783  g_channel[3].u_channel.u_ranging.drift[0]$_DFFE_PP_ -> g_channel[3].u_channel.u_ranging.drift_next[31]$_DFF_P_
      0.812  g_channel[2].u_channel.u_ranging.update_expected[1]$_DFFE_PP_ -> g_channel[2].u_channel.u_ranging.cycle_difference[10]$_DFF_P_
      0.848  g_channel[1].u_channel.u_ranging.reference_quarter[0]$_DFFE_PP_ -> g_channel[1].u_channel.u_ranging.filter_sum[29]$_DFF_P_
   setup, mode shift, ss_100C_1v60: 5 worst
      slack  start -> end
     22.368  g_channel[2].u_channel.u_ranging.u_node_ram.u_macro -> g_channel[2].u_channel.u_ranging.u_node_ram.rdata[23]$_DFFE_PP_
     22.400  g_channel[2].u_channel.u_ranging.u_node_ram.u_macro -> g_channel[2].u_channel.u_ranging.u_node_ram.rdata[21]$_DFFE_PP_
     22.408  g_channel[3].u_channel.u_ranging.u_node_ram.u_macro -> g_channel[3].u_channel.u_ranging.u_node_ram.rdata[30]$_DFFE_PP_
     22.426  g_channel[2].u_channel.u_ranging.u_node_ram.u_macro -> g_channel[2].u_channel.u_ranging.u_node_ram.rdata[19]$_DFFE_PP_
     22.444  g_channel[2].u_channel.u_ranging.u_node_ram.u_macro -> g_channel[2].u_channel.u_ranging.u_node_ram.rdata[28]$_DFFE_PP_
   hold, mode func, ff_n40C_1v95: 5 worst
      slack  start -> end
      0.097  reg_wdata[7] -> u_regs.held_data[7]$_DFFE_PP_
      0.101  reg_wdata[16] -> u_regs.held_data[16]$_DFFE_PP_
      0.103  reg_write -> u_regs.held_write$_DFFE_PP_
      0.108  reg_addr[11] -> u_regs.held_address[11]$_DFFE_PP_
      0.110  reg_addr[8] -> u_regs.held_address[8]$_DFFE_PP_
   hold, mode shift, ff_n40C_1v95: 5 worst
      slack  start -> end
      0.097  reg_wdata[7] -> u_regs.held_data[7]$_DFFE_PP_
      0.101  reg_wdata[16] -> u_regs.held_data[16]$_DFFE_PP_
      0.103  reg_write -> u_regs.held_write$_DFFE_PP_
      0.108  reg_addr[11] -> u_regs.held_address[11]$_DFFE_PP_
      0.110  reg_addr[8] -> u_regs.held_address[8]$_DFFE_PP_

Own checks
----------

Every own check passed on both databases, and each also failed on each of its bad inputs. On the ECO database and the patched RTL:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - four-state reset (patched RTL, 1.1 sky130 synthesized, ECO final netlist)
     - no control output unknown after reset
   * - scan shift, ECO final netlist
     - 8 chains of 1,007, 1,002 (five), 1,003 and 83 flops, walking one and 0011 pattern clean, and every bad input fails
   * - scan port constraints
     - every scan port on its chain's clock in both modes
   * - floorplan and scan targets
     - outline, keep-out, macros, pins, routing layers and chains as in 1.0; start utilization 46.00% on the 1.0 netlist; the ECO added 710.7 um2 of cells
   * - routed region densities
     - south band 53.0%, whole core 53.2% (limit 60%)
   * - netlist comparison, IHP 1.1 against the ECO netlist
     - 12 runs pass on both, every figure equal (payload 16.000, trigger 5, lock 4, upstream 16)
   * - port register clocks
     - worst +0.188 ns from the mean at ss and +0.065 ns at ff, against 0.300 ns
   * - pin table
     - doc/pins.rst matches the ECO layout (733 pins)
   * - equivalence, ECO final netlist against the patched RTL
     - equivalent (``scan_en`` held at 0)
   * - clock leaf of the mask flops
     - ungated ``clk_line`` leaf of six CONTROL flops; the planted ``gated_leaf`` case stops the stage (sign-off faults)
   * - hand-off views
     - all read back; models within 10 ps of the block at every corner

The timing models against the flat block, worst difference at each corner:

.. code-block:: text

   model: ss_100C_1v60 setup, 396 ports, worst -0.002 ns (optimistic) at scan_in[4], allowed 0.020 ns
   model: ss_100C_1v60 clock-to-output, late, 333 ports, worst +0.010 ns (pessimistic) at scan_out[1], allowed 0.067 ns
   model: tt_025C_1v80 clock-to-output, late, 333 ports, worst +0.005 ns (pessimistic) at ro_data[86], allowed 0.038 ns
   model: ff_n40C_1v95 hold, 394 ports, worst -0.001 ns (optimistic) at scan_in[6], allowed 0.020 ns

Hand-off manifest
-----------------

The views come from the ECO's database and the IHP netlist of the patched RTL. The LEF abstract is byte for byte that of release 1.0, since outline, pins and blockages did not change.

.. code-block:: text

   commit   eb1c5ae6c01cd230cdeb652a32480ce199d6cfe5
   tree     clean
   release  1.1
   run      release-1.1
   layout   build/eco/trigger_mask/layout/10_finish.odb
   ihp      build/eco/trigger_mask/synth/ihp/euraquilo_olt.v
   checked  abstract, model ports and arcs, read-back of every view, models against the block at ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95

   file                                        bytes  sha256
   euraquilo_olt.gds                        77852768  c2a74cd9f14626e68cebddb714e7b3f4d262060b13db6bce6b00d138620dbe94
   euraquilo_olt.lef                          338595  dcfec87c21904486b215f7c716ab1b21663d9688e6e502b59aacad0982b3d6ba
   euraquilo_olt_ss_100C_1v60.lib            1739954  6a6ea87c8a5d2a947a7bbe5f0ec8dab01efc8f85e9b5fc30bbb73e734aea5673
   euraquilo_olt_tt_025C_1v80.lib            1997110  ef9b53494e08cad7d43463aacd8c6aed5ae4e2bb81762c1a2a37eff0237d1693
   euraquilo_olt_ff_n40C_1v95.lib            2015545  a1f388a8646ac1c9ae1ceb0c733b4e11c4318d242e5ac99fca372d0c1063b743
   euraquilo_olt.v                           8297856  34def930ee74b83ed9e3a7aa90ad0d3936ebdad394d0bc2c8cbacd8468d709bd
   euraquilo_olt_ss_100C_1v60.spef          50086884  d14f3bd8ae7d5fd09363f35ef342e9c8ad9f3ebd6a7dcf900fa45e930b01475e
   euraquilo_olt_tt_025C_1v80.spef          49422719  1f2ac4b46bae69e1c190630a458c124c06d0dac26441926bb768213831a641f8
   euraquilo_olt_ff_n40C_1v95.spef          48834763  7426531d66efadf430237b31fcbdad403cf3da0e14e6ca890ffc90bfdc031577
   euraquilo_olt_func.sdc                     320923  b3508045939a8d88f27da9b9051ed76a9522e80cf6c23a7247bf3dd237ac5165
   euraquilo_olt_shift.sdc                    322061  ef41209e3d0dba6d526bae310a77da4a74f37d0a8ac9238ee6c9f02bf831a0f7
   euraquilo_olt_ihp.v                       9939083  be5162fead736a6751c56f22216e2e7023fee571497b39a77cd4b3cb3322ee2a

CI
--

``.ci/run`` (``make ci``) passed on a separate clean clone of eb1c5ae with an empty ``HOME`` in 404 seconds, 12 steps passed and none failed, while the release run shared the machine. The new step runs lock, design and bench on the ECO configuration.

First release run
-----------------

The same command had passed on a clean clone of commit 0800c39 in 47.8 minutes, with the same verdicts, figures, worst paths and model differences, and CI had passed there in 400 seconds. The release moved to eb1c5ae, which adds the checks of run mutants-2 to the testbench patch and lists defect E9, and the run above repeated it. The ECO's layout is the same in both runs. The GDS and SPEF differ only in the dates that their writers stamp in them.

Skipped or unchecked
--------------------

- The IHP references are synthesized only. Their coverage, mutants and layout checks are not in their configurations.
- Every timing, power and IR figure through an SRAM rests on the macros' typical-only views and is an estimate.
- The bench bounds each mask switch by the port window of its CONTROL write, since the line edge at which the write takes effect is not seen at the ports. A CONTROL write cut by ``rst_reg_n`` is not among its cases (eco-2).
- A second mutant draw with another seed catches 30 of 30 and 18 of 20. Its two survivors are argued in run mutants-2, one of them open.
- Defect E9 of the channel enable, in releases 1.0 and 1.1, is not fixed. ``make enable-corner`` reproduces it and is not part of this run. After the run, signoff/pending gained the project's own row ``enable_corner`` for it, and ``signoff run signoff/euraquilo_olt_trigger_mask.toml --release`` with that row in place, on the same database, again ended in SIGNOFF PASS (32 passed).
- The picture (runs/release-1.1.png) is the ECO's final layout. At this scale its 94 new cells cannot be told from the 1.0 layout.
- No silicon exists. Sign-off is the sign-off command's verdict on the layout and the project's own checks.
