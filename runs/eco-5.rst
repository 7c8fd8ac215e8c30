eco-5: trial of the SRAM clock gating ECO
==========================================

The first complete run of the release 1.3 ECO stage and its sign-off, on the routed release 1.2 database that make had rebuilt with the unchanged 1.1 and 1.2 stage inputs. ``make eco-layout-sram_gating`` applied the 1.1 and 1.2 patches and then ``eco/sram_gating/rtl.patch`` to a copy, synthesized it on both kits (8 seconds), extracted the cones of the new gates from the sky130 netlist, and ran the edit stage, the equivalence proof of the edited netlist, and the released route, finish and report stages. The stage was that of commit 3a562a1 without its last fix, the lock of the released cells through repair, which this run led to. The sign-off command then ran on the 1.3 configuration as it stood then: no bounds yet on cells added and nets rerouted, and the bench fault without its build step.

What the stage did
------------------

The stage found 8 macros and 16 port clock pins by the Liberty clock attribute, 12 of them used and 4 with a tied chip select (each node-state port 1). It read 12 gates, 8 new registers and 160 cone cells from the patched synthesis. The 8 payload read and node-state port gates took the leaf net that drove their pin. Each payload write pin was clocked from ``clk_upstream``, behind the channel's upstream gate, so its gate took the nearest ungated ``clk_line`` leaf, 71 to 128 um away. The four ``clk1`` pins were tied high, and the 8 leaf buffers left without a load were removed:

.. code-block:: text

   eco: 8 SRAM macros, 12 used and 4 unused port clocks
   eco: g_channel\[1\].u_channel.u_payload.u_buffer.u_macro/clk0 was clocked from clk_line behind {{g_channel\[1\].u_channel.u_upstream_gate.u_cell}}, takes clknet_leaf_181_clk_line at 127.9 um
   eco: 8 leaf buffers removed: clkbuf_leaf_25_g_channel_0__u_channel__108_ clkbuf_leaf_15_g_channel_1__u_channel__108_ clkbuf_leaf_3_g_channel_2__u_channel__108_ clkbuf_leaf_15_g_channel_3__u_channel__108_ clkbuf_leaf_68_clk_line clkbuf_leaf_22_clk_line clkbuf_leaf_32_clk_line clkbuf_leaf_29_clk_line
   eco: 160 cone cells copied, 334 cone nets
   eco: gate checks passed after repair

The gate check judged each enable over every combination of its support where that has at most 20 variables (the payload write enables, 2 variables) and over 65,536 random patterns above that (payload read, 25 variables, and node-state port 0, 211). The payload write pins stand in the 40 um channels between a node-state and a payload macro, which hold no rows, so those gates were legalized up to 115 um from their pins. The check's distance limit is 120 um for that reason.

The same stage with the planted case ``tests/cases/eco_faults/csb_enable.patch``, in which the first gate takes its port's ``csb`` as enable, stopped after the edit:

.. code-block:: text

   FAIL gate: the enable of g_channel\[0\].u_channel.u_payload.u_buffer.u_write_gate.u_cell is not NOT csb OR a late flag of g_channel\[0\].u_channel.u_payload.u_buffer.u_macro/clk0 (all 2 combinations)

The edited netlist was proven equal to the patched RTL before the route stage ran (``build/eco/sram_gating/layout/equiv_edit``, verdict EQUIVALENT, exit 0).

Hold into the macros
--------------------

An earlier layout of this session, with the released hold margin of 0.1 ns on every net, reached +0.106 ns of hold into the channel 1 payload macro at the global route estimate and +0.033 ns on the extracted layout. The path runs from a ``pack_word`` flop on a ``clk_upstream`` leaf (arrival 1.275 ns at ff) into ``din0``, clocked through the write gate from ``clknet_leaf_181_clk_line`` (1.435 ns at the leaf, 1.566 ns at the pin). The stage now frees every macro input net with less than 0.2 ns of hold at ff (101 nets), repairs hold there with that margin, and then repairs slew, since one delay cell had left a ``din0`` pin at 1.6 ns. On this run's layout the final report gave +0.085 ns of hold at ff over the whole block and 0 slew and capacitance violations.

Sign-off
--------

.. code-block:: text

   FAIL  frozen       6 of 7 items passed, 172 s
           fail placement: 2 changes: g_channel[0].u_channel.u_payload.u_buffer.u_macro_5090 (was 738.3 1604.8 R0, is 737.84 1604.8 R0), g_channel[0].u_channel.u_payload.u_buffer.u_macro_5091 (was 740.6 1604.8 R0, is 741.06 1604.8 R0)
   FAIL  goals        8 of 9 items passed, 0 s
           fail cells_moved: 2 (at most 0)
   FAIL  faults       1 of 2 items passed, 121 s
           fail read_late_only: no item of bench:run/test=workload went from pass to fail
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL euraquilo_olt_sram_gating (not signed off): 28 passed; failed: frozen, goals, faults, record; not applicable: rebuilt, levels

Every other check passed, among them bench, gatesim, equiv, rtl, structure, crossings, mutants (survivors 18 and 24, as in release 1.2), slack, electrical, routing, antenna, drc and lvs.

- The two moved cells are released tie cells beside the channel 0 payload macro, where the write gate was placed. Repair's own legalization moved them a site each. The stage now holds every released cell locked from the start of repair to its end. ``signoff run --only frozen`` on the next layout passed with 8 placement and 36 clock tree exceptions allowed.
- The fault patch changes ``eco/sram_gating/rtl.patch``, but the fault's copy keeps the patched sources already built, so the bench ran on the fixed RTL. The fault now has ``build = "make eco-source-sram_gating"``. Run by hand on a copy with the sources made again, the bench failed every run, the workload among them.
- The record check needs the row of the signed-off run.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (run release-1.2)
     - trial eco-5
   * - power_mw
     - 146.685 mW
     - 120.175 mW
   * - internal power of the power table
     - 61.656 mW
     - 35.106 mW
   * - setup slack, ss
     - +0.652 ns
     - +0.652 ns
   * - hold slack, ff
     - +0.097 ns
     - +0.097 ns
   * - IR drop
     - 0.567%
     - 0.536%
   * - synth_cells (sky130)
     - 23,269
     - 23,394
   * - cells added, removed, resized, moved
     - 5, 0, 0, 0
     - 404, 8, 0, 2
   * - nets rerouted
     - 21
     - 1,050

Power fell by 26.5 mW to 120.2 mW, under the goal of 122 mW and within 0.1 mW of the estimate of run power-1 (120.1 to 120.2 mW). The 404 cells are 12 gates, 8 late flags, 160 cone cells, 4 tie cells and 220 repair, hold and antenna cells. The bounds of the configuration take these figures with half as much again: at most 606 cells added and 1,575 nets rerouted.
