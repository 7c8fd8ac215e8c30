eco-6: the SRAM clock gating ECO signed off and recorded
========================================================

The release 1.3 ECO stage with its fixes from trial eco-5, at commit e1a4282 (released cells locked through repair, the bench fault with its build step, bounds on cells added and nets rerouted). ``make eco-layout-sram_gating`` rebuilt the edit, equivalence, route, finish and report stages on the unchanged 1.2 database. The sign-off command then ran on the 1.3 configuration with ``-j 14 --record`` and wrote the run's figures to ``runs/signoff.csv``. ``make eco-checks-sram_gating`` ran the project's own checks on the same layout, and the IHP configuration of release 1.3 ran lock, design, bench and size.

.. code-block:: text

   SIGNOFF PASS euraquilo_olt_sram_gating: 31 passed; not applicable: rebuilt, levels, record
   SIGNOFF PARTIAL euraquilo_olt_ihp_sram_gating (not signed off): 4 passed (lock, design, bench, size; synth_cells=35212)

The ECO stage
-------------

.. code-block:: text

   eco: 8 SRAM macros, 12 used and 4 unused port clocks
   eco: cones of 12 gates, 8 new registers and 160 cells from the patched synthesis
   eco: 8 leaf buffers removed
   eco: 101 macro input nets freed for hold repair
   eco: gate checks passed after repair
   eco: 401 cells added and 8 removed, 38446 cells of the base kept without fill
   eco detailed route: 0 violations
   antenna check 0: 0 gate pins flagged
   final slow: setup WNS 0.653 ns TNS 0.000 ns, hold WNS 0.339 ns TNS 0.000 ns
   final fast: setup WNS 4.728 ns TNS 0.000 ns, hold WNS 0.085 ns TNS 0.000 ns
   final: 0 slew, 0 capacitance, 0 fanout violations, cell area 377814 um2

Each gate after repair, from the stage's check. The payload write gates take an ungated ``clk_line`` leaf, and every other gate the leaf net that drove its pin:

.. list-table::
   :header-rows: 1

   * - channel
     - write gate, from pin
     - read gate, from pin
     - node-state gate, from pin
   * - 0
     - 45.6 um (``clknet_leaf_152_clk_line``)
     - 29.7 um
     - 35.8 um
   * - 1
     - 115.4 um (``clknet_leaf_181_clk_line``)
     - 27.0 um
     - 29.8 um
   * - 2
     - 37.8 um (``clknet_leaf_23_clk_line``)
     - 28.1 um
     - 28.5 um
   * - 3
     - 34.1 um (``clknet_leaf_30_clk_line``)
     - 38.7 um
     - 32.5 um

The write enables were judged over all 4 combinations of their 2 variables, the read enables over 65,536 random patterns of 25 variables and the node-state enables over 65,536 random patterns of 211 variables. The late flags went into chains 0, 3 and 5, 4 to 86 um from the flop they follow, which leaves those chains at 1,008, 1,007 and 1,005 flops of the 1,020 allowed. The edited netlist was proven equal to the patched RTL before routing (verdict EQUIVALENT, exit 0).

Macro clocks and the gating checks
----------------------------------

From the gating reports of the extracted 1.2 and 1.3 layouts (``reports/gating.rpt``, clock arrival in ns at the pin):

.. list-table::
   :header-rows: 1

   * - port clocks
     - 1.2, ss
     - 1.3, ss
     - 1.2, ff
     - 1.3, ff
   * - payload write (clk0)
     - 3.839 to 3.986
     - 4.280 to 4.545
     - 1.268 to 1.314
     - 1.417 to 1.489
   * - payload read (clk1)
     - 3.780 to 3.860
     - 4.125 to 4.212
     - 1.281 to 1.314
     - 1.371 to 1.408
   * - node state (clk0)
     - 3.906 to 3.979
     - 4.256 to 4.325
     - 1.302 to 1.322
     - 1.395 to 1.422
   * - node state (clk1)
     - 3.870 to 3.899
     - tied high
     - 1.308 to 1.319
     - tied high

.. list-table::
   :header-rows: 1

   * - check
     - release 1.2
     - release 1.3
   * - hold into the macro inputs, ff
     - +0.234 to +0.355 ns
     - +0.135 to +0.257 ns
   * - setup into the macro inputs, ss
     - +3.614 to +6.544 ns
     - +3.907 to +6.343 ns
   * - half-cycle read from dout, ss
     - +3.606 to +4.388 ns
     - +3.268 to +4.056 ns
   * - SRAM port gate enables, setup at ss and hold at ff
     - no such gate
     - +2.288 and +0.274 ns at worst
   * - upstream gate enables, setup at ss and hold at ff
     - +3.127 and +0.888 ns at worst
     - +2.898 and +0.889 ns at worst

The gates delay each macro clock by 0.3 to 0.6 ns at ss and 0.1 to 0.2 ns at ff. Hold into the payload macros lost most, since their write data launch on ``clk_upstream`` leaves and their write clock now comes from a ``clk_line`` leaf and a gate; the hold repair of the stage keeps every macro at +0.135 ns or more. The half-cycle reads lost the gate delay and keep over 3.2 ns. The worst setup into an upstream gate enable fell by 0.23 ns. The cause was not traced.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (release-1.2)
     - trial eco-5
     - eco-6
     - bound
   * - power_mw
     - 146.685 mW
     - 120.175 mW
     - 120.173 mW
     - at most 122
   * - setup slack
     - +0.652 ns
     - +0.652 ns
     - +0.654 ns
     - 0
   * - hold slack
     - +0.097 ns
     - +0.097 ns
     - +0.097 ns
     - 0
   * - IR drop
     - 0.567%
     - 0.536%
     - 0.536%
     - 3%
   * - cells added
     - 5
     - 404
     - 401
     - at most 606
   * - cells removed
     - 0
     - 8
     - 8
     - exactly 8
   * - cells resized, moved
     - 0, 0
     - 0, 2
     - 0, 0
     - 0, 0
   * - nets rerouted
     - 21
     - 1,050
     - 1,047
     - at most 1,575
   * - router violations, DRC, antenna, LVS
     - 0, 0, 0, clean
     - 0, 0, 0, clean
     - 0, 0, 0, clean
     - 0, 0, 0, clean

The frozen check passed with 8 placement and 36 clock tree exceptions allowed, and both faults were caught: ``csb_enable`` stopped the stage with ``FAIL gate`` and ``read_late_only`` failed the workload run. Mutants: the same survivors 18 and 24 as release 1.2.

Power split by kind, from ``make power-split`` on this run and on the release 1.2 run (power table in mW, with the fixed 72 mW of the SRAM allowance on top of both):

.. list-table::
   :header-rows: 1

   * - kind
     - release 1.2
     - release 1.3 (eco-6)
   * - SRAM macros' own Liberty power (estimate)
     - 30.131
     - 3.535
   * - flip-flops and latches
     - 27.133
     - 27.169
   * - clock buffers and clock gates
     - 13.271
     - 13.260
   * - combinational cells
     - 4.150
     - 4.209
   * - power table
     - 74.685
     - 48.173
   * - power_mw
     - 146.685
     - 120.173

Own checks on the same layout
-----------------------------

``make eco-checks-sram_gating`` passed every step: four-state reset on the RTL and both netlists, scan shift through all eight chains with the late flags (and its bad-input cases failing), scan port constraints, floorplan and scan targets, the twelve bench runs on the 1.3 IHP and sky130 netlists with equal figures, clock measurement (port register skew +0.217 ns worst at ss against 0.300, the four tied ``clk1`` pins named), pin table, routed region densities, equivalence of the final netlist, and the clock gating report with 4 upstream and 12 SRAM port gates (its bad input failing). The clock measurement first failed on this layout, because it counted the tied ``clk1`` pins as clock pins with no clock. It now names a pin held by a tie cell and passes it, and still fails on any other clock pin without exactly one clock.

Not run here: the hand-off views, which the release run builds.
