record-depth-1: grant record of 17 entries
==========================================

Design review S5 left one case open at route-4. A grant whose burst never comes holds its place in the grant record until it is dropped after ``E + 16``. With 16 places, 32-cycle slots and an RTT above 496 cycles, the next grant then found the record full and went out up to 19 cycles late. The fix keeps 17 places, which the line scan chains could not take at 1,000 flops each, so the chains were lengthened to 1,020.

Cause
-----

A grant sent at line time ``g`` is pushed at edge ``g + 3``, and a silent grant is dropped by the read pointer at edge ``E + 18``, where ``E = g + RTT``. The word that carries the next grant sees the record as it stands at its own edge ``g' + 3``. An older grant therefore still counts against the next one while ``g' - g <= RTT + 15``, so with 32-cycle slots up to ``floor((RTT + 15) / 32)`` older grants can be held. That is 16 from RTT 497 to 528, and 17 from RTT 529. The Interface now states this bound with 17 places, under Time stamp and node state.

Fix
---

``olt_ranging`` keeps ``RECORD_DEPTH = 17`` entries of node, kind and ``E`` (19 bits each). Its pointers wrap at 17, ``record_full`` is a register, and the head entry is selected by an explicit loop so that unused pointer values read place 0. The change adds 20 flops a channel (19 for the entry, 1 for ``record_full``), 80 in all. The synthesis estimate moved the worst ``clk_line`` path to the record's drop decision, read pointer to read pointer through the 17-way select and the 12-bit expiry compare, 0.71 ns short before layout (0.46 ns at route-4's RTL, on another path).

The testbench's one_node run now grants at RTT 512 with 32-cycle slots while node 21 of nodes 20 to 22 never answers, and fails any word in which a due grant is not sent. It also reads MISSED_GRANTS before and after that phase. The run's full-record phase at RTT 1,000 stopped after one detection, because it counted delimiters from the start of the run, and now counts 24 from its own start.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - 16 places (commit 264f79c)
     - 17 places (commit 1fe04c7)
   * - one_node, silent node at RTT 512
     - ``channel 0 grant due at 5390 held back at 5390 with 16 outstanding, RTT 512``
     - every grant at the slot length, ``17 grants to the silent node, MISSED_GRANTS up by 17``
   * - planted fault ``record_shallow`` (16 places)
     - not present
     - one_node fails with the message above
   * - flops, sky130 synthesis
     - 7,027
     - 7,107
   * - longest line chain at placement
     - 991
     - 1,003 (limit 1,020)
   * - start utilization on the frozen outline
     - 45.55%
     - 46.00%
   * - setup WNS at placement
     - see route-4
     - +1.262 ns (trial placement of the working tree, same RTL and settings)

The trial placement, made from an export of the working tree with these RTL and chain settings, measured the south band at 50.4% and the whole core at 51.0%, and its trial detailed route left 0 violations. The start utilization of 46.00% lies at the edge of the one-point tolerance round 45% that the floorplan stage and check allow. About 20 um2 more of cells would pass it (333,880 um2 of 725,867 um2 placeable), and the outline, which is now a locked limit, would then have to be revisited with the block owner.

Not checked here: the routed timing and sign-off of this RTL, which run route-5 gives.
