merge-1: first layout of the merged RTL
=======================================

The merged RTL of release 3.0 (commit 91c229e: the mask key of release 2.1 in the register unit, ``commit_wait`` removed under an assertion, and the reset terms of the payload pointer gates and the channel's upstream gate) was synthesized on both kits and laid out by the released flow from the floorplan to GDS, with ``TOOL_THREADS=4``, followed by ``signoff run signoff/euraquilo_olt.toml --only slack,clocks,electrical -j 4`` and the project's floorplan, clock gating, port register skew, routed region and pin table checks on the final layout. The whole flow took about 9 minutes.

.. code-block:: text

   synth: 23322 cells, 23295 without buffers and ties, 7115 flip-flops, 268793 um2 of standard cells
   start utilization 44.10% with the spares, 43.18% without
   final slow: setup WNS 0.204 ns TNS 0.000 ns, hold WNS 0.375 ns TNS 0.000 ns
   final fast: setup WNS 4.647 ns TNS 0.000 ns, hold WNS 0.086 ns TNS 0.000 ns
   final: 0 slew, 0 capacitance, 0 fanout violations, cell area 365567 um2
   PASS  electrical   19 of 19 items passed, 163 s
   PASS  slack        42 of 42 items passed, 163 s
   PASS  clocks       16 of 16 items passed, 330 s
   figures: period_ns=12.475 setup_slack_ns=0.20505 hold_slack_ns=0.086036

Against the rebuilt release 2.0 layout (the same flow on the 2.0 RTL, in the work tree of ``make rebuild-2.1``):

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0
     - merge-1
   * - synthesized cells
     - 23,287
     - 23,322
   * - start utilization with the spares
     - 44.15%
     - 44.10%
   * - setup at ss (sign-off)
     - +1.099 ns, channel 2 ``drift`` to ``drift_next[31]``
     - +0.205 ns, channel 3 ``reference_quarter[0]`` to ``filter_sum[29]``
   * - hold at ff (sign-off)
     - +0.070 ns, ``trig_cmd[2]``
     - +0.086 ns, channel 3 ``pack_word[31]`` to the scan input of ``pack_word[14]``
   * - port register skew at ss (own check)
     - 0.224 ns
     - 0.273 ns, limit 0.300 ns
   * - bank gates, enable setup at ss and hold at ff
     - +1.897 ns, +0.363 ns
     - +1.939 ns, +0.244 ns
   * - hold into the SRAMs at ff, least
     - +0.224 ns
     - +0.206 ns (channel 3 payload)
   * - south band, routed
     - 52.9%
     - 52.8%
   * - global route overflow, last report
     - 1,128 tracks on 748 gcell edges, 0 edges short
     - 4,382 tracks on 2,782 gcell edges, 478 edges short
   * - congested gcells in the route's congestion report
     - 577
     - 1,856
   * - detailed route violations
     - 0
     - 0

Every item run passed. Setup lost 0.89 ns on a path that release 3.0 does not change. The ranging unit's filter sum of channel 3 runs through 11.15 ns of adder logic, and its launch clock comes through the reference gate and one more leaf buffer (4.34 ns at the flop) while the capture clock comes through the channel's ranging gate (3.81 ns one period later), so 0.52 ns of skew stands against it. The merged RTL moves the netlist and with it the placement and the clock tree, and in release 2.0 the same path was not the worst. The slack is met with the 0.37 ns uncertainty and 5% OCV on top, so the flow is kept as released, and no exception or setting was added for it. Hold at ff is 0.016 ns wider than on release 2.0. The global route left more overflow than on release 2.0, mostly between the node-state SRAM column and the north payload SRAM (398 of the 1,856 congested gcells, against 3 on release 2.0) and in the south band under the middle node-state SRAMs. The route's repair passes brought it down to 83 and the detailed route ended with no violation, as on release 2.0, so the released flow was kept here too.

Not run here: the other sign-off items, which waited for the testbench and fault changes of release 3.0.
