power-1: trial split of the power of release 1.2
================================================

This trial shows where the power of release 1.2 goes on the workload, and what the SRAM clock gating planned for release 1.3 can recover. It reads the sign-off run of release 1.2 from the clean-checkout run at commit 45ad936 (run release-1.2): the power table and Liberty views of its power check (tt_025C_1v80), the activity of the workload run and the 1.2 final netlist. ``make power-split`` at commit 36c3847 wrote every figure below, with ``POWER_RUN`` and ``POWER_NETLIST`` set to ``build/signoff/euraquilo_olt_enable_fix`` and ``build/eco/enable_fix/layout/final.v`` of that clean clone. The sign-off command was not run again. Every SRAM figure is an estimate, because the macros have a typical-only view and the limits add a fixed 9 mW (5 mA) for each SRAM.

.. code-block:: text

   run euraquilo_olt_enable_fix: 94972 instances, 8 SRAM macros
     power table        74.685 mW  (internal 61.656, switching 12.920, leakage 0.109)
     SRAM allowance     72.000 mW  (8 macros, signoff/euraquilo_olt.limits.toml)
     composed          146.685 mW
     power_mw          146.685 mW  (.../build/signoff/euraquilo_olt_enable_fix/report.json)

The power table and the allowance make up the recorded power_mw exactly, so only 74.7 mW of the 146.7 mW can change with the design.

By kind
-------

Cells are classified by their Liberty view and by the netlist. A cell with a memory group is an SRAM, and a cell with a flop, latch or state table is a flip-flop, except an integrated clock gate. Clock cells are the clock gates and every cell on a path from a clock root (a port or a gate output) to a clock pin of a flop, gate or SRAM, found by tracing back from each clock pin. A ``clkbuf``, ``clkinv`` or ``clkdlybuf`` cell that drives no clock path is combinational (946 cells, 0.404 mW, mostly hold and repair buffers). Ties, diodes, taps and fill make up the rest. The split equals the sign-off report's own sequential, clock and combinational groups to the microwatt.

.. list-table::
   :header-rows: 1

   * - kind
     - cells
     - power (mW)
     - share of the table
   * - SRAM macros, own Liberty power (estimate)
     - 8
     - 30.131
     - 40.3%
   * - flip-flops and latches
     - 7,103
     - 27.133
     - 36.3%
   * - clock buffers and clock gates
     - 574
     - 13.271
     - 17.8%
   * - combinational cells
     - 20,850
     - 4.150
     - 5.6%
   * - ties, diodes, taps and fill
     - 66,437
     - 0.000
     - 0.0%
   * - total
     - 94,972
     - 74.685
     -

By unit
-------

Units are taken from the instance names. Channel figures are summed over the four channels, which differ by at most 0.05 mW in any unit. Clock-tree buffers have no unit name and are listed by their root. Repair, port, hold and ECO cells have no unit name either.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - SRAM
     - flops
     - clock
     - combinational
     - total (mW)
   * - ``u_payload``, four channels
     - 2,439
     - 17.789
     - 4.822
     -
     - 0.071
     - 22.683
   * - ``u_ranging``, four channels
     - 6,882
     - 12.342
     - 8.489
     -
     - 0.297
     - 21.128
   * - ``u_aligner``, four channels
     - 5,317
     -
     - 6.418
     -
     - 0.291
     - 6.709
   * - ``u_framer``, four channels
     - 2,010
     -
     - 2.441
     -
     - 0.981
     - 3.422
   * - ``u_decoder``, four channels
     - 2,030
     -
     - 0.777
     -
     - 0.144
     - 0.921
   * - channel logic and channel clock gates, four channels
     - 217
     -
     -
     - 0.052
     - 0.100
     - 0.151
   * - ``u_regs``
     - 2,614
     -
     - 1.873
     -
     - 0.013
     - 1.886
   * - ``u_scheduler``
     - 1,335
     -
     - 1.456
     -
     - 0.156
     - 1.612
   * - ``u_trigger``
     - 154
     -
     - 0.846
     -
     -
     - 0.846
   * - ``u_line_reset``, ``u_reg_reset``
     - 6
     -
     - 0.010
     -
     -
     - 0.010
   * - clock tree of ``clk_line``
     - 387
     -
     -
     - 8.152
     -
     - 8.152
   * - clock trees of the four upstream gates
     - 155
     -
     -
     - 4.869
     -
     - 4.869
   * - clock trees of the four ranging gates
     - 19
     -
     -
     - 0.149
     -
     - 0.149
   * - clock tree of ``clk_reg``
     - 5
     -
     -
     - 0.049
     -
     - 0.049
   * - repair, port, hold and ECO cells, top-level logic
     - 5,040
     -
     -
     -
     - 2.099
     - 2.099

Traced back to the unit that drives them, most of the 2.1 mW of unnamed cells belongs to the nets of ``u_trigger`` (0.334 mW), the input ports (0.315 mW), the four payload units (0.430 mW), the four framers (0.374 mW) and the four ranging units (0.211 mW). 240 of them (0.039 mW, 0.035 mW of it in the ECO cells of releases 1.1 and 1.2) take inputs from more than one unit and are not attributed.

SRAM ports
----------

The SRAM views charge 13.808 pJ (512x32) and 9.589 pJ (256x32) on every rising and every falling edge of each port clock, whatever the state of csb and web. The view therefore gives each port's share exactly, and the shares add up to each macro's internal power in the table. Every port clock runs at 160.3 million edges per second (80.15 MHz on the workload), selected or not. Select is the share of time that the port's csb is low, read from the activity of the macro pin and checked against its driver's output. A run is an unbroken stretch of selected cycles. Each payload csb is driven by an inverter, six of them repair inverters, each node-state csb0 by a NOR and each node-state csb1 by a tie cell.

.. list-table::
   :header-rows: 1

   * - macro
     - port
     - clock net (root)
     - select net
     - select
     - runs (M/s)
     - power (mW, estimate)
   * - payload, channel 0
     - 0, write
     - ``clknet_leaf_25_g_channel_0__u_channel__108_`` (upstream gate)
     - ``net5813``
     - 7.21%
     - 5.778
     - 2.214
   * -
     - 1, read
     - ``clknet_leaf_249_clk_line``
     - ``net1948``
     - 7.21%
     - 5.778
     - 2.214
   * - payload, channel 1
     - 0, write
     - ``clknet_leaf_15_g_channel_1__u_channel__108_`` (upstream gate)
     - ``u_buffer._065_``
     - 8.24%
     - 6.603
     - 2.214
   * -
     - 1, read
     - ``clknet_leaf_36_clk_line``
     - ``net4258``
     - 8.24%
     - 6.603
     - 2.214
   * - payload, channel 2
     - 0, write
     - ``clknet_leaf_3_g_channel_2__u_channel__108_`` (upstream gate)
     - ``net5564``
     - 7.21%
     - 5.778
     - 2.214
   * -
     - 1, read
     - ``clknet_leaf_40_clk_line``
     - ``net1994``
     - 7.21%
     - 5.778
     - 2.214
   * - payload, channel 3
     - 0, write
     - ``clknet_leaf_15_g_channel_3__u_channel__108_`` (upstream gate)
     - ``u_buffer._065_``
     - 8.24%
     - 6.603
     - 2.214
   * -
     - 1, read
     - ``clknet_leaf_41_clk_line``
     - ``net2016``
     - 8.24%
     - 6.603
     - 2.214
   * - node state, channel 0
     - 0, read and write
     - ``clknet_leaf_135_clk_line``
     - ``u_node_ram._195_``
     - 7.66%
     - 2.158
     - 1.537
   * -
     - 1, unused
     - ``clknet_leaf_68_clk_line``
     - ``net5086`` (tied high)
     - 0
     - 0
     - 1.537
   * - node state, channel 1
     - 0, read and write
     - ``clknet_leaf_188_clk_line``
     - ``u_node_ram._195_``
     - 7.52%
     - 2.795
     - 1.537
   * -
     - 1, unused
     - ``clknet_leaf_22_clk_line``
     - ``net5095`` (tied high)
     - 0
     - 0
     - 1.537
   * - node state, channel 2
     - 0, read and write
     - ``clknet_leaf_12_clk_line``
     - ``u_node_ram._195_``
     - 7.52%
     - 2.795
     - 1.537
   * -
     - 1, unused
     - ``clknet_leaf_32_clk_line``
     - ``net5104`` (tied high)
     - 0
     - 0
     - 1.537
   * - node state, channel 3
     - 0, read and write
     - ``clknet_leaf_150_clk_line``
     - ``u_node_ram._195_``
     - 7.80%
     - 3.027
     - 1.537
   * -
     - 1, unused
     - ``clknet_leaf_29_clk_line``
     - ``net5113`` (tied high)
     - 0
     - 0
     - 1.537

The macros are ``g_channel[N].u_channel.u_payload.u_buffer.u_macro`` and ``g_channel[N].u_channel.u_ranging.u_node_ram.u_macro``, and the select nets without a ``net`` name lie in the same wrapper. Switching and leakage of the macros add 0.124 mW, which is not split by port. On the workload every payload write and read is a run of one cycle, and a node-state access is a run of two to three cycles.

Gated SRAM clocks
-----------------

For the estimate each used port is clocked on its selected cycles and on one cycle after each run, and each node-state port 1 has its clock held high, with no edges. The macros' switching and leakage stay as they are.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - gated (estimate)
   * - SRAM clock edges on selected cycles
     - 1.837 mW
     - 1.837 mW
   * - SRAM clock edges on one cycle after each run
     - 1.574 mW
     - 1.574 mW
   * - SRAM clock edges on other cycles
     - 26.596 mW
     - 0
   * - SRAM switching and leakage
     - 0.124 mW
     - 0.124 mW
   * - SRAM Liberty power
     - 30.131 mW
     - 3.535 mW
   * - power_mw, SRAM change alone
     - 146.685 mW
     - 120.089 mW
   * - power_mw, with 12 gates and 12 late flags, without 4 leaf buffers
     - 146.685 mW
     - 120.178 mW

The gates are taken at this run's mean clock gate power (6.4 uW) and the flags at its mean flop power (3.8 uW). Twelve flags is an upper bound, because the payload read ports can use the wrapper's existing ``read_pending``. The four leaf buffers ``clkbuf_leaf_22``, ``_29``, ``_32`` and ``_68_clk_line`` drive only the node-state clk1 pins, and their 0.034 mW goes when those clocks are tied high. The planned goal of release 1.3 is power_mw at most 122 mW, gates, flags and repair cells included. The estimate leaves 1.8 mW of that for repair cells and for the estimate's own error.

Not checked
-----------

Repair cells were not estimated. The estimate keeps the 1.2 workload activity and clock tree, with no change to the load on the leaf clock nets where the gates are placed. It assumes that each payload write port's clock runs on the cycle after each write, which holds on this workload, where each upstream clock runs on every line edge. The macros' views have no state-dependent energy and no model of the word line held on by a clock stopped low, so the figures cannot show that hazard.

``make power-split-case`` showed the split refusing both bad inputs in ``tests/cases/power_split``:

.. code-block:: text

   power_split: case activity_without_duty edits activity/activity.tcl
   power_split: FAIL .../case_activity_without_duty/activity/activity.tcl:23149: not an activity entry: 'set "::so::activity(g_channel\\[0\\].u_channel.u_ranging.u_node_ram.u_macro.csb0)" {4.31542e+06}'
   power_split: case truncated_instances edits power/instances.tsv
   power_split: FAIL .../case_truncated_instances/power/instances.tsv:50000: 4 fields, not 6
