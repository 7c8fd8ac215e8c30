vote-test-1: lead changes in the lock cycle
===========================================

The aligner's vote compares every pair of positions by their sums including the counts of the current cycle. A fault that made the comparison of positions 1 and 2 take position 1's count for both (``one_at_least_two`` in ``rtl/olt_aligner.sv``) passed every testbench run, because no burst of the testbench changed its leading position in the lock cycle itself. Such a comparison orders the two positions by their sums up to the cycle before and can pick the wrong sampling phase.

The fault was first confirmed in a scratch copy of commit 6dec4d7, with only that line changed. Both configurations passed the design and bench checks on it:

.. code-block:: text

   signoff run signoff/euraquilo_olt.toml --only design,bench -j 4
   PASS  bench        16 of 16 items passed, 250 s
   signoff run signoff/euraquilo_olt3.toml --only design,bench -j 4
   PASS  bench        16 of 16 items passed, 249 s

Fix
---

No RTL changed. Commit 3cb5c52 ends ``test=short_preamble`` with 19 directed preambles on every channel at LOCK_COUNT 24. In each, one position leads up to the cycle before the lock cycle, and the counts of the lock cycle carry another one past it or level with it. The cases cover each position overtaking each other one, each lower position drawing level with a higher one (the lower position wins the tie), and position 2 overtaking 1 while 3 is ahead of 1. The lock cycles run from 3 to 8, in another order on each channel. Only the samples at the voted phase carry the payload sent, and the other three phases carry other pairs, so a wrong phase shows as wrong data and a latency of 15 or 17 cycles. The node state words of every case are read back. The bench also holds the model to each case's planned lock cycle and phase, and 76 bursts at four channels and 57 at three were checked that way.

Commit b668e26 plants the fault as ``vote_count_reused`` in both sign-off configurations, and ``make bench-channels3`` now runs the faults check at three channels, so CI sees the fault caught at the ports of ``euraquilo_olt3``.

The other five comparisons were each given the same kind of one-line fault (the other position's count replaced by the compared position's own) in scratch copies of 3cb5c52 at four channels. Every one failed only ``test=short_preamble``. With the testbench of 6dec4d7, only the fault in ``zero_at_least_two`` had been caught, by the skewed preambles. For the other four, only ``test=short_preamble``, ``test=workload`` and ``test=errors`` were run on that testbench, not all twelve runs. These five are not planted.

.. list-table::
   :header-rows: 1

   * - fault
     - first error in ``test=short_preamble`` at 3cb5c52
   * - ``vote_count_reused`` (1 against 2), four channels
     - channel 1 first word after 15 cycles, before the fixed latency
   * - ``vote_count_reused``, three channels
     - channel 2 first word after 15 cycles, before the fixed latency
   * - 0 against 1
     - channel 1 word 0: data 4417a040 tag 40, expected c7547984 tag 40
   * - 0 against 2
     - channel 1 upstream latency 17 cycles (delimiter at 9126)
   * - 0 against 3
     - channel 1 word 0: data c921a6e6 tag 42, expected d7df731a tag 42
   * - 1 against 3
     - channel 1 first word after 15 cycles, before the fixed latency
   * - 2 against 3
     - channel 1 word 0: data 9d9a1076 tag 48, expected cd5d5961 tag 48

Runs
----

``make signoff SIGNOFF_JOBS=8`` ran on a clean clone of b668e26 with an empty HOME and the locked limits beside the clone. It took 93 minutes with CI on the same machine for the first 35 of them. It ended with exit 0, and the final DEF has the sha256 of runs mend-1 and release-3.1 (46e51c99).

.. code-block:: text

   PASS  bench        16 of 16 items passed, 766 s
   PASS  mutants      2 of 2 items passed, 1191 s
   PASS  faults       24 of 24 items passed, 1893 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS euraquilo_olt: 31 passed; not applicable: frozen, rebuilt, levels

   vote_count_reused pass caught by bench:run/test=short_preamble: BENCH FAIL, after: ERROR t=335342000
   line=8615: channel 1 first word after 15 cycles, before the fixed latency

Every project check passed, and each bad-input case failed as it must. The IHP reference passed lock, design, bench and size. Mutants were 28 of 30 (survivors 17 and 23, as before) and 20 of 20. Coverage was 100% of 859 lines and 304 branches. Every recorded figure equals that of run mend-1 (setup +1.139 ns, hold +0.094 ns, 107.61 mW). The bench's twelve runs took 19.1 s of simulation in this loaded run. With four jobs and no other run on the machine they took 12.1 s on the testbench of 6dec4d7 and 12.8 s on this one.

CI (``.ci/run``, empty HOME) passed 18 of 18 steps on another clean clone of b668e26 in 2,086 s, beside the sign-off run. The three-channel step now takes two bench builds:

.. code-block:: text

   ci: bench-channels3
   PASS  design       14 of 14 items passed, 4 s
   PASS  bench        16 of 16 items passed, 448 s
   PASS  faults       1 of 1 items passed, 406 s
   ci: bench-channels3 passed
   18 passed, 0 failed

Left open
---------

At four channels the vote fault is planted only in ``make signoff``, since CI does not run the faults check of the main configuration. A faulty run stops at its first case's data and latency errors, because the bench stops after 12 errors, so the PHASE read-back of the phase group is not reached there.
