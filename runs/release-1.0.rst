release-1.0: the released block
===============================

Release 1.0 is commit f3d8a7c. In a clean clone of that commit, with an empty ``HOME``, ``make signoff SIGNOFF_RUN_FLAGS=--release HANDOFF_RUN=release-1.0`` ran in 27.5 minutes and ended without an error. It rebuilt synthesis on both kits, the five-channel trial and the layout from floorplan to GDS, ran the project's own checks, built and read back the hand-off views, and ran the sign-off command on both configurations, the main one with the release bars. signoff/pending was empty.

Sign-off
--------

.. code-block:: text

   PASS  antenna      1 of 1 items passed
   PASS  slack        42 of 42 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  faults       8 of 8 items passed
   PASS  record       20 of 20 items passed
   SIGNOFF PASS euraquilo_olt: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PARTIAL euraquilo_olt_ihp (not signed off): 4 passed; not run: coverage, mutants, gatesim, ...

The three checks that do not apply freeze nothing, compare no committed view and have no hardened block below the top. The IHP configuration runs lock, design, size and bench, which is its whole scope, and all four passed. The figures equal those of route-6 (runs/signoff.csv), which the record check confirmed.

Own checks
----------

Every own check passed, and each also failed on each of its bad inputs in the same run:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - four-state reset (RTL, sky130 synthesized, final netlist)
     - no control output unknown after reset
   * - scan shift, final netlist
     - 8 chains of 1,003, 1,002 (five), 1,003 and 83 flops, walking one and 0011 pattern clean
   * - floorplan and scan targets
     - outline, keep-out, macros, pins, 46.00% start utilization, routing layers, chains
   * - scan port constraints
     - every scan port on its chain's clock in both modes
   * - supply feed points
     - the committed points match the grid (98 VDD, 99 VSS)
   * - netlist comparison, IHP against sky130
     - 11 runs pass on both, every figure equal (payload 16.000, trigger 5, lock 4, upstream 16)
   * - port register clocks
     - worst +0.190 ns from the mean at ss and +0.065 ns at ff, against 0.300 ns
   * - pin table
     - doc/pins.rst matches the layout (733 pins)
   * - channel-count trial
     - four channels 462 um spare, five 135 um short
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

.. code-block:: text

   commit   f3d8a7c492fd1e25a7912a4146460bcc7bca7796
   tree     clean
   run      release-1.0
   checked  abstract, model ports and arcs, read-back of every view, models against the block at ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95

   file                                        bytes  sha256
   euraquilo_olt.gds                        77675106  d9255c559c84e1f6084ff2969455b2ed4f651a09b5da0912f23ecb0674eee9b3
   euraquilo_olt.lef                          338595  dcfec87c21904486b215f7c716ab1b21663d9688e6e502b59aacad0982b3d6ba
   euraquilo_olt_ss_100C_1v60.lib            1740426  e3bc674dab68a9360c703cc510d7b5f2a07500e60d40c7cc2d3e65bc47b85f09
   euraquilo_olt_tt_025C_1v80.lib            1997183  01eb310b6edc68e5ddeb4420a2d5aac05a7143b5a5ec024a0dff3c89684feeb0
   euraquilo_olt_ff_n40C_1v95.lib            2015500  914afeaea702edae8d71211359fcf0c296e8de57873ecec7c6dd82e4bba759fd
   euraquilo_olt.v                           8286378  e34d9a7738a8aa5806b55d27793fffa465e772c34923c0d37bee54daed0a69c8
   euraquilo_olt_ss_100C_1v60.spef          49851916  0e4b1fc34214cf4cd78611f660b8c13ff403438c0b02c4a6f9017854b7473f13
   euraquilo_olt_tt_025C_1v80.spef          49191070  72188536110102f2ef50a255562cbbccf0fd75cdcba32e68741dc0b54a8d452d
   euraquilo_olt_ff_n40C_1v95.spef          48607256  e6dd50f3aacffac17a4ecc712e0111cc3c5e4dde2ee89ae954e007a51547eb27
   euraquilo_olt_func.sdc                     352027  3b5f4ad8e0fad7c288c9c7cc7775f7199f45af88a0f57cd87576dadb646647f9
   euraquilo_olt_shift.sdc                    353165  300a79648659d3f6d69da0fe674664cc95de68520e9fb0603c6a25fd777b064f
   euraquilo_olt_ihp.v                       9925217  2a588dad66d0abafa40603d985652d1d52c8e1c5c6770d1ee8139e86da74903a

Worst paths
-----------

The five worst setup paths at ss_100C_1v60 and hold paths at ff_n40C_1v95 in each mode, from the sign-off timing reports of the confirming run at 3b124cc (below), whose database and figures equal the release run's. ``make worst-paths`` (scripts/worst_paths.py) lists them after every sign-off run. In shift mode the register port inputs keep the same minimum input delay (0 ns), so the worst hold paths are the functional ones.

.. code-block:: text

   setup, mode func, ss_100C_1v60: 5 worst
      slack  start -> end
      0.704  g_channel[2].u_channel.u_ranging.update_expected[1]$_DFFE_PP_ -> g_channel[2].u_channel.u_ranging.cycle_difference[11]$_DFF_P_
      0.730  g_channel[3].u_channel.u_ranging.drift[0]$_DFFE_PP_ -> g_channel[3].u_channel.u_ranging.drift_next[30]$_DFF_P_
      0.783  g_channel[3].u_channel.u_ranging.drift[0]$_DFFE_PP_ -> g_channel[3].u_channel.u_ranging.drift_next[31]$_DFF_P_
      0.853  g_channel[1].u_channel.u_ranging.reference_quarter[0]$_DFFE_PP_ -> g_channel[1].u_channel.u_ranging.filter_sum[29]$_DFF_P_
      0.864  g_channel[2].u_channel.u_ranging.update_expected[1]$_DFFE_PP_ -> g_channel[2].u_channel.u_ranging.cycle_difference[10]$_DFF_P_
   setup, mode shift, ss_100C_1v60: 5 worst
      slack  start -> end
     22.369  g_channel[2].u_channel.u_ranging.u_node_ram.u_macro -> g_channel[2].u_channel.u_ranging.u_node_ram.rdata[23]$_DFFE_PP_
     22.401  g_channel[2].u_channel.u_ranging.u_node_ram.u_macro -> g_channel[2].u_channel.u_ranging.u_node_ram.rdata[21]$_DFFE_PP_
     22.406  g_channel[3].u_channel.u_ranging.u_node_ram.u_macro -> g_channel[3].u_channel.u_ranging.u_node_ram.rdata[30]$_DFFE_PP_
     22.427  g_channel[2].u_channel.u_ranging.u_node_ram.u_macro -> g_channel[2].u_channel.u_ranging.u_node_ram.rdata[19]$_DFFE_PP_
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

CI
--

``.ci/run`` (``make ci``) passed on a separate clean clone of f3d8a7c with an empty ``HOME`` in 336 seconds, 11 steps passed and none failed, while the release run shared the machine.

Regions after repair
--------------------

After the release, the placement report's region measurement was extended to the routed database (``make layout-report-routed``, from commit c1d7c00 on) and run on a copy of this run's layout. After the clock tree and every repair, the south band holds 52.8% (148,421 um2 of cells on 280,897 um2 of rows), under its 60% limit, and the whole core 53.1%. The shelf at the band's top holds 59.7%.

Confirmation at the head of the release records
-----------------------------------------------

The same command (``HANDOFF_RUN=head-check``) ran again in a clean clone of commit 3b124cc, which adds only the routed region report to ``make signoff`` and these records. It ended without an error in 31 minutes with ``SIGNOFF PASS euraquilo_olt: 31 passed; not applicable: frozen, rebuilt, levels``, every own check passing, the south band at 52.8% on the routed design and the figures of the release run. CI passed on a clean clone of 3b124cc in 383 seconds.

Skipped or unchecked
--------------------

- The IHP reference is synthesized only. Its coverage, mutants and layout checks are not in its configuration.
- Every timing, power and IR figure through an SRAM rests on the macros' typical-only views and is an estimate.
- The model check compares the models at the first input transition index and at the constraints' loads only. The GDS read-back compares the SRAM layouts by shape counts per layer, not by geometry.
- Three random mutants survive, argued in route-6. One marks payload logic (``commit_wait``) that the design never reaches.
- No silicon exists. Sign-off is the sign-off command's verdict on the layout and the project's own checks.
