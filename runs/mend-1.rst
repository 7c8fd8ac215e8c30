mend-1: first sign-off of release 3.1, recorded
===============================================

``make signoff SIGNOFF_RUN_FLAGS=--record HANDOFF_RUN=mend-1 SIGNOFF_JOBS=8 TOOL_THREADS=4`` from a clean clone of commit aefba27 (the mended RTL, its testbench phases, the SRAM pin views and the flow's false path from ``test_mode``), with an empty HOME and the locked limits beside the clone. It took 34 minutes. The layout is that of run lay2.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 228 s
   PASS  coverage     3 of 3 items passed, 298 s
   PASS  mutants      2 of 2 items passed, 463 s
           note: survivor 17 (all): rtl/olt_ranging.sv:141: bit 2 of 'line_time - head_expected' stuck at 0 ...
           note: survivor 23 (all): rtl/olt_scheduler.sv:288: u_scheduler.slot_req is never reset
           note: survivor 27 (all): rtl/olt_aligner.sv:376: ... found stuck at 1 as the condition of 'if (found) begin', in the logic of ... delim_tag_valid
   PASS  faults       23 of 23 items passed, 520 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   figures: ... bench_cycles=5564 synth_cells=23413 ... cell_area_um2=3.7695e+05 wire_length_um=2.2779e+06 power_mw=107.61 period_ns=12.475 setup_slack_ns=1.1393 hold_slack_ns=0.093756 ...
   SIGNOFF PASS euraquilo_olt: 30 passed; not applicable: frozen, rebuilt, levels, record
   signoff: layout-check FAILED
   signoff: compare-netlists FAILED
   signoff: base-fingerprint-check FAILED
   signoff: base-fingerprint-cases FAILED
   signoff: eco-pass-over FAILED
   signoff: eco-pass-over-cases FAILED

The sign-off command passed every check, and the IHP reference passed lock, design, bench and size (27,873 cells without buffers, 29,364 in all). ``runs/signoff.csv`` took the run's 18 figures, and ``eco/base-3.1.txt`` was written from its final DEF (sha256 46e51c99). Six project checks failed, each for a cause outside the design:

- The floorplan check held the line scan chains to 1,020 flops, and release 3.1's 120 new flops put 1,021 on four of them. The chains are lengthened to 1,030 (design review P10), and the check passed on this layout with the new limit.
- The netlist comparison failed ``test=disable`` on both netlists with ``reg_ack fell while reg_req was still high``. The bench read ``reg_req`` at the falling ``clk_reg`` edge, where the next access of that run raises it again, and the comparison's simulator ran that access first. The check now judges the request as the rising edge sampled it, and the comparison passed all 12 runs on both netlists of this run, with equal figures.
- The base check and its cases had no 3.1 fingerprint, which this run wrote. Both passed afterwards (145 groups equal).
- The ECO pass-over case needs the same fingerprint. With it, metal drawn over input A of ``spare_22_nand2_0``, the nearest free nand2 to the case's join point, also shut in the SCE pin of ``spare_22_icg_0`` beside it, which shares the cluster's tie net, so the trial route left one violation (design review N3). The case now draws over input B, by a filler, and passes, and its undrawn case still fails.

Mutant survivors. Survivor 17 is the one of releases 1.2 to 3.0, argued in run eco-4. Survivor 27 loads the aligner's delimiter tag at every edge: the payload unit then reads the tag carried with the third cycle after the delimiter, which differs from the burst's own only when the next burst starts right there, after a burst of one pair ended by a single zero cycle without an end pair. The errors run now sends that case, which kills the mutant in a scratch copy. Survivor 23 takes the reset off ``slot_req``. A SLOT read still waiting when the node state port's reset asserts, behind a ranging write-back, is granted once after it, reads without changing the RAM and fills a mailbox that the cleared scheduler enable drops, within three edges, while the register side may start no access for 31 cycles. A scratch run that asserted the line reset 15 times with a SLOT read waiting gave identical traces of every output on both clocks for the design and the mutant, so no test at the ports can judge it, and it stands in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - figure
     - release 3.0 (run release-3.0)
     - mend-1
   * - setup at ss, worst path
     - +0.205 ns, channel 3 ``reference_quarter[0]`` to ``filter_sum[29]``
     - +1.139 ns, ``u_regs.rtt[1]`` to channel 3 ``record_expected[93]``
   * - hold at ff, worst path
     - +0.086 ns
     - +0.094 ns, ``reg_wdata[28]`` to ``u_regs.held_data[28]``
   * - port register skew at ss and ff (own check, worst from the mean)
     - 0.273 ns, 0.088 ns
     - 0.225 ns, 0.074 ns (sign-off ``port_skew_ns`` 0.207)
   * - power on the workload (estimate)
     - 105.86 mW
     - 107.61 mW
   * - cell area, synthesized cells
     - 365,567 um2, 23,314
     - 376,945 um2, 23,413
   * - wire
     - 2,242,386 um
     - 2,277,915 um
   * - start utilization with the spares
     - 44.10%
     - 44.63%
   * - south band, routed
     - 52.8%
     - 54.9%
   * - bank gate enables, setup at ss and hold at ff
     - +1.939 ns, +0.244 ns
     - +2.194 ns, +0.314 ns
   * - hold into the SRAMs at ff, least
     - +0.206 ns
     - +0.146 ns (channel 2 payload)
   * - static drop on VDD and VSS (estimate)
     - 0.47%, 0.44%
     - 0.48%, 0.46%
   * - coverage, lines and branches
     - 824 of 824, 295 of 295
     - 859 of 859, 304 of 304
   * - mutants, default and control
     - 29 of 30, 20 of 20
     - 27 of 30, 20 of 20
   * - planted faults
     - 19 of 19
     - 23 of 23
   * - shut-in spares, reach to a cluster
     - 3, 144.6 um
     - 5, 145.8 um

The power rise comes with 3.1% more cell area: the buffers that hold the SRAM address pins to 0.5 ns, the repairs and the 120 new flops. Hold into the SRAMs narrowed with the buffers at their pins and stays above the 0.135 ns that the clock gating check asks for.
