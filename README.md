# euraquilo-olt

euraquilo-olt is the four-channel line terminal of a timing passive optical network. Each channel sends one 32-bit line word per cycle to its PHY, carrying a trigger command, slot grants and a CRC, and receives 80 oversampled samples per cycle of the nodes' 8b10b bursts, which it aligns, decodes, time-stamps against their grants and hands to a readout link. A shared scheduler grants slots round-robin, and a request/acknowledge register port reaches configuration, status and per-node state. The block runs at 80.16 MHz on sky130_fd_sc_hd with eight SRAM macros. The same RTL also synthesizes on IHP SG13G2 as a reference netlist.

![Routed layout of release 1.1, run release-1.1](runs/release-1.1.png)

Routed layout (release 1.1; the ECO's cells are too few to see at this scale): payload SRAMs of channels 1 to 3 in the east column, node-state SRAMs round the shared logic over the PLL keep-out (south-west), and the four channel slices in the south band.

## Status

Release 1.1 adds a trigger mask per channel (CONTROL bits [19:16]) to release 1.0, as a functional ECO on the routed 1.0 database. Release 1.1 is commit eb1c5ae. `make signoff HANDOFF_RUN=release-1.1` from a clean checkout of that commit rebuilt release 1.0 with its unchanged scripts and signed it off (`SIGNOFF PASS euraquilo_olt: 31 passed`), ran the ECO stage on its database, and signed off the ECO under the release bars (`SIGNOFF PASS euraquilo_olt_trigger_mask: 32 passed`), with nothing open in signoff/pending at that commit (run release-1.1). signoff/pending now holds one row of the project's own, `enable_corner` for defect E9, and a `--release` run of the ECO configuration with it in place also ended in `SIGNOFF PASS euraquilo_olt_trigger_mask: 32 passed`. Both IHP references (1.0 and the patched RTL of 1.1) pass lock, design, bench and size. Every project check passed on both databases, and the hand-off views of 1.1 were built from the ECO database and read back in the same run. CI (`make ci`) passed on a clean clone of the same commit in 404 seconds.

The ECO added 94 cells (the 4 mask flops, 79 gates and 11 repair buffers), removed, resized and moved none, and left the outline, pins, ports and clock tree as they were apart from the four new sinks. The sign-off command counted 290 nets rerouted. The ECO's own targets, 141 cells added and 435 nets rerouted at most, are the trial run's figures with half as much again (runs eco-1 and eco-2, design review E1 to E8).

Release 1.0 is commit f3d8a7c (run release-1.0). Its RTL, testbench, model, constraints and flow scripts are unchanged in release 1.1, and the patches of 1.1 stand in `eco/trigger_mask/`, which make applies to a copy under `build/`.

RTL freeze was declared at commit 1a78adc, when the 45% starting utilization gave an outline of 2,048.38 x 1,640.16 um (3.360 mm2) with a 579.63 um square keep-out at the south-west corner. The outline is fixed and is a limit of the specification. Since freeze the RTL changed for cases of the design reviews (runs route-4 and record-depth-1, design review S4, S5, S6 and V4), and the start utilization of the frozen outline is 46.00% on the 1.0 netlist, at the edge of the one-point tolerance. The ECO's cells (711 um2) are judged as added area on the frozen floorplan, not as start utilization. The channel count stays 4 (run synth-2, design review C1, the Specification under Size).

Open:

- Three of 30 random mutants survive in both releases (the bar of 85% is met with 90%), argued in runs route-6 and eco-2. One marks logic in the payload unit (`commit_wait`) that the design never reaches. A second draw with another seed catches 30 of 30 and 18 of 20 after four new checks. Of its two survivors, one cannot be told apart at the ports and one needs a reset pulse that the testbench cannot drive (run mutants-2).
- Every figure that passes through an SRAM rests on the macros' typical-only views and is an estimate.
- The bench cannot see the line edge at which a CONTROL write takes effect, so it bounds each mask switch by the port window (run eco-2). A CONTROL write cut by `rst_reg_n` is not among its cases.
- Software written for 1.0 that writes ones above the scheduler enables masks triggers on 1.1 (design review E5). The Interface and the integration notes state the rule.
- Known defect of releases 1.0 and 1.1, not fixed (design review E9): a channel disabled at the one edge that samples the first zero cycle after a burst, while its aligner still waits after an earlier re-enable, detects a burst that is under way when it is enabled again, where the Interface says that burst is ignored. `make enable-corner` reproduces it and fails while it stands, outside CI and `make signoff`. The Interface and the integration notes give the sequence that avoids it.

## Targets and results

The last column names the run and commit of each figure, release 1.1 first. The record check of run release-1.1 held the ECO's figures to runs/signoff.csv (run eco-2). Bench figures are from the workload run, and the netlist and clock figures from the project's own scripts in the same runs. Records are in the [runs table](runs/README.rst).

| target | specification | release 1.1 (ECO) | release 1.0 | runs (commit) |
|---|---|---|---|---|
| line clock, setup | 80.16 MHz at ss_100C_1v60, 5% OCV, 0.37 ns uncertainty | +0.652 ns worst slack in every mode and corner | +0.704 ns | release-1.1 (eb1c5ae); release-1.0 (f3d8a7c) |
| hold | at ss and ff, 0.05 ns uncertainty | +0.097 ns worst (ff_n40C_1v95) | +0.097 ns | release-1.1 (eb1c5ae); release-1.0 (f3d8a7c) |
| port register skew | within 300 ps of the mean on clk_line | 0.188 ns worst at ss, 0.065 ns at ff | 0.190 ns, 0.065 ns | release-1.1 (eb1c5ae), measure-clocks; release-1.0 (f3d8a7c), measure-clocks |
| size | about 34,000 cells planned, 45,400 allowed | synth_cells, the sign-off command's count of the synthesized netlist: 23,420 (sky130), 35,145 (IHP); 23,402 sky130 cells without buffers and ties; 7,103 registers | 23,295 and 35,050; 23,277 without buffers and ties; 7,099 registers | release-1.1 (eb1c5ae), both sign-off runs and the IHP references; 1.0 cells without buffers and registers: release-1.0 (f3d8a7c) |
| starting utilization | 45%, within 1 point | the frozen floorplan's, judged on the 1.0 netlist; the ECO adds 711 um2 of cells | 46.00% | release-1.1 (eb1c5ae), floorplan check; release-1.0 (f3d8a7c) |
| outline | fixed at freeze, 3,359,700 um2 at most | 2,048.38 x 1,640.16 um (3,359,671 um2), unchanged | the same | release-1.1 (eb1c5ae); release-1.0 (f3d8a7c) |
| south band density | at most 60% after repair | 53.0% on the routed ECO database | 52.8% | release-1.1 (eb1c5ae), routed region report; 1.0: routed region report on the release-1.0 layout (c1d7c00) |
| ECO changes | cells moved 0; cells added, removed and nets rerouted bounded from the trial | 94 added (at most 141), 0 removed, 0 resized, 0 moved, 290 nets rerouted (at most 435) | not applicable | release-1.1 (eb1c5ae), frozen and goals; trial eco-1 (701fd9a) |
| routing | met1 to met4, clean | 0 router violations, 0 DRC, 0 antenna, LVS clean | the same | release-1.1 (eb1c5ae); release-1.0 (f3d8a7c) |
| static IR drop | at most 3% per rail, SRAMs at 5 mA | 0.57% VDD, 0.54% VSS (estimate) | 0.57%, 0.54% | release-1.1 (eb1c5ae); release-1.0 (f3d8a7c) |
| payload bits per cycle | at least 16 per channel | 16.000 (lowest channel) | 16.000 | release-1.1 (eb1c5ae), bench workload; release-1.0 (f3d8a7c) |
| trigger latency | 5 cycles, fixed, masked or not | 5 on every trigger, both kits' netlists | 5 | release-1.1 (eb1c5ae), compare-netlists; release-1.0 (f3d8a7c) |
| lock cycle | at most 8 | worst 4 from the LOCK registers | 4 | release-1.1 (eb1c5ae), bench workload; release-1.0 (f3d8a7c) |
| upstream latency | 16 cycles, fixed | 16 on every burst, both kits' netlists | 16 | release-1.1 (eb1c5ae), compare-netlists; release-1.0 (f3d8a7c) |
| coverage | 90% of lines and branches | 99.8% and 99.7% (patched RTL) | 99.8% and 99.7% | release-1.1 (eb1c5ae); release-1.0 (f3d8a7c) |
| mutants | 26 of 30, 14 of 20 control | 27 of 30, 20 of 20 (patched RTL) | 27 of 30, 20 of 20 | release-1.1 (eb1c5ae); release-1.0 (f3d8a7c); second draw in mutants-2 (b8877ee) |
| planted faults | each caught | 4 of 4 (wrong channel, CRC over the unmasked word, mask kept through a line reset, mask flops on a gated leaf) | 8 of 8 | release-1.1 (eb1c5ae); release-1.0 (f3d8a7c) |
| hand-off views | GDS, LEF, Liberty per corner, netlists, SPEF, SDC by mode | built from the ECO database and the 1.1 IHP netlist, read back, timing models within 10 ps of the block | within 10 ps | release-1.1 (eb1c5ae), make handoff; release-1.0 (f3d8a7c) |

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off command's function checks (lock, design, bench, coverage, mutants) on the sky130 configuration of release 1.0, lock, design and bench on its IHP one and on the ECO configuration of release 1.1 (patched copy), synthesis on both kits, the layout flow through global placement with the scan chains stitched, an equivalence proof of that netlist against the RTL, the sign-off command's early checks on the placed design and on the IHP netlist, the floorplan and scan target check, the four-state reset check and the scan shift check, each check also on its bad inputs. It took under 7 minutes (404 seconds) on a clean clone of commit eb1c5ae, beside a sign-off run.

`make signoff` rebuilds everything from a clean checkout to GDS, release 1.0 and then the ECO of release 1.1, runs the project's own checks on both databases (netlist comparison, clock measurement, pin table, the channel-count trial and the hand-off views among them) and the sign-off command on all four configurations, the ECO's under the release bars. Other targets: `make handoff` (the 1.1 views: GDS, LEF, Liberty and SPEF per corner, netlists, SDC by mode and a manifest, each read back), `make handoff-release-1.0`, `make eco-layout`, `make eco-checks`, `make enable-corner` (reproduces defect E9, so it fails), `make size-channels`, `make synth`, `make layout-place`, `make layout-final`, `make function`.

Required tools:

- `signoff`, the machine's sign-off command, which judges every result.
- The synthesis, layout, simulation and equivalence tools listed in the [tools notes](tools/README.rst), which also says which tool runs each step. Everything that names them stands in `tools/`.
- OpenROAD, Verilator and KLayout, with the sky130A and ihp-sg13g2 kits under `$PDK_ROOT`.

## Documents

- [Specification](doc/specification.rst): the design, clocks, floorplan, power, size and verification plan.
- [Interface](doc/interface.rst): ports, registers and the behaviour seen at them.
- [Units](doc/units.rst): units, their ports and pipeline stages.
- [Design review](doc/design_review.rst): review findings and what covers them.
- [Integration](doc/integration.rst): notes for chip integration.
- [Kit changes](doc/kit_changes.rst): what changed between IHP SG13G2 and sky130.
