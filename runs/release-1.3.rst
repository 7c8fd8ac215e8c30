release-1.3: the SRAM clock gating release
==========================================

Release 1.3 is commit fdfa028 (tag release-1.3). In a clean clone of that commit, with an empty ``HOME``, ``make signoff HANDOFF_RUN=release-1.3`` ran in 90.1 minutes (5,406 seconds) alone on the 15-core machine and ended without an error. Each sign-off run used 15 cores (``SIGNOFF_JOBS``), and synthesis, layout, equivalence and simulation used 4 threads each (``TOOL_THREADS``). The run rebuilt release 1.0 from synthesis to GDS with the released scripts, then the ECOs of releases 1.1, 1.2 and 1.3, each on the routed database of the one before (9 minutes in all). It ran the project's own checks on the four databases and built and read back the hand-off views of 1.3 (18 minutes), and then the sign-off command on all eight configurations, those of the three ECOs under the release bars (15, 14, 15 and 16 minutes for the sky130 configurations of 1.0 to 1.3, about 1 minute for each IHP reference). signoff/pending held only the project's own row ``enable_corner_1.0_1.1``, which the sign-off command does not judge. The run leaves about six hours of a session for other work.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS euraquilo_olt: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PARTIAL euraquilo_olt_ihp (not signed off): 4 passed; not run: coverage, mutants, gatesim, ...
   SIGNOFF PASS euraquilo_olt_trigger_mask: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PARTIAL euraquilo_olt_ihp_trigger_mask (not signed off): 4 passed; not run: coverage, mutants, gatesim, ...
   SIGNOFF PASS euraquilo_olt_enable_fix: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PARTIAL euraquilo_olt_ihp_enable_fix (not signed off): 4 passed; not run: coverage, mutants, gatesim, ...
   SIGNOFF PASS euraquilo_olt_sram_gating: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PARTIAL euraquilo_olt_ihp_sram_gating (not signed off): 4 passed; not run: coverage, mutants, gatesim, ...

Releases 1.0, 1.1 and 1.2 sign off with the figures of their own release records, rebuilt from stage inputs unchanged since then. The 1.3 configuration passed every check under ``--release``: frozen (7 of 7), goals (11 of 11), both faults, and record, which held its figures to eco-6's rows of runs/signoff.csv. Each IHP configuration passed lock, design, bench and size, its whole scope, the 1.3 reference (35,212 cells by the sign-off command's count) on the 1.3 patched RTL.

Every own check passed on the four databases, among them on 1.3: four-state reset on the RTL and both netlists, scan shift through the eight chains with the late flags, floorplan and scan targets (the ECO adds 2,792.7 um2 of cells to 1.2), routed region densities, port register skew, pin table, the twelve bench runs on the 1.3 IHP and sky130 netlists with equal figures, equivalence of the final netlist, the enable corner sweep on the 1.3 RTL (6,480 trials, 0 violations) and its replay on the 1.3 final netlist (641 trials, 0 violations), and the clock gating report with 4 upstream and 12 SRAM port gates. The hand-off manifest names commit fdfa028 with a clean tree, release 1.3 and run release-1.3, and every view was read back and the models held against the block.

The ECO
-------

The 1.3 database equals eco-6's: 401 cells added, the 8 leaf buffers removed, none resized or moved, 1,047 nets rerouted, and every frozen item kept outside the named exceptions.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
     - release 1.2
     - release 1.3
   * - setup, ss, func
     - +0.704 ns
     - +0.652 ns
     - +0.652 ns
     - +0.654 ns
   * - hold, ff
     - +0.097 ns
     - +0.097 ns
     - +0.097 ns
     - +0.097 ns
   * - IR drop, VDD
     - 0.566%
     - 0.567%
     - 0.567%
     - 0.536%
   * - power, workload, tt
     - 146.6 mW
     - 146.7 mW
     - 146.7 mW
     - 120.2 mW
   * - cell area
     - 374,274 um2
     - 374,985 um2
     - 375,021 um2
     - 377,814 um2
   * - DRC, antenna, LVS
     - 0, 0, clean
     - 0, 0, clean
     - 0, 0, clean
     - 0, 0, clean
   * - lines, branches
     - 99.76%, 99.69%
     - 99.76%, 99.69%
     - 99.76%, 99.69%
     - 99.76%, 99.69%
   * - mutants, default draw
     - 27/30, 20/20
     - 27/30, 20/20
     - 28/30, 20/20
     - 28/30, 20/20
   * - planted faults
     - 8 of 8
     - 4 of 4
     - 3 of 3
     - 2 of 2
   * - synth_cells, sky130 and IHP
     - 23,295 and 35,050
     - 23,420 and 35,145
     - 23,269 and 35,179
     - 23,394 and 35,212

Power on the same workload
--------------------------

``make power-split`` on the 1.2 and 1.3 sign-off runs of this release run (power table in mW; the SRAM allowance of 72 mW comes on top of both). Every SRAM figure is an estimate, because the macros' views are typical-only:

.. list-table::
   :header-rows: 1

   * - kind
     - release 1.2
     - release 1.3
   * - SRAM macros' own Liberty power
     - 30.131
     - 3.535
   * - flip-flops and latches
     - 27.133
     - 27.169
   * - clock buffers and clock gates
     - 13.271
     - 13.260
   * - combinational cells
     - 4.150
     - 4.209
   * - power table
     - 74.685
     - 48.173
   * - power_mw
     - 146.685
     - 120.173

By unit, summed over the four channels, the payload units fall from 22.683 to 7.758 mW and the ranging units from 21.128 to 9.533 mW, and every other unit stays within 0.04 mW. The saving, 26.5 mW, is the SRAMs' own power less about 0.1 mW for the gates, late flags, copied cones and repair cells.

Worst paths
-----------

The five worst setup paths at ss_100C_1v60 and hold paths at ff_n40C_1v95 in each mode, from the 1.3 sign-off timing reports in this run (``make worst-paths``):

.. code-block:: text

   setup, mode func, ss_100C_1v60: 5 worst
      slack  start -> end
      0.653  g_channel[2].u_channel.u_ranging.update_expected[1]$_DFFE_PP_ -> g_channel[2].u_channel.u_ranging.cycle_difference[11]$_DFF_P_
      0.707  u_regs.access_address[7]$_DFFE_PP0P_ -> u_regs.access_data[4]$_DFFE_PP_
      0.711  g_channel[3].u_channel.u_ranging.drift[0]$_DFFE_PP_ -> g_channel[3].u_channel.u_ranging.drift_next[30]$_DFF_P_
      0.764  g_channel[3].u_channel.u_ranging.drift[0]$_DFFE_PP_ -> g_channel[3].u_channel.u_ranging.drift_next[31]$_DFF_P_
      0.776  u_regs.access_address[7]$_DFFE_PP0P_ -> u_regs.access_data[2]$_DFFE_PP_
   setup, mode shift, ss_100C_1v60: 5 worst
      slack  start -> end
     22.030  g_channel[2].u_channel.u_ranging.u_node_ram.u_macro -> g_channel[2].u_channel.u_ranging.u_node_ram.rdata[23]$_DFFE_PP_
     22.056  g_channel[2].u_channel.u_ranging.u_node_ram.u_macro -> g_channel[2].u_channel.u_ranging.u_node_ram.rdata[21]$_DFFE_PP_
     22.088  g_channel[2].u_channel.u_ranging.u_node_ram.u_macro -> g_channel[2].u_channel.u_ranging.u_node_ram.rdata[19]$_DFFE_PP_
     22.089  g_channel[3].u_channel.u_ranging.u_node_ram.u_macro -> g_channel[3].u_channel.u_ranging.u_node_ram.rdata[30]$_DFFE_PP_
     22.105  g_channel[2].u_channel.u_ranging.u_node_ram.u_macro -> g_channel[2].u_channel.u_ranging.u_node_ram.rdata[28]$_DFFE_PP_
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

Against release 1.2 the worst path is unchanged. Two register unit paths from ``access_address[7]`` now stand second and fifth, at +0.707 and +0.776 ns: the address flops also drive the copied node-state enable cones, whose worst setup paths start there (clock gating report), and the added load is the likely cause. It was not traced further. The shift-mode paths out of the node-state macros lost about 0.34 ns, the gate's delay on the macro clock, and keep over 22 ns. The hold paths are those of releases 1.0 to 1.2, at the register port.

The clock gating report of this run gave the same figures as eco-6 on every gate and macro: hold into the macros at least +0.135 ns at ff, half-cycle reads at least +3.268 ns at ss, the SRAM port gate enables at least +2.288 ns of setup and +0.274 ns of hold, and the upstream gate enables at least +2.898 ns and +0.889 ns.

.. image:: release-1.3.png
   :width: 100%

The routed 1.3 layout (``reports/final.png`` of this run). The twelve gates, eight late flags and the copied cones are too small to see at this scale.
