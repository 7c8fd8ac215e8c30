power-2: flop and clock power of release 1.3 by unit and register bank
=====================================================================

This trial shows how the flip-flop and clock power of release 1.3 splits by unit and by register bank, and what gating the banks can reach against the release 2.0 goal of 110 mW. It reads the 1.3 sign-off run of the release-1.3 rebuild of 276099f: a clean checkout of the release commit fdfa028, whose ``make signoff`` and ``make handoff`` ended with ``SIGNOFF PASS euraquilo_olt_sram_gating: 32 passed`` and power_mw 120.17 (exit 0 after 5,406 s, hand-off manifest "commit fdfa028, run release-1.3"). ``make power-banks`` at commit b9c55b2 wrote every figure below, with ``POWER_RUN`` and ``POWER_NETLIST`` set to ``build/signoff/euraquilo_olt_sram_gating`` and ``build/eco/sram_gating/layout/final.v`` of that rebuild. It reads the run's power table (tt_025C_1v80), the activity of the workload run, the setup slack table of the functional mode at ss_100C_1v60 and the final netlist. Neither the sign-off command nor the testbench was run again. Every SRAM figure is an estimate, because the macros have a typical-only view and the limits add a fixed 9 mW for each SRAM.

.. code-block:: text

   run euraquilo_olt_sram_gating: 95153 instances, 8 SRAM macros
     power table        48.173 mW  (internal 35.106, switching 12.958, leakage 0.109)
     SRAM allowance     72.000 mW  (8 macros, signoff/euraquilo_olt.limits.toml)
     power_mw          120.173 mW  (.../build/signoff/euraquilo_olt_sram_gating/report.json)

By unit
-------

Flops are counted in the unit that their names give, summed over the four channels. A clock buffer's power is shared between the units in proportion to the clock pins that it reaches, through other buffers, down to the next flop, gate or SRAM pin. A gate counts in its own unit. The channel gates, the resets and unnamed logic are "other".

.. list-table::
   :header-rows: 1

   * - unit
     - flops
     - flops (mW)
     - clock buffers (mW)
     - clock gates (mW)
     - total (mW)
   * - ranging
     - 2,432
     - 8.504
     - 4.045
     - 0.012
     - 12.562
   * - aligner
     - 1,748
     - 6.418
     - 2.856
     -
     - 9.275
   * - payload
     - 1,204
     - 4.843
     - 2.767
     - 0.027
     - 7.637
   * - framer
     - 428
     - 2.441
     - 1.007
     -
     - 3.448
   * - register unit
     - 547
     - 1.873
     - 1.005
     -
     - 2.878
   * - scheduler
     - 383
     - 1.456
     - 0.798
     -
     - 2.254
   * - decoder
     - 212
     - 0.777
     - 0.362
     -
     - 1.139
   * - trigger
     - 153
     - 0.846
     - 0.284
     -
     - 1.130
   * - other
     - 4
     - 0.010
     - 0.046
     - 0.051
     - 0.107
   * - total
     - 7,111
     - 27.169
     - 13.170
     - 0.091
     - 40.429

The leaf buffers of ``clk_line`` take 5.516 mW over 3,896 clock pins (1.42 uW a pin), and those of each upstream gate 0.84 to 0.92 mW over 684 pins.

Register banks
--------------

An enable flop is a flop with an enable pin (sedfxtp, edfxtp), or a flop whose data logic, searched three levels deep, gives D equal to Q whenever one net holds one value. The split evaluates the data cone of every flop that feeds back its own Q and keeps the nets that hold it. Where several do, it takes the one shared by the most flops, so that a counter's bits fall under their common enable and not under their carries. A bank is the flops of one unit on one clock root under one enable net and polarity, traced back through buffers and inverters. This finds 3,016 flops with an enable pin and 1,058 that hold through their data logic. Of the 4,168 flops that synthesis named as enable registers, 150 were not found (counters and state bits whose hold lies deeper, such as ``slot_timer`` in the framers), and 56 flops were found without that name.

The duty is the share of the workload in which the enable is at its loading level, read from the activity at the pin that drives the enable net. The activity records every pin's high time, so no simulation was run for it.

A bank is gated when it holds at least 8 flops, its duty is under 50% and every one of its enable pins has at least 1.0 ns of setup slack at ss (the D pin for a hold, which bounds the enable from below). The gate's clock arrives 0.3 to 0.5 ns ahead of the flops' clock, so 1.0 ns keeps the enable path well inside the cycle. No bank missed the slack bound. The worst enable pin is at +1.79 ns (``ro_data`` under ``ro_ready`` in the payload units), and the grant record entries, whose enables have 7 to 9 logic levels, are at +3.4 ns.

.. list-table::
   :header-rows: 1

   * - unit
     - banks
     - flops
     - power (mW)
     - banks gated
     - flops gated
     - left, duty too high
     - left, under 8 flops
   * - ranging
     - 152
     - 1,932
     - 7.796
     - 88
     - 1,808
     -
     - 124
   * - payload
     - 176
     - 1,164
     - 4.660
     - 56
     - 836
     -
     - 328
   * - scheduler
     - 18
     - 332
     - 1.256
     - 8
     - 247
     - 32
     - 53
   * - register unit
     - 18
     - 198
     - 0.558
     - 4
     - 143
     - 13
     - 42
   * - framer
     - 48
     - 260
     - 1.466
     -
     -
     - 192
     - 68
   * - aligner
     - 20
     - 184
     - 0.746
     -
     -
     - 144
     - 40
   * - decoder
     - 4
     - 4
     - 0.016
     -
     -
     -
     - 4
   * - total
     - 436
     - 4,074
     - 16.499
     - 156
     - 3,034
     - 381
     - 659

The gated banks are mainly the storage arrays that the plan names. In each ranging unit these are the 18 grant record entries of 19 flops at duties of 0.05 to 0.07%, the node RAM capture register (32 flops under ``u_node_ram.read_pending``, 4.3%) and two banks of 32 and 28 flops at 1 to 2%. In each payload unit they are the descriptor entries (10 and 11 flops at 0.13%), the read data register (32 flops under ``u_buffer.read_pending``) and five banks of 8 to 40 flops at the burst rate (7.2 to 8.2%). In the scheduler they are the node map (0.99%), and in the register unit the configuration and status registers. The flops left with a high duty are the aligners' 36-flop sample bank (99%), the framers' line word registers under ``merged_valid`` and their 16-flop banks (99.7%), one scheduler bank of 32 flops (67%) and 13 register unit flops (99%). Every bank lists its enable net, its driver, its duty, its cone and its slack in ``build/power/power_banks.txt``. The rules give 156 gates, one for each gated bank.

Gated estimate
--------------

A gated flop keeps the power of its data and output pins in the table. Its clock pin power (rise plus fall energy of the kit's plain scan flop at the middle slew of its table, 0.040 pJ for sdfxtp_1 against 0.050 pJ for sedfxtp_1) is then taken on the loaded cycles only. A flop behind the upstream or ranging gate is taken at its duty or at its present clock rate, whichever is less. Each root's leaf buffer power per clock pin is saved for every clock edge that a gated flop no longer takes, and charged once for the gate's own clock pin. The gates are taken at this run's mean gate power (4.5 uW).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - banks gated (estimate)
   * - SRAM Liberty power (estimate)
     - 3.535 mW
     - 3.535 mW
   * - SRAM allowance (estimate)
     - 72.000 mW
     - 72.000 mW
   * - flops of the 156 gated banks
     - 11.969 mW
     - 0.588 mW
   * - leaf clock buffers
     -
     - -3.836 mW
   * - 156 clock gates
     -
     - +0.708 mW
   * - power_mw (estimate)
     - 120.173 mW
     - 105.664 mW

The estimate reaches 105.7 mW against the goal of 110 mW, which leaves 4.3 mW for the estimate's own error. Almost all of the saving is in the clock pins of the ranging and payload arrays (8.2 mW of the 11.4 mW) and in their leaf buffers.

Not checked
-----------

The estimate keeps the 1.3 workload activity and clock tree. It assumes that each gated subtree has the same leaf power per clock pin as its root, and that the buffers above the leaves keep their power. The hold logic of the 1,058 hold flops goes away when they are gated, and its power is not counted as saved. Glitch power is left out, because the activity comes from a run without cell delays. The 150 enable registers that the search missed and the 659 flops in banks under 8 flops stay on the free clock in this estimate. The 1.0 ns slack bound is this trial's choice, and no bank comes near it, so it decided nothing here. The duty of an enable inside a gated domain is its share of all time, which can overstate the loads there. Area, the start utilization and repair cells were not estimated.

``make power-split-case`` showed the split refusing each bad input in ``tests/cases/power_split``, the new slack table case among them:

.. code-block:: text

   power_split: case slack_rows_cut edits timing/func/ss_100C_1v60/sta.tsv
   power_split: FAIL .../case_slack_rows_cut/timing/func/ss_100C_1v60/sta.tsv:6390: not a slack row: 'slack\tmax\tsetup\t0\t1.791225'
