route-5: first full run with the 17-entry grant record
======================================================

``make signoff SIGNOFF_RUN_FLAGS=--record`` ran in a clean clone of commit 7ac0f5a, the first with the 17-entry grant record, the lengthened line chains, the scan ports constrained by query, the generated supply feed points and the final report that extracts as sign-off does. Make stopped with an error, because the sign-off command failed one check:

.. code-block:: text

   FAIL  antenna      0 of 1 items passed, 67 s
           fail nets: 1 nets break an antenna rule: g_channel[1].u_channel.u_ranging.u_node_ram._076_ on met4
           at g_channel[1].u_channel.u_ranging.u_node_ram.u_macro/din0[2] (ratio 2502.27, at most 400.00)
   SIGNOFF FAIL euraquilo_olt (not signed off): 29 passed; failed: antenna; not applicable: frozen, rebuilt, levels, record

Every other check passed, the project's own checks passed, and the IHP reference passed lock, design, size and bench.

Cause
-----

The net from the node RAM wrapper's input driver to channel 1's node SRAM pin ``din0[2]`` ran 250 um, about 90 um of it on met4, into the SRAM's met4 pin. The pin carries the 0.06 um2 gate area that the flow's copy of the SRAM LEF gives it. The detailed route stage's antenna loop flagged it in each of its four rounds and put a diode beside it each time, three in all. The sign-off check credited the diodes at via3 (required ratio 52.95) but gave the met4 side area no diffusion credit (required 400), so the diodes did not help. The loop then ended after its last round without an error, and the stage saved the layout with the violation.

Fix
---

Commit 91871b1 changes the antenna loop in ``flow/9_route_detail.tcl``. A flagged SRAM pin gets a ``buf_2`` just outside the macro's halo, beside the pin, so that the long wire ends on a cell's gate and the SRAM pin keeps a short one. Cell pins still get diodes. A pin still flagged after the last round now stops the stage. On the route-5 database the first round put one buffer before ``din0[2]``, and the next check flagged no pin.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - route-4 (35ef58f)
     - route-5 (7ac0f5a)
   * - setup WNS, sign-off, ss
     - +0.685 ns
     - +0.704 ns
   * - setup WNS, final report, ss
     - +0.389 ns
     - +0.704 ns
   * - hold WNS, sign-off, ff / ss
     - +0.118 / +0.556 ns
     - +0.097 / +0.527 ns
   * - hold WNS, final report, ff / ss
     - +0.117 / +0.507 ns
     - +0.081 / +0.475 ns
   * - static IR drop
     - 0.58%
     - 0.57% (10.2 mV)
   * - power, workload
     - 149.5 mW
     - 146.6 mW
   * - logic cells, registers
     - 23,081, 7,019
     - 23,277, 7,099
   * - start utilization on the frozen outline
     - 45.55%
     - 46.00%
   * - longest line chain
     - 991
     - 1,003
   * - port register clock, worst from the mean, ss (own measurement)
     - 0.194 ns
     - 0.190 ns
   * - mutants, random and control
     - 28 of 30, 18 of 20
     - 27 of 30, 20 of 20
   * - planted faults
     - 6 of 6
     - 8 of 8
   * - antenna
     - pass
     - 1 net

The final report and sign-off now agree on setup at both corners to the picosecond, and on hold within 0.052 ns at ss and 0.016 ns at ff, the report being the lower (see correlate-1). The three mutants that survive are argued in route-6.
