# euraquilo-olt

euraquilo-olt is the four-channel line terminal of a timing passive optical network. Each channel sends one 32-bit line word per cycle to its PHY, carrying a trigger command, slot grants and a CRC, and receives 80 oversampled samples per cycle of the nodes' 8b10b bursts, which it aligns, decodes, time-stamps against their grants and hands to a readout link. A shared scheduler grants slots round-robin, and a request/acknowledge register port reaches configuration, status and per-node state. The block runs at 80.16 MHz on sky130_fd_sc_hd with eight SRAM macros. The same RTL also synthesizes on IHP SG13G2 as a reference netlist.

![Routed layout of release 2.1, run release-2.1](runs/release-2.1.png)

Routed layout of release 2.1 (run release-2.1, the picture that the flow's finish stage draws), the layout of release 2.0 with new metal only: payload SRAMs of channels 1 to 3 in the east column, node-state SRAMs round the shared logic over the PLL keep-out (south-west), the four channel slices in the south band, and 57 spare clusters spread over the rows. The region that release 2.1 changed, with the 12 spares that it took and the 35 nets that it routed again highlighted, is [runs/release-2.1-region.png](runs/release-2.1-region.png).

## Status

Release 2.1 adds a write key to the trigger mask, which removes the hazard of design review findings E5 and E6: from 2.1 a CONTROL write changes TRIGGER_MASK only when bits [31:24] hold 0x5A, and every other CONTROL write loads the enables and leaves the mask. It is the first change made on the 2.0 base in metal alone, through the spare cells that 2.0 designed in, so the cells, their places, the fill and the supply wiring of release 2.0 stay exactly as released. The Specification describes it under Release 2.1.

- `eco/mask_key/` holds the RTL patch, the testbench and model patch and the fix in spare cells. make applies the patches to a copy under `build/eco/mask_key`, and `rtl/`, `tb/`, `model/`, the constraints and the 2.0 flow stay as released, so 2.0 keeps rebuilding and signing off on the main line.
- The ECO stages (`make eco-layout-mask_key`) check the rebuilt 2.0 base against a committed fingerprint of the released one, take each gate of the fix from the nearest free spare of its kind, prove the edited netlist equal to the patched RTL, route only the 35 nets that the fix changes with every other net held, and splice that wiring into the released DEF. Twelve spares in seven clusters were taken (four multiplexers, the key compare and a buffer), and no cell was added, removed, resized or moved.
- On the main line the testbench gains the two test phases that release 2.0's control mutant survivors called for: a ranging outcome lost until the update closes by age (`test=ranging`), and a re-enable on a burst's last cycle with the next burst after one zero cycle (`test=disable`). Both pass on the 2.0 RTL and catch their mutants (run release-2.1: 27 of 30 and 20 of 20).

Release 2.1 is commit 9cb6177 (tag release-2.1). `make signoff SIGNOFF_RUN_FLAGS=--release HANDOFF_RUN=release-2.1` from a clean checkout of that commit, with an empty HOME, ran in 93.1 minutes alone on the 15-core machine: `SIGNOFF PASS euraquilo_olt: 31 passed` for release 2.0 and `SIGNOFF PASS euraquilo_olt_mask_key: 32 passed` for release 2.1, both under the release bars with the record item held against runs trial-3 and eco-8, both IHP references passing lock, design, bench and size, every project check passing on the 2.0 and the 2.1 databases, and the 2.1 hand-off views built and read back (run release-2.1). Release 2.1 keeps every frozen item of 2.0 with 0 changes, adds, removes, resizes and moves no cell, and routes 35 nets again. Commits after 9cb6177 change only records, the README, the documents' figures and one of the project's own rows in `signoff/pending` (`spare_pass_over_case`), which falls outside the sign-off command's keys.

Release 2.0 (commit 368eee9, tag release-2.0) is the base revision: it merged the ECOs of releases 1.1 to 1.3 into the RTL, gated the clocks of the register banks and placed 57 spare clusters, and signed off in run release-2.0. Releases 1.0 to 1.3 stay buildable exactly as released: `make rebuild-1.3` checks out the release 1.3 commit fdfa028 into a work tree under `build/rebuild-1.3/` and runs that commit's own `make signoff` and `make handoff` there. `make lef-compare` holds the hand-off abstract against the rebuilt 1.3 one (outline, every pin's shapes and the obstructions round the keep-out).

Closed in release 2.1:

- Design review E5 and E6: software written for 1.0 can no longer set or clear a trigger mask, because it never writes the key. Software written for 1.1 to 2.0 must add the key to every write meant to change the mask (Interface, Register port; Integration notes, Release 2.1).
- Release 2.0's control mutant survivors 109 and 110, now caught on the main line.
- Review findings K1 to K4 of the 2.1 plan, and the project's own K5 to K10, each with its test or run in the design review.

Open:

- Mutants of the default draw: 27 of 30 on 2.0 (survivors 14, 17 and 24) and 28 of 30 on 2.1 (17 and 24), within the bars. Survivor 14 is argued equivalent, 17 and 24 are those of releases 1.2 and 1.3, argued in run eco-4 (run release-2.1).
- The payload unit's three pointer banks (`fill_pointer`, `commit_pointer`, `read_pointer`) keep their asynchronous reset behind gates that do not open during reset, unlike the register unit and scheduler banks. Their reset then needs a reset edge, which every bench and the four-state check give; a simulator that starts in reset without one keeps their initial value.
- Every figure that passes through an SRAM rests on the macros' typical-only views and is an estimate, the power figure included.
- Hold at ff is +0.067 ns at worst on 2.1 (port `trig_cmd[2]`, +0.070 ns on 2.0). The path is unchanged; the port budgets' reference pin, the port register nearest the mean clock arrival, moved on the re-extracted layout (runs eco-8 and release-2.1).
- After 2.1 the nearest free spare of some kinds lies farther than 150 um from part of the logic round the register unit: mux2 up to 345.1 um, and2 292.9 um, nor2 240.8 um, nand2 192.8 um, or2 188.2 um, buf 180.4 um (spare report of the 2.1 final layout, run release-2.1). Every logic cell still has a cluster within 145.2 um. A later fix there plans with the spares that remain (design review K9).
- The spare report and the hand-off spare list judge a spare's use by its connections alone. A spare whose pin the 2.0 wiring shut in, such as `spare_27_nand2_0` (run eco-7), is still listed as free; the ECO's trial route finds and passes over such a spare (design review K5), and no planted case shows that pass-over (the project's own row `spare_pass_over_case` in `signoff/pending`).
- The ECO stages' fix description places each gate by where it joins the logic. The weak spare gates (`nor2_1`, `xor2_1`) cannot drive a net to another cluster, so a fix must keep them inside one (design review K7).

## Targets and results

Release 2.1 figures are from its release run (commit 9cb6177, run release-2.1), which repeated every figure of its recorded sign-off (commit c4d9a89, run eco-8), and the project's own checks in that run (`make eco-checks-mask_key`); release 2.0 figures from its release run (commit 368eee9, run release-2.0). Records are in the [runs table](runs/README.rst).

| target | specification | release 2.1 | release 2.0 | runs (commit) |
|---|---|---|---|---|
| line clock, setup | 80.16 MHz at ss_100C_1v60, 5% OCV, 0.37 ns uncertainty | +1.099 ns worst slack in every mode and corner, the same path | +1.099 ns | release-2.1 (9cb6177); release-2.0 (368eee9) |
| hold | at ss and ff, 0.05 ns uncertainty | +0.067 ns worst (ff_n40C_1v95, `trig_cmd[2]`) | +0.070 ns | release-2.1 (9cb6177); release-2.0 (368eee9) |
| clock gates | timed at ss and ff, test enable from scan_en | unchanged: 4 upstream, 192 bank and 12 SRAM port gates; bank enables +1.897 ns setup, +0.363 ns hold at worst; hold into the SRAMs at least +0.224 ns at ff | 4 upstream, 192 bank (188 new and the 4 ranging gates, 3,546 registers) and 12 SRAM port gates; the same slacks; 57 spare gates left out by name | release-2.1 (9cb6177), clock gating report; release-2.0 (368eee9) |
| port register skew | within 300 ps of the mean on clk_line | 0.231 ns worst at ss, 0.054 ns at ff | 0.224 ns at ss, 0.052 ns at ff | release-2.1 (9cb6177), measure-clocks; release-2.0 (368eee9) |
| size | about 34,000 cells planned, 45,400 allowed | 23,322 (sky130 synthesis of the patched RTL, synth_cells); the layout keeps the 2.0 cells | 23,279 | release-2.1 (9cb6177); release-2.0 (368eee9) |
| starting utilization | 45%, within 1 point | the 2.0 base, unchanged | 44.15% with the spares, 43.23% without | release-2.0 (368eee9) |
| outline | fixed at freeze, 3,359,700 um2 at most | 2,048.38 x 1,640.16 um (3,359,671 um2), unchanged | the same | release-2.1 (9cb6177); release-2.0 (368eee9) |
| frozen base | cells, places, fill, pins, outline, clock tree and met5/via4 as in 2.0 | 0 changes on every frozen item; 0 cells added, removed, resized or moved; 35 nets rerouted (goal at most 35); base check against the 2.0 fingerprint passes on the final DEF | not applicable | release-2.1 (9cb6177) |
| spare cells | every logic cell within 150 um of a cluster | 12 spares taken from clusters 18, 19, 20, 22, 27, 33 and 36; every logic cell still within 145.2 um of a cluster; nearest free spare of a kind up to 345.1 um away (mux2, near the register unit) | 57 clusters, 684 cells, 6,633 um2; farthest logic cell 145.2 um from a cluster, up to 151.5 um from the nearest spare of one kind (or2) | release-2.1 (9cb6177), spare report; release-2.0 (368eee9), spare-report-final |
| south band density | at most 60% after repair | 52.9% routed | 52.9% | release-2.1 (9cb6177), routed region report; release-2.0 (368eee9) |
| routing | met1 to met4, clean | 0 router violations, 0 DRC, 0 antenna, LVS clean; no diode | the same | release-2.1 (9cb6177); release-2.0 (368eee9) |
| static IR drop | at most 3% per rail, SRAMs at 5 mA | 0.46% VDD (estimate) | 0.46% VDD, 0.43% VSS (estimate) | release-2.1 (9cb6177); release-2.0 (368eee9) |
| power on the workload | 110 mW at most | 105.69 mW: flops 15.215, clock cells 10.822, combinational 4.112, SRAM allowance 72 (estimate) | 105.7 mW: instance power 33.7 (internal 23.0, switching 10.6, leakage 0.1), SRAM allowance 72 (estimate) | release-2.1 (9cb6177), make power-split; release-2.0 (368eee9) |
| payload bits per cycle | at least 16 per channel | 16.000 | 16.000 | release-2.1 (9cb6177); release-2.0 (368eee9) |
| trigger latency | 5 cycles, fixed, masked or not | 5 | 5 | release-2.1 (9cb6177); release-2.0 (368eee9) |
| lock cycle | at most 8 | 4 | 4 | release-2.1 (9cb6177); release-2.0 (368eee9) |
| upstream latency | 16 cycles, fixed | 16 | 16 | release-2.1 (9cb6177); release-2.0 (368eee9) |
| coverage | 90% of lines and branches | 99.76% and 99.66% | 99.76% and 99.66% | release-2.1 (9cb6177); release-2.0 (368eee9) |
| mutants | 85% of 30, 70% of 20 control | 28 of 30, 20 of 20 | 27 of 30, 18 of 20 (main line since: 27 of 30, 20 of 20, run release-2.1) | release-2.1 (9cb6177); release-2.0 (368eee9) |
| planted faults | each caught | 21 of 21 (15 of 2.0 rebased, the key removed and shorted, a moved base cell, swapped key bits, an unbuffered select, a freed held net) | 15 of 15 | release-2.1 (9cb6177); release-2.0 (368eee9) |
| hand-off views | GDS, LEF, Liberty per corner, netlists, SPEF, SDC by mode, spare list | built from the 2.1 database and the 2.1 IHP netlist and read back; spare list with 12 spares marked taken by 2.1; abstract equal to 2.0's (outline, 735 pins, 1,127 pin shapes, 16 obstructions) | built from the 2.0 database and read back; abstract equal to 1.3's (outline, 735 pins, 1,127 pin shapes, 16 obstructions) | release-2.1 (9cb6177), make handoff; release-2.0 (368eee9), make lef-compare against run rebuild-1.3 |

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off command's function checks (lock, design, bench, coverage, mutants) on the 2.0 configuration, lock, design and bench on its IHP reference, on the 2.1 configuration and on the 2.1 IHP reference (each on the patched copy under `build/eco/mask_key`), synthesis on both kits, the layout flow through global placement with the spare clusters placed and the scan chains stitched, an equivalence proof of that netlist against the RTL, the sign-off command's early checks on the placed design and on the IHP netlist, the floorplan, scan and spare target checks, the four-state reset check and the scan shift check, each check also on its bad inputs. It passed (15 steps) in 861 seconds on a clean clone of commit 9cb6177 with an empty HOME, alone on the machine.

`make signoff` rebuilds release 2.0 from a clean checkout to GDS, runs the project's own checks on its database (four-state reset, scan shift, floorplan and scan targets with the spares, the spare report, netlist comparison on both kits, port register skew, pin table, the channel-count trial, routed region densities, the clock gating report, the enable corner sweep and its netlist replay, and the base check against the committed 2.0 fingerprint with its cases), then the sign-off command on the 2.0 configuration and lock, design, bench and size on its IHP reference. It then runs the metal-only ECO of release 2.1 on that database and the project's own checks on the 2.1 layout (`make eco-checks-mask_key`), the sign-off command on the 2.1 configuration and lock, design, bench and size on the 2.1 IHP reference, and last the 2.1 hand-off views with their read-back and the worst paths of both sign-off runs. A release run adds `SIGNOFF_RUN_FLAGS=--release`, which both releases take. Each sign-off run uses 15 cores (`SIGNOFF_JOBS`) and the flow's tools 4 threads (`TOOL_THREADS`). Other targets: `make rebuild-1.3` and `make lef-compare` (above), `make handoff-release-2.0` (the 2.0 views), `make eco-layout-mask_key` and `make eco-checks-mask_key`, `make handoff`, `make gating-check`, `make spare-report`, `make power-split` and `make power-banks` (the power of a sign-off run by kind, unit and register bank, `POWER_RUN`), `make enable-corner`, `make size-channels`, `make synth`, `make layout-place`, `make layout-final`, `make function`.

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
