eco-2: the trigger mask ECO signed off and recorded
===================================================

The ECO of eco-1 with the testbench and model patch in place, at commit 1bdde2b. The ECO's scripts did not change after eco-1 apart from its list of new cells, and make rebuilt no stage of the layout, so the database is eco-1's. ``signoff run signoff/euraquilo_olt_trigger_mask.toml --record`` ran every check:

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  frozen       7 of 7 items passed
   PASS  slack        42 of 42 items passed
   PASS  electrical   19 of 19 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        9 of 9 items passed
   PASS  faults       4 of 4 items passed
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS euraquilo_olt_trigger_mask: 31 passed; not applicable: rebuilt, levels, record

The rows of euraquilo_olt_trigger_mask in runs/signoff.csv come from this run. The release 1.0 rows did not change.

Goals and faults
----------------

.. code-block:: text

   pass cells_added: 94 (at most 141)
   pass cells_removed: 0 (at most 0)
   pass cells_resized: 0 (at most 0)
   pass cells_moved: 0 (at most 0)
   pass nets_rerouted: 290 (at most 435)
   pass gated_leaf: the command exited with 2 and printed 'FAIL clock leaf'
   pass wrong_channel: caught by bench:run/test=trigger_mask
   pass mask_kept: caught by bench:run/test=trigger_mask
   pass crc_unmasked: caught by bench:run/test=trigger_mask

The new cells and nets are those of eco-1: 4 flops, 79 gates and 11 repair buffers, 186 nets on them with 14,099 um of routed wire, the longest mask net 1,104.8 um behind a buf_4, and the worst slew on a new net 1.218 ns at ss against the 1.5 ns limit. The sign-off slew and capacitance items pass at every corner.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - eco-2
   * - setup, ss, func
     - +0.704 ns
     - +0.652 ns
   * - hold, ff
     - +0.097 ns
     - +0.097 ns
   * - IR drop, VDD and VSS
     - 0.57%, 0.54%
     - 0.567%, 0.540%
   * - power, workload, tt
     - 146.6 mW
     - 146.7 mW
   * - cell area
     - 374,274 um2
     - 374,985 um2
   * - DRC, antenna, LVS
     - 0, 0, clean
     - 0, 0, clean
   * - lines, branches
     - 99.8%, 99.7%
     - 99.8%, 99.7%
   * - mutants
     - 27 of 30, 20 of 20
     - 27 of 30, 20 of 20
   * - sign-off cell count (synth_cells)
     - 23,295
     - 23,420

The 52 ps of setup lost on channel 2's ranging path come from a rerouted neighbour, as eco-1 describes.

Worst paths
-----------

.. code-block:: text

   setup, mode func, ss_100C_1v60: 5 worst
      slack  start -> end
      0.652  g_channel[2].u_channel.u_ranging.update_expected[1]$_DFFE_PP_ -> g_channel[2].u_channel.u_ranging.cycle_difference[11]$_DFF_P_
      0.730  g_channel[3].u_channel.u_ranging.drift[0]$_DFFE_PP_ -> g_channel[3].u_channel.u_ranging.drift_next[30]$_DFF_P_
      0.783  g_channel[3].u_channel.u_ranging.drift[0]$_DFFE_PP_ -> g_channel[3].u_channel.u_ranging.drift_next[31]$_DFF_P_
      0.812  g_channel[2].u_channel.u_ranging.update_expected[1]$_DFFE_PP_ -> g_channel[2].u_channel.u_ranging.cycle_difference[10]$_DFF_P_
      0.848  g_channel[1].u_channel.u_ranging.reference_quarter[0]$_DFFE_PP_ -> g_channel[1].u_channel.u_ranging.filter_sum[29]$_DFF_P_

Release 1.1 lists all four tables (both modes, setup and hold).

Mutant survivors
----------------

The three survivors are those of release 1.0 (route-6), and the argument there still holds: 10 inverts the test enable of channel 0's ranging clock gate, which only clocks registers that are read while the gate is on anyway; 18 changes a lateness bit that matters only when RTT is lowered while grants are outstanding, for which the Interface gives no outcome; 24 marks ``commit_wait`` in the payload unit, which the design never reaches. A probe draw with another seed (``--seed 2``) caught 29 of 30 and 15 of 20, with every survivor in logic that release 1.1 left unchanged. The bars hold for both draws. Its survivors were examined afterwards, in run mutants-2.

Weak or unchecked
-----------------

- The bench cannot see the edge at which a CONTROL write takes effect. It bounds each switch by the port window and requires every changed channel to switch at the same trigger, so a shift of a few cycles that stays inside the window would pass.
- A CONTROL write cut by ``rst_reg_n`` is not among the run's cases.
- Grants under a mask are checked against the model's cycle-exact prediction, not against a second run without the mask.
