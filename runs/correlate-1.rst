correlate-1: final report against sign-off timing
=================================================

In route-4 the worst setup slack at the slow corner read -0.014 ns after detailed routing (on global-route estimates), +0.389 ns in the flow's final report and +0.685 ns at sign-off. This run found why the final report and sign-off disagree, and changed the report so that it times the layout as sign-off does.

Commit 264f79c was exported into a folder of its own and built there with ``make synth`` and ``make layout-final`` at four threads. A build of the same commit in ``build/`` was not used, because its layout stages were run again midway on settings that were not committed, and its timing check stopped on a constraint file that was being edited. The export repeated route-4 exactly (final report +0.389 ns, detailed route -0.014 ns). ``signoff run signoff/euraquilo_olt.toml --only timing`` on that layout gave the route-4 sign-off figures:

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 80 s
   PASS  corners      12 of 12 items passed, 80 s
   PASS  slack        42 of 42 items passed, 80 s
   setup_slack_func_ss_100C_1v60_ns 0.685153   hold_slack_func_ss_100C_1v60_ns 0.556104
   setup_slack_func_ff_n40C_1v95_ns 4.708506   hold_slack_func_ff_n40C_1v95_ns 0.118478

Cause
-----

Libraries, derates, uncertainty, port drivers and loads and propagated clocks were the same on both sides, since both read the same constraints. The SRAM views differ only in the 0.04 ns transition limit that the flow's copies drop, which changes no delay. Sign-off times each corner in a session of its own and the report both in one, which made no difference here. Three things differed.

The final report read the constraints as the layout stages do, with ``scan_en`` and ``test_mode`` released so that repair also sees the shift paths. Its worst setup path was then the reset bypass from ``test_mode``, a recovery check at ``g_channel[3].u_channel.u_aligner.phase[0]`` timed against the functional 6.2 ns input budget. That path exists in neither mode, since the functional mode holds ``test_mode`` low and the shift mode holds it high at a 50 ns period. With the controls held, the report read +0.589 ns at the slow corner and +4.514 ns at the fast one.

The report extracted with the router's own extractor and the platform's ``rcx_patterns.rules``, one extraction for both corners. Sign-off extracts in OpenROAD with the kit's rules (max RC at ss, min RC at ff) and the kit's nominal via resistances. On the same path, the flow's extraction gave the heavily loaded clock nets up to 23% less capacitance and the short data nets 2 to 11% more:

.. list-table::
   :header-rows: 1

   * - ``g_channel[1].u_channel.u_ranging.reference_quarter[2]`` to ``filter_sum[26]``, ss
     - final report, before
     - sign-off
   * - load of ``clkbuf_0_clk_line``
     - 165.6 fF
     - 216.1 fF
   * - launch clock at CLK
     - 4.034 ns
     - 4.303 ns
   * - clock to D
     - 10.955 ns
     - 10.796 ns
   * - data arrival
     - 14.989 ns
     - 15.099 ns
   * - capture clock at CLK, reconvergence credit
     - 16.085 ns, 0.124 ns
     - 16.250 ns, 0.140 ns
   * - library setup time
     - 0.235 ns
     - 0.235 ns
   * - data required
     - 15.603 ns
     - 15.784 ns
   * - slack
     - +0.614 ns
     - +0.685 ns

The router's timer agrees with sign-off's. Given sign-off's own SPEF files (one for each corner, read with ``-corner``), it reported sign-off's figures to the picosecond. The router's extractor with the kit's max rules read +0.507 ns, so the rules file alone does not explain the difference, and the extraction has to be done in OpenROAD.

The report read its parasitics only after the constraints. The constraints choose the reference pin of the port budgets from the clock arrivals that they see when they are read, which had no wires then. The hold slack of ``scan_in[1]`` into ``u_regs.g_status[1].g_counter[3].count[11]`` read +0.507 ns in the report, +0.536 ns on sign-off's parasitics read after the constraints, and +0.581 ns, as at sign-off, with them read first.

Fix
---

``flow/report_final.tcl`` now extracts each corner in an OpenROAD session from the final DEF, with the kit's max, min and nominal rules and the kit's nominal via resistances, which ``flow/settings.tcl`` lists under Finish. It reads the slow and fast SPEF files with ``-corner``, then the functional constraints as committed, with the test controls held, then the SPEF files again. The nominal extraction is written as ``final.spef``, which is handed off as before. The report takes 46 s instead of 5 s. The layout stages and the constraints that they read are unchanged.

The three SPEF files of the report are identical to sign-off's, and the final report on the same layout now reads:

.. code-block:: text

   final slow: setup WNS 0.685 ns TNS 0.000 ns, hold WNS 0.556 ns TNS 0.000 ns
   final fast: setup WNS 4.709 ns TNS 0.000 ns, hold WNS 0.118 ns TNS 0.000 ns

.. list-table::
   :header-rows: 1

   * - figure
     - final report, before
     - final report, after
     - sign-off
   * - setup, slow
     - +0.389 ns, ``test_mode`` to ``g_channel[3].u_channel.u_aligner.phase[0]`` (recovery)
     - +0.685 ns, ``g_channel[1].u_channel.u_ranging.reference_quarter[2]`` to ``filter_sum[26]``
     - +0.685 ns, the same path
   * - hold, slow
     - +0.507 ns, ``scan_in[1]`` to ``u_regs.g_status[1].g_counter[3].count[11]``
     - +0.556 ns, ``g_channel[1].u_channel.u_aligner.sample_stage[1][18]`` to ``g_channel[0].u_channel.u_framer.crc[11]`` (SCD)
     - +0.556 ns, the same path
   * - setup, fast
     - +3.657 ns, ``test_mode`` to ``g_channel[3].u_channel.u_framer.phy_tx_word[30]`` (recovery)
     - +4.709 ns, ``g_channel[2]`` payload SRAM ``dout1[22]`` to ``u_payload.u_buffer.rdata[22]``
     - +4.709 ns, the same path
   * - hold, fast
     - +0.117 ns, ``u_trigger.first_cmd[36]`` to ``fan_cmd[36]``
     - +0.118 ns, ``g_channel[3].u_channel.u_aligner.sample_stage[1][48]`` to ``sample_stage[2][48]``
     - +0.118 ns, the same path

The fast setup figure rests on the SRAMs' typical-only view and is an estimate. ``make handoff`` passed on this layout, with the abstract leaving the keep-out free and the three models read back. The models now rest on the nominal extraction in OpenROAD, and their own summaries moved at ss from +0.589 ns setup and +0.487 ns hold to +0.813 ns and +0.475 ns. The clock measurement (``make measure-clocks``) also reads ``final.spef`` at both corners. It passed, and the spread of the ``clk_line`` port registers at ss grew from 0.194 ns to 0.252 ns against its 0.300 ns bound, because the nominal OpenROAD extraction loads the clock nets more than the router's did. After this run the clock measurement and the timing models were changed to read each corner's own extraction (``final_slow.spef`` at ss, ``final_fast.spef`` at ff, ``final.spef`` at tt), as sign-off does. Their figures on that change come from the next full run.

Not run or not compared
-----------------------

The final report times the functional mode only. Sign-off's shift mode read +21.943 ns setup at ss and +23.471 ns at ff, with the same hold slack as the functional mode, and its typical corner +3.897 ns setup and +0.235 ns hold. The detailed route stage still reports on global-route estimates (-0.014 ns), and repair in the layout stages still works on the router's estimates with the test controls released. Sign-off timing was run again on the layout of the changed flow, whose finish stage ran again because its settings changed. It gave the same DEF and the same figures. ``make signoff`` was not run.
