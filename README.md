# euraquilo-olt

euraquilo-olt is the four-channel line terminal of a timing passive optical network. Each channel sends one 32-bit line word per cycle to its PHY, carrying a trigger command, slot grants and a CRC, and receives 80 oversampled samples per cycle of the nodes' 8b10b bursts, which it aligns, decodes, time-stamps against their grants and hands to a readout link. A shared scheduler grants slots round-robin, and a request/acknowledge register port reaches configuration, status and per-node state. The block runs at 80.16 MHz on sky130_fd_sc_hd with eight SRAM macros. The same RTL also synthesizes on IHP SG13G2 as a reference netlist.

![Routed layout of release 3.0, run release-3.0](runs/release-3.0.png)

Routed layout of release 3.0 (run release-3.0 at commit c525c2f, the picture that the flow's finish stage draws, byte for byte that of run merge-2): payload SRAMs of channels 1 to 3 in the east column, node-state SRAMs round the shared logic over the PLL keep-out (south-west), the four channel slices in the south band, and 57 spare clusters spread over the rows.

## Status

Release 3.0 is the base revision for the derivatives of this block. It merges release 2.1, whose trigger mask write key lived only as a patch on the 2.0 tree, into the RTL, testbench and model, takes out the payload unit's `commit_wait` logic that no input reaches under an RTL assertion of its old set condition, and gives the payload pointer gates and each channel's upstream gate the reset term that the other gated banks have. It is laid out again by the released flow at four channels on the outline, pins and floorplan of release 2.0, with 57 fresh spare clusters, and is a drop-in replacement for release 2.1: the same function at every port and register, and the same abstract. The Specification describes it under Release 3.0, and the three-channel size under Derivatives.

The release run of 3.0, `make signoff SIGNOFF_RUN_FLAGS=--release` from a clean checkout of the release commit c525c2f with an empty HOME, gave `SIGNOFF PASS euraquilo_olt: 31 passed` under the release bars, its figures equal to those recorded by run merge-2 (the record item, 20 of 20), its IHP reference passing lock, design, bench and size, every project check passing, and the hand-off views built from the 3.0 database and read back (run release-3.0). In the same clone `make rebuild-2.1` signed off releases 2.0 and 2.1 again from their commit, `make lef-compare` found the 3.0 abstract equal to the rebuilt 2.1 one, and CI passed on another clean clone of c525c2f (run release-3.0). The first sign-off of 3.0, run merge-2 at commit 3f16414, had failed one bad-input case of the clock measurement, which the 3.0 scan chains had defeated; it was mended before the release commit. The commits after c525c2f add the release record and its picture, `make check-reset-x-2.0`, which runs the pointer case on the 2.0 RTL and sees it fail, and the project's own open rows in `signoff/pending`, which name no check of the sign-off command; they change nothing that `make signoff` builds.

Closed in release 3.0:

- Design review M1 to M5 and the findings N1 to N5 found while the release was built, each with its test or run in the design review.
- The project's own rows `payload_pointer_reset` (the pointer case of the four-state check, which fails on the 2.0 RTL) and `spare_pass_over_case` (`make eco-pass-over` and its case) left `signoff/pending`.
- Design review K5 and K10 of release 2.1: the spare report and the hand-off spare list find and mark spares whose pins the routed metal shuts in, checked against the router, and CI applies every planted fault patch with a dry run and no fuzz.
- Mutant survivor 24 of releases 1.3 to 2.1 (`commit_wait`), whose logic is gone, and survivor 14, which the sign-off command now proves equivalent.
- Releases 2.0 and 2.1 rebuilt and signed off from their commit (`make rebuild-2.1`, runs rebuild-2.1 and release-3.0), and the 3.0 abstract equal to the rebuilt 2.1 one (`make lef-compare`: outline, 735 pins, 1,127 pin shapes, 16 obstructions).

Open, each item a row of the project's own in `signoff/pending` with its figure and cause (the sign-off command fails nothing, so no row names a check of it):

- Setup slack at ss is +0.205 ns, against +1.099 ns on releases 2.0 and 2.1, on channel 3's drift filter sum, a path that release 3.0 does not change. The new netlist moved the placement and the clock tree, and the path's launch clock now arrives 0.52 ns after its capture clock (run merge-1). It is met with the 0.37 ns uncertainty and 5% OCV, so the flow stays as released. (`setup_margin_3_0`)
- Port register skew at ss is 0.273 ns of the 0.300 ns allowed (release 2.1: 0.231 ns), from the new clock tree. (`port_skew_3_0`)
- Mutant survivor 17 of the default draw (a stuck bit of the grant record head's lateness), argued in run eco-4: it shows only when RTT is lowered while grants are outstanding, for which the Interface gives no outcome. (`mutant_survivor_17`)
- Every figure that passes through an SRAM rests on the macros' typical-only views and is an estimate, the power figure included. (`sram_estimates`)
- Three free spares of the 3.0 layout are shut in by the routed metal at an output (`spare_13_or2_0`, `spare_24_icg_0`, `spare_43_nand2_0`), and the spare list marks them. The nearest free nand2 then lies up to 276.4 um from logic round channel 0's node-state SRAM (227 logic cells beyond 150 um) and the nearest or2 up to 164.6 um (27 cells). Every logic cell has a cluster within 144.6 um. (`spare_reach_shut_in`)
- The ECO edit stage's trial route tries only pins on routed nets, so a spare output left without a load is never tried, and the stage does not read the spare report's judgement of access (design review N4). A shut-in spare input would also block the cluster's tie net (N3). No 3.0 spare is shut in at an input. (`eco_trial_route_access`)
- The pointer case shows the upstream gate's reset term alone from some random starts only (4 of 8), because a busy flag of the start also opens that gate. (`pointer_case_upstream_term`)
- At three channels the testbench leaves out the phases that only channel 3 runs in `test=overflow` and `test=one_node`, and it supports three and four channels only. A derivative's own testbench work takes these. (`bench_channels3_phases`)
- The size trial counts the three-channel spare cover on one arrangement, and reads the spare stage's cover steps from `flow/3_spares.tcl` by two comment markers. It stops if a marker changes. (`size_trial_markers`)

## Targets and results

Release 3.0 figures are from its release run (run release-3.0, commit c525c2f), whose final DEF and figures equal those of its recorded sign-off (run merge-2, commit 3f16414) and its first layout (run merge-1); release 2.1 figures from its release run (commit 9cb6177, run release-2.1), which run rebuild-2.1 repeated. Records are in the [runs table](runs/README.rst).

| target | specification | release 3.0 | release 2.1 | runs (commits) |
|---|---|---|---|---|
| line clock, setup | 80.16 MHz at ss_100C_1v60, 5% OCV, 0.37 ns uncertainty | +0.205 ns worst slack in every mode and corner (channel 3 `reference_quarter[0]` to `filter_sum[29]`) | +1.099 ns | release-3.0 (c525c2f); release-2.1 (9cb6177) |
| hold | at ss and ff, 0.05 ns uncertainty | +0.086 ns worst (ff_n40C_1v95, channel 3 `pack_word[31]` to the scan input of `pack_word[14]`) | +0.067 ns (`trig_cmd[2]`) | release-3.0 (c525c2f); release-2.1 (9cb6177) |
| clock gates | timed at ss and ff, test enable from scan_en | 4 upstream, 192 bank and 12 SRAM port gates; bank enables +1.939 ns setup, +0.244 ns hold at worst; hold into the SRAMs at least +0.206 ns at ff | the same gates; +1.897 ns, +0.363 ns; +0.224 ns | release-3.0 (c525c2f); release-2.1 (9cb6177) |
| port register skew | within 300 ps of the mean on clk_line | 0.273 ns worst at ss, 0.088 ns at ff | 0.231 ns at ss, 0.054 ns at ff | release-3.0 (c525c2f); release-2.1 (9cb6177) |
| size | about 34,000 cells planned, 45,400 allowed | 23,314 (sky130 synthesis, synth_cells) | 23,322 (patched RTL) | release-3.0 (c525c2f); release-2.1 (9cb6177) |
| starting utilization | 45%, within 1 point | 44.10% with the spares, 43.18% without | the 2.0 base: 44.15% | release-3.0 (c525c2f), merge-1 (91c229e); release-2.0 (368eee9) |
| outline | fixed at freeze, 3,359,700 um2 at most | 2,048.38 x 1,640.16 um (3,359,671 um2), as in 2.1 | the same | release-3.0 (c525c2f); release-2.1 (9cb6177) |
| abstract | a drop-in replacement for 2.1 | equal to the rebuilt 2.1 abstract: outline, 735 pins, 1,127 pin shapes, 16 obstructions | equal to 2.0's | release-3.0 (c525c2f); release-2.1 (9cb6177) |
| spare cells | every logic cell within 150 um of a cluster | 57 fresh clusters, 684 cells, 6,633 um2; every logic cell within 144.6 um of a cluster; 3 spares shut in and marked | 12 spares used by the 2.1 fix; 145.2 um | release-3.0 (c525c2f); release-2.1 (9cb6177) |
| south band density | at most 60% after repair | 52.8% routed | 52.9% | release-3.0 (c525c2f); release-2.1 (9cb6177) |
| routing | met1 to met4, clean | 0 router violations, 0 DRC, 0 antenna, LVS clean; no diode | the same | release-3.0 (c525c2f); release-2.1 (9cb6177) |
| static IR drop | at most 3% per rail, SRAMs at 5 mA | 0.47% VDD, 0.44% VSS (estimate) | 0.46% VDD (estimate) | release-3.0 (c525c2f); release-2.1 (9cb6177) |
| power on the workload | 110 mW at most | 105.86 mW (estimate), 72 mW of it the SRAM allowance | 105.69 mW (estimate) | release-3.0 (c525c2f); release-2.1 (9cb6177) |
| payload bits per cycle | at least 16 per channel | 16.000 | 16.000 | release-3.0 (c525c2f); release-2.1 (9cb6177) |
| trigger latency | 5 cycles, fixed, masked or not | 5 | 5 | release-3.0 (c525c2f); release-2.1 (9cb6177) |
| lock cycle | at most 8 | 4 | 4 | release-3.0 (c525c2f); release-2.1 (9cb6177) |
| upstream latency | 16 cycles, fixed | 16 | 16 | release-3.0 (c525c2f); release-2.1 (9cb6177) |
| coverage | 90% of lines and branches | 100% and 100% | 99.76% and 99.66% | release-3.0 (c525c2f); release-2.1 (9cb6177) |
| mutants | 85% of 30, 70% of 20 control | 29 of 30 (survivor 17), 20 of 20 | 28 of 30, 20 of 20 | release-3.0 (c525c2f); release-2.1 (9cb6177) |
| planted faults | each caught | 19 of 19 (the 15 of 2.0 rebased where needed, the key removed, shortened and swapped, and a late commit that fires the payload assertion) | 21 of 21 | release-3.0 (c525c2f); release-2.1 (9cb6177) |
| hand-off views | GDS, LEF, Liberty per corner, netlists, SPEF, SDC by mode, spare list | built from the 3.0 database and the 3.0 IHP netlist and read back; spare list with 624 free and 3 shut-in spares | built from the 2.1 database | release-3.0 (c525c2f); release-2.1 (9cb6177) |

Three-channel derivative (run synth-3 at commit 91c229e, repeated by run release-3.0 at c525c2f; the bench row from `make bench-channels3` at commit fcafea0, run again by CI at 9345d6b; `make size-channels`; the Specification gives the arithmetic under Derivatives):

| figure | three channels |
|---|---|
| sky130 synthesis | 17,294 cells with the 6 macros, 5,382 flops |
| IHP SG13G2 synthesis | 21,850 cells (29,148 at four channels) |
| scan-inserted cell area | 236,159 um2, 244,188 um2 with 69 spare clusters |
| outline at 45% with the spares | 1,776.98 x 1,422.56 um, keep-out 502.78 um: six macros do not fit (353 um short) |
| smallest 5:4 outline for the stacking bound | 1,844.60 x 1,476.96 um (2.724 mm2), start 33.99% |
| smallest for the floorplan check's least sizes | 1,961.90 x 1,569.44 um (3.079 mm2), start 23.62% |
| smallest for the four-channel floorplan's rules | 2,007.90 x 1,607.52 um (3.228 mm2), start 20.94% |
| testbench at three channels | all twelve runs pass (`make bench-channels3`), 4,409 workload cycles, 16.000 bits per cycle, the same latencies |

The derivative's outline, and with it its die area goal, is to be decided from these figures before its limits are written.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off command's function checks (lock, design, bench, coverage, mutants) on the block and lock, design and bench on its IHP reference, synthesis on both kits, the layout flow through global placement with the spare clusters placed and the scan chains stitched, an equivalence proof of that netlist against the RTL, the sign-off command's early checks on the placed design and on the IHP netlist, the floorplan, scan and spare target checks, the four-state reset check with its pointer case and the scan shift check, each check also on its bad inputs, the dry run of every planted fault patch with its cases, and the testbench at three channels. It passed (16 steps) in 410 seconds on a clean clone of the release commit c525c2f with an empty HOME, beside the release run (run release-3.0).

`make signoff` rebuilds release 3.0 from a clean checkout to GDS, runs the project's own checks on its database (four-state reset with the pointer case, scan shift, floorplan and scan targets with the spares, the spare report with its shut-in spares, their planted cases and the router's cross-check, netlist comparison on both kits, port register skew, pin table, the size trial at three, four and five channels, routed region densities, the clock gating report, the enable corner sweep and its netlist replay, the base check against `eco/base-3.0.txt` with its cases, and the ECO edit stage's pass-over case), then the sign-off command on the block and lock, design, bench and size on its IHP reference, and last the hand-off views with their read-back and the worst paths of the sign-off run. A release run adds `SIGNOFF_RUN_FLAGS=--release`. Each sign-off run uses 15 cores (`SIGNOFF_JOBS`) and the flow's tools 4 threads (`TOOL_THREADS`).

`make rebuild-2.1` checks the release 2.1 commit 9cb6177 out into a work tree under `build/rebuild-2.1/` and runs that commit's own `make signoff` and `make handoff` there, which sign off releases 2.0 and 2.1 (releases 1.0 to 1.3 follow from that tree's `make rebuild-1.3`). `make lef-compare` holds the 3.0 abstract against the rebuilt 2.1 one, and `make spare-shut-in-2.0` finds the shut-in spares of the rebuilt 2.0 layout. Other targets: `make check-reset-x-2.0` (the pointer case on the release 2.0 RTL, which must fail; it needs the history up to commit 368eee9), `make handoff`, `make bench-channels3`, `make fault-patches`, `make size-channels`, `make spare-report`, `make eco-pass-over`, `make gating-check`, `make power-split` and `make power-banks` (the power of a sign-off run by kind, unit and register bank, `POWER_RUN`), `make enable-corner`, `make synth`, `make layout-place`, `make layout-final`, `make function`.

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
