# euraquilo-olt

euraquilo-olt is the four-channel line terminal of a timing passive optical network. Each channel sends one 32-bit line word per cycle to its PHY, carrying a trigger command, slot grants and a CRC, and receives 80 oversampled samples per cycle of the nodes' 8b10b bursts, which it aligns, decodes, time-stamps against their grants and hands to a readout link. A shared scheduler grants slots round-robin, and a request/acknowledge register port reaches configuration, status and per-node state. The block runs at 80.16 MHz on sky130_fd_sc_hd with eight SRAM macros. The same RTL also synthesizes on IHP SG13G2 as a reference netlist.

![Routed layout of release 3.1, run release-3.1](runs/mend-1.png)

Routed layout of release 3.1 (the picture that the flow's finish stage draws in run mend-1 at commit aefba27, byte for byte that of the release run release-3.1 at commit 70c7c66): payload SRAMs of channels 1 to 3 in the east column, node-state SRAMs round the shared logic over the PLL keep-out (south-west), the four channel slices in the south band, and 57 spare clusters spread over the rows.

## Status

Release 3.1 mends four faults of release 3.0 against the Interface and one sign-off limit, and is laid out again by the flow on the outline, pins and floorplan of release 3.0, with the same abstract:

- After a line reset the register port never carries out again an access whose `reg_ack` has risen, and read data are never replaced while the register side takes them. The line side starts no register access before line time 31, which needs `clk_reg` at 10 MHz or more.
- A ranging request stays pending until its ranging grant is sent, also when the scheduler enable is cleared after the grant was chosen.
- Every readout word carries the grant of its own burst's detection, which the aligner now carries with the burst.
- The logic that drives the node state RAMs takes the line reset at a clock edge, so the reset's assertion no longer reaches the RAMs' inputs between edges.
- The SRAM address and mask pins are held to 0.5 ns of transition, the views' own default, in place of the constraints' 1.5 ns.

The Interface, Units, integration notes and Specification (under Release 3.1) say what the block does now, and the design review lists each fault with its failing case and the test that covers it (P1 to P10). Release 3.0 (commit c525c2f) stays signed off as it was.

Release 3.1 is commit 70c7c66. Its release run, `make signoff SIGNOFF_RUN_FLAGS=--release` from a clean checkout of that commit with an empty HOME, gave `SIGNOFF PASS euraquilo_olt: 31 passed` under the release bars, the record item holding all 20 figures of its recorded sign-off (run mend-1 at commit aefba27), the final DEF equal to that run's, its IHP reference passing lock, design, bench and size, every project check passing, and the hand-off views built from the 3.1 database and read back (run release-3.1). CI passed on another clean clone of 70c7c66 (18 steps, 647 s). Between mend-1 and the release, six project checks that had failed in mend-1 for causes outside the design were mended, and a test case was extended to every channel after run mend-2 left mutant survivor 27 on channel 1 (runs mend-1 and mend-2). The commits after 70c7c66 change no RTL, constraint or flow file. Up to 6dec4d7 they change records and documents only (runs release-3.1, resetram-1 and readout-doc-1). Commits 3cb5c52 and b668e26 add the testbench phases below and plant their fault. On b668e26, `make signoff` from a clean checkout gave `SIGNOFF PASS euraquilo_olt: 31 passed`, 24 of 24 faults, the record item holding all 20 figures and the final DEF equal to run mend-1's, and CI passed (18 steps, 2,086 s beside the sign-off run) (run vote-test-1).

Added after release 3.1:

- `test=short_preamble` ends with preambles on every channel whose leading position changes in the lock cycle, so a vote comparison that orders two positions by their sums up to the cycle before fails it. The planted fault `vote_count_reused` (positions 1 and 2) fails that run at four channels in sign-off and at three channels in CI, and the same fault in each of the other five comparisons fails it too (run vote-test-1).

Closed in release 3.1:

- Design review P1 to P6, P9 and P10, each with its test, check or run.
- The project's own rows `setup_margin_3_0` and `port_skew_3_0` left `signoff/pending`: setup at ss is +1.139 ns and the port register skew 0.225 ns of 0.300 ns (run mend-1).
- Mutant survivor 27 of the 3.1 draw (channel 1's delimiter tag valid loaded at every edge), which a case of `test=errors` now run on every channel catches (scratch copies with the mutation on channel 1 and on channel 3).

Open, each item a row of the project's own in `signoff/pending` with its figure and cause (the sign-off command fails nothing, so no row names a check of it):

- Mutant survivor 17, a stuck bit of the grant record head's lateness, argued in run eco-4: it shows only when RTT is lowered while grants are outstanding, for which the Interface gives no outcome. (`mutant_survivor_17`)
- Mutant survivor 23, `slot_req` without reset, argued in run mend-1: no port shows it. (`mutant_survivor_23`)
- Every figure that passes through an SRAM rests on the macros' typical-only views and is an estimate, the power figure included. (`sram_estimates`)
- Five free spares of the 3.1 layout are shut in by the routed metal at an output, and the spare list marks them. The nearest free nor2 then lies up to 207.7 um from logic (470 logic cells beyond 150 um), the nearest xor2 204.3 um (458) and nand2 169.4 um (23). Every logic cell has a cluster within 145.8 um. (`spare_reach_shut_in`)
- The ECO edit stage's trial route tries only pins on routed nets and does not read the spare report's judgement of access, and a spare shut in at an input blocks its cluster's tie net (design review N3 and N4), which the pass-over case met on the 3.1 layout. (`eco_trial_route_access`)
- A line reset that asserts within a flop's setup and hold time of the edge that reports a delimiter can write the node under update from values in reset (design review P7). (`reset_delimiter_window`)
- The line reset's assertion still reaches the payload buffers' pins between edges, whose contents a line reset loses by the Interface (P8). (`payload_reset_pins`)
- `make check-reset-ram` judges the synthesized netlists in the functional mode only. (`reset_ram_check_scope`)
- The pointer case shows the upstream gate's term alone from some random starts only (4 of 8). (`pointer_case_upstream_term`)
- At three channels the testbench leaves out the phases that only channel 3 runs in `test=overflow` and `test=one_node`, and it supports three and four channels only. (`bench_channels3_phases`)
- The size trial reads the spare cover steps from `flow/3_spares.tcl` by two comment markers. (`size_trial_markers`)
- The 3.1 abstract was compared with a rebuild of the 3.0 abstract, which it equals, but not with the rebuilt 2.1 abstract, because `make rebuild-2.1` was not run for this release. (`lef_compare_2_1`)
- The register phases of `test=line_reset` leave gaps: the check on a falling `reg_ack` fires only where the bench holds `reg_req`, the write after a line reset is held to line time 31 or later and not to an exact edge, 35 of the 128 cut reads miss their window, and the bench stops after 12 errors. (`bench_register_phases`)
- Where an unsolicited burst is detected before a short burst's delimiter is reported, the model accepts the short burst's node state update as written or not, since the Interface does not say which of the two bursts loses its update. (`model_short_burst_update`)
- The comment above the payload unit's fetch rule names two holding places where the rule counts three; the code and the documents are right (run readout-doc-1). (`payload_fetch_comment`)
- The overtaking phases of `test=short_preamble` run at LOCK_COUNT 24 only, and on a wrong phase the bench stops at the first case's data errors before the PHASE read-back. The same fault in the other five vote comparisons was shown to fail in scratch copies and is not planted, and at four channels `vote_count_reused` runs in `make signoff`, not in CI (run vote-test-1). (`vote_overtake_checks`)

## Targets and results

Release 3.1 figures are from its release run (run release-3.1, commit 70c7c66), whose final DEF and figures equal those of its recorded sign-off (run mend-1, commit aefba27); release 3.0 figures from its release run (run release-3.0, commit c525c2f). Records are in the [runs table](runs/README.rst).

| target | specification | release 3.1 | release 3.0 | runs (commits) |
|---|---|---|---|---|
| line clock, setup | 80.16 MHz at ss_100C_1v60, 5% OCV, 0.37 ns uncertainty | +1.139 ns worst slack in every mode and corner (`u_regs.rtt[1]` to channel 3 `record_expected[93]`) | +0.205 ns | release-3.1 (70c7c66), mend-1 (aefba27); release-3.0 (c525c2f) |
| hold | at ss and ff, 0.05 ns uncertainty | +0.094 ns worst (ff_n40C_1v95, `reg_wdata[28]` to `u_regs.held_data[28]`) | +0.086 ns | release-3.1 (70c7c66), mend-1 (aefba27); release-3.0 (c525c2f) |
| SRAM address and mask pins | at most 0.5 ns of transition, the views' default | met at every corner (sign-off electrical check on the flow's copies of the views) | held to 1.5 ns | release-3.1 (70c7c66), mend-1 (aefba27); release-3.0 (c525c2f) |
| line reset into the node state RAMs | only at clock edges | no pin reached on either kit's netlist (`make check-reset-ram`) | 172 of 228 sky130 pins reached, 176 of 616 IHP | release-3.1 (70c7c66), mend-1 (aefba27); resetram-1 (c525c2f) |
| clock gates | timed at ss and ff, test enable from scan_en | 4 upstream, 192 bank and 12 SRAM port gates; bank enables +2.194 ns setup, +0.314 ns hold at worst; hold into the SRAMs at least +0.146 ns at ff | the same gates; +1.939 ns, +0.244 ns; +0.206 ns | release-3.1 (70c7c66), mend-1 (aefba27); release-3.0 (c525c2f) |
| port register skew | within 300 ps of the mean on clk_line | 0.225 ns worst at ss, 0.074 ns at ff | 0.273 ns at ss, 0.088 ns at ff | release-3.1 (70c7c66), mend-1 (aefba27); release-3.0 (c525c2f) |
| size | about 34,000 cells planned, 45,400 allowed | 23,413 (sky130 synthesis, synth_cells) | 23,314 | release-3.1 (70c7c66), mend-1 (aefba27); release-3.0 (c525c2f) |
| starting utilization | 45%, within 1 point | 44.63% with the spares | 44.10% | release-3.1 (70c7c66), mend-1 (aefba27); release-3.0 (c525c2f) |
| outline | fixed at freeze, 3,359,700 um2 at most | 2,048.38 x 1,640.16 um (3,359,671 um2), as in 3.0 | the same | release-3.1 (70c7c66), mend-1 (aefba27); release-3.0 (c525c2f) |
| abstract | a drop-in replacement for 3.0 and 2.1 | equal to the abstract of release 3.0 rebuilt by its own flow: outline, 735 pins, 1,127 pin shapes, 16 obstructions; not compared with a rebuilt 2.1 abstract (`make lef-compare` not run) | equal to the rebuilt 2.1 abstract | mend-2 (ab52931, same layout as release-3.1); release-3.0 (c525c2f) |
| scan chains | 8 chains, no chain across a domain | 7 line chains of up to 1,021 flops (limit 1,030) and one of 84 on clk_reg | up to 1,004 of 1,020, and 83 on clk_reg (rebuilt in run lay1) | release-3.1 (70c7c66), mend-1 (aefba27); release-3.0 (c525c2f) |
| spare cells | every logic cell within 150 um of a cluster | 57 fresh clusters, 684 cells, 6,633 um2; every logic cell within 145.8 um of a cluster; 5 spares shut in and marked | 144.6 um; 3 shut in | release-3.1 (70c7c66), mend-1 (aefba27); release-3.0 (c525c2f) |
| south band density | at most 60% after repair | 54.9% routed | 52.8% | release-3.1 (70c7c66), mend-1 (aefba27); release-3.0 (c525c2f) |
| routing | met1 to met4, clean | 0 router violations, 0 DRC, 0 antenna, LVS clean; no diode | the same | release-3.1 (70c7c66), mend-1 (aefba27); release-3.0 (c525c2f) |
| static IR drop | at most 3% per rail, SRAMs at 5 mA | 0.48% VDD, 0.46% VSS (estimate) | 0.47% VDD (estimate) | release-3.1 (70c7c66), mend-1 (aefba27); release-3.0 (c525c2f) |
| power on the workload | 110 mW at most | 107.61 mW (estimate), 72 mW of it the SRAM allowance | 105.86 mW (estimate) | release-3.1 (70c7c66), mend-1 (aefba27); release-3.0 (c525c2f) |
| payload bits per cycle | at least 16 per channel | 16.000 | 16.000 | release-3.1 (70c7c66), mend-1 (aefba27); release-3.0 (c525c2f) |
| trigger latency | 5 cycles, fixed, masked or not | 5 | 5 | release-3.1 (70c7c66), mend-1 (aefba27); release-3.0 (c525c2f) |
| lock cycle | at most 8 | 4 | 4 | release-3.1 (70c7c66), mend-1 (aefba27); release-3.0 (c525c2f) |
| upstream latency | 16 cycles, fixed | 16 | 16 | release-3.1 (70c7c66), mend-1 (aefba27); release-3.0 (c525c2f) |
| coverage | 90% of lines and branches | 100% and 100% (859 lines, 304 branches) | 100% and 100% | release-3.1 (70c7c66), mend-1 (aefba27); release-3.0 (c525c2f) |
| mutants | 85% of 30, 70% of 20 control | 28 of 30 (survivors 17 and 23), 20 of 20 | 29 of 30, 20 of 20 | release-3.1 (70c7c66), mend-1 (aefba27); release-3.0 (c525c2f) |
| planted faults | each caught | 23 of 23 (the 19 of 3.0, two rebased, and four that undo the 3.1 mends); 24 of 24 with `vote_count_reused` after the release | 19 of 19 | release-3.1 (70c7c66), mend-1 (aefba27), vote-test-1 (b668e26); release-3.0 (c525c2f) |
| hand-off views | GDS, LEF, Liberty per corner, netlists, SPEF, SDC by mode, spare list | built from the 3.1 database and the 3.1 IHP netlist and read back; spare list with 620 free and 5 shut-in spares | built from the 3.0 database | release-3.1 (70c7c66), mend-1 (aefba27); release-3.0 (c525c2f) |

Three-channel derivative (`make size-channels` in run mend-1 at commit aefba27, repeated by run release-3.1 at 70c7c66; the bench row from `make bench-channels3`, which CI ran at 70c7c66; the Specification gives the arithmetic under Derivatives):

| figure | three channels |
|---|---|
| sky130 synthesis | 17,352 cells with the 6 macros, 5,475 flops |
| IHP SG13G2 synthesis | 22,029 cells (29,364 at four channels) |
| scan-inserted cell area | 238,937 um2, 246,966 um2 with 69 spare clusters |
| outline at 45% with the spares | 1,779.74 x 1,422.56 um, keep-out 503.17 um: six macros do not fit (363 um short) |
| smallest 5:4 outline for the stacking bound | 1,844.60 x 1,476.96 um (2.724 mm2), start 34.38% |
| smallest for the floorplan check's least sizes | 1,961.90 x 1,569.44 um (3.079 mm2), start 23.89% |
| smallest for the four-channel floorplan's rules | 2,007.90 x 1,607.52 um (3.228 mm2), start 21.18% |
| testbench at three channels | all twelve runs pass, and `vote_count_reused` fails `test=short_preamble` (`make bench-channels3`, CI at b668e26, run vote-test-1) |

The derivative has no outline of its own, and these figures bound it and its die area goal.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off command's function checks (lock, design, bench, coverage, mutants) on the block and lock, design and bench on its IHP reference, synthesis on both kits, the check that the line reset reaches the node state RAMs only at clock edges on both kits' netlists with its bad input, the layout flow through global placement with the spare clusters placed and the scan chains stitched, an equivalence proof of that netlist against the RTL, the sign-off command's early checks on the placed design and on the IHP netlist, the floorplan, scan and spare target checks, the four-state reset check with its pointer case and the scan shift check, each check also on its bad inputs, the dry run of every planted fault patch with its cases, and the testbench at three channels with its planted fault. It passed all 18 steps in 647 seconds on a clean clone of the release commit 70c7c66 with an empty HOME, beside the release run (run release-3.1), and in 2,086 seconds on b668e26 beside a sign-off run (run vote-test-1).

`make signoff` rebuilds release 3.1 from a clean checkout to GDS, runs the project's own checks on its database (four-state reset with the pointer case, the line reset into the node state RAMs on both kits with its bad input, scan shift, floorplan and scan targets with the spares, the spare report with its shut-in spares, their planted cases and the router's cross-check, netlist comparison on both kits, port register skew, pin table, the size trial at three, four and five channels, routed region densities, the clock gating report, the enable corner sweep and its netlist replay, the base check against `eco/base-3.1.txt` with its cases, and the ECO edit stage's pass-over case), then the sign-off command on the block and lock, design, bench and size on its IHP reference, and last the hand-off views with their read-back and the worst paths of the sign-off run. A release run adds `SIGNOFF_RUN_FLAGS=--release`. Each sign-off run uses 15 cores (`SIGNOFF_JOBS`) and the flow's tools 4 threads (`TOOL_THREADS`).

`make rebuild-2.1` checks the release 2.1 commit 9cb6177 out into a work tree under `build/rebuild-2.1/` and runs that commit's own `make signoff` and `make handoff` there, which sign off releases 2.0 and 2.1 (releases 1.0 to 1.3 follow from that tree's `make rebuild-1.3`). `make lef-compare` holds the 3.1 abstract against the rebuilt 2.1 one, and `make spare-shut-in-2.0` finds the shut-in spares of the rebuilt 2.0 layout. Other targets: `make check-reset-x-2.0` (the pointer case on the release 2.0 RTL, which must fail; it needs the history up to commit 368eee9), `make handoff`, `make bench-channels3`, `make fault-patches`, `make size-channels`, `make spare-report`, `make eco-pass-over`, `make gating-check`, `make power-split` and `make power-banks` (the power of a sign-off run by kind, unit and register bank, `POWER_RUN`), `make enable-corner`, `make synth`, `make layout-place`, `make layout-final`, `make function`.

Required tools:

- `signoff`, the machine's sign-off command, which judges every result.
- The synthesis, layout, simulation and equivalence tools listed in the [tools notes](tools/README.rst), which also says which tool runs each step. Everything that names them stands in `tools/`.
- OpenROAD, Verilator and KLayout, with the sky130A and ihp-sg13g2 kits under `$PDK_ROOT`.
- git, for `make rebuild-2.1` and `make check-reset-x-2.0`, which need the history up to commits 9cb6177 and 368eee9.

## Documents

- [Specification](doc/specification.rst): the design, clocks, floorplan, power, size, derivatives and verification plan.
- [Interface](doc/interface.rst): ports, registers and the behaviour seen at them.
- [Units](doc/units.rst): units, their ports, pipeline stages and gated banks.
- [Design review](doc/design_review.rst): review findings and what covers them.
- [Integration](doc/integration.rst): notes for chip integration, the spare cells among them.
- [Kit changes](doc/kit_changes.rst): what changed between IHP SG13G2 and sky130.
