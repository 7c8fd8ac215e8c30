Runs
====

Each run that decided something has a record here. runs/signoff.csv holds the main figures of the last recorded sign-off runs, written by the sign-off command's ``--record`` option: mend-1 for release 3.1 (the row ``euraquilo_olt``, which runs mend-2 and release-3.1 held), and eco-8 for release 2.1 (the row ``euraquilo_olt_mask_key``) and eco-2, eco-4 and eco-6 for the ECOs of releases 1.1, 1.2 and 1.3, whose configurations stand in the release 2.1 and 1.3 commits. Figures are at ss_100C_1v60 with 5% OCV and 0.37 ns setup uncertainty, unless the record says otherwise.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cell area (mm2)
   * - `synth-1 <synth-1.rst>`_
     - 1bde5d6
     - synthesis
     - -0.50 (estimate)
     -
     -
     -
     -
     - 0.283
   * - `place-1 <place-1.rst>`_
     - 4fa853c (older netlist)
     - detailed placement
     - +0.988
     - 0
     - not run
     - 64,407
     - not run
     - 0.30 (before scan)
   * - `place-2 <place-2.rst>`_
     - 01c6f9a
     - detailed placement, trial routes
     - +1.325
     - 0
     - not run
     - 2,788 (trial)
     - 0 (trial detailed route)
     - 0.351 placed
   * - `route-1 <route-1.rst>`_
     - 1f13426
     - GDS, full sign-off
     - +0.714 (sign-off +1.142)
     - 0
     - +0.091 fast (sign-off +0.115)
     - 2,790 global route (adjusted capacity)
     - 6 (keep-out blockage in the GDS, since removed)
     - 0.371
   * - `route-2 <route-2.rst>`_
     - db49dab build, 87f3667 configuration
     - SIGNOFF PASS
     - +1.142 (sign-off)
     - 0
     - +0.115 (sign-off)
     - 2,790 global route (adjusted capacity)
     - 0
     - 0.371
   * - `route-3 <route-3.rst>`_
     - 1a78adc
     - SIGNOFF PASS, clean checkout
     - +1.142 (sign-off)
     - 0
     - +0.115 (sign-off)
     - 2,790 global route (adjusted capacity)
     - 0
     - 0.371
   * - `route-4 <route-4.rst>`_
     - 35ef58f
     - SIGNOFF PASS, clean checkout, recorded
     - +0.685 (sign-off)
     - 0
     - +0.118 (sign-off)
     - 2,622 global route (adjusted capacity)
     - 0
     - 0.376
   * - `synth-2 <synth-2.rst>`_
     - 1fe04c7
     - synthesis at four and five channels, outline and stacking count
     - -0.71 (estimate, four channels)
     -
     -
     -
     -
     - 0.289 (four), 0.359 (five)
   * - `correlate-1 <correlate-1.rst>`_
     - 264f79c
     - final report against sign-off timing
     - +0.685 (both)
     - 0
     - +0.118 (both)
     - as route-4
     - 0
     - 0.376
   * - `record-depth-1 <record-depth-1.rst>`_
     - 1fe04c7
     - bench, trial placement and trial route
     - +1.262 (placement)
     - 0
     - not run
     - not run
     - 0 (trial detailed route)
     - 0.334 scan-inserted
   * - `route-5 <route-5.rst>`_
     - 7ac0f5a
     - SIGNOFF FAIL, antenna, clean checkout
     - +0.704 (sign-off)
     - 0
     - +0.097 (sign-off)
     - 2,636 global route (adjusted capacity)
     - 0 (1 antenna net)
     - 0.374
   * - `route-6 <route-6.rst>`_
     - 91871b1
     - SIGNOFF PASS, clean checkout, recorded
     - +0.704 (sign-off)
     - 0
     - +0.097 (sign-off)
     - 2,636 global route (adjusted capacity)
     - 0
     - 0.374
   * - `release-1.0 <release-1.0.rst>`_
     - f3d8a7c
     - SIGNOFF PASS under the release bars, clean checkout, hand-off views
     - +0.704 (sign-off)
     - 0
     - +0.097 (sign-off)
     - 2,636 global route (adjusted capacity)
     - 0
     - 0.374
   * - `eco-1 <eco-1.rst>`_
     - 701fd9a
     - trigger mask ECO on the 1.0 database, sign-off of the layout (no bench yet)
     - +0.652 (sign-off)
     - 0
     - +0.097 (sign-off)
     - 0 (ECO global route)
     - 0
     - 0.375
   * - `eco-2 <eco-2.rst>`_
     - 1bdde2b
     - SIGNOFF PASS of the ECO configuration, recorded
     - +0.652 (sign-off)
     - 0
     - +0.097 (sign-off)
     - as eco-1
     - 0
     - 0.375
   * - `release-1.1 <release-1.1.rst>`_
     - eb1c5ae (first run at 0800c39)
     - SIGNOFF PASS of 1.0 and of the ECO under the release bars, clean checkout, 1.1 hand-off views
     - +0.652 (sign-off)
     - 0
     - +0.097 (sign-off)
     - as eco-1
     - 0
     - 0.375
   * - `mutants-2 <mutants-2.rst>`_
     - b8877ee
     - a second mutant draw on the 1.1 RTL, checks for its survivors, and the channel enable defect (E9)
     -
     -
     -
     -
     -
     -
   * - `eco-3 <eco-3.rst>`_
     - fcc2bd3
     - channel enable fix ECO on the 1.1 database, sign-off of the layout (no 1.2 bench yet)
     - +0.652 (sign-off)
     - 0
     - +0.097 (sign-off)
     - 0 (ECO global route)
     - 0
     - 0.375
   * - `eco-4 <eco-4.rst>`_
     - acafa01
     - SIGNOFF PASS of the 1.2 ECO configuration, recorded
     - +0.652 (sign-off)
     - 0
     - +0.097 (sign-off)
     - as eco-3
     - 0
     - 0.375
   * - `release-1.2 <release-1.2.rst>`_
     - 45ad936
     - SIGNOFF PASS of 1.0, of the 1.1 ECO and of the 1.2 ECO, the ECOs under the release bars, clean checkout, 1.2 hand-off views
     - +0.652 (sign-off)
     - 0
     - +0.097 (sign-off)
     - as eco-3
     - 0
     - 0.375
   * - `power-1 <power-1.rst>`_
     - 45ad936 run, split at 36c3847
     - power split of the release 1.2 sign-off run, and the estimate for gated SRAM clocks
     -
     -
     -
     -
     -
     -
   * - `eco-5 <eco-5.rst>`_
     - 3a562a1 (stage less its lock through repair)
     - trial of the SRAM clock gating ECO on the 1.2 database: SIGNOFF FAIL on frozen placement (2 tie cells moved by repair), one fault without its build step and no record row; power 120.2 mW
     - +0.652 (sign-off)
     - 0
     - +0.097 (sign-off)
     - 2 (ECO global route, on met2, repaired in detailed routing)
     - 0
     - 0.378
   * - `eco-6 <eco-6.rst>`_
     - e1a4282
     - SIGNOFF PASS of the 1.3 ECO configuration, recorded; power 120.2 mW against 146.7 mW on 1.2
     - +0.654 (sign-off)
     - 0
     - +0.097 (sign-off)
     - as eco-5
     - 0
     - 0.378
   * - `release-1.3 <release-1.3.rst>`_
     - fdfa028
     - SIGNOFF PASS of 1.0 and of the 1.1, 1.2 and 1.3 ECOs, the ECOs under the release bars, clean checkout, 1.3 hand-off views, power split of 1.2 and 1.3
     - +0.654 (sign-off)
     - 0
     - +0.097 (sign-off)
     - as eco-5
     - 0
     - 0.378
   * - `power-2 <power-2.rst>`_
     - 276099f rebuild of fdfa028, split at b9c55b2
     - flop and clock power of the release 1.3 sign-off run by unit and register bank, and the estimate for 156 gated banks (105.7 mW)
     -
     -
     -
     -
     -
     -
   * - `spares-1 <spares-1.rst>`_
     - 8c27363, start tolerance widened in the work tree
     - GDS and flow reports, structure check only
     - +1.246 (flow report)
     - 0
     - +0.127 fast (flow report)
     - 2,372 global route
     - 0
     - 0.384
   * - `trial-1 <trial-1.rst>`_
     - 5cb397a
     - first 2.0 layout and sign-off: SIGNOFF FAIL on rtl (multi-clock memories), electrical (port buffer, hold buffer slew), faults (two patches moved) and record; power 106.55 mW
     - +0.111 (sign-off)
     - 0
     - +0.083 (sign-off)
     - 2,375 global route
     - 0
     - 0.366
   * - `trial-2 <trial-2.rst>`_
     - f5395ee
     - every item but the record; RTL freeze at 968ea89; power 105.56 mW
     - +1.277 (sign-off)
     - 0
     - +0.097 (sign-off)
     - 1,133 global route
     - 0
     - 0.368
   * - `trial-3 <trial-3.rst>`_
     - 1e56c93
     - SIGNOFF PASS of release 2.0, recorded; power 105.68 mW; hold into the SRAMs at least +0.224 ns
     - +1.099 (sign-off)
     - 0
     - +0.070 (sign-off)
     - 1,128 global route
     - 0
     - 0.368
   * - `rebuild-1.3 <rebuild-1.3.rst>`_
     - fe5acf6, building fdfa028
     - releases 1.0 to 1.3 rebuilt by the release 1.3 commit's own make signoff and make handoff: four SIGNOFF PASS, the 1.3 abstract for the LEF comparison
     - +0.654 (1.3, sign-off)
     - 0
     - +0.097 (sign-off)
     - as eco-5
     - 0
     - 0.378
   * - `release-2.0 <release-2.0.rst>`_
     - 368eee9
     - SIGNOFF PASS of release 2.0 under the release bars, clean checkout, every own check, 2.0 hand-off views, LEF equal to 1.3's, power split of 1.3 and 2.0; power 105.68 mW
     - +1.099 (sign-off)
     - 0
     - +0.070 (sign-off)
     - 1,128 global route
     - 0
     - 0.368
   * - `eco-7 <eco-7.rst>`_
     - 6579cb2
     - release 2.1 mask key in spare cells on the 2.0 base: five fixes tried, the last routed clean with 35 nets changed and every other net held; sign-off run eco-trial-1 with the 2.0 bench: frozen 0 changes, bench fails as K1 says
     - +1.099 (sign-off)
     - 0
     - +0.067 (sign-off)
     - not run (changed nets only, 0 violations)
     - 0
     - 0.368
   * - `eco-8 <eco-8.rst>`_
     - c4d9a89 (first run 9906463)
     - SIGNOFF PASS of release 2.1 (31 passed), recorded; frozen 0 changes, 35 nets rerouted, 21 of 21 faults, mutants 28 of 30 and 20 of 20; the first run failed two faults on a copy without built files over 1 MB
     - +1.099 (sign-off)
     - 0
     - +0.067 (sign-off)
     - not run (changed nets only, 0 violations)
     - 0
     - 0.368
   * - `release-2.1 <release-2.1.rst>`_
     - 9cb6177
     - SIGNOFF PASS of release 2.0 (31 passed) and of release 2.1 (32 passed) under the release bars, clean checkout, both IHP references, every own check on both databases, 2.1 hand-off views; 12 spares used, 35 nets rerouted, power 105.685 mW
     - +1.099 (sign-off)
     - 0
     - +0.067 (sign-off)
     - not run (changed nets only, 0 violations)
     - 0
     - 0.368
   * - `synth-3 <synth-3.rst>`_
     - 91c229e
     - size trial at three, four and five channels on both kits: six macros do not fit the three-channel 45% outline, the smallest 5:4 outlines that hold them start at 34% at most
     - -0.40 (estimate, four channels)
     -
     -
     -
     -
     - 0.236 (three channels, with scan)
   * - `merge-1 <merge-1.rst>`_
     - 91c229e
     - first layout of the merged RTL to GDS, slack, clocks and electrical items of sign-off, own floorplan, gating, skew, density and pin checks
     - +0.205 (sign-off)
     - 0
     - +0.086 (sign-off)
     - 4,382 global route
     - 0
     - 0.366
   * - `rebuild-2.1 <rebuild-2.1.rst>`_
     - 91c229e, building 9cb6177
     - releases 2.0 and 2.1 rebuilt by the release 2.1 commit's own make signoff and make handoff: two SIGNOFF PASS, the 2.1 abstract equal to the 3.0 one, the shut-in spares of 2.0 found
     - +1.099 (2.0 and 2.1, sign-off)
     - 0
     - +0.067 (2.1, sign-off)
     - as release-2.1
     - 0
     - 0.368
   * - `merge-2 <merge-2.rst>`_
     - 3f16414
     - SIGNOFF PASS of release 3.0 (30 passed), recorded, clean checkout; IHP reference, hand-off views; one bad-input case of the clock measurement defeated by the new chains, mended; power 105.86 mW
     - +0.205 (sign-off)
     - 0
     - +0.086 (sign-off)
     - 4,382 global route
     - 0
     - 0.366
   * - `release-3.0 <release-3.0.rst>`_
     - c525c2f
     - SIGNOFF PASS of release 3.0 (31 passed) under the release bars, clean checkout, final DEF equal to merge-2's; IHP reference, every own check, hand-off views; releases 2.0 and 2.1 rebuilt and signed off from 9cb6177, the 3.0 abstract equal to the rebuilt 2.1 one; CI passed; power 105.863 mW
     - +0.205 (sign-off)
     - 0
     - +0.086 (sign-off)
     - as merge-1
     - 0
     - 0.366
   * - `lay1 <lay1.rst>`_
     - 443b991
     - GDS, flow's final report; functional timing on global routes
     - +0.109 (flow); -0.13 (functional, global routes); -1.63 on false paths from ``test_mode`` in the flow
     - not recorded
     - +0.071
     - not recorded
     - not recorded
     - not recorded
   * - `lay2 <lay2.rst>`_
     - e1fca3b
     - GDS; sign-off timing group and every check from design to LVS but the RTL function checks, scratch tree
     - +1.139 (sign-off)
     - 0
     - +0.094 (sign-off)
     - not recorded
     - 0
     - 0.377
   * - `mend-1 <mend-1.rst>`_
     - aefba27
     - SIGNOFF PASS of release 3.1 (30 passed), recorded; six project checks failed and were mended (chain limit, bench race, no 3.1 base yet, pass-over case)
     - +1.139 (sign-off)
     - 0
     - +0.094 (sign-off)
     - as lay2
     - 0
     - 0.377
   * - `mend-2 <mend-2.rst>`_
     - ab52931
     - SIGNOFF PASS of release 3.1 (31 passed) under the release bars, record 20 of 20, final DEF equal to mend-1's, every own check; mutant survivor 27 not caught on channel 1, so made again as the release run; CI passed (18 steps, 587 s)
     - +1.139 (sign-off)
     - 0
     - +0.094 (sign-off)
     - as lay2
     - 0
     - 0.377
   * - `release-3.1 <release-3.1.rst>`_
     - 70c7c66
     - SIGNOFF PASS of release 3.1 (31 passed) under the release bars, clean checkout, record 20 of 20, final DEF equal to mend-1's; IHP reference, every own check, hand-off views; mutants 28 of 30; CI passed (18 steps, 647 s)
     - +1.139 (sign-off)
     - 0
     - +0.094 (sign-off)
     - as lay2
     - 0
     - 0.377
   * - `resetram-1 <resetram-1.rst>`_
     - c525c2f and 443b991
     - synthesis; the line reset check on both kits' netlists: release 3.0 fails (172 of 228 sky130 pins reached), 3.1 passes
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not run
   * - `readout-doc-1 <readout-doc-1.rst>`_
     - dffa757
     - documents only (Interface and Units, readout rate); CI passed (18 steps, 1,075 s); no layout or sign-off run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - `vote-test-1 <vote-test-1.rst>`_
     - b668e26
     - testbench and configurations only: preambles whose lead changes in the lock cycle, fault vote_count_reused planted at four and three channels; SIGNOFF PASS (31 passed), faults 24 of 24, record 20 of 20, final DEF equal to mend-1's; CI passed (18 steps, 2,086 s beside the sign-off run)
     - +1.139 (sign-off)
     - 0
     - +0.094 (sign-off)
     - as lay2
     - 0
     - 0.377
