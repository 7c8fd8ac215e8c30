synth-3: three channels and the derivative's outlines
=====================================================

``make size-channels`` synthesized the RTL of commit 91c229e on sky130 at ss_100C_1v60 at three, four and five channels and on IHP SG13G2 at three and four, with the block's settings (registers kept, technology LEF). For each sky130 netlist it solved the outline at 45% start utilization as the floorplan stage does, applied the stacking bound, split the macros into rows by the four-channel floorplan's rules and by the floorplan check's least sizes, searched for the smallest 5:4 outlines on which they fit, and counted the spare cover with the spare stage's own steps. The four-channel sky130 netlist is byte for byte the one that release 3.0 lays out.

Three channels, from ``size.log``:

.. code-block:: text

   size: 6 macros, cell area 236159 um2 with scan, macros with halo 1672583 um2
   size: 17294 cells with the macros, 5382 flops
   size: die 1770.08 x 1417.12 um, keep-out 500.85 um square
   size: 2 rows of 3496 um in all, 215 um corridor, macros need 3649 um, -367 um spare
   size: without the corridor the rows have -153 um spare
   size: 3 rows east of the keep-out need 1272 um above the band, which leaves a band of 123 um where 156 um keep the band's area per channel
   size: the spare cover of 2007.90 x 1607.52 um needs 69 clusters of 12 cells and 116.36 um2, 8029 um2, so the cell area with the spares is 244188 um2
   size: smallest outline for the stacking bound 1844.60 x 1476.96 um (2.724 mm2), keep-out 521.96 um square, 3 rows, 1133 um spare, start 33.99% with the spares
   size: smallest outline for the four-channel floorplan's rules 2007.90 x 1607.52 um (3.228 mm2), ..., start 20.94% with the spares
   size: smallest outline for the floorplan check's least sizes 1961.90 x 1569.44 um (3.079 mm2), ..., start 23.62% with the spares

The IHP netlists hold 21,850 cells at three channels and 29,148 at four. At four channels the bound leaves 419 um spare and at five it is 180 um short. The same script on synth-2's RTL (commit 1fe04c7) gives that run's 462 um and -135 um.

No arrangement of six macros fits the 45% outline. The third macro row, not the row length, sets every outline that holds them, so a 5:4 outline for three channels starts at 34% at most. The Specification gives the arithmetic under Derivatives.

The cover steps give the spare stage's 57 clusters on the four-channel floorplan of the frozen outline (595 row levels, 258,961 um of rows, 6,560 points offered, as in the stage's log), and 67 with one node-state macro left out, which ``make size-channels-cases`` requires to fail.

Not run: a floorplan, placement or route at three channels, and any timing of the three-channel netlist beyond synthesis's estimate. The spare count at three channels belongs to the arrangement on which it was counted. With the macros packed 40 um apart in place of evenly spread it gave 70 clusters (56 at four channels, against 59), and on the least sizes' smallest outline 60.
