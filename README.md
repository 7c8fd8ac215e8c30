# euraquilo-olt

euraquilo-olt is the four-channel line terminal of a timing passive optical network. Each channel sends one 32-bit line word per cycle to its PHY, carrying a trigger command, slot grants and a CRC, and receives 80 oversampled samples per cycle of the nodes' 8b10b bursts, which it aligns, decodes, time-stamps against their grants and hands to a readout link. A shared scheduler grants slots round-robin, and a request/acknowledge register port reaches configuration, status and per-node state. The block runs at 80.16 MHz on sky130_fd_sc_hd with eight SRAM macros. The same RTL also synthesizes on IHP SG13G2 as a reference netlist.

![Routed layout of release 2.0, run release-2.0](runs/release-2.0.png)

Routed layout of release 2.0 (run release-2.0, the picture that the flow's finish stage draws): payload SRAMs of channels 1 to 3 in the east column, node-state SRAMs round the shared logic over the PLL keep-out (south-west), the four channel slices in the south band, and 57 spare clusters spread over the rows.

## Status

Release 2.0 is the block's new base revision, a drop-in replacement for release 1.3 with the same ports, registers, cycle counts, pins, outline and keep-out. It merges the three ECOs of releases 1.1 to 1.3 into the RTL, gates the clocks of the register banks, designs in spare cells for metal-only ECOs, and is implemented again from synthesis on the frozen floorplan. The Specification describes it under Release 2.0.

- The trigger mask, channel enable fix and SRAM clock gating patches are merged into `rtl/`, `tb/` and `model/`, which equal the patched copy that signed off as release 1.3 (commit e6ed810). The testbench is the 1.2 bench that 1.3 also ran, unchanged.
- 188 register bank gates (`olt_clock_gate`, `scan_en` as test enable) clock 3,130 flops: each grant record and descriptor queue entry, the ranging, payload, register unit and scheduler banks that load under one short enable. The synthesized netlist has 208 clock gates in all (20 in release 1.3), and the gates stand in the RTL so that both kits get the same ones.
- 57 spare clusters (684 cells, 6,633 um2) are placed fixed before global placement, so that every logic cell has one within 150 um. Each holds two-input gates, inverters, a multiplexer, an XOR, a strong buffer, a scan flop with reset and a clock gate, tied to its own tie cell. The integration notes tell how a metal-only ECO uses them.
- Start utilization 44.15% with the spares (43.23% without) on the frozen 2,048.38 x 1,640.16 um outline, inside the specification's 45% within one point (release 1.0: 46.00%).
- RTL freeze for release 2.0 was declared at commit 968ea89 (run trial-2).

Release 2.0 is commit 368eee9 (tag release-2.0). `make signoff SIGNOFF_RUN_FLAGS=--release HANDOFF_RUN=release-2.0` from a clean checkout of that commit, with an empty HOME, ran in 28.5 minutes alone on the 15-core machine: `SIGNOFF PASS euraquilo_olt: 31 passed` under the release bars, the record item held against run trial-3, the IHP reference passing lock, design, bench and size, every project check passing on the 2.0 database, and the 2.0 hand-off views built and read back (run release-2.0). The power on the workload is 105.7 mW against the new goal of 110 mW (release 1.3: 120.2 mW): the flops fall from 27.2 to 15.2 mW and the clock cells from 13.3 to 10.8 mW. `make lef-compare` then found the 2.0 abstract's outline, 735 pins with their shapes and the obstructions round the keep-out equal to those of the 1.3 abstract that run rebuild-1.3 built. Commits after 368eee9 change only records, the README, the design review's rows B12 to B15, a comment in `mk/release.mk`, and two of the project's own rows in `signoff/pending` (`mutant_survivors_2.0`, `payload_pointer_reset`), which fall outside the sign-off command's keys and list the two weaknesses below.

Releases 1.0 to 1.3 stay buildable exactly as released. `make rebuild-1.3` checks out the release 1.3 commit fdfa028 into a work tree under `build/rebuild-1.3/` and runs that commit's own `make signoff` and `make handoff` there, which rebuild and sign off 1.0, 1.1, 1.2 and 1.3 in order with the RTL, patches and scripts that made them. The work tree holds no copy of the locked limits, so the sign-off command's lock check is not applicable there. `make lef-compare` then holds the 2.0 hand-off abstract against the rebuilt 1.3 one: outline, every pin's shapes and the obstructions round the keep-out. The main line's `eco/` holds no patch until the next ECO.

Open:

- Mutants: 27 of 30 and 18 of 20 (bars 85% and 70%). The bench is held fixed for release 2.0, so no survivor gets a new test. Survivor 14 is argued equivalent, 17 and 24 are those of releases 1.2 and 1.3, argued in run eco-4. Control survivor 109 is a real gap: no bench run loses a burst's outcome for the 31 cycles after which the ranging update closes by age. Control survivor 110 makes the aligner set its waiting flag as soon as the channel is disabled during a burst's preamble count; read from the RTL, not simulated, it differs from the design only when the channel is enabled again on the burst's last cycle and the next burst follows after a single zero cycle, which no bench run drives (runs trial-3 and release-2.0).
- The payload unit's three pointer banks (`fill_pointer`, `commit_pointer`, `read_pointer`) keep their asynchronous reset behind gates that do not open during reset, unlike the register unit and scheduler banks. Their reset then needs a reset edge, which every bench and the four-state check give; a simulator that starts in reset without one keeps their initial value.
- Every figure that passes through an SRAM rests on the macros' typical-only views and is an estimate, the power figure included.
- Hold at ff is +0.070 ns at worst (port `trig_cmd[2]`), against +0.097 ns on release 1.3.
- Software written for 1.0 that writes ones above the scheduler enables masks triggers from 1.1 on (design review E5). The Interface and the integration notes state the rule.

## Targets and results

Release 2.0 figures are from its release run (commit 368eee9, run release-2.0), whose layout repeats that of run trial-3 (commit 1e56c93) cell for cell; release 1.3 figures from its release run (commit fdfa028, run release-1.3). Records are in the [runs table](runs/README.rst).

| target | specification | release 2.0 | release 1.3 | runs (commit) |
|---|---|---|---|---|
| line clock, setup | 80.16 MHz at ss_100C_1v60, 5% OCV, 0.37 ns uncertainty | +1.099 ns worst slack in every mode and corner | +0.654 ns | release-2.0 (368eee9); release-1.3 (fdfa028) |
| hold | at ss and ff, 0.05 ns uncertainty | +0.070 ns worst (ff_n40C_1v95) | +0.097 ns | release-2.0 (368eee9); release-1.3 (fdfa028) |
| clock gates | timed at ss and ff, test enable from scan_en | 4 upstream, 192 bank (188 new and the 4 ranging gates, 3,546 registers) and 12 SRAM port gates; bank enables +1.897 ns setup, +0.363 ns hold at worst; hold into the SRAMs at least +0.224 ns at ff; 57 spare gates left out by name | SRAM port gate enables +2.288 ns, +0.274 ns; hold into the SRAMs at least +0.135 ns | release-2.0 (368eee9), clock gating report; release-1.3 (fdfa028) |
| port register skew | within 300 ps of the mean on clk_line | 0.224 ns worst at ss, 0.052 ns at ff | 0.217 ns at ss, 0.076 ns at ff | release-2.0 (368eee9), measure-clocks; release-1.3 (fdfa028) |
| size | about 34,000 cells planned, 45,400 allowed | 23,279 (sky130, synth_cells) | 23,394 (sky130), 35,212 (IHP) | release-2.0 (368eee9); release-1.3 (fdfa028) |
| starting utilization | 45%, within 1 point | 44.15% with the spares, 43.23% without | 46.00% (1.0 netlist) plus 2,792.7 um2 of ECO cells | release-2.0 (368eee9), spare stage and floorplan check; release-1.3 (fdfa028) |
| outline | fixed at freeze, 3,359,700 um2 at most | 2,048.38 x 1,640.16 um (3,359,671 um2), unchanged | the same | release-2.0 (368eee9); release-1.3 (fdfa028) |
| spare cells | every logic cell within 150 um of a cluster | 57 clusters, 684 cells, 6,633 um2; farthest logic cell 145.2 um from a cluster, up to 151.5 um from the nearest spare of one kind (or2) | none | release-2.0 (368eee9), spare-report-final; release-1.3 (fdfa028) |
| south band density | at most 60% after repair | 52.9% routed | 53.1% | release-2.0 (368eee9), routed region report; release-1.3 (fdfa028) |
| routing | met1 to met4, clean | 0 router violations, 0 DRC, 0 antenna, LVS clean | the same | release-2.0 (368eee9); release-1.3 (fdfa028) |
| static IR drop | at most 3% per rail, SRAMs at 5 mA | 0.46% VDD, 0.43% VSS (estimate) | 0.54% VDD (estimate) | release-2.0 (368eee9); release-1.3 (fdfa028) |
| power on the workload | 110 mW at most for release 2.0 | 105.7 mW: instance power 33.7 (internal 23.0, switching 10.6, leakage 0.1), SRAM allowance 72 (estimate) | 120.2 mW: SRAMs' own 3.5, flops 27.2, clock cells 13.3, combinational 4.2, allowance 72 | release-2.0 (368eee9); release-1.3 (fdfa028), runs power-1 and power-2 |
| payload bits per cycle | at least 16 per channel | 16.000 | 16.000 | release-2.0 (368eee9); release-1.3 (fdfa028) |
| trigger latency | 5 cycles, fixed, masked or not | 5 | 5 | release-2.0 (368eee9); release-1.3 (fdfa028) |
| lock cycle | at most 8 | 4 | 4 | release-2.0 (368eee9); release-1.3 (fdfa028) |
| upstream latency | 16 cycles, fixed | 16 | 16 | release-2.0 (368eee9); release-1.3 (fdfa028) |
| coverage | 90% of lines and branches | 99.76% and 99.66% | 99.76% and 99.69% | release-2.0 (368eee9); release-1.3 (fdfa028) |
| mutants | 85% of 30, 70% of 20 control | 27 of 30, 18 of 20 | 28 of 30, 20 of 20 | release-2.0 (368eee9); release-1.3 (fdfa028) |
| planted faults | each caught | 15 of 15 (the 8 of 1.0, 6 of 1.1 to 1.3 rebased, a late bank gate) | 2 of 2 (ECO configuration) | release-2.0 (368eee9); release-1.3 (fdfa028) |
| hand-off views | GDS, LEF, Liberty per corner, netlists, SPEF, SDC by mode, spare list | built from the 2.0 database and read back, timing models held against the block; abstract equal to 1.3's (outline, 735 pins, 1,127 pin shapes, 16 obstructions) | built from the 1.3 ECO database | release-2.0 (368eee9), make handoff and make lef-compare against run rebuild-1.3; release-1.3 (fdfa028) |

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off command's function checks (lock, design, bench, coverage, mutants) on the 2.0 configuration and lock, design and bench on its IHP reference, synthesis on both kits, the layout flow through global placement with the spare clusters placed and the scan chains stitched, an equivalence proof of that netlist against the RTL, the sign-off command's early checks on the placed design and on the IHP netlist, the floorplan, scan and spare target checks, the four-state reset check and the scan shift check, each check also on its bad inputs. It passed (13 steps) in 386 seconds on a clean clone of commit ba1f628 with an empty HOME, alone on the machine.

`make signoff` rebuilds release 2.0 from a clean checkout to GDS, runs the project's own checks on its database (four-state reset, scan shift, floorplan and scan targets with the spares, the spare report, netlist comparison on both kits, port register skew, pin table, the channel-count trial, routed region densities, the clock gating report, the enable corner sweep and its netlist replay, and the hand-off views with their read-back), then the sign-off command on the 2.0 configuration and lock, design, bench and size on its IHP reference. A release run adds `SIGNOFF_RUN_FLAGS=--release`. Each sign-off run uses 15 cores (`SIGNOFF_JOBS`) and the flow's tools 4 threads (`TOOL_THREADS`). Other targets: `make rebuild-1.3` and `make lef-compare` (above), `make handoff`, `make gating-check`, `make spare-report`, `make power-split` and `make power-banks` (the power of a sign-off run by kind, unit and register bank, `POWER_RUN`), `make enable-corner`, `make size-channels`, `make synth`, `make layout-place`, `make layout-final`, `make function`.

Required tools:

- `signoff`, the machine's sign-off command, which judges every result.
- The synthesis, layout, simulation and equivalence tools listed in the [tools notes](tools/README.rst), which also says which tool runs each step. Everything that names them stands in `tools/`.
- OpenROAD, Verilator and KLayout, with the sky130A and ihp-sg13g2 kits under `$PDK_ROOT`.
- git, for `make rebuild-1.3`, which needs the history up to commit fdfa028.

## Documents

- [Specification](doc/specification.rst): the design, clocks, floorplan, power, size and verification plan.
- [Interface](doc/interface.rst): ports, registers and the behaviour seen at them.
- [Units](doc/units.rst): units, their ports, pipeline stages and gated banks.
- [Design review](doc/design_review.rst): review findings and what covers them.
- [Integration](doc/integration.rst): notes for chip integration, the spare cells among them.
- [Kit changes](doc/kit_changes.rst): what changed between IHP SG13G2 and sky130.
