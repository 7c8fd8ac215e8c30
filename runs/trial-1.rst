trial-1: first full flow and sign-off of release 2.0
====================================================

The first layout of the 2.0 RTL, with every register bank gate and the spare clusters, from synthesis to GDS at commit 5cb397a, and the sign-off command on it (``signoff run signoff/euraquilo_olt.toml -j 8``). The flow ran with ``TOOL_THREADS=8``.

Synthesis gave 23,287 cells, 7,119 flops, 208 clock gates (20 in release 1.3) and 269,151 um2 of standard cells on sky130 (290,042 um2 before the bank gates). The spare stage placed 57 clusters, 684 cells and 6,633 um2, and measured a start utilization of 44.15% with them, 43.23% without, against the specification's 45% within one point.

.. code-block:: text

   ERROR rtl          0 of 1 items passed, 222 s
           error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2; ...
   FAIL  electrical   14 of 19 items passed, 130 s
           fail slew/func/ss_100C_1v60: 2 pins over; worst ro_tag[19] 1.904 ns (at most 1.5), hold7375/X 1.899 ns (at most 1.5)
           fail capacitance/func/ss_100C_1v60: 1 pins over; worst hold7375/X 102.9 fF (at most 81.49)
           fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_reg_n
   ERROR faults       13 of 15 items passed, 372 s
           error control_cut: patch exited with 1: 1 out of 1 hunk FAILED
           error mask_kept: patch exited with 1: 1 out of 1 hunk FAILED
   FAIL  record       14 of 20 items passed, 0 s
   SIGNOFF FAIL euraquilo_olt (not signed off): 27 passed; failed: rtl, electrical, faults, record; not applicable: frozen, rebuilt, levels

Every other item passed: bench, gatesim, equiv, structure (no ``[[allow]]`` entry needed for the spares), crossings, slack (worst setup +0.111 ns, hold +0.083 ns), clocks, power (106.55 mW), ir, drc, lvs, antenna, routing, mutants and coverage.

Diagnosis and fixes
-------------------

- rtl: the sign-off command's own reading of the RTL made the grant record and the descriptor queue into memories. With a gated clock for each entry, each memory had a write port on each of 17 or 8 clocks, which its memory mapping leaves as ``$mem_v2``. The six arrays became packed arrays (commit 968ea89); the function is unchanged.
- electrical, port_buffers: the register reset's bypass multiplexer now also feeds the reset terms of the gate enables, and setup repair rebuilt that cone with the input buffer of ``rst_reg_n`` inside it. The detailed placement stage now keeps the port nets untouched through repair, and the global route stage frees them for antenna repair (commit f5395ee).
- electrical, slew and capacitance: hold repair at global route put a ``clkbuf_1`` in front of the port ``ro_tag[19]`` and its 20 fF load. Slew and load are repaired once more after hold repair in the clock tree and global route stages (commit f5395ee).
- faults: the gating of the CONTROL bank moved the hunks of ``control_cut`` and ``mask_kept``. Both were rebased with the same bug (commit 6eb021d), and ``signoff run --only faults`` (run faults-1) then passed 15 of 15.
- record: runs/signoff.csv still held the 1.0 row. A recorded sign-off of 2.0 renews it.

The worst setup path, +0.110 ns in the flow's final report, ran from ``u_ranging.drift`` to ``u_ranging.reference_quarter`` of channel 0, both banks behind their own gates, with the launch clock 0.43 ns later than the capture clock through the two gates' branches.
