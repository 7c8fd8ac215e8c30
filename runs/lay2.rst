lay2: the 3.1 RTL with the SRAM pin limits and no flow path from test_mode
===========================================================================

Run lay1 repeated with two flow changes (commit e1fca3b): the flow's copies of the SRAM views hold the address and mask pins to 0.5 ns (design review P5), and the flow sets a false path from ``test_mode`` (P6). In the same scratch work tree the sign-off command then ran its timing group with the copies as the macros' views and no listed macro pins, and every check from design to LVS except the function checks on the RTL.

.. code-block:: text

   clock tree slow: setup WNS 0.052 ns TNS 0.000 ns, hold WNS 0.349 ns TNS 0.000 ns
   repaired slow: setup WNS -0.082 ns TNS -0.400 ns, hold WNS 0.428 ns TNS 0.000 ns
   final slow: setup WNS 1.138 ns TNS 0.000 ns, hold WNS 0.435 ns TNS 0.000 ns
   final fast: setup WNS 4.752 ns TNS 0.000 ns, hold WNS 0.096 ns TNS 0.000 ns
   final: 0 slew, 0 capacitance, 0 fanout violations, cell area 376945 um2
   PASS  electrical   19 of 19 items passed, 44 s
   PASS  slack        42 of 42 items passed, 45 s
   PASS  clocks       16 of 16 items passed, 130 s
   figures: period_ns=12.475 setup_slack_ns=1.1393 hold_slack_ns=0.093756 ... port_skew_ns=0.20712609854423292
   figures: synth_cells=23413 ... cell_area_um2=3.7695e+05 wire_length_um=2.2779e+06 power_mw=107.61

.. list-table::
   :header-rows: 1

   * - figure
     - lay1
     - lay2
   * - setup at ss, flow's final report
     - +0.109 ns
     - +1.138 ns (sign-off +1.139)
   * - hold at ff, flow's final report
     - +0.071 ns
     - +0.096 ns (sign-off +0.094)
   * - cell area
     - not kept
     - 376,945 um2 (release 3.0: 365,567)
   * - port register skew at ss (sign-off)
     - not run
     - 0.207 ns

With its worst paths no longer false, repair closed the register read path, and setup came back above release 2.0's +1.099 ns. The SRAM address and mask pins met 0.5 ns at every corner with the copies as views, where the kit's views would fail them at 0.04 ns. Cell area grew 3.1% over release 3.0, from the buffers at the SRAM pins and the repairs, and the power on the workload rose from 105.86 to 107.61 mW (estimate), within the 110 mW limit. Design, size, structure, grid, placement, antenna, crossings (with the second reset synchronizer), macros, equivalence, RTL match, power, IR, routing, gate-level simulation, DRC and LVS passed in that run. The function checks on the RTL and the project's own checks were left to the sign-off run.
