mutants-2: a second mutant draw on the release 1.1 RTL
======================================================

The sign-off command's mutant check draws 30 mutants over all modules and 20 in control logic. On the patched RTL of release 1.1 its draw caught 27 of 30 and 20 of 20 (run eco-2). A second draw with another seed (``--seed 2``) caught 29 of 30 and 15 of 20 at commit 1bdde2b. Both are above the bars of 26 and 14, but each survivor of the second draw was taken as a gap in the testbench. The checks below were added to the 1.1 testbench patch, in runs that already existed, since the bench holds its limit of twelve runs. Each was seen to fail with its mutant planted by hand in a scratch copy of the patched RTL and to pass without it.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - result
   * - 13
     - register reset synchronizer input inverted in test mode
     - caught by ``test=line_reset``: the configuration is now read back while ``test_mode`` is still high, and the mutant holds the register port in reset, so ``reg_ack`` never rises
   * - 99
     - channel 3's update not closed when its burst fails
     - caught by ``test=errors``: a node's burst fails to lock, its next burst follows on time, and an OFFSET write between them must land before the second write-back. With the mutant it lands after it, and DRIFT reads wrong
   * - 102
     - channel 3's write-back flag stuck at 0
     - caught by ``test=errors``: a one-pair burst whose write-back meets the next node's detection, stepped across two arrival times. The mutant writes the first node's DRIFT into the second node
   * - 103
     - node map written on a read of its address
     - caught by ``test=round_robin``: with every scheduler on and every map empty, both map words of each channel are read six times with ``reg_wdata`` all ones, and no grant may follow
   * - 91
     - channel 3's aligner always busy, so its upstream clock never stops
     - no test: with the clock always running, the aligner behaves as an ungated one, which is what the Interface describes (see below)
   * - 110
     - channel 1's ``lock_ok`` flop without reset
     - open: the upstream clock runs through every line reset, so the flop is cleared anyway. A difference needs a ``rst_line_n`` pulse in test mode with no ``clk_line`` edge inside it, which the testbench cannot drive and the Interface does not cover

After the change, at commit b8877ee, the default draw caught 27 of 30 and 20 of 20 (the survivors 10, 18 and 24 of eco-2), and the second draw 30 of 30 and 18 of 20 (91 and 110). Lines and branches stay at 99.8% and 99.7%, and the twelve runs take 4.5 seconds of simulation together. The runs errors, line_reset and round_robin grew from 17,846, 15,644 and 8,763 line cycles to 24,243, 19,190 and 10,033, and the bench's watchdog outside the saturation run went from 20,000 to 30,000 line cycles to allow for the longer errors run.

Mutant 91 and the channel enable
--------------------------------

Reading the aligner for mutant 91 showed a case where the design may differ from the Interface: a channel's enable cleared while its aligner still waits for a zero cycle after an earlier re-enable, taking effect exactly where a burst's last non-zero cycle gives way to a zero cycle, and the channel enabled again during a later burst. The clock would then stop with a zero cycle held in the aligner's input register, and after the re-enable the aligner would count it and detect the burst under way, which the Interface says is ignored. A sweep on the released RTL reproduced it: of 6,480 trials over the timing of both writes, 418 delivered or counted the later burst, and each of them had its disable at that one edge (design review E9). ``make enable-corner`` runs the sweep and fails while the defect stands. Mutant 91 removes the stop, so on the design it cannot be caught by a check that the design passes.

Weak points
-----------

- Mutant 103 is caught by chance: the scheduler serves one channel a cycle, so each read exposes it with a probability of about one in four, and the run makes 48 reads.
- Mutant 99's check depends on the register request reaching the line side before the second detection. The bench stops with a stimulus error if it does not.
- For bursts shorter than the format, the model now accepts either of the two outcomes that the Interface allows for a detection that meets a write-back (one of the two bursts writes no node state). The node-state checks are looser there.
- A third arrival time in the mutant 102 step gave the short burst of one node the readout tag of the next. The Interface gives no outcome for bursts shorter than the format, so that step was left out and the case is not checked.
