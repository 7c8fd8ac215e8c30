# euraquilo-olt

euraquilo-olt is the four-channel line terminal of a timing passive optical network. Each channel sends one 32-bit line word per cycle to its PHY, carrying a trigger command, slot grants and a CRC, and receives 80 oversampled samples per cycle of the nodes' 8b10b bursts, which it aligns, decodes, time-stamps against their grants and hands to a readout link. A shared scheduler grants slots round-robin, and a request/acknowledge register port reaches configuration, status and per-node state. The block runs at 80.16 MHz on sky130_fd_sc_hd with eight SRAM macros. The same RTL also synthesizes on IHP SG13G2 as a reference netlist.

![Routed layout, run route-6, the same layout as release 1.0](runs/route-6.png)

Routed layout: payload SRAMs of channels 1 to 3 in the east column, node-state SRAMs round the shared logic over the PLL keep-out (south-west), and the four channel slices in the south band.

## Status

Release 1.0 is commit f3d8a7c, and the sky130 block is signed off there. `make signoff SIGNOFF_RUN_FLAGS=--release HANDOFF_RUN=release-1.0` from a clean checkout of that commit ended in `SIGNOFF PASS euraquilo_olt: 31 passed` under the release bars, with nothing open in signoff/pending, every project check passing and the hand-off views built and read back in the same run (run release-1.0). The IHP reference passes lock, design, bench and size, and the testbench passes on the IHP synthesized netlist and the sky130 final netlist with identical cycle counts. CI (`make ci`) passed on a clean clone of the same commit in 336 seconds. The figures below are from the release run, and they equal those of route-6, the last recorded run. The same `make signoff` passed again on a clean clone of commit 3b124cc, which adds the routed region report (see runs/release-1.0).

RTL freeze was declared at commit 1a78adc, when the 45% starting utilization gave an outline of 2,048.38 x 1,640.16 um (3.360 mm2) with a 579.63 um square keep-out at the south-west corner. The outline is fixed and is a limit of the specification. Since freeze the RTL changed for cases of the design reviews: `ro_half` marks a readout word that holds one symbol pair, the register port holds address, direction and write data in `clk_reg` flops, and the grant record holds 17 grants, so that no grant waits for a place up to an RTT of 528 cycles with 32-cycle slots, even while a node stays silent (runs route-4 and record-depth-1, design review S4, S5, S6 and V4). The line scan chains were lengthened to at most 1,020 flops for the larger record. The start utilization of the frozen outline is now 46.00%, at the edge of the one-point tolerance that the floorplan check allows.

The channel count stays 4. Five channels would come nearer the planned 34,000 cells (28,947 against 23,303 at four), but their ten macros do not fit a 45% outline: they need 6,094 um of macro row length against 6,174 um available, which leaves 135 um too little once the corridor between the south band and the logic over the keep-out is kept (run synth-2, repeated in the release run, design review C1, the Specification under Size).

Open:

- Three of 30 random mutants survive (the bar of 85% is met with 90%). Each is argued in run route-6 as one that no stimulus at the ports can tell from the design. One of them marks logic in the payload unit (`commit_wait`) that the design never reaches.
- Every figure that passes through an SRAM rests on the macros' typical-only views and is an estimate.
- Of the 1-point tolerance round 45% start utilization, about 20 um2 of cells remain.

## Targets and results

Sign-off figures come from run release-1.0, whose record check held them to route-6's runs/signoff.csv, bench figures from its workload run, and the netlist and clock figures from the project's own scripts in the same run. The last column gives the commit each run was built from. Records are in the [runs table](runs/README.rst).

| target | specification | measured | run | commit |
|---|---|---|---|---|
| line clock, setup | 80.16 MHz at ss_100C_1v60, 5% OCV, 0.37 ns uncertainty | +0.704 ns worst slack in every mode and corner; the flow's final report agrees | release-1.0 | f3d8a7c |
| hold | at ss and ff, 0.05 ns uncertainty | +0.097 ns worst (ff_n40C_1v95) | release-1.0 | f3d8a7c |
| port register skew | within 300 ps of the mean on clk_line | 0.190 ns worst at ss, 0.065 ns at ff | release-1.0, measure-clocks | f3d8a7c |
| size | about 34,000 cells planned, 45,400 allowed | 23,277 logic cells, 7,099 registers (sky130); 35,058 (IHP, buffers included) | release-1.0 | f3d8a7c |
| starting utilization | 45% | 45.02% at freeze, 46.00% now on the frozen outline | route-1, release-1.0 | 1f13426, f3d8a7c |
| outline | fixed at freeze, 3,359,700 um2 at most | 2,048.38 x 1,640.16 um (3,359,671 um2) | release-1.0 | f3d8a7c |
| south band density | at most 60% after repair | 50.4% at placement; 52.8% on the routed release layout, after the tree and every repair (routed region report, run on that database after the release) | record-depth-1, release-1.0 | 1fe04c7, f3d8a7c |
| routing | met1 to met4, clean | 0 router violations, 0 DRC, 0 antenna, LVS clean | release-1.0 | f3d8a7c |
| static IR drop | at most 3% per rail, SRAMs at 5 mA | 0.57% VDD, 0.54% VSS (estimate) | release-1.0 | f3d8a7c |
| payload bits per cycle | at least 16 per channel | 16.000 (lowest channel) | release-1.0, bench workload | f3d8a7c |
| trigger latency | 5 cycles, fixed | 5 on every trigger, both kits' netlists | release-1.0, compare-netlists | f3d8a7c |
| lock cycle | at most 8 | worst 4 from the LOCK registers | release-1.0, bench workload | f3d8a7c |
| upstream latency | 16 cycles, fixed | 16 on every burst, both kits' netlists | release-1.0, compare-netlists | f3d8a7c |
| coverage | 90% of lines and branches | 99.8% and 99.7% | release-1.0 | f3d8a7c |
| mutants | 26 of 30, 14 of 20 control | 27 of 30, 20 of 20 | release-1.0 | f3d8a7c |
| planted faults | each caught by its run | 8 of 8 | release-1.0 | f3d8a7c |
| hand-off views | GDS, LEF, Liberty per corner, netlists, SPEF, SDC by mode | built and read back; timing models within 10 ps of the block at ss, tt and ff | release-1.0, make handoff | f3d8a7c |

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off command's function checks (lock, design, bench, coverage, mutants) on the sky130 configuration and lock, design and bench on the IHP one, synthesis on both kits, the layout flow through global placement with the scan chains stitched, an equivalence proof of that netlist against the RTL, the sign-off command's early checks on the placed design and on the IHP netlist, the floorplan and scan target check, the four-state reset check and the scan shift check, each check also on its bad inputs. It took about 5 minutes on a clean clone of commit 7ac0f5a, beside a sign-off run.

`make signoff` rebuilds everything from a clean checkout to GDS, runs the project's own checks (netlist comparison, clock measurement, pin table, the channel-count trial and the hand-off views among them) and the sign-off command on both configurations. Other targets: `make handoff` (GDS, LEF, Liberty and SPEF per corner, netlists, SDC by mode and a manifest, each read back), `make size-channels`, `make synth`, `make layout-place`, `make layout-final`, `make function`.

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
