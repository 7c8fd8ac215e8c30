trial-2: release 2.0 with the fixes of trial-1, and the RTL freeze
==================================================================

Synthesis and the flow to GDS again, at commit f5395ee with ``TOOL_THREADS=8``, and the sign-off command (``-j 8``). The faults item read the rebased fault patches of commit 6eb021d, which landed while the run went on.

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 251 s
   PASS  slack        42 of 42 items passed, 276 s
   PASS  rtl          6 of 6 items passed, 416 s
   PASS  mutants      2 of 2 items passed, 618 s
   PASS  faults       15 of 15 items passed, 336 s
   FAIL  record       16 of 20 items passed, 0 s
           fail power_mw: 105.56, recorded as 146.61 (within 2.93)
           fail setup_slack_ns: 1.2774, recorded as 0.70444 (within 0.249)
           fail timed_endpoints: 33574, recorded as 37534 (within 751)
           fail wire_length_um: 2.2167e+06, recorded as 2.2996e+06 (within 4.6e+04)
   SIGNOFF FAIL euraquilo_olt (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, levels

Every item but the record passed. Worst setup +1.277 ns at ss (``u_scheduler.serve_channel[1]`` to ``pick_slice[1]``), worst hold +0.097 ns at ff (``reg_wdata[21]`` to ``u_regs.held_data[21]``), power 105.56 mW on the workload against the goal of 110 mW. The packed arrays changed the ranging unit's synthesis, and the drift to reference path of trial-1 left the five worst.

Mutants: the bar passed, with survivors 14, 17 and 24 of the default draw and 109 and 110 of the control draw. Survivors 17 and 24 are the two of releases 1.2 and 1.3 (there numbered 18 and 24), on the RTL lines that the bank gating moved.

The project's own checks on this layout all passed but two, each fixed before the next run:

- The floorplan case ``start_area_grown`` added 11,000 um2, a point and a half, which from a start of 44.15% stays inside the window. It now adds three points (commit 8ef3f05).
- The clock gating report stopped at the first spare clock gate, whose test enable is tied. It now leaves the spare gates out by name. Hold into the channel 2 payload SRAM was +0.136 ns at ff, one picosecond above release 1.3's +0.135 ns, so hold repair now keeps 0.2 ns at the SRAM clock pins, and the report fails under +0.135 ns (run trial-3).

RTL freeze
----------

This was the first full pass that left only closure work, so the RTL of release 2.0 is frozen at commit 968ea89 (rtl/ unchanged since). A later RTL change needs a reason from a report, a review or a failing test.
