mend-2: release bars on release 3.1, survivor 27 still standing on channel 1
=============================================================================

``make signoff SIGNOFF_RUN_FLAGS=--release HANDOFF_RUN=release-3.1 SIGNOFF_JOBS=8`` from a clean clone of commit ab52931, with an empty HOME and the locked limits beside the clone, meant as the release run of 3.1. It took 36 minutes and ended with exit 0. CI (``.ci/run``, empty HOME) ran beside it on another clean clone of ab52931 and passed 18 of 18 steps in 587 seconds.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 547 s
           note: survivor 17 (all): rtl/olt_ranging.sv:141: bit 2 of 'line_time - head_expected' stuck at 0 ...
           note: survivor 23 (all): rtl/olt_scheduler.sv:288: u_scheduler.slot_req is never reset
           note: survivor 27 (all): rtl/olt_aligner.sv:376: g_channel[1].u_channel.u_aligner.found stuck at 1 as the
                 condition of 'if (found) begin', in the logic of g_channel[1].u_channel.u_aligner.delim_tag_valid
   PASS  faults       23 of 23 items passed, 712 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS euraquilo_olt: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PARTIAL euraquilo_olt_ihp (not signed off): 4 passed ...
   handoff: build/handoff/MANIFEST.txt names 13 views, commit ab52931, run release-3.1

The sign-off command passed every check under the release bars, and the record item held all 20 figures to those of run mend-1. The final DEF has the bytes of run mend-1's (sha256 46e51c99), so every layout figure is that run's. Every project check passed, among them the floorplan check with the 1,030-flop chains, the netlist comparison on both kits, the base check against ``eco/base-3.1.txt`` and the ECO pass-over case on input B. The IHP reference passed lock, design, bench and size.

Survivor 27 was not caught. The mutation is made in one instance, channel 1's aligner, and only in the load of ``delim_tag_valid``: its payload unit then reads the tag's valid bit carried with the third cycle after the delimiter, so a burst of one pair ended by a single zero cycle and followed at once by a burst that finds no grant is dropped. The case that the errors run gained for it after run mend-1 runs on channel 0 alone, where it kills the same mutation in a scratch copy. The case now runs on every channel, and the release run is made again from that commit, so this run is not the release run of 3.1.

The 3.1 abstract from this run's layout equals that of a rebuild of release 3.0 by the released flow at commit c525c2f (``scripts/compare_lef.py``): 2,048.38 x 1,640.16 um, 735 pins, 1,127 pin shapes and 16 obstructions on both.
