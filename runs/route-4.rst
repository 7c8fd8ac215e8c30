route-4: sign-off after the second review of the plan
======================================================

A second review of the plan raised six cases (design review, Second review of the plan), and a review of the changed plan nine more (V1 to V9). Two of them changed the RTL after freeze. The readout link could not mark a last word that holds one symbol pair, so ``ro_half`` was added (44 flops). The register port's line side read ``reg_addr``, ``reg_wdata`` and ``reg_write`` straight from the pins, and a request caught in the synchronizer as ``rst_reg_n`` fell could take what the master drove after the reset. These inputs are now loaded into ``clk_reg`` flops with each request (45 flops), which also gives every register port input its plain 16 ns budget and removes the crossing exceptions at the ports. The other cases were already handled by the design, and the testbench gained a directed check for each, with six planted faults that the sign-off run must see caught.

The outline stays as frozen. The floorplan stage now keeps 4,405 sites by 595 rows instead of solving the width, and the start utilization moved from 45.02% to 45.55%. The tolerance of the floorplan stage and check was widened from 0.2 to 1 point round 45% for that reason.

``make signoff SIGNOFF_RUN_FLAGS=--record`` ran on a clean checkout of commit 35ef58f in 34 minutes and ended in SIGNOFF PASS, with runs/signoff.csv renewed from it:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 172 s
   PASS  lvs          11 of 11 items passed, 718 s
   PASS  drc          3 of 3 items passed, 1052 s
   PASS  faults       6 of 6 items passed, 155 s
   SIGNOFF PASS euraquilo_olt: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF PARTIAL euraquilo_olt_ihp (not signed off): 4 passed; not run: coverage, mutants, ...

The worst setup path is now the ranging unit's filter subtraction in channel 1 (``reference_quarter[2]`` to ``filter_sum[26]``), at +0.685 ns. The flow's own estimate after detailed routing was -0.014 ns on its placement-based parasitics, and +0.389 ns on the extracted ones in its final report.

.. list-table::
   :header-rows: 1

   * - figure
     - route-3 (1a78adc)
     - route-4 (35ef58f)
   * - setup WNS, ss_100C_1v60
     - +1.142 ns
     - +0.685 ns
   * - hold WNS, ff_n40C_1v95
     - +0.115 ns
     - +0.118 ns
   * - logic cells, registers (sky130 synthesis)
     - 22,948, 6,930
     - 23,081, 7,019
   * - start utilization, placed utilization
     - 45.02%, 48.3%
     - 45.55%, 49.0%
   * - cell area after routing
     - 371,491 um2
     - 376,227 um2
   * - static IR drop
     - 0.57%
     - 0.58% (10.5 mV)
   * - power on the workload
     - 147.4 mW
     - 149.5 mW
   * - coverage, lines and branches
     - 99.7%, 99.7%
     - 99.8%, 99.7%
   * - mutants caught, random and control
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
   * - port register skew, clk_line at ss (own measurement)
     - 0.135 ns
     - 0.194 ns
   * - router violations, DRC, LVS
     - 0, 0, clean
     - 0, 0, clean

The project's own checks in the same run passed, and each failed on its bad inputs: the four-state reset check on the RTL, the synthesized netlist and the stitched layout netlist, the scan shift through all eight chains (line chains of 990 to 991 flops, the register chain now 83), the floorplan and scan target check, the netlist comparison (identical figures on the IHP synthesized and sky130 final netlists: payload 16.000, trigger 5, lock 4, upstream 16) and the clock measurement. CI (``make ci``) passed on a clean clone of the same commit in 8.5 minutes.

Not run here: the IHP reference's coverage, mutants and layout checks, which its configuration leaves out by design. Open: the grant record's wait after a missed grant above RTT 495 (review finding S5), and the testbench cannot tell a dropped node write cut by a register reset from a completed one.
