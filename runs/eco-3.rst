eco-3: trial of the channel enable fix ECO
==========================================

The first run of the release 1.2 ECO stage, at commit fcc2bd3, on the routed release 1.1 database that make had built with the unchanged 1.1 stage inputs. ``make eco-layout-enable_fix`` applied the two 1.1 patches and then ``eco/enable_fix/rtl.patch`` to a copy, synthesized it on both kits, and ran the edit, route, finish and final report stages in the 1.2 layout folder. The edit stage took 7 seconds, the route stage 21, the finish 25. The sign-off command then ran on the 1.2 configuration with every layout, logic and timing check but without the bench, coverage, mutant, gate-level, fault and record checks, since the testbench patch of 1.2 did not exist yet. ``make eco-checks-enable_fix`` ran the project's own checks on the result.

What the stage did
------------------

The stage found four ``enable_seen`` flops through the register record and four matching instances in the database, so it counted four channels. Tracing each flop's clock pin up through the clock buffers led to its channel's upstream clock gate. It put an ``or2_1`` at each gate's enable and checked the pairing, the distance and the clock nets after the edit, after placement and after repair. Slew repair added one buffer on channel 0's ``enable_seen`` net. Setup and hold repair found nothing to do. The route stage freed and routed 13 nets. The router started from 16 shorts and 4 spacing violations around them and ended with none, and it repaired 3 antenna violations of its own accord with 2 jumpers and 3 diodes. The sign-off antenna check then flagged no gate.

.. code-block:: text

   eco: 4 channels
   eco: eco_enable_0 at 4.3 um from g_channel\[0\].u_channel.u_upstream_gate.u_cell, enable_seen from g_channel\[0\].u_channel.u_aligner.enable_seen$_DFF_PN0_
   eco: eco_enable_1 at 11.2 um from g_channel\[1\].u_channel.u_upstream_gate.u_cell, enable_seen from g_channel\[1\].u_channel.u_aligner.enable_seen$_DFF_PN0_
   eco: eco_enable_2 at 5.3 um from g_channel\[2\].u_channel.u_upstream_gate.u_cell, enable_seen from g_channel\[2\].u_channel.u_aligner.enable_seen$_DFF_PN0_
   eco: eco_enable_3 at 11.2 um from g_channel\[3\].u_channel.u_upstream_gate.u_cell, enable_seen from g_channel\[3\].u_channel.u_aligner.enable_seen$_DFF_PN0_
   eco: clock gate checks passed after repair
   eco: 5 cells added to 38446 cells of the base without fill
   eco detailed route: 0 violations
   antenna check 0: 0 gate pins flagged
   eco: new cells 4 gates, 1 buffers, 13 nets on them, 2618 um of routed wire, worst slew 1.192 ns at ss

The same stage with the planted case ``tests/cases/eco_faults/wrong_gate.patch``, in which each OR drives the next channel's gate, stopped after the edit with four lines such as:

.. code-block:: text

   FAIL clock gate: eco_enable_0 drives g_channel\[1\].u_channel.u_upstream_gate.u_cell but takes its enable_seen from g_channel\[0\].u_channel.u_aligner.enable_seen$_DFF_PN0_, which that gate does not clock

The new and changed nets, from ``reports/eco_nets.rpt`` (extracted slow corner). The longest are the released enable nets that now end at an OR and the ``enable_seen`` nets that gained a load. The worst slew, 1.192 ns behind the repair buffer, is under the 1.5 ns limit:

.. code-block:: text

   net                                          loads length_um   slew_ns  driver
   g_channel\[0\].u_channel.u_upstream_gate._08_     5     567.1     0.984  sky130_fd_sc_hd__or3_2
   g_channel\[0\].u_channel.u_aligner.enable_seen     3     445.2     1.131  sky130_fd_sc_hd__sdfrtp_1
   g_channel\[3\].u_channel.u_aligner.enable_seen     3     319.2     1.000  sky130_fd_sc_hd__sdfrtp_1
   net6963                                          1     296.9     1.192  sky130_fd_sc_hd__buf_1
   eco_enable_net_3                                 1      12.9     0.111  sky130_fd_sc_hd__or2_1

Clock gating checks
-------------------

``make gating-check-trigger_mask`` and the 1.2 checks timed each upstream gate's enable on the extracted final layouts, setup at ss and hold at ff. The worst path into each enable, and the path from ``enable_seen`` that release 1.2 adds:

.. list-table::
   :header-rows: 1

   * - gate enable
     - worst setup, 1.1
     - worst setup, 1.2
     - worst hold, 1.1
     - worst hold, 1.2
     - new path setup, hold
   * - channel 0
     - +3.675 ns
     - +3.127 ns
     - +1.240 ns
     - +1.133 ns
     - +7.660, +1.133 ns
   * - channel 1
     - +4.597 ns
     - +4.044 ns
     - +1.061 ns
     - +1.024 ns
     - +8.029, +1.024 ns
   * - channel 2
     - +5.467 ns
     - +4.687 ns
     - +1.098 ns
     - +0.888 ns
     - +8.427, +0.888 ns
   * - channel 3
     - +4.394 ns
     - +3.807 ns
     - +1.242 ns
     - +1.316 ns
     - +6.292, +1.598 ns

The OR adds 0.55 to 0.78 ns to the released paths into each enable, whose worst start is still the decoder or payload unit. The new path starts from a flop that the gate's own output clocks, so its launch comes after the gate's clock edge and hold has about a nanosecond to spare. The case ``late_enable`` (a setup uncertainty longer than the period) fails the check.

Sign-off of the layout
----------------------

Every check that ran passed: lock, design, size, structure, crossings, equivalence with the synthesized 1.2 RTL (equiv) and with the RTL (rtl), frozen, clocks, constraints, slack, electrical, placement, grid, macros, routing, antenna, power, IR, DRC and LVS. The goals check stopped on the locked bench figures, which a run without the bench does not measure, and the configuration had no frozen goals yet. The frozen check compared the final DEF with the 1.1 final DEF and kept every item whole:

.. code-block:: text

   PASS  frozen       6 of 6 items passed
           pass ports: 0 changes
           pass pins: 0 changes
           pass pin_order: 0 changes
           pass outline: 0 changes
           pass placement: 0 changes
           pass clock_tree: 0 changes
   figures: cells_added=5 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=21

The sign-off command counts 21 rerouted nets against the stage's 13, and 5 added cells. The 3 diodes of the router are not among the added cells it counts.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (eco-2)
     - eco-3
   * - setup, ss, func
     - +0.652 ns
     - +0.652 ns
   * - hold, ff
     - +0.097 ns
     - +0.097 ns
   * - cell area
     - 374,985 um2
     - 375,021 um2 (+36)
   * - IR drop, VDD
     - 0.57%
     - 0.567%
   * - power, workload
     - 146.7 mW
     - 146.7 mW
   * - DRC, antenna, LVS
     - 0, 0, clean
     - 0, 0, clean
   * - south band, routed
     - 53.0%
     - 53.0%

Own checks
----------

``make eco-checks-enable_fix`` passed every step on the 1.2 database and the patched RTL: four-state reset (RTL, synthesized and final netlists), scan shift through all eight chains as carried from 1.1 (1,007, 1,002 five times, 1,003 and 83 flops) with its bad inputs failing, scan port constraints, floorplan and scan targets (start utilization 46.00% on the 1.0 netlist, and the ECO added 36.3 um2 of cells to the 374,984.6 um2 of release 1.1), netlist comparison of IHP and sky130 (every figure equal), port register clocks (worst +0.188 ns from the mean at ss against 0.300 ns), pin table (733 pins, unchanged), routed region densities, equivalence of the final netlist with the patched RTL, the enable corner sweep on the 1.2 RTL (6,480 trials, 641 with a stale zero cycle at the disable, 0 violations), its port-level replay of those 641 trials on the final netlist (0 violations, 17 s at 4 threads), and the clock gating checks with their bad input.

Bounds
------

From this run the configuration bounds cells_added at 8 and nets_rerouted at 32, half as much again rounded up, as release 1.1 does, and holds cells removed, resized and moved at 0.
