eco-7: trials of the mask key ECO in spare cells
================================================

The first runs of the release 2.1 stages on the routed release 2.0 database in ``build/layout``, which make had rebuilt with unchanged stage inputs. The edit stage ``flow/eco_spares.tcl`` took the cells of the fix from the spare clusters, the route stage ``flow/eco_route.tcl`` routed the changed nets with every other net held, and the finish and report stages wrote and timed the final layout. Five descriptions of the fix were tried, A to E below, each in one run of the stages at commits between f951b23 and 6579cb2. The last of them is the fix that commit 6579cb2 holds, and the sign-off command then ran on it (output folder ``eco-trial-1``), before the testbench patch was in.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - fix
     - stopped by
     - what changed for the next
   * - A
     - pairs of key bits in nor2, and2, or2 and nand2, two second-level gates, and a nor2 whose output drives the four multiplexer selects
     - nothing: the screen compared net names with the pin names of the limit report, and missed 3.00 ns of slew and 0.11 pF on the nor2 output (limits 1.48 ns and 0.050 pF) on the placement estimate
     - the screen matches the pins of every changed net
   * - B
     - A with a spare buffer that drives the selects, taken amid the four multiplexers (cluster 19)
     - the screen: the nor2 drove 283 um to the buffer, 1.64 ns and 0.06 pF
     - the buffer is taken beside the gate that drives it
   * - C
     - B with the buffer beside the key match gate
     - the trial route, the scratch DEF, and the final report (below)
     - a spare without pin access is passed over, the held shapes are dropped before the scratch DEF is written, and nor2 outputs stay in their cluster
   * - D
     - the misses of the key pairs joined by or2 cells
     - first the splice: the router's antenna cure had inserted a diode on ``net5055`` in the scratch session, so that net's connections differed from the edited DEF. Then, with that mended, the final report: ``u_regs.access_data[30]`` reached 0.155 pF (limit 0.103 pF) and 2.26 ns, with its nand2 taken in cluster 36, 285 um away
     - antennas are cured by metal alone and the route fails when a cell is added, and the compare is grouped by where the key flops stand
   * - E
     - bits 24 to 27 and 30 compared in cluster 33, bits 28, 29 and 31 in cluster 36, joined by an and2 in cluster 27 with the buffer beside it
     - nothing
     -

Trial C met three faults in turn. The trial route found no access point for the output of ``spare_27_nand2_0``, because release 2.0 never connected that pin and its router ran five signal wires on met1 across and beside it:

.. code-block:: text

   [ERROR DRT-0073] No access point for spare_27_nand2_0/Y (sky130_fd_sc_hd__nand2_1). 1 pins have none
   eco: spare_27_nand2_0 passed over, since a pin of it has no access point in the held metal
   eco: key_lower_n takes spare_25_nand2_0 of cluster 25, 266.3 um from the logic it joins

The layout tool's own pin access command had found an access point for every pin in the same held metal, so the stage takes the trial route as its test of access. Writing the scratch DEF then stopped on a held shape of ``phy_tx_word[22]`` that a DEF path cannot describe (a patch 75 by 45 nm, odd in both directions), so the held shapes are now dropped before that DEF is written, since only the changed nets are taken from it. The final report of trial C then showed ``spare_33_nor2_0/Y`` at 1.97 ns and 0.069 pF, driving a nand2 in cluster 25. The placement estimate had passed that net, so it understates the routed load by about a third here.

In trial D a diode would have changed the base layers. The splice refused the net because its connections differed, which is the check that caught it.

Trial E
-------

The edit took twelve spares in seven clusters on its first trial route, and passed none over. 35 nets changed, 12 of them new. The edited netlist was proven equal to the patched RTL before routing (``build/eco/mask_key/layout/equiv_edit``, verdict equivalent). The route held 30,360 nets with about 605,000 shapes, and routed the 35 nets with 0 violations. The splice found every other net as in the 2.0 final DEF, and the antenna check found no violation.

.. code-block:: text

   eco: fix setup 6.835 ns, hold 0.371 ns at the mask flops (placement estimate)
   splice: 30360 other nets read exactly as in build/layout/final.def
   final slow: setup WNS 1.098 ns TNS 0.000 ns, hold WNS 0.257 ns TNS 0.000 ns
   final fast: setup WNS 4.468 ns TNS 0.000 ns, hold WNS 0.067 ns TNS 0.000 ns
   final: 0 slew, 0 capacitance, 0 fanout violations, cell area 367699 um2

Sign-off trial
--------------

``signoff run signoff/euraquilo_olt_mask_key.toml -j 8 --out build/signoff/eco-trial-1`` at commit 6579cb2, with the 2.0 testbench in the patched copy:

.. code-block:: text

   PASS  frozen       9 of 9 items passed, 182 s
   FAIL  gatesim      18 of 24 items passed, 362 s
   PASS  lvs          11 of 11 items passed, 508 s
   SIGNOFF FAIL euraquilo_olt_mask_key (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim, record; not applicable: rebuilt, levels, faults

Every frozen item (base layers, placement, ports, pins, pin order, outline, clock tree, and the layers met5 and via4) gave 0 changes. Cells added, removed, resized and moved were 0, and nets rerouted 35, the nets that the fix changes. So the configuration bounds nets rerouted at 35. DRC, LVS, antenna, slack, electrical, equivalence with synthesis and with the RTL, grid, IR and power passed. The bench failed ``test=reg_reset``, ``test=round_robin`` and ``test=trigger_mask`` on the RTL and on both netlists, as review finding K1 says the 2.0 testbench must on the 2.1 RTL, and coverage, mutants and gatesim failed for the same runs. The record check had no row yet.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0 (run release-2.0)
     - trial eco-trial-1
   * - setup slack (ns)
     - +1.099
     - +1.099
   * - hold slack (ns)
     - +0.070
     - +0.067
   * - power (mW)
     - 105.68
     - 105.68
   * - cell area (um2)
     - 367,699
     - 367,699
   * - nets rerouted
     -
     - 35

Not checked in this run: the faults, which were not yet listed, and the project's own checks, which ran later on the same layout.
