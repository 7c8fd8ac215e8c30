merge-2: release 3.0 signed off and recorded
============================================

``make signoff SIGNOFF_RUN_FLAGS=--record SIGNOFF_JOBS=8 HANDOFF_RUN=merge-2`` on a clean clone of commit 3f16414, with an empty HOME and the locked limits beside the clone, beside other work on the machine. The flow's final DEF is byte for byte that of run merge-1 (sha256 7b9a5117...), so the thread count and the flow repeat exactly.

.. code-block:: text

   PASS  faults       19 of 19 items passed, 942 s
   PASS  mutants      2 of 2 items passed, 884 s
   PASS  coverage     3 of 3 items passed, 669 s
   PASS  ir           2 of 2 items passed, 849 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   figures: ... synth_cells=23314 ... cell_area_um2=3.6557e+05 wire_length_um=2.2424e+06 power_mw=105.86
            period_ns=12.475 setup_slack_ns=0.20505 hold_slack_ns=0.086036 ...
   SIGNOFF PASS euraquilo_olt: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF PARTIAL euraquilo_olt_ihp (not signed off): 4 passed; not run: coverage, mutants, ...
   signoff: measure-clocks-cases FAILED

Figures: setup +0.205 ns and hold +0.086 ns (the paths of run merge-1), power 105.86 mW on the workload (release 2.1: 105.69 mW), static drop 0.47% on VDD and 0.44% on VSS, coverage 100% of lines and branches, mutants 29 of 30 (survivor 17, with 5 and 14 proved equivalent) and 20 of 20 in control logic (90 and 92 proved equivalent), faults 19 of 19. The IHP reference passed lock, design, bench and size with 29,148 cells. Every hand-off view was built and read back, and the spare list gives 624 free and 3 shut-in spares.

One project check failed. The clock measurement's case ``register_clock_tied`` moved the clock pin of ``u_trigger.input_cmd[1]`` onto a spare tie net and expected the measurement to fail on it, but on the 3.0 chains that register heads chain 0, so the constraints stopped first with ``scan port scan_in[0] reaches no flop``, and the case ended with an error in place of a failed check. The case now takes the first trigger input register that no scan port feeds (commit 95d918c), and ``make measure-clocks-cases`` then fails both cases as it must:

.. code-block:: text

   clocks: case: u_trigger.input_cmd[0]$_DFF_P_ clocked by spare_0_low
   FAIL u_trigger.input_cmd[0]$_DFF_P_/CLK has 0 clocks
   clocks: case: u_trigger.input_cmd[0]$_DFF_P_ clocked through case_clock_delay
   FAIL ss_100C_1v60 clk_line: u_trigger.input_cmd[0]$_DFF_P_/CLK arrives +1.061 ns from the port register mean, limit 0.300 ns

``runs/signoff.csv`` takes the run's figures, and ``eco/base-3.0.txt`` was written again from the same final DEF with this run's name.
