trial-3: release 2.0 signed off and recorded
============================================

The flow from the floorplan to GDS at commit 1e56c93 with the default ``TOOL_THREADS=4``, as ``make signoff`` runs it (the layout folder emptied first, so that every stage ran at that thread count), and ``signoff run signoff/euraquilo_olt.toml -j 8 --record``. The flow added hold repair with 0.2 ns at the SRAM clock pins (``macro hold margin: 16 SRAM clock pins held to 0.20 ns in hold repair`` in the clock tree and global route stages).

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 511 s
   PASS  faults       15 of 15 items passed, 307 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   figures: ... synth_cells=23279 ... cell_area_um2=3.677e+05 wire_length_um=2.2192e+06 power_mw=105.68
            period_ns=12.475 setup_slack_ns=1.0988 hold_slack_ns=0.069715 ...
   SIGNOFF PASS euraquilo_olt: 30 passed; not applicable: frozen, rebuilt, levels, record

Figures: setup +1.099 ns (``u_ranging.drift[0]`` to ``drift_next[31]`` of channel 2), hold +0.070 ns at ff (``trig_cmd[2]`` to ``u_trigger.input_cmd[2]``), power 105.68 mW (internal 23.00, switching 10.57, leakage 0.11, SRAM allowance 72), static drop 0.457% on VDD and 0.433% on VSS, lines 99.76% and branches 99.66% (``rtl/olt_payload.sv`` lines 117 and 118 uncovered, the ``commit_wait`` clear that survivor 24 also marks).

The clock gating report on this layout: 4 upstream gates, 192 register bank gates (188 of release 2.0 and the 4 ranging gates) clocking 3,546 registers, worst enable setup +1.897 ns at ss and hold +0.363 ns at ff, 12 SRAM port gates, and hold into the SRAMs at least +0.224 ns at ff (the payload SRAMs +0.224 to +0.252 ns, against +0.136 ns on trial-2).

Mutants
-------

The default draw caught 27 of 30 with mutant 5 proved equivalent, the control draw 18 of 20 with 90 and 92 proved equivalent. The bench is held fixed for release 2.0, so no survivor gets a new test:

- 14: ``detect_age[4]`` stuck at 0 in the comparison with ``SKIP_WINDOW`` (6) also matches at age 22. ``outcome_skip`` is set only on a detection, which restarts the age, and is clear at the end of the cycle at age 6 in every branch, so the extra clear at 22 changes nothing. Argued equivalent; the tool's proof did not decide it.
- 17 and 24: those of releases 1.2 and 1.3 (numbered 18 and 24 there), argued in run eco-4: a lower RTT while grants are outstanding, for which the Interface gives no outcome, and the ``commit_wait`` clear that the design never reaches.
- 109 (control): the age counter without its bit 4 wraps at 16 and never reaches ``AGE_LIMIT``, so an update whose outcome never comes is never closed by age. A real gap: no bench run loses a burst's outcome for 31 cycles. Listed.
- 110 (control): a change in the aligner's next-waiting logic while a preamble is counted, on a zero input cycle. Not analysed in full. Listed.
