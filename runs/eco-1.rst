eco-1: trial of the trigger mask ECO
====================================

The first run of the ECO stage, at commit 701fd9a, on the routed release 1.0 database rebuilt by make with the unchanged 1.0 scripts. ``make eco-layout`` applied the RTL patch to the copy, synthesized it on both kits, and ran the edit, route, finish and final report stages in the ECO's layout folder. The edit stage took 5 seconds, the route stage 15, the finish 17 and the final report (extraction at three corners) 57. The sign-off command then ran on the ECO configuration with ``--only logic,timing,layout,decks``, since the testbench patch did not exist yet, and ``make eco-checks`` ran the project's own checks.

What the stage did
------------------

The stage placed the four mask flops beside the CONTROL flops on ``clknet_leaf_121_clk_line``, which clocks six of the eight CONTROL flops and has no clock gate above it. It stitched them into line chain 0 after ``channel_enable[0]``, which made the chain 1,007 flops long, within the limit of 1,020. Slew and capacitance repair of the new nets added 11 buffers in 6 nets and upsized 2 of the new gates. The hold repair found nothing to do. The route stage freed and routed 186 nets, and the router started from 111 violations around them and ended with none. The antenna check flagged no gate.

.. code-block:: text

   eco: mask flops on clknet_leaf_121_clk_line, ungated from clk_line, beside 6 CONTROL flops
   eco: mask flops stitched into chain 0 after u_regs.channel_enable[0]$_DFFE_PP1P_, 0.0 um away, 1007 flops
   eco edited: 131 slew, 22 capacitance, 0 fanout violations, cell area 374923 um2
   eco repaired: 41 slew, 15 capacitance, 0 fanout violations, cell area 374985 um2
   eco: 94 cells added to 38352 released cells without fill
   eco detailed route: 0 violations
   antenna check 0: 0 gate pins flagged
   eco: new cells 4 flops, 79 gates, 11 buffers, 186 nets on them, 14099 um of routed wire, worst slew 1.218 ns at ss

The counts of 41 slew and 15 capacitance misses after repair are estimates on global routes, and they equal those of the 1.0 route stage. Sign-off on the extracted layout found none.

The longest new nets, from ``reports/eco_nets.rpt`` (extracted slow corner). The buffered mask nets reach channel 3's fan-out flops over some 1.1 mm, and the worst slew on a new net is 1.218 ns, under the 1.5 ns limit:

.. code-block:: text

   net                                          loads length_um   slew_ns  driver
   net6959                                          2    1104.8     1.120  sky130_fd_sc_hd__buf_4
   net6957                                          3    1074.4     1.098  sky130_fd_sc_hd__buf_4
   net6955                                          7     895.5     0.930  sky130_fd_sc_hd__buf_4
   net6952                                          2     683.0     1.218  sky130_fd_sc_hd__buf_2
   _0448_                                           9     583.0     1.088  sky130_fd_sc_hd__sedfxtp_2
   eco_decode_18                                    4     581.0     1.009  sky130_fd_sc_hd__and3b_2

Sign-off of the layout
----------------------

Every check that ran passed: size, structure, crossings, equivalence with the synthesized patched RTL (equiv) and with the RTL (rtl), frozen, clocks, constraints, slack, electrical, placement, grid, macros, routing, antenna, power, IR, DRC and LVS. The frozen check compared the final DEF with the 1.0 final DEF:

.. code-block:: text

   PASS  frozen       7 of 7 items passed
           pass ports: 0 changes
           pass pins: 0 changes
           pass pin_order: 0 changes
           pass outline: 0 changes
           pass placement: 0 changes
           pass clock_tree: 0 changes
           note: clock_tree: frozen.except allows 4 changes
   figures: cells_added=94 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=290

The sign-off command counts 290 rerouted nets against the stage's 186. The other 104 are neighbours that the router moved while it cleared its violations.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (route-6)
     - eco-1
   * - setup, ss, func
     - +0.704 ns
     - +0.652 ns
   * - hold, ff
     - +0.097 ns
     - +0.097 ns
   * - cell area
     - 374,274 um2
     - 374,985 um2 (+711)
   * - IR drop, VDD
     - 0.57%
     - 0.567%
   * - power, workload
     - 146.6 mW
     - 146.7 mW
   * - DRC, antenna, LVS
     - 0, 0, clean
     - 0, 0, clean
   * - south band, routed
     - 52.8%
     - 53.0%

The worst setup path lost 52 ps without touching a new cell. It runs from ``update_expected[1]`` to ``cycle_difference[11]`` in channel 2's ranging unit, and the router moved the wire of its start flop's output, whose load rose from 55.9 to 60.6 fF. This lengthened the flop's clock-to-output on the slower edge. The path keeps 0.652 ns.

Own checks
----------

The four-state reset check (patched RTL, sky130 synthesized and final netlists), the scan shift through all eight chains of the final netlist (chain 0 with 1,007 flops) and its bad inputs, the scan port constraints, the floorplan and scan targets, the port register clocks (+0.188 ns worst at ss against 0.300 ns), the pin table and the routed region densities passed. The floorplan check held the start utilization on the 1.0 scan-inserted netlist (46.00%) and reported that the ECO added 710.7 um2 of cells. The equivalence checker proved the ECO's final netlist equal to the patched RTL.

The netlist comparison failed, as expected at this point. Run ``test=trigger_mask`` did not exist yet, and the 1.0 run ``test=round_robin`` failed on both netlists, because it writes all ones to CONTROL, which on release 1.1 masks every channel, and the unpatched model did not predict the mask (design review, E5).

Targets that followed
---------------------

The ECO configuration's own targets come from this run with half as much again as margin: at most 141 cells added and 435 nets rerouted. Cells removed, resized and moved stay at 0, because the ECO edits no released cell.

Not run here
------------

The testbench, gate simulation, coverage, mutants and planted faults of release 1.1 waited for the testbench patch, and the release bars and the record check for a recorded run.
