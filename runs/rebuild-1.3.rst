rebuild-1.3: releases 1.0 to 1.3 rebuilt from the release 1.3 commit
====================================================================

``make rebuild-1.3`` in a clean clone of commit fe5acf6, with an empty HOME, ``SIGNOFF_JOBS=7`` and ``TOOL_THREADS=4``, niced, while the first 2.0 layouts, sign-off runs and CI ran beside it on the 15-core machine. The target made a work tree of commit fdfa028 under ``build/rebuild-1.3/src`` and ran that commit's own ``make signoff`` and ``make handoff`` there with ``HANDOFF_RUN=rebuild-1.3``, none of the outer make's variables passed on.

.. code-block:: text

   rebuild: make signoff of release 1.3 in build/rebuild-1.3/src, log build/rebuild-1.3/signoff.log
   SIGNOFF PASS euraquilo_olt: 30 passed; not applicable: lock, frozen, rebuilt, levels
   SIGNOFF PASS euraquilo_olt_trigger_mask: 31 passed; not applicable: lock, rebuilt, levels
   SIGNOFF PASS euraquilo_olt_enable_fix: 31 passed; not applicable: lock, rebuilt, levels
   SIGNOFF PASS euraquilo_olt_sram_gating: 31 passed; not applicable: lock, rebuilt, levels
   handoff: build/handoff/MANIFEST.txt names 12 views, commit fdfa028, run rebuild-1.3
   rebuild: ended with exit 0 after 96 minutes

The four IHP references passed design, bench and size (3 passed each), and every own check of the release 1.3 commit passed, among them the enable corner sweep, which the 1.0 and 1.1 configurations do not run. The work tree holds no copy of the locked limits, so the lock item was not applicable in all eight runs, where the release run of 1.3 counted it as passed (31 and 32 passed there). The 1.1, 1.2 and 1.3 runs were under the release bars, and their record items, held against the rows that the 1.3 commit keeps in runs/signoff.csv, passed.

.. list-table::
   :header-rows: 1

   * - release
     - setup (ns)
     - hold (ns)
     - power_mw
     - synth_cells
   * - 1.0
     - +0.704
     - +0.097
     - 146.61
     - 23,295
   * - 1.1
     - +0.652
     - +0.097
     - 146.68
     - 23,420
   * - 1.2
     - +0.652
     - +0.097
     - 146.69
     - 23,269
   * - 1.3
     - +0.654
     - +0.097
     - 120.17
     - 23,394

Each figure equals that of run release-1.3. The 1.3 power split of this run (``make power-split`` on its 1.3 sign-off run) gives the same 3.535 mW of SRAM Liberty power, 27.169 mW of flops, 13.260 mW of clock cells and 4.209 mW of combinational cells as run eco-6. The abstract ``build/rebuild-1.3/src/build/handoff/euraquilo_olt.lef`` is the one that ``make lef-compare`` reads in the release run of 2.0.
