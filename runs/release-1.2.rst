release-1.2: the channel enable fix release
==========================================

Release 1.2 is commit 45ad936. In a clean clone of that commit, with an empty ``HOME``, ``make signoff HANDOFF_RUN=release-1.2`` ran in 62.7 minutes (3,764 seconds) alone on the 15-core machine and ended without an error. Each sign-off run used 15 cores (``SIGNOFF_JOBS``), and synthesis, layout, equivalence and simulation used 4 threads each (``TOOL_THREADS``). The run rebuilt synthesis on both kits, the five-channel trial and the 1.0 layout from floorplan to GDS with the released scripts, then release 1.1 (its patches, synthesis on both kits, the trigger mask ECO on the 1.0 database and the released finish and report stages), then release 1.2 (the 1.1 patches and the enable fix applied in that order, synthesis on both kits, the enable fix ECO on the 1.1 database and the same finish and report stages). It ran the project's own checks on the three databases, built and read back the hand-off views of 1.2, and ran the sign-off command on all six configurations, those of both ECOs under the release bars. signoff/pending was empty.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS euraquilo_olt: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PARTIAL euraquilo_olt_ihp (not signed off): 4 passed; not run: coverage, mutants, gatesim, ...
   SIGNOFF PASS euraquilo_olt_trigger_mask: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PARTIAL euraquilo_olt_ihp_trigger_mask (not signed off): 4 passed; not run: coverage, mutants, gatesim, ...
   SIGNOFF PASS euraquilo_olt_enable_fix: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PARTIAL euraquilo_olt_ihp_enable_fix (not signed off): 4 passed; not run: coverage, mutants, gatesim, ...

Releases 1.0 and 1.1 sign off as before, with the figures of release-1.0 and release-1.1. Release 1.1 was rebuilt from stage inputs unchanged since release 1.1, and its record check held it to eco-2's rows. The 1.2 configuration passed every check under ``--release``, its record check holding the figures to eco-4's rows of runs/signoff.csv. Each IHP configuration runs lock, design, size and bench, which is its whole scope, and all four passed on each, the 1.2 reference (35,179 cells by the sign-off command's count) on the 1.2 patched RTL with the twelve runs of 1.2.

The ECO
-------

The 1.2 database equals eco-3's and eco-4's: 5 cells added (4 OR gates and one repair buffer, besides 3 router diodes), none removed, resized or moved, 21 nets rerouted, and every frozen item of the 1.1 database kept with no exception.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
     - release 1.2
   * - setup, ss, func
     - +0.704 ns
     - +0.652 ns
     - +0.652 ns
   * - hold, ff
     - +0.097 ns
     - +0.097 ns
     - +0.097 ns
   * - IR drop, VDD
     - 0.566%
     - 0.567%
     - 0.567%
   * - power, workload, tt
     - 146.6 mW
     - 146.7 mW
     - 146.7 mW
   * - cell area
     - 374,274 um2
     - 374,985 um2
     - 375,021 um2
   * - DRC, antenna, LVS
     - 0, 0, clean
     - 0, 0, clean
     - 0, 0, clean
   * - lines, branches
     - 99.76%, 99.69%
     - 99.76%, 99.69%
     - 99.76%, 99.69%
   * - mutants, default draw
     - 27/30, 20/20
     - 27/30, 20/20
     - 28/30, 20/20
   * - planted faults
     - 8 of 8
     - 4 of 4
     - 3 of 3
   * - synth_cells, sky130 and IHP
     - 23,295 and 35,050
     - 23,420 and 35,145
     - 23,269 and 35,179

The second mutant draw (``--seed 2``) on the 1.2 RTL caught 30 of 30 and 20 of 20, at commit ddde3f2 in the working build, whose sources equal the release's. Mutants 103 and 110 of the same draw on release 1.1 (one caught by chance, one open, run mutants-2) stand as 102 and 109 on the 1.2 RTL, and the runs ``round_robin`` and ``line_reset`` now catch them on every run.

Worst paths
-----------

The five worst setup paths at ss_100C_1v60 and hold paths at ff_n40C_1v95 in each mode, from the 1.2 sign-off timing reports in this run (``make worst-paths``). They equal those of release 1.1, so the fix touches none of them.

.. code-block:: text

   setup, mode func, ss_100C_1v60: 5 worst
      slack  start -> end
      0.652  g_channel[2].u_channel.u_ranging.update_expected[1]$_DFFE_PP_ -> g_channel[2].u_channel.u_ranging.cycle_difference[11]$_DFF_P_
      0.730  g_channel[3].u_channel.u_ranging.drift[0]$_DFFE_PP_ -> g_channel[3].u_channel.u_ranging.drift_next[30]$_DFF_P_
      0.783  g_channel[3].u_channel.u_ranging.drift[0]$_DFFE_PP_ -> g_channel[3].u_channel.u_ranging.drift_next[31]$_DFF_P_
      0.811  g_channel[2].u_channel.u_ranging.update_expected[1]$_DFFE_PP_ -> g_channel[2].u_channel.u_ranging.cycle_difference[10]$_DFF_P_
      0.844  g_channel[1].u_channel.u_ranging.reference_quarter[0]$_DFFE_PP_ -> g_channel[1].u_channel.u_ranging.filter_sum[29]$_DFF_P_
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

The same command printed the clock gating checks of the upstream clock gates on both ECO layouts. On release 1.2, the paths from ``enable_seen`` into the gate enables, the paths that the fix adds:

.. code-block:: text

   gate                                               check  scene slack_ns  startpoint
   g_channel[0].u_channel.u_upstream_gate.u_cell/GATE setup  slow     7.660  g_channel[0].u_channel.u_aligner.enable_seen$_DFF_PN0_/Q
   g_channel[0].u_channel.u_upstream_gate.u_cell/GATE hold   fast     1.133  g_channel[0].u_channel.u_aligner.enable_seen$_DFF_PN0_/Q
   g_channel[1].u_channel.u_upstream_gate.u_cell/GATE setup  slow     8.029  g_channel[1].u_channel.u_aligner.enable_seen$_DFF_PN0_/Q
   g_channel[1].u_channel.u_upstream_gate.u_cell/GATE hold   fast     1.024  g_channel[1].u_channel.u_aligner.enable_seen$_DFF_PN0_/Q
   g_channel[2].u_channel.u_upstream_gate.u_cell/GATE setup  slow     8.427  g_channel[2].u_channel.u_aligner.enable_seen$_DFF_PN0_/Q
   g_channel[2].u_channel.u_upstream_gate.u_cell/GATE hold   fast     0.888  g_channel[2].u_channel.u_aligner.enable_seen$_DFF_PN0_/Q
   g_channel[3].u_channel.u_upstream_gate.u_cell/GATE setup  slow     6.292  g_channel[3].u_channel.u_aligner.enable_seen$_DFF_PN0_/Q
   g_channel[3].u_channel.u_upstream_gate.u_cell/GATE hold   fast     1.598  g_channel[3].u_channel.u_aligner.enable_seen$_DFF_PN0_/Q

The worst path into any gate enable went from +3.675 ns setup and +1.061 ns hold on release 1.1 to +3.127 ns and +0.888 ns on release 1.2, as in eco-3.

Own checks
----------

Every own check passed on the three databases, and each also failed on each of its bad inputs. Those of release 1.0 and 1.1 gave the figures of release-1.0 and release-1.1. On the 1.2 database and patched RTL:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - four-state reset (1.2 patched RTL, 1.2 sky130 synthesized, 1.2 final netlist)
     - no control output unknown after reset
   * - scan shift, 1.2 final netlist
     - 8 chains of 1,007, 1,002 (five), 1,003 and 83 flops, as carried from 1.1, walking one and 0011 pattern clean
   * - scan port constraints
     - every scan port on its chain's clock in both modes
   * - floorplan and scan targets
     - outline, keep-out, macros, pins, routing layers and chains as in 1.1; start utilization 46.00% on the 1.0 netlist; the ECO added 36.3 um2 of cells to 374,984.6 um2
   * - routed region densities
     - south band 53.0%, whole core 53.2% (limit 60%)
   * - netlist comparison, IHP 1.2 against the 1.2 final netlist
     - 12 runs pass on both, every figure equal (payload 16.000, trigger 5, lock 4, upstream 16)
   * - port register clocks
     - worst +0.188 ns from the mean at ss and +0.065 ns at ff, against 0.300 ns
   * - pin table
     - doc/pins.rst matches the 1.2 layout (733 pins)
   * - equivalence, 1.2 final netlist against the 1.2 patched RTL
     - proven
   * - enable corner sweep, 1.2 patched RTL
     - 6,480 trials, 641 with a stale zero cycle at the disable, 0 stale stops, 0 violations (9 s, 4 threads)
   * - enable corner replay, 1.2 final netlist, ports only
     - the 641 listed trials, 418 with the later burst under way, 0 replays off their listed edges, 0 violations (15 s, 4 threads)
   * - clock gating checks, 1.1 and 1.2 final layouts
     - every upstream gate enable met at ss and ff; the bad input ``late_enable`` fails
   * - hand-off views of 1.2
     - built from the 1.2 database and the 1.2 IHP netlist and read back; the timing models within 10 ps of the block at ss, tt and ff

On the RTL of the earlier releases the sweep still fails, as it must while they keep defect E9. ``make enable-corner`` (1.0) and ``make enable-corner-trigger_mask`` (1.1) at commit a804e3f each gave 641 stale zero cycles, 641 stale stops and 418 violations in 6,480 trials.

Hand-off
--------

.. code-block:: text

   commit   45ad9369e950c08012d7e34497a99ce3c7313353
   tree     clean
   release  1.2
   run      release-1.2
   layout   build/eco/enable_fix/layout/10_finish.odb
   ihp      build/eco/enable_fix/synth/ihp/euraquilo_olt.v

``make handoff-release-1.1`` builds the views of release 1.1 into ``build/handoff-1.1``. It was run at commit a881857 in the working build, where it passed every read-back and model check. ``make handoff-release-1.0`` is unchanged.

Run time
--------

The run took 62.7 minutes against 46.5 for release 1.1's at eb1c5ae and the 68.9 minutes measured at 53b15af. By the times of its outputs, the builds of all three releases, synthesis to the 1.2 final database, took the first 6 minutes, the own checks of the three databases and the 1.2 hand-off the next 15, and the sign-off runs of 1.0, 1.1 and 1.2 took 13, 12 and 14 minutes, each followed by its IHP reference in about a minute. The picture ``release-1.2.png`` is the 1.2 final layout from this run.
