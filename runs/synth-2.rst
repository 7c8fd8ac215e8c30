synth-2: four and five channels
===============================

``make size-channels`` synthesized the RTL with the 17-entry grant record for sky130 at ss_100C_1v60, once at ``CHANNELS = 4`` and once at ``CHANNELS = 5``, with the same script and settings (registers kept, technology LEF). It then solved each netlist's outline at 45% start utilization as the floorplan stage does, and counted the macro stacking width. The RTL is that of commit 1fe04c7.

Cells by module, summed over all copies:

.. list-table::
   :header-rows: 1

   * - module
     - cells at 4
     - flops at 4
     - cells at 5
     - flops at 5
   * - ``olt_aligner``
     - 5,348
     - 1,748
     - 6,720
     - 2,185
   * - ``olt_decoder``
     - 2,032
     - 212
     - 2,575
     - 265
   * - ``olt_ranging`` and node RAM wrapper
     - 6,988
     - 2,432
     - 8,655
     - 3,040
   * - ``olt_payload`` and buffer wrapper
     - 2,464
     - 1,204
     - 3,055
     - 1,505
   * - ``olt_framer``
     - 2,016
     - 428
     - 2,530
     - 535
   * - channel wiring and clock gates
     - 236
     - 0
     - 260
     - 0
   * - ``olt_scheduler``
     - 1,376
     - 383
     - 1,661
     - 474
   * - ``olt_trigger``
     - 153
     - 153
     - 187
     - 187
   * - ``olt_regs`` and synchronizers
     - 2,621
     - 547
     - 3,204
     - 643
   * - top
     - 69
     - 0
     - 100
     - 0
   * - total
     - 23,303
     - 7,107
     - 28,947
     - 8,834

A fifth channel adds 5,644 cells, of which about 4,760 are the channel itself and the rest the wider register map, scheduler and trigger fan-out.

Outline and stacking, from ``size.log`` of each run:

.. code-block:: text

   size: 8 macros, cell area 333880 um2 with scan, macros with halo 2230111 um2
   size: die 2054.82 x 1642.88 um, keep-out 581.02 um square
   size: 1441 um above the band east of the keep-out holds 3 macros, 1051 um over the keep-out holds 2
   size: 3 rows of 5528 um in all, 215 um corridor, macros need 4852 um, 462 um spare

   size: 10 macros, cell area 414729 um2 with scan, macros with halo 2787639 um2
   size: die 2292.64 x 1833.28 um, keep-out 648.31 um square
   size: 1632 um above the band east of the keep-out holds 3 macros, 1174 um over the keep-out holds 2
   size: 3 rows of 6174 um in all, 215 um corridor, macros need 6094 um, -135 um spare

Five channels come nearer the planned 34,000 cells, but their ten macros need 135 um more row length than the best arrangement of their outline offers once the corridor between the band and the logic over the keep-out is left, before any pin channel. ``CHANNELS`` therefore stays 4, and the planned size is corrected to the measured count. The Specification gives the arithmetic under Size.

A first version of the count charged every macro one channel and left no corridor, which gave 6,214 um needed against 6,174 um. A review of the changed plan showed that a row's end macros may stand flush with the core edges, which alone would let the ten macros fit with 80 um to spare. The count now charges ``n - 1`` channels a row and keeps the corridor that the four-channel floorplan needs.

Not run: a floorplan or placement at five channels, since the floorplan stage is drawn for four channels and the count above already excludes five. The five-channel netlist's timing estimate (0.15 ns short at ``clk_line`` before layout) was not pursued.
