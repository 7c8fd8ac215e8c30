# euraquilo-olt

euraquilo-olt is the four-channel line terminal of a timing passive optical network. Each channel sends one 32-bit line word per cycle to its PHY, carrying a trigger command, slot grants and a CRC, and receives 80 oversampled samples per cycle of the nodes' 8b10b bursts, which it aligns, decodes, time-stamps against their grants and hands to a readout link. A shared scheduler grants slots round-robin, and a request/acknowledge register port reaches configuration, status and per-node state. The block runs at 80.16 MHz on sky130_fd_sc_hd with eight SRAM macros. The same RTL also synthesizes on IHP SG13G2 as a reference netlist.

![Routed layout of release 1.3, run release-1.3](runs/release-1.3.png)

Routed layout (release 1.3; the cells of the three ECOs are too small to see at this scale): payload SRAMs of channels 1 to 3 in the east column, node-state SRAMs round the shared logic over the PLL keep-out (south-west), and the four channel slices in the south band.

## Status

Release 1.3 recovers power by a third ECO, on the routed database of release 1.2, and changes no function. Each used SRAM port's clock now passes through a clock gate in its wrapper, open on the cycles in which the port is selected and on the cycle after each run of them, so that the macro always registers its chip select high before its clock stops. Each node-state SRAM's unused port 1 has its clock tied high. The payload write port is gated from `clk_line`, so no other unit gets a clock edge that it did not get in release 1.2. On the workload the sign-off power falls from 146.7 mW to 120.2 mW (goal: at most 122 mW), of which 72 mW is the fixed allowance for the eight SRAMs. The ports, registers, cycle counts and testbench figures are those of release 1.2, and the testbench is unchanged. The Specification describes the change under Release 1.3.

Release 1.3 is commit fdfa028 (tag release-1.3). `make signoff HANDOFF_RUN=release-1.3` from a clean checkout of that commit, with an empty HOME, ran in 90.1 minutes alone on the 15-core machine and signed off all four releases: `SIGNOFF PASS euraquilo_olt: 31 passed`, `SIGNOFF PASS euraquilo_olt_trigger_mask: 32 passed`, `SIGNOFF PASS euraquilo_olt_enable_fix: 32 passed` and `SIGNOFF PASS euraquilo_olt_sram_gating: 32 passed`, the last three under the release bars (run release-1.3). The four IHP references pass lock, design, bench and size. Every project check passed on the four databases, and the hand-off views of 1.3 were built from its ECO database and read back in the same run. The ECO added 401 cells (12 gates, 8 late flags, 160 cells of the enable cones copied from the synthesis of the patched RTL, 4 tie cells and repair, hold and antenna cells), removed the 8 leaf buffers left without load, resized and moved none, and the sign-off command counted 1,047 nets rerouted. The bounds of 606 cells added and 1,575 nets rerouted are those of trial run eco-5 with half as much again (runs eco-5 and eco-6). The outline, pins, ports and placement are kept, and the clock tree except at the macros, gates, late flags and removed buffers, each named in the configuration (design review H2 and H4). The edited netlist is proven equal to the patched RTL before routing, and the ECO stage checks each gate's place, load, clock and enable, the enable by function (design review H3, H7).

`make signoff` rebuilds release 1.0 with its unchanged scripts, runs the 1.1, 1.2 and 1.3 ECOs each on the routed database of the release before, and signs off each with its IHP reference, the ECOs under the release bars. The 1.1 and 1.2 stage inputs are unchanged byte for byte, so their databases do not change.

Release 1.2 (channel enable fix, commit 45ad936, run release-1.2), release 1.1 (trigger mask, commit eb1c5ae, run release-1.1) and release 1.0 (commit f3d8a7c, run release-1.0) stay as they were. Their RTL, testbench, model, constraints and flow scripts are unchanged, and the patches of each ECO stand in `eco/`, which make applies to copies under `build/` in the order that `mk/eco.mk` gives.

RTL freeze was declared at commit 1a78adc, when the 45% starting utilization gave an outline of 2,048.38 x 1,640.16 um (3.360 mm2) with a 579.63 um square keep-out at the south-west corner. The outline is fixed and is a limit of the specification. Since freeze the RTL changed for cases of the design reviews (runs route-4 and record-depth-1, design review S4, S5, S6 and V4), and the start utilization of the frozen outline is 46.00% on the 1.0 netlist, at the edge of the one-point tolerance. The cells of each ECO are judged as added area on the frozen floorplan, not as start utilization. The channel count stays 4 (run synth-2, design review C1, the Specification under Size).

Open:

- Two of 30 random mutants survive on releases 1.2 and 1.3 (the bar of 85% is met with 93%), argued in run eco-4. One marks logic in the payload unit (`commit_wait`) that the design never reaches. The other needs a lower RTT while grants are outstanding, for which the Interface gives no outcome. The testbench is held fixed for release 1.3, so no new test answers them. A second draw with another seed catches 30 of 30 and 20 of 20 on release 1.2.
- Every figure that passes through an SRAM rests on the macros' typical-only views and is an estimate, the power figure and its saving included. The views cannot show the word-line hazard that the late clock edge avoids (design review H1), so that rests on the ECO stage's check of each enable and on equivalence.
- The ECO stage's check of each gate enable tries every combination only up to 20 variables. The payload read and node-state enables (25 and 211 variables) are judged on 65,536 random patterns, so the check is a simulation there, and the proof is the equivalence of the edited and final netlists with the patched RTL (design review H7).
- Hold into the payload macros fell from at least +0.234 ns on release 1.2 to at least +0.135 ns on release 1.3 at ff, because their write data launch on `clk_upstream` leaves and their write clock now comes from a `clk_line` leaf and a gate (design review H6, run eco-6).
- The bench's corner check in run `disable` finds the edge at which a CONTROL write takes effect from the register clock edge that takes the request, four line edges later as the RTL has it. The Interface gives only the window, so the check steps the disable over five line edges round it. The bench also bounds each trigger mask switch by that window (run eco-2).
- The netlist run of the enable corner and the bench's netlist runs are zero-delay. The paths into the clock gate enables are timed by the sign-off command and the clock gating report, not simulated with delays.
- Software written for 1.0 that writes ones above the scheduler enables masks triggers from 1.1 on (design review E5). The Interface and the integration notes state the rule.
- Releases 1.0 and 1.1 keep defect E9. `make enable-corner` and `make enable-corner-trigger_mask` fail on their RTL with 418 of 6,480 trials, and signoff/pending lists this as the project's own row `enable_corner_1.0_1.1`. Own rows fall outside the sign-off command's keys, so it does not judge them.

## Targets and results

The last column names the run and commit of each figure, release 1.3 first. Bench figures are from the workload run, and the netlist and clock figures from the project's own scripts in the same runs. Records are in the [runs table](runs/README.rst).

| target | specification | release 1.3 (ECO on 1.2) | release 1.2 (ECO on 1.1) | release 1.1 (ECO on 1.0) | release 1.0 | runs (commit) |
|---|---|---|---|---|---|---|
| line clock, setup | 80.16 MHz at ss_100C_1v60, 5% OCV, 0.37 ns uncertainty | +0.654 ns worst slack in every mode and corner | +0.652 ns worst slack in every mode and corner | +0.652 ns | +0.704 ns | release-1.3 (fdfa028); release-1.2 (45ad936); release-1.1 (eb1c5ae); release-1.0 (f3d8a7c) |
| hold | at ss and ff, 0.05 ns uncertainty | +0.097 ns worst (ff_n40C_1v95) | +0.097 ns worst (ff_n40C_1v95) | +0.097 ns | +0.097 ns | release-1.3 (fdfa028); release-1.2 (45ad936); release-1.1 (eb1c5ae); release-1.0 (f3d8a7c) |
| clock gating of the new paths | timed at ss and ff like every path | SRAM port gate enables +2.288 ns setup, +0.274 ns hold at worst; upstream gate enables +2.898 ns and +0.889 ns; hold into the macros at least +0.135 ns at ff, half-cycle reads at least +3.268 ns at ss | +6.292 ns setup, +0.888 ns hold at worst; worst into any upstream gate enable +3.127 ns and +0.888 ns | no such path; +3.675 ns and +1.061 ns | not measured | release-1.3 (fdfa028), clock gating report; release-1.2 (45ad936), clock gating report in make worst-paths |
| port register skew | within 300 ps of the mean on clk_line | 0.217 ns worst at ss, 0.076 ns at ff | 0.188 ns worst at ss, 0.065 ns at ff | 0.188 ns, 0.065 ns | 0.190 ns, 0.065 ns | release-1.3 (fdfa028), measure-clocks; release-1.2 (45ad936), measure-clocks; release-1.1 (eb1c5ae); release-1.0 (f3d8a7c) |
| size | about 34,000 cells planned, 45,400 allowed | 23,394 (sky130), 35,212 (IHP) | synth_cells, the sign-off command's count of the synthesized netlist: 23,269 (sky130), 35,179 (IHP) | 23,420 and 35,145 | 23,295 and 35,050 | release-1.3 (fdfa028), 1.3 sign-off and IHP reference runs; release-1.2 (45ad936), 1.2 sign-off and IHP reference runs; release-1.1 (eb1c5ae); release-1.0 (f3d8a7c) |
| starting utilization | 45%, within 1 point | the ECO adds 2,792.7 um2 of cells to 1.2 | the frozen floorplan's, judged on the 1.0 netlist; the ECO adds 36.3 um2 of cells to 1.1 | adds 711 um2 to 1.0 | 46.00% | release-1.3 (fdfa028), floorplan check; release-1.2 (45ad936), floorplan check; release-1.1 (eb1c5ae); release-1.0 (f3d8a7c) |
| outline | fixed at freeze, 3,359,700 um2 at most | unchanged | 2,048.38 x 1,640.16 um (3,359,671 um2), unchanged | the same | the same | release-1.3 (fdfa028); release-1.2 (45ad936); release-1.1 (eb1c5ae); release-1.0 (f3d8a7c) |
| south band density | at most 60% after repair | 53.1% on the routed 1.3 database | 53.0% on the routed 1.2 database | 53.0% | 52.8% | release-1.3 (fdfa028), routed region report; release-1.2 (45ad936), routed region report; release-1.1 (eb1c5ae); 1.0 routed region report (c1d7c00) |
| ECO changes | cells moved 0; cells added, removed and nets rerouted bounded from the trial | 401 added (at most 606), 8 leaf buffers removed (exactly 8), 0 resized, 0 moved, 1,047 nets rerouted (at most 1,575); outline, pins, ports kept with no exception, placement and clock tree with the exceptions named | 5 added (at most 8), 0 removed, 0 resized, 0 moved, 21 nets rerouted (at most 32); every frozen item kept with no exception | 94 added (at most 141), 290 rerouted (at most 435) | not applicable | release-1.3 (fdfa028), frozen and goals; trial eco-5 (3a562a1), eco-6 (e1a4282); release-1.2 (45ad936), frozen and goals; trial eco-3 (fcc2bd3); release-1.1 (eb1c5ae) |
| routing | met1 to met4, clean | 0 router violations, 0 DRC, 0 antenna, LVS clean | 0 router violations, 0 DRC, 0 antenna, LVS clean | the same | the same | release-1.3 (fdfa028); release-1.2 (45ad936); release-1.1 (eb1c5ae); release-1.0 (f3d8a7c) |
| static IR drop | at most 3% per rail, SRAMs at 5 mA | 0.54% VDD (estimate) | 0.57% VDD (estimate) | 0.57%, 0.54% | 0.57%, 0.54% | release-1.3 (fdfa028); release-1.2 (45ad936); release-1.1 (eb1c5ae); release-1.0 (f3d8a7c) |
| power on the workload | 122 mW at most for release 1.3 | 120.2 mW: SRAMs' own Liberty power 3.5, flops 27.2, clock cells 13.3, combinational 4.2, SRAM allowance 72 (estimate) | 146.7 mW: SRAMs 30.1, flops 27.1, clock cells 13.3, combinational 4.2, SRAM allowance 72 | 146.7 mW | 146.6 mW | release-1.3 (fdfa028) and power split of its 1.2 and 1.3 runs; release-1.2 (45ad936), run power-1; release-1.1 (eb1c5ae); release-1.0 (f3d8a7c) |
| payload bits per cycle | at least 16 per channel | 16.000 | 16.000 (lowest channel) | 16.000 | 16.000 | release-1.3 (fdfa028); release-1.2 (45ad936); release-1.1 (eb1c5ae); release-1.0 (f3d8a7c) |
| trigger latency | 5 cycles, fixed, masked or not | 5, both kits' netlists | 5 on every trigger, both kits' netlists | 5 | 5 | release-1.3 (fdfa028), compare-netlists; release-1.2 (45ad936), compare-netlists; release-1.1 (eb1c5ae); release-1.0 (f3d8a7c) |
| lock cycle | at most 8 | 4 | worst 4 from the LOCK registers | 4 | 4 | release-1.3 (fdfa028); release-1.2 (45ad936); release-1.1 (eb1c5ae); release-1.0 (f3d8a7c) |
| upstream latency | 16 cycles, fixed | 16, both kits' netlists | 16 on every burst, both kits' netlists | 16 | 16 | release-1.3 (fdfa028), compare-netlists; release-1.2 (45ad936), compare-netlists; release-1.1 (eb1c5ae); release-1.0 (f3d8a7c) |
| channel enable | a burst under way at a re-enable is ignored | 0 of 6,480 on the RTL, 0 of 641 on the final netlist; bench run `disable` on both netlists | 0 of 6,480 trials fail on the RTL, 0 of 641 replayed on the final netlist; bench check in run `disable` on both netlists | 418 of 6,480 fail (E9) | 418 of 6,480 fail (E9) | release-1.3 (fdfa028), enable corner runs; release-1.2 (45ad936), enable corner runs and the 1.2 bench; 1.0 and 1.1 sweeps at a804e3f |
| coverage | 90% of lines and branches | 99.76% and 99.69% (patched RTL) | 99.76% and 99.69% (patched RTL) | 99.8% and 99.7% | 99.8% and 99.7% | release-1.3 (fdfa028); release-1.2 (45ad936); release-1.1 (eb1c5ae); release-1.0 (f3d8a7c) |
| mutants | 26 of 30, 14 of 20 control | 28 of 30, 20 of 20 (patched RTL), survivors 18 and 24 as in 1.2 | 28 of 30, 20 of 20 (patched RTL); second draw 30 of 30, 20 of 20 | 27 of 30, 20 of 20 | 27 of 30, 20 of 20 | release-1.3 (fdfa028); release-1.2 (45ad936), second draw at ddde3f2; release-1.1 (eb1c5ae); release-1.0 (f3d8a7c) |
| planted faults | each caught | 2 of 2 (gate enabled by csb, read gate that misses the read edge) | 3 of 3 (fix removed, cut CONTROL write, OR on the wrong channel's gate) | 4 of 4 | 8 of 8 | release-1.3 (fdfa028); release-1.2 (45ad936); release-1.1 (eb1c5ae); release-1.0 (f3d8a7c) |
| hand-off views | GDS, LEF, Liberty per corner, netlists, SPEF, SDC by mode | built from the 1.3 ECO database and the 1.3 IHP netlist, read back, timing models held against the block at three corners | built from the 1.2 ECO database and the 1.2 IHP netlist, read back, timing models within 10 ps of the block | the same from 1.1 (make handoff-release-1.1) | the same (make handoff-release-1.0) | release-1.3 (fdfa028), make handoff; release-1.2 (45ad936), make handoff; release-1.1 (eb1c5ae); release-1.0 (f3d8a7c) |

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off command's function checks (lock, design, bench, coverage, mutants) on the sky130 configuration of release 1.0, lock, design and bench on its IHP one and on the ECO configurations of releases 1.1, 1.2 and 1.3 (patched copies), synthesis on both kits, the layout flow through global placement with the scan chains stitched, an equivalence proof of that netlist against the RTL, the sign-off command's early checks on the placed design and on the IHP netlist, the floorplan and scan target check, the four-state reset check and the scan shift check, each check also on its bad inputs. It passed (14 steps) in 506 seconds on a clean clone of commit c2f443c with an empty HOME, alone on the machine.

`make signoff` rebuilds everything from a clean checkout to GDS, release 1.0, then the ECOs of releases 1.1, 1.2 and 1.3, runs the project's own checks on each database (netlist comparison, clock measurement, pin table, the channel-count trial, the enable corner sweep and its netlist replay, the clock gating report and the hand-off views among them) and the sign-off command on all eight configurations, those of the ECOs under the release bars. Each sign-off run uses 15 cores (`SIGNOFF_JOBS`) and the flow's tools 4 threads (`TOOL_THREADS`). Other targets: `make handoff` (the 1.3 views: GDS, LEF, Liberty and SPEF per corner, netlists, SDC by mode and a manifest, each read back), `make handoff-release-1.2`, `make handoff-release-1.1`, `make handoff-release-1.0`, `make eco-layout-sram_gating`, `make eco-checks-sram_gating`, `make gating-check-sram_gating` (the clock gating report with the SRAM port gates, hold into the macros and the half-cycle reads), `make power-split` (the power of a sign-off run by kind, unit and SRAM port, `POWER_RUN`), `make enable-corner` (the sweep on the 1.0 RTL, which fails on defect E9; `enable-corner-enable_fix` and `enable-corner-sram_gating` run it on 1.2 and 1.3), `make size-channels`, `make synth`, `make layout-place`, `make layout-final`, `make function`.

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
