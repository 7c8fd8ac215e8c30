release-3.1: release run of release 3.1
=======================================

Release 3.1 is commit 70c7c66 (local tag release-3.1). In a clean clone of that commit, with an empty HOME and the locked limits beside the clone, ``make signoff SIGNOFF_RUN_FLAGS=--release HANDOFF_RUN=release-3.1 SIGNOFF_JOBS=8`` ended with exit 0 after 35 minutes. CI (``.ci/run``, empty HOME) ran beside it on another clean clone of 70c7c66 and passed 18 of 18 steps in 647 seconds.

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 295 s
   PASS  mutants      2 of 2 items passed, 492 s
           note: survivor 17 (all): rtl/olt_ranging.sv:141: bit 2 of 'line_time - head_expected' stuck at 0 ...
           note: survivor 23 (all): rtl/olt_scheduler.sv:288: u_scheduler.slot_req is never reset
   PASS  faults       23 of 23 items passed, 623 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS euraquilo_olt: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PARTIAL euraquilo_olt_ihp (not signed off): 4 passed ...
   reset_ram: no node state pin is reached by the line reset's assertion without a clock edge
   base: PASS 145 groups equal to eco/base-3.1.txt
   pass_over: PASS
   handoff: build/handoff/MANIFEST.txt names 13 views, commit 70c7c66, run release-3.1

- ``SIGNOFF PASS euraquilo_olt`` with 31 items passed under the release bars. The record item held all 20 figures against the row of run mend-1.
- The final DEF has the bytes of runs mend-1 and mend-2 (sha256 46e51c99), and so does the picture, which is ``runs/mend-1.png``.
- The IHP reference passed lock, design, bench and size.
- Every project check passed, and each bad-input case failed as it should: the line reset check on both kits' netlists and its case, the four-state check, scan shift, the floorplan and scan targets with chains of up to 1,021 flops, the spare report with its five shut-in spares and the router's agreement, the netlist comparison on both kits, port register skew, the pin table, the size trial, routed region densities, clock gating, the enable corner sweep and its replay, the base check against ``eco/base-3.1.txt`` and the ECO pass-over case.
- The hand-off views were built from the 3.1 database and read back, and the manifest names commit 70c7c66 and this run.

Mutants: 28 of 30 in the default draw and 20 of 20 in control logic. Survivor 27 of runs mend-1 and mend-2 is caught by the case that now runs on every channel. Survivors 17 (run eco-4) and 23 (run mend-1) are argued, and each stands in ``signoff/pending``.

Figures, 3.1 against 3.0 (the layout figures are those of run mend-1, with the same final DEF):

.. list-table::
   :header-rows: 1

   * - figure
     - release 3.0
     - release 3.1
   * - setup at ss
     - +0.205 ns
     - +1.139 ns
   * - hold at ff
     - +0.086 ns
     - +0.094 ns
   * - power on the workload (estimate)
     - 105.86 mW
     - 107.61 mW
   * - static drop, VDD
     - 0.47%
     - 0.48%
   * - coverage, lines and branches
     - 824, 295 of each, all covered
     - 859, 304 of each, all covered
   * - mutants
     - 29 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - planted faults
     - 19 of 19
     - 23 of 23
   * - synthesized cells, sky130
     - 23,314
     - 23,413
   * - cell area, wire
     - 365,567 um2, 2,242,386 um
     - 376,945 um2, 2,277,915 um

The 3.1 abstract equals that of release 3.0 (run mend-2): the outline, 735 pins, 1,127 pin shapes and 16 obstructions. ``make rebuild-2.1`` and ``make lef-compare`` against the rebuilt 2.1 abstract were not run for this release.
