route-6: sign-off with the 17-entry grant record
================================================

``make signoff SIGNOFF_RUN_FLAGS=--record`` ran in a clean clone of commit 91871b1, with an empty ``HOME``, and ended without an error in 40 minutes. It rebuilt synthesis on both kits and the layout from floorplan to GDS, ran the project's own checks and then the sign-off command on both configurations:

.. code-block:: text

   PASS  antenna      1 of 1 items passed
   PASS  slack        42 of 42 items passed
   PASS  mutants      2 of 2 items passed
   PASS  faults       8 of 8 items passed
   SIGNOFF PASS euraquilo_olt: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF PARTIAL euraquilo_olt_ihp (not signed off): 4 passed; not run: coverage, mutants, gatesim, ...

``record`` is not applicable in a recording run, and the run wrote runs/signoff.csv. The IHP configuration runs lock, design, size and bench only, which is its whole scope.

The run differs from route-5 only in the detailed route stage's antenna repair. Its first round put a ``buf_2`` before channel 1's node SRAM pin ``din0[2]``, and the next check flagged no pin. The layout, timing and power are otherwise those of route-5 to within a few picoseconds and microwatts.

Own checks
----------

Every own check passed in the same run, and each also failed on its bad inputs:

.. code-block:: text

   reset_x: PASS (RTL, sky130 synthesized netlist, final netlist)
   chain  clock     measured  report  traced  gated  walking_one  pattern_0011  idle  result
       0  clk_line      1003    1003    1003     53            1        0/1131     0  ok
       7  clk_reg         83      83      83      0            1        0/2051     0  ok
   ok   start utilization 46.00% of the placeable area
   ok   8 chains of at most 1020 flops, each in one domain and ending on a reset flop, covering 7099 flops
   upstream_latency_cycles    test=workload          16         16  equal
   ss_100C_1v60  clk_line port registers   642   3.616   3.719   3.909   0.293  0.300  ok, worst +0.190
   ff_n40C_1v95  clk_line port registers   642   1.331   1.376   1.442   0.111  0.300  ok, worst +0.065

The scan shift check passed on all eight chains, the floorplan and scan target check on every item, and the netlist comparison with all eleven runs passing on both kits and every figure equal.

Surviving mutants
-----------------

The mutant check caught 27 of 30 random mutants and all 20 control mutants. Two of the three survivors were already listed at route-4. For each, the argument below shows why no stimulus at the ports can tell it from the design.

- Random 10 inverts the test enable (``SCE``) of channel 0's ranging clock gate, so with ``scan_en`` low the gated ranging clock runs on every edge. The registers on that clock (``cycle_difference``, ``position_phase``, ``arrival_error``, ``filter_sum``, ``drift_next``) form a feed-forward chain that is read only at the node state write-back, inside an open update, and the gate passes every edge of an update anyway. Outside an update nothing reads them. ``scan_out`` is tied low in the RTL, so the difference would show only in scan shift on the stitched netlist.
- Random 18 holds bit 2 of ``line_time - head_expected`` at 0 in channel 3. It changes the expiry decision only when the difference is 20 (read as 16) or 2,068. A head grant leaves the record at a difference of 17, and with RTT unchanged the next grant's ``E`` is at least one slot later, so a head reaches 20 only when RTT is lowered by a slot and more while grants are outstanding. The Interface tells you to write RTT only with no grant outstanding and leaves the outcome open otherwise.
- Random 24 never sets ``commit_wait`` in channel 0's payload unit. It is set only when a word written in the previous cycle sees no next pair, no end and no cut, and the decoder delivers a pair or an end in every cycle of a burst, so the design never sets it either. Coverage misses exactly these lines (``olt_payload.sv`` 111 and 112), and a probe that printed whenever a write was pending without a commit never fired in the eleven runs. The logic is unreachable. It is listed as a weakness and left in the design.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - route-4 (35ef58f)
     - route-6 (91871b1)
   * - setup WNS, sign-off (ss) and final report
     - +0.685 ns, +0.389 ns
     - +0.704 ns, +0.704 ns
   * - hold WNS, sign-off (ff) and final report
     - +0.118 ns, +0.117 ns
     - +0.097 ns, +0.081 ns
   * - static IR drop, VDD and VSS
     - 0.58%
     - 0.57% (10.2 mV), 0.54% (9.7 mV)
   * - power, workload, tt
     - 149.5 mW
     - 146.6 mW, 102.1 mW of it in the SRAMs
   * - logic cells, registers
     - 23,081, 7,019
     - 23,277, 7,099
   * - cell area after layout
     - 0.376 mm2
     - 0.374 mm2
   * - start utilization on the frozen outline
     - 45.55%
     - 46.00%
   * - global route overflow (adjusted capacity, all edges with free tracks)
     - 2,622
     - 2,636
   * - DRC, router violations, antenna
     - 0, 0, 0
     - 0, 0, 0
   * - coverage, lines and branches
     - 99.8%, 99.7%
     - 99.8%, 99.7%
   * - mutants, random and control
     - 28 of 30, 18 of 20
     - 27 of 30, 20 of 20
   * - planted faults
     - 6 of 6
     - 8 of 8

Every figure through an SRAM rests on the macros' typical-only views and is an estimate. Not run here: the hand-off views, the pin table check and the channel-count trial, which ``make signoff`` runs from commit 58b6e41 on.
