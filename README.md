# euraquilo-olt

euraquilo-olt is the four-channel line terminal of a timing passive optical network. Each channel sends one 32-bit line word per cycle to its PHY, carrying a trigger command, slot grants and a CRC, and receives 80 oversampled samples per cycle of the nodes' 8b10b bursts, which it aligns, decodes, time-stamps against their grants and hands to a readout link. A shared scheduler grants slots round-robin, and a request/acknowledge register port reaches configuration, status and per-node state. The block runs at 80.16 MHz on sky130_fd_sc_hd with eight SRAM macros. The same RTL also synthesizes on IHP SG13G2 as a reference netlist.

![Routed layout, run route-4](runs/route-4.png)

Routed layout: payload SRAMs of channels 1 to 3 in the east column, node-state SRAMs round the shared logic over the PLL keep-out (south-west), and the four channel slices in the south band.

## Status

The sky130 block is signed off: `make signoff SIGNOFF_RUN_FLAGS=--record` from a clean checkout of commit 35ef58f ended in `SIGNOFF PASS euraquilo_olt: 30 passed`, with the project's own checks passing in the same run (run route-4). The figures below are from that run unless the table names another. The IHP reference passes lock, design, bench and size, and the testbench passes on the IHP synthesized netlist and the sky130 final netlist with identical cycle counts. CI (`make ci`) passed on a clean clone of the same commit in 8.5 minutes.

RTL freeze was declared at commit 1a78adc. At freeze the scan-inserted standard-cell area was 326,760 um2, and the 45% starting utilization gave an outline of 2,048.38 x 1,640.16 um (3.360 mm2) with a 579.63 um square keep-out at the south-west corner. The outline is fixed. Since freeze the RTL changed twice, for cases of the second design review: `ro_half` marks a readout word that holds one symbol pair, and the register port holds address, direction and write data in `clk_reg` flops (run route-4, design review S4, S6 and V4). The start utilization of the frozen outline is now 45.55%.

Open:

- The channel count stays 4, as the requirements' four PON trees and the plan's scan chains give, although five channels (about 27,600 cells against 22,930 at four) would come nearer the planned 34,000 cells. The review of the revised plan lists this as finding N5; the choice is left to the block owner.
- A grant whose burst never comes holds its place in the 16-entry grant record until it expires. Above an RTT of 495 cycles with 32-cycle slots, the next grant then goes out up to 19 cycles late (design review S5). A 17th entry would need 76 line flops, and the seven line scan chains have 64 places left.
- The testbench cannot tell a design that drops a node write cut by a register reset from one that completes it, because the Interface allows both for that one transfer.
- Two of 30 random mutants and two of 20 control mutants survive. The bars are met (93% and 90%).
- The hand-off views (`make handoff`) are built and read back, but the abstract blocks the PLL keep-out on every layer.
- Every figure that passes through an SRAM rests on the macros' typical-only views and is an estimate.
- signoff/pending lists the channel count, the grant record's wait after a missed grant, the cut-write outcome and the abstract's keep-out as the project's own open items, with their figures and causes.

## Targets and results

Sign-off figures come from run route-4 (recorded in runs/signoff.csv), bench figures from its workload run, and the netlist and clock figures from the project's own scripts in the same run. The last column gives the commit each run was built from. Records are in the [runs table](runs/README.rst).

| target | specification | measured | run | commit |
|---|---|---|---|---|
| line clock, setup | 80.16 MHz at ss_100C_1v60, 5% OCV, 0.37 ns uncertainty | +0.685 ns worst slack in every mode and corner | route-4 | 35ef58f |
| hold | at ss and ff, 0.05 ns uncertainty | +0.118 ns worst (ff_n40C_1v95) | route-4 | 35ef58f |
| port register skew | within 300 ps of the mean on clk_line | 0.194 ns worst at ss, 0.104 ns at ff | route-4, measure-clocks | 35ef58f |
| size | about 34,000 cells planned, 45,400 allowed | 23,081 logic cells, 7,019 registers (sky130); 34,736 (IHP, buffers included) | route-4 | 35ef58f |
| starting utilization | 45% | 45.02% at freeze, 45.55% now on the frozen outline | route-1, route-4 | 1f13426, 35ef58f |
| south band density | at most 60% after repair | 50.2% at placement (slices 50.3 to 51.0%) | route-4 layout, placement report | 35ef58f |
| routing | met1 to met4, clean | 0 router violations, 0 DRC, LVS clean | route-4 | 35ef58f |
| static IR drop | at most 3% per rail, SRAMs at 5 mA | 0.58% (10.5 mV) | route-4 | 35ef58f |
| payload bits per cycle | at least 16 per channel | 16.000 (lowest channel) | route-4, bench workload | 35ef58f |
| trigger latency | 5 cycles, fixed | 5 on every trigger, both kits' netlists | route-4, compare-netlists | 35ef58f |
| lock cycle | at most 8 | worst 4 from the LOCK registers | route-4, bench workload | 35ef58f |
| upstream latency | 16 cycles, fixed | 16 on every burst, both kits' netlists | route-4, compare-netlists | 35ef58f |
| coverage | 90% of lines and branches | 99.8% and 99.7% | route-4 | 35ef58f |
| mutants | 26 of 30, 14 of 20 control | 28 of 30, 18 of 20 | route-4 | 35ef58f |
| planted faults | each caught by its run | 6 of 6 | route-4 | 35ef58f |

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off command's function checks (lock, design, bench, coverage, mutants) on the sky130 configuration and lock, design and bench on the IHP one, synthesis on both kits, the layout flow through global placement with the scan chains stitched, an equivalence proof of that netlist against the RTL, the sign-off command's early checks on the placed design and on the IHP netlist, the floorplan and scan target check, the four-state reset check and the scan shift check, each check also on its bad inputs. It takes about 9 minutes here.

`make signoff` rebuilds everything from a clean checkout to GDS, runs the sign-off command on both configurations and the project's own checks (netlist comparison and clock measurement among them). Other targets: `make handoff` (GDS, LEF, Liberty per corner, netlists, SPEF and SDC by mode), `make synth`, `make layout-place`, `make layout-final`, `make function`.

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
