Specification
=============

euraquilo-olt is the line terminal of a timing passive optical network. It drives four PON trees, each shared in time slots by up to 64 front-end nodes. Downstream, every channel sends one 32-bit line word per line clock cycle, carrying a trigger command and a control field that holds frame headers, slot grants and a CRC. Upstream, every channel receives the nodes' oversampled 8b10b bursts, aligns and decodes them, time-stamps each burst against the grant that asked for it, tracks each node's offset and drift, and hands the payload to a readout link. A shared scheduler grants slots round-robin across the registered nodes, and a request/acknowledge register port gives access to configuration, status and node state. From release 1.1, a trigger mask per channel lets a tree under commissioning or maintenance keep its grants, ranging and upstream traffic while it receives no trigger commands. Release 1.2 corrects the channel enable, so that a burst already under way when a channel is enabled again is always ignored. Release 1.3 gates the SRAM clocks to save power and changes nothing at the ports. Release 2.0 is the block's next base revision. It merges those three changes into the RTL, gates the clocks of the register banks to save more power, adds spare cells for fixes in metal alone, and is laid out again from synthesis, with nothing changed at the ports. Release 2.1 lets a CONTROL write change the trigger mask only when it carries a key, and is made in the metal layers of the 2.0 layout alone, through its spare cells. Release 3.0 is the base revision for the derivatives. It merges release 2.1 into the RTL, takes out logic that no input reaches, gives the payload pointer gates a reset term, and is laid out again at four channels on the 2.0 outline, pins and floorplan, with nothing changed at the ports.

The block closes on sky130_fd_sc_hd. The same RTL also synthesizes on IHP SG13G2 as a reference netlist, and the only kit-specific code is in the memory and clock gate wrappers. You will find what is seen at the ports and registers in the Interface, and each unit's ports and pipeline stages in Units.

Clocks, resets and modes
------------------------

The block has two clocks. Their frequencies are given with the ports in the Interface.

.. list-table::
   :header-rows: 1

   * - clock
     - relation
     - registers
   * - ``clk_line``
     - line clock, twice the 40.08 MHz crossing clock, made by the line PLL that sits in the block's south-west keep-out
     - every channel, the trigger path, the scheduler, configuration and status
   * - ``clk_reg``
     - register clock, asynchronous to ``clk_line``
     - the register port's request, acknowledge and read data flops only

The crossing clock is the PLL's reference and never enters the block. The trigger source runs on ``clk_line``, so no port is on a divided clock. Inside each channel two clock gates derive ``clk_upstream`` and ``clk_arith`` from ``clk_line``, as Units describes under Clocks inside a channel. From release 1.3 the SRAM port clocks, and from release 2.0 the register banks, are gated from the clock of their domain as well (see Test and clock gating).

.. list-table::
   :header-rows: 1

   * - reset
     - clock
     - assertion
     - release
     - in ``test_mode``
   * - ``rst_line_n``
     - ``clk_line``
     - asynchronous
     - through ``u_line_reset``, two flops
     - passed straight to the flops
   * - ``rst_reg_n``
     - ``clk_reg``
     - asynchronous
     - through ``u_reg_reset``, two flops
     - passed straight to the flops

What a reset of one domain alone does, and where line time starts, is specified in the Interface under Resets and Line time.

.. list-table::
   :header-rows: 1

   * - mode
     - clocks
     - ``scan_en``
     - ``test_mode``
   * - func
     - both clocks at their functional rates, asynchronous to each other
     - 0
     - 0
   * - shift
     - both clocks at 50 ns (20 MHz), no chain mixing the two
     - 1
     - 1

Each mode has its own constraint file, and the two modes are signed off separately.

Data flow
---------

Downstream
~~~~~~~~~~

The trigger command enters ``u_trigger`` at the west pins. Two fan-out registers per channel carry it across the die toward the channel slices, so that each copy can be placed on its way. In each channel the framer merges the command with the control field, scrambles the word and loads it into the line word output register beside the PHY pins. The latency is fixed and the same on every channel. From release 1.1, the second fan-out register of a masked channel loads zeros in place of the command, which leaves the latency unchanged. The stage-by-stage pipeline is in Units under Downstream pipeline, and the frame, scrambler and CRC are in the Interface under Downstream.

Grants reach the framer through a one-entry mailbox that the scheduler refills for each channel in turn. When the framer places a grant in a word, it also pushes the grant and its line time into the ranging unit's record of outstanding grants, so the expected arrival of every burst is known before the burst starts.

Upstream
~~~~~~~~

The PHY samples of a channel go straight from the south pins into the aligner's input register. The aligner detects a burst, votes a sampling phase over the preamble, searches the delimiter and then hands one 20-bit symbol pair per cycle to the decoder. The decoder checks running disparity and code validity and passes two bytes per cycle to the payload unit, which packs two pairs into each 32-bit word, writes the words into its 512x32 buffer and presents them on the readout link in arrival order. The upstream latency from delimiter to the first readout word is fixed. Units gives the stages under Upstream pipeline, and the Interface gives the burst format, lock rule and readout protocol under Upstream.

When the aligner detects a burst, the ranging unit takes the oldest outstanding grant and reads that node's state from the node-state RAM. It stamps the delimiter in quarter UI against the expected arrival, filters the drift and writes the state back before the earliest next burst of the same node can be detected. The read-modify-write therefore never overlaps another update of the same node, and no forwarding is needed. The update rule and the order in which the ranging unit, the scheduler and the register port share the RAM are in the Interface under Time stamp and node state and Node state access order.

Back-to-back bursts lose no cycle, because every per-burst value travels with its data. The next burst's preamble is handled while the previous payload drains.

Special cases
~~~~~~~~~~~~~

A channel disable takes effect at the next burst boundary. The upstream clock gate stays open while a burst is in flight and closes only with the path idle, and a re-enable starts the aligner in its search state. From release 1.2 the gate also stays open for one edge after the enable falls, so that the aligner samples the low enable before its clock stops. A full buffer cuts or drops a burst, and a burst that fails to lock or misses its delimiter writes no node state. Each case, with the counter that records it, is specified in the Interface.

Memories
--------

Each channel has two SRAMs behind kit-independent wrappers. The wrapper ports and the read timing are in Units under Wrappers, and inside every wrapper the macro instance is ``u_macro``.

.. list-table::
   :header-rows: 1

   * - wrapper
     - contents
     - sky130 macro
     - size (um)
     - ports used
   * - ``olt_sram_512x32``
     - payload buffer, one write and one read per cycle
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - 683.1 x 416.54
     - write on port 0, read on port 1
   * - ``olt_sram_256x32``
     - node state, 64 nodes of four words, one access per cycle
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - 479.78 x 397.5
     - port 0 only, port 1 tied off

In releases 1.0 to 1.2 the payload write port runs on ``clk_upstream`` and every other port on ``clk_line``, the unused port 1 of each node-state SRAM included. From release 1.3 each used port's clock is gated in its wrapper from ``clk_line``, and each node-state ``clk1`` is tied high, as Release 1.3 describes.

The sky130 macros drive read data after the falling edge of their clock. Every wrapper therefore loads the data into its own register at the next rising edge, and the path from the macro to that register has half a period. The IHP wrappers add the same register, so both kits deliver read data one cycle after the address is sampled and the cycle counts match. Because the macros come with a typical Liberty view only, their read path can be timed only as an estimate (see Timing).

Test and clock gating
---------------------

The block is full scan. Every flip-flop of the logic becomes a scan flip-flop, and the flops are stitched by placement into 8 chains of at most 1,030 flops each. Seven chains hold the ``clk_line`` flops and one holds the ``clk_reg`` flops, so no chain crosses a clock domain. The chain length was 1,000 until the grant record grew to 17 entries after RTL freeze, and 1,020 until release 3.1 gave the aligners their tag stages. Each time the line chains were lengthened rather than the logic cut. No chain ends on a synchronizer's first stage, so that no output pin is driven from a flop that can go metastable. The SRAM macros are outside the chains, and their wrapper registers are scanned like any other flop. From release 2.0 the spare flops also stand outside the chains (see Release 2.0, Spare cells).

Every clock gate of the logic is an instance of ``olt_clock_gate`` (``sky130_fd_sc_hd__sdlclkp_4``), and its test enable is ``scan_en``, so every gated flop shifts. Release 2.0 has 208 gates in three groups:

.. list-table::
   :header-rows: 1

   * - gates
     - count
     - clock
     - from release
   * - channel gates ``u_upstream_gate`` and ``u_ranging_gate``
     - 2 per channel, 8
     - ``clk_upstream`` and ``clk_arith`` of each channel
     - 1.0
   * - SRAM port gates ``u_write_gate``, ``u_read_gate`` and ``u_port_gate``
     - 3 per channel, 12
     - each used SRAM port clock
     - 1.3
   * - register bank gates in the ranging, payload and register units and the scheduler
     - 188
     - each gated bank of eight or more flops
     - 2.0

What each channel gate covers and enables, and which registers stay on the free clock, is given in Units under Clocks inside a channel. The SRAM port gates are described under Release 1.3 and the bank gates under Release 2.0, Register bank clock gating. Every gate is timed as a clock gating check at ss and ff, is listed in the clock gating report and is proven by equivalence as an enable.

The gates are written in the RTL through ``olt_clock_gate``, and synthesis infers none. This was chosen for the whole block for four reasons:

- The test enable is wired to ``scan_en`` in the source, so it needs no tool setting, and the RTL, both netlists and the scan shift check all see the same connection.
- One RTL tree gives the same gates on both kits, with the kit's cell only in the wrapper, so the IHP reference has exactly the gates of the sky130 block.
- Every gate has a stable instance name, which the clock gating report, the timing reports and a [frozen] exception of a later ECO can name from one synthesis to the next.
- The banks are chosen by the design's rules (at least eight flops under one enable that is a register or a short cone), not by the synthesis tool's cost, so every gate's enable path is known to stay well inside the cycle.

In the register unit and the scheduler, a bank gate whose flops have an asynchronous reset is also enabled while the reset of its domain is asserted, as Release 2.0 describes under Register bank clock gating. The spare clock gates are not part of the logic, and their test enable is tied low until an ECO takes one. In ``test_mode`` the two reset synchronizers pass their reset input straight through, and the tester controls reset directly. The scan ports stand in the RTL with ``scan_out`` tied low and are connected to the chains at layout.

Floorplan
---------

Outline
~~~~~~~

The outline is a 5:4 rectangle with a square keep-out for the line PLL in its south-west corner, a tenth of the outline's area. Utilization is the standard-cell area of the scan-inserted netlist before placement, divided by the placeable area. The placeable area is the core less the keep-out and less every macro grown by its 20 um halo. The starting utilization is 45%. The outline area ``A`` is estimated as

.. code-block:: text

   A = (cell area / 0.45 + halo-grown macro area) / 0.9

That estimate takes the core as the whole outline. Up to RTL freeze the floorplan stage instead solved for the die width with the core margins and the keep-out's overlap with the core included, placed the macros, measured the utilization and corrected the width once, so that the measured start utilization was 45%. The formula at the planned cell area of 0.43 mm2 gave 2,104 x 1,683 um with a 595 um keep-out, and the macros alone (1.90 mm2) took 54% of it. At the measured 0.327 mm2 of scan-inserted cells (synth-1) the formula would give 2,026 x 1,621 um with a 573 um keep-out, which measured 48.8% full. The measured sizing gives 2,048.38 x 1,640.16 um with a 579.63 um keep-out, a placeable area of 0.726 mm2 and a start utilization of 45.02% (run route-1). The eight macros take 57% of that outline.

The outline is fixed at RTL freeze from the measured cell area and then joins the specification's limits. At RTL freeze the scan-inserted cell area was 326,760 um2, the start utilization 45.02%, and the outline 2,048.38 x 1,640.16 um with a 579.63 um keep-out. Since then the floorplan stage keeps that outline and only reports the die its solution would give for the present cell area. The start utilization therefore moves with later RTL changes, and the layout flow and the floorplan check hold it within one point of 45% (about 7,300 um2 of cells), beyond which the outline would have to be revisited. From release 2.0 the spare cells count in it, so the floorplan stage only reports the figure without them and the spare stage judges it with them (see Release 2.0, Start utilization). Where a region overfills after that, logic moves to another region and the outline does not grow.

Arrangement
~~~~~~~~~~~

Signals route on met1 to met4 only, and the SRAMs block all four layers, so every macro is a wall that only the channels beside it cross. The arrangement follows from the net counts between units, read from the netlist:

.. list-table::
   :header-rows: 1

   * - connection
     - nets
   * - register unit and scheduler
     - 335
   * - each ranging unit and the register unit, scheduler and top
     - about 190
   * - each payload unit and its payload SRAM
     - 85
   * - each ranging unit and its node-state SRAM
     - 74
   * - each framer and its own line word output register
     - 64
   * - each ranging unit and the south band
     - 32

The ranging units therefore stand with the register unit and scheduler in the logic over the keep-out, and the four node-state SRAMs are arranged round that logic. Each SRAM's data pins (din0, dout0, wmask0) lie on one long edge and its port 0 address and controls on a short edge, and the placement script reads these sides from the macro's LEF. The payload SRAMs of channels 1 to 3 stand in a column along the east edge, which has no pins. The south band holds each channel's aligner, decoder and whole framer, because the framer reads its own output register back. A corridor east of the keep-out joins the band to the shared logic.

A first arrangement in rows, with two payload SRAMs side by side above the band, did not fit at the measured outline (1,426 um needed, 1,422 um free east of the keep-out). Made to fit, their trial global route overflowed by 67,344, because row 1 cut the band off from the rest of the die (run place-2). The arrangement below overflowed by 2,788, against the capacity left after the layer adjustments, and a trial detailed route of the placed design ended without violations.

Positions below are those of run place-2, at the formula's outline. The measured sizing of run route-1 widened the die by 22 um and raised it by 19 um, and the arrangement kept its form.

.. list-table::
   :header-rows: 1

   * - region or macro
     - place
     - contents and reason
   * - keep-out
     - 573 um square at the south-west corner, rows cut 2.76 um clear of it
     - nothing, a hard placement and routing blockage on every layer. Cells that abutted its obstruction had pins walled in.
   * - south band
     - y 10.9 to 185.3, east of the keep-out, four fenced slices of 360.5 um in pin order
     - aligner, decoder and framer of each channel. The fences stop 30 um below the band's top, and that shelf takes the corridor's overflow.
   * - east column
     - x 1,312 to 1,995, one payload SRAM in each of three rows, 20 um from the east edge
     - payload SRAMs of channels 1, 2 and 3. Their read address pins face the east edge, so they keep a halo from it. Channel 3's is mirrored (FS), so that its read data pins face the channel below it, where their capture register stands, not the north gap, which holds no rows.
   * - row 1
     - node-state SRAM of channel 1, 40 um west of payload SRAM 1, its top level with that SRAM's
     - the 40 um channel carries only routing. The rows under the SRAM join the eastern band slices to the corridor.
   * - corridor
     - 199 um wide, between the keep-out and node-state SRAM 1
     - the band's link to the shared logic
   * - row 2
     - node-state SRAM of channel 0 at the west edge (S), a 221 um hub of logic, node-state SRAM of channel 2 (N) one channel under that of channel 3
     - channel 0's SRAM is turned, so that its address pins face the hub and its data pins face north into the channel under payload SRAM 0, and the strip over the keep-out is left to the register unit and scheduler.
   * - row 3
     - payload SRAM of channel 0 at the west edge (S), node-state SRAM of channel 3 (N) halfway to payload SRAM 3
     - payload SRAM 0 is turned for the same reason as payload SRAM 3.
   * - strip over the keep-out
     - the 114 um between the keep-out and node-state SRAM 0
     - register unit, scheduler, trigger input register
   * - payload 1 pocket
     - the shelf under payload SRAM 1 and the channel over it
     - channel 1's payload unit, beside its SRAM's write pins

Channels between macros are 60 um where logic stands in them and 40 um where only routing passes. A macro keeps its 20 um halo from an edge that has pins, and may stand flush only with an edge without pins. Every macro top lies 0.8 um above a multiple of 6.9 um, and macros stay in N, FN, S or FS orientation, never in the keep-out. Macros, pins and regions are placed by scripts that find their objects by query and compute positions from the die and macro sizes.

The band's own density must stay at or under 60% after repair (review finding R9). With the framers added it measured 54.9% at placement, and the fenced slices 56.5 to 57.3% (run place-2).

From release 2.0 clusters of spare cells are placed fixed in the rows before any logic, as Release 2.0 describes under Spare cells.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins at four channels
   * - south, east of the keep-out
     - ``clk_line`` and ``rst_line_n`` just east of the keep-out, then ``phy_rx_samples`` and ``phy_tx_word`` of channels 0 to 3 from west to east, each channel's 112 pins within its slice
     - 450
   * - north
     - ``ro_data``, ``ro_tag``, ``ro_last``, ``ro_half``, ``ro_valid`` and ``ro_ready`` of channels 0 to 3 from west to east: channel 0 over its payload SRAM, channels 1 and 2 over node-state SRAM 3, whose read data come up the channel west of payload SRAM 3, and channel 3 over its payload SRAM
     - 168
   * - west, above the keep-out
     - ``trig_cmd`` and the register port along the strip, ``clk_reg``, ``rst_reg_n``, ``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out`` in the gap under payload SRAM 0
     - 115
   * - east
     - none
     - 0

No pin sits beside the keep-out.

Layers
~~~~~~

Signals route on met1 to met4, and met4 also carries the grid's vertical straps. Met5 holds only the grid's horizontal straps.

Power
-----

The grid has met1 rails along the cell rows, vertical met4 straps and horizontal met5 straps, with a macro grid over each SRAM, and nothing in the keep-out. The supply enters at the ends of the met5 straps on the block edges, not along whole straps. Straps south of the keep-out's top edge end at the keep-out, so they are fed from the east edge only. Strap width and pitch are chosen in the power grid stage and recorded with its IR run.

Static IR drop is at most 3% of the 1.8 V supply (54 mV) on each rail, supply and ground alike. Each SRAM is counted at 5 mA, 40 mA for the eight, and the logic at the activity of the workload run. The limit holds for the block and the chip together, because the chip's drop up to the strap ends adds to the block's. The block's own drop is measured with ideal supplies at its strap ends, and what remains of the 3% is the chip grid's share, which the Integration notes give.

Size
----

``CHANNELS`` is the sizing parameter. It is 4, and 3 to 5 are allowed (six to ten SRAMs). It is set after the first synthesis to the count whose cell total comes nearest to 34,000, provided that count meets the outline targets. The scan chains do not bound it, because chains are added or lengthened rather than a width or depth cut.

The table gives the planned cells and those of the sky130 synthesis recorded in runs/ as ``synth-1`` (slow corner, registers kept, 4 channels). Wrapper rows include the read data registers and the logic that synthesis moved into them across module borders.

.. list-table:: Cells by unit at CHANNELS = 4, synthesis run synth-1
   :header-rows: 1

   * - unit
     - copies
     - planned cells
     - measured cells
     - measured flops
   * - ``olt_aligner``
     - per channel
     - 3,000
     - 1,354
     - 437
   * - ``olt_decoder``
     - per channel
     - 600
     - 506
     - 53
   * - ``olt_ranging`` with its node RAM wrapper
     - per channel
     - 2,200
     - 1,676
     - 588
   * - ``olt_payload`` with its buffer wrapper
     - per channel
     - 800
     - 599
     - 290
   * - ``olt_framer``
     - per channel
     - 900
     - 507
     - 107
   * - channel wiring and clock gates
     - per channel
     -
     - 67
     - 0
   * - ``olt_scheduler``
     - shared
     - 1,200
     - 1,333
     - 383
   * - ``olt_trigger``
     - shared
     - 300
     - 153
     - 153
   * - ``olt_regs`` with its synchronizers
     - shared
     - 1,600
     - 2,553
     - 498
   * - reset synchronizers and top
     - shared
     - 100
     - 56
     - 4
   * - total
     -
     - 33,200
     - 22,931
     - 6,938

A channel measured 4,709 cells and the shared units 4,095 in synth-1, so three channels would give about 18,200 cells, four 22,931 and five about 27,600, and five would come nearest to 34,000. Five channels cannot meet the outline targets, however, so ``CHANNELS`` stays 4 and the planned size of the block is corrected to the measured count. Nothing is added to reach 34,000. The aligners came in at less than half their planned size, because the vote needs only transition counts and four sums, and the search only a 40-bit window.

The trial synthesis ``synth-2`` measured both counts on the present RTL, with the 17-entry grant record. The outline is solved as under Outline, at 45% start utilization.

.. list-table:: Four and five channels, synthesis run synth-2
   :header-rows: 1

   * - channels
     - cells
     - flops
     - scan-inserted cell area
     - outline at 45%
     - keep-out
     - row length
     - macros need
     - spare after the corridor
   * - 4
     - 23,303
     - 7,107
     - 333,880 um2
     - 2,054.82 x 1,642.88 um
     - 581.02 um
     - 5,528 um
     - 4,852 um
     - 462 um
   * - 5
     - 28,947
     - 8,834
     - 414,729 um2
     - 2,292.64 x 1,833.28 um
     - 648.31 um
     - 6,174 um
     - 6,094 um
     - -135 um

The stacking bound follows from the macros' orientation and heights. Macros keep N, FN, S or FS orientation, because a turned SRAM's met3 and met4 pins and ring would run against each layer's routing direction, and its met4 ring would lie parallel to the met5 straps. East of the keep-out a column of macros stands on the south band, taken here at the sizing estimate of 180 um (the floorplan's band is 195 um), and over the keep-out a column stands on the keep-out. With 40 um between neighbours, a column of space ``S`` holds ``floor((S + 40) / (h + 40))`` macros of height ``h``, counted with the lower node-state macro (397.5 um). At five channels the 1,632 um above the band hold three macros, and the 1,174 um over the keep-out hold two. The macros therefore stand in three rows, two across the core (2,270.56 um each) and one east of the keep-out (1,633.29 um), 6,174 um in all. A row of ``n`` macros flush with both core edges needs their widths and ``n - 1`` channels, so the five payload macros (683.1 um wide) and five node-state macros (479.78 um) need 5,814 um plus seven channels, 6,094 um. The lowest row must also leave the corridor that joins the band to the logic over the keep-out, 214.57 um wide in the four-channel floorplan. That leaves the five-channel outline 135 um short, before any pin channel, so no arrangement of ten macros fits it. At four channels the same count leaves 462 um spare, and the arrangement under Floorplan placed and routed. ``make size-channels`` repeats the syntheses at three, four and five channels and this count on the present RTL, and Derivatives gives its figures.

After RTL freeze the readout's half-word flag, the register port's holding flops and the 17-entry grant record were added. Run route-6 measured 23,277 logic cells and 7,099 registers after layout, of which 7,016 are line flops in the seven line chains (1,002 or 1,003 each) and 83 register clock flops in the eighth. On the frozen outline the start utilization of releases 1.0 to 1.3 is 46.00% (333,880 um2 of scan-inserted cells in 725,867 um2 of placeable area). That is at the edge of the one-point tolerance, so about 20 um2 of cells remained before a further RTL change would have taken the start past the tolerance on the fixed outline. Release 2.0 brings the start to 44.15% with its spare cells, as Release 2.0 derives under Start utilization.

Derivatives
-----------

A derivative is this block built from the same RTL at another ``CHANNELS`` value, which Size allows from 3 to 5. The first is a three-channel derivative with six SRAMs, three payload macros (512x32) and three node-state macros (256x32), on an outline of its own. This section gives the figures that bound that outline, and with it the derivative's die area goal. No outline is assumed here, and none of the outlines below is laid out.

``make size-channels`` synthesizes the present RTL on sky130 at three, four and five channels and on IHP SG13G2 at three and four, with the settings of the block (registers kept, technology LEF, slow corner). For each sky130 netlist it measures the scan-inserted cell area as the floorplan stage does, solves the outline at 45% start utilization as under Outline, applies the stacking bound of Size, and then tries the further arrangements and searches for the smallest outlines that this section describes. The figures below are those of run synth-3.

.. list-table:: Trial netlists on the present RTL, run synth-3
   :header-rows: 1

   * - channels
     - sky130 cells
     - flops
     - scan-inserted cell area
     - IHP SG13G2 cells
   * - 3
     - 17,294
     - 5,382
     - 236,159 um2
     - 21,850
   * - 4
     - 23,322
     - 7,107
     - 313,448 um2
     - 29,148
   * - 5
     - 29,053
     - 8,834
     - 390,134 um2
     - not built

Cell counts include the macros. The four-channel sky130 netlist is the one that release 3.0 lays out. The table under Size keeps the figures of run synth-2, which decided the channel count on the RTL of that time. Since then the four-channel cell area has fallen from 333,880 to 313,448 um2, mostly through the register bank gates of release 2.0. On the present RTL the stacking bound therefore leaves 419 um spare at four channels and is 180 um short at five, and the decision stands. Run on the RTL of synth-2 (commit 1fe04c7), the trial gives that run's 462 um and -135 um again.

Spare cells
~~~~~~~~~~~

The spare clusters follow from the outline, because the spare stage covers every row that remains once the keep-out and the halo-grown macros are cut out (see Release 2.0, Spare cells). The trial therefore builds a floorplan for the cover, with the rows cut clear of the keep-out and round the macros as the floorplan stage cuts them, and runs the spare stage's own cover steps on it. On the four-channel floorplan of the frozen outline it gives the 57 clusters that the spare stage placed (run trial-2). With one node-state macro left out it gives 67, and ``make size-channels-cases`` requires that case to fail the comparison, so a cover that drifts from the stage's is seen.

No arrangement of the six macros fits the 45% outline, so the three-channel cover is counted on the arrangement of the smallest outline by the four-channel floorplan's rules (2,007.90 x 1,607.52 um, below). It takes 69 clusters of the usual 12 cells. A cluster takes 116.36 um2, so the spares take 8,029 um2 and the scan-inserted cell area with them is 244,188 um2. The count belongs to that arrangement, and the spare stage counts the cover again on the derivative's own floorplan.

Outline at 45%
~~~~~~~~~~~~~~

Solved from the cells alone, as for four and five channels, the 45% outline is 1,770.08 x 1,417.12 um with a 500.85 um keep-out. With the spares it is 1,776.98 x 1,422.56 um with a 502.78 um keep-out. The stacking bound on the first of them works out as follows. Above the 180 um band east of the keep-out the core has 1,417.12 - 21.76 - 180 = 1,215.36 um, which holds ``floor((1,215.36 + 40) / (397.5 + 40))`` = 2 macros, and over the keep-out it has 1,417.12 - 10.88 - 500.85 = 905.39 um, which also holds 2. Both rows therefore span the core, 2 x 1,748 = 3,496 um. The six macros need 3 x 683.1 + 3 x 479.78 = 3,488.64 um and four channels of 40 um, 3,648.64 um. With the 214.57 um corridor the rows are 367 um short, and without it 153 um short. On the outline with the spares they are 353 um short.

These arrangements were also tried on the 45% outline, and none fits:

- A third row east of the keep-out needs 3 x 397.5 + 2 x 40 = 1,272.5 um above the band, which leaves a band of 122.9 um. The band holds the same logic in every channel, and at the four-channel sizing estimate of 180 um on the frozen outline each channel's slice is 364.43 um wide. Three slices here are 419.40 um wide, so the same band area per channel needs 180 x 364.43 / 419.40 = 156.4 um, and the floorplan check asks for at least 150 um.
- A third row over the keep-out needs the same 1,272.5 um, where 905.4 um are free.
- Rows by the four-channel floorplan's rules (below) have room for two rows only, the lower one east of the corridor, and the best split leaves its fullest row 516 um short. With the floorplan check's least sizes it is 454 um short.
- Turned macros gain nothing. Macros keep N, FN, S or FS orientation (Size), and a flipped macro has the footprint of an upright one.

Smallest outlines
~~~~~~~~~~~~~~~~~

The trial steps the 5:4 outline up one site at a time from the 45% outline, with the keep-out rule unchanged (square, south-west, a tenth of the outline's area), until the macros fit. It does so for three sets of rules:

- The stacking bound of Size. Every row is counted as tall as a node-state macro, macros stand flush with the core edges 40 um apart, and the corridor is left once. This bound is generous, so a smaller 5:4 outline holds no row arrangement of the macros.
- The four-channel floorplan's rules. Each row is as tall as its tallest macro, and its top lies on the 6.9 um routing grid. Macros keep their 20 um halo from every core edge, rows stand 60 um apart and macros in a row 40 um apart. The lowest macro's halo stands on the 180 um band, a row that reaches over the keep-out leaves the 100 um strip above it, and a row beside the keep-out leaves the 214.57 um corridor. On the frozen four-channel outline these rules hold the eight macros with 60 um of room in the fullest row.
- The floorplan check's least sizes. These are the same rules with a band of 150 um or the four-channel band's area per channel, whichever is more, a corridor of 150 um beyond the keep-out's 2.76 um margin, and rows 40 um apart. Rows 40 um apart leave no cell rows between them, so no register can stand in front of a macro's data pins.

.. list-table:: Outlines at three channels, run synth-3
   :header-rows: 1

   * - outline
     - die
     - die area
     - keep-out
     - macro rows
     - spare length
     - start with the spares
   * - 45%, from the cells alone
     - 1,770.08 x 1,417.12 um
     - 2.508 mm2
     - 500.85 um
     - 2 by the bound
     - -367 um
     - 46.38%
   * - 45%, with the spares
     - 1,776.98 x 1,422.56 um
     - 2.528 mm2
     - 502.78 um
     - 2 by the bound
     - -353 um
     - 44.90%
   * - smallest for the stacking bound
     - 1,844.60 x 1,476.96 um
     - 2.724 mm2
     - 521.96 um
     - 3 by the bound
     - +1,133 um
     - 33.99%
   * - smallest for the floorplan check's least sizes
     - 1,961.90 x 1,569.44 um
     - 3.079 mm2
     - 554.90 um
     - 3, see below
     - 0 um
     - 23.62%
   * - smallest for the four-channel floorplan's rules
     - 2,007.90 x 1,607.52 um
     - 3.228 mm2
     - 568.14 um
     - 3, see below
     - +426 um
     - 20.94%
   * - the frozen four-channel outline
     - 2,048.38 x 1,640.16 um
     - 3.360 mm2
     - 579.63 um
     - 3, by the four-channel floorplan's rules
     - +467 um
     - 19.02%

The spare length of the bound is its row length less the corridor and the macros' needs. For the other rules it is the room left in the fullest row of the best split, and a negative length is the amount by which that row is short. The start utilization counts the 69 clusters at every outline. On the bound's outlines it counts the halo-grown macros whole, as the solution under Outline does, and on the others where they overlap the core, as the floorplan stage measures.

On the smallest outline for the stacking bound the core has 1,476.96 - 21.76 - 180 = 1,275.20 um above the band, just over the 1,272.5 um of a third row, and one site narrower it has 2.72 um less. Two rows of 1,822.52 um and one of 1,311.60 um east of the keep-out give 4,956.64 um. The macros need 3,488.64 um and three channels, 3,608.64 um, which leaves 1,133 um after the corridor. The height of the third row, not the row length, sets this outline.

On the smallest outline for the four-channel floorplan's rules the rows hold, from the north edge down, the three node-state macros across the core (426 um of room), two payload macros across the core (540 um) and one payload macro east of the corridor (491 um). The core's 1,585.76 um of height take the 180 um band and the lowest halo of 20 um, the three rows of 416.54, 416.54 and 397.5 um, two row channels of 60 um, the top halo of 20 um, and 15.18 um are lost to the routing grid or left above the band. The second row's bottom lies at 695.16 um, over the 690.90 um that the strip needs (568.14 + 2.76 + 100 + 20). On the smallest outline for the least sizes one row of a payload and a node-state macro spans the core and two rows of the same pair stand east of the corridor. Each of those needs 683.1 + 479.78 + 40 = 1,202.88 um and has 1,203.20 um, from 727.66 um (554.90 + 152.76 + 20) to 1,930.86 um.

At 5:4 the six macros, not the cells, set the outline, because a third macro row needs the same height at three channels as at four. An outline that holds them starts at 34% at most by the generous bound, and at 21 to 24% by the floorplan's own rules. The 45% start of the four-channel block cannot be kept. You choose the derivative's outline, and with it its die area goal, from these figures.

Timing
------

Port budgets
~~~~~~~~~~~~

A port budget is the time taken outside the block. It is counted from the mean arrival of the block's clock at its port registers, so the clock tree's insertion delay is not charged to the ports and the spread of arrival across the port registers comes out of the block's share.

.. list-table::
   :header-rows: 1

   * - interface
     - clock
     - outside
     - inside (period less budget)
   * - PHY samples in, line words out
     - ``clk_line``
     - 4.4 ns
     - 12.475 - 4.4 = 8.075 ns
   * - trigger command in
     - ``clk_line``
     - 6.2 ns
     - 12.475 - 6.2 = 6.275 ns
   * - readout link, each way
     - ``clk_line``
     - 5.6 ns
     - 12.475 - 5.6 = 6.875 ns
   * - register port, each way
     - ``clk_reg``
     - 16 ns
     - 40 - 16 = 24 ns
   * - other inputs and outputs in functional mode
     - the clock of their domain
     - 6.2 ns in, 5.6 ns out
     - as the trigger and readout rows
   * - every port in shift mode
     - both, 50 ns
     - 20 ns
     - 30 ns

Because the budgets count from the mean arrival, the port registers must be clocked close together: each within 2% of the period or 300 ps of the mean, whichever is larger (0.300 ns on ``clk_line``, 0.800 ns on ``clk_reg``), and with macros on the path 3% or 500 ps. The project's clock measurement holds the routed layout to this at both sign-off corners.

Uncertainty is 0.37 ns for setup and 0.05 ns for hold, on every clock in every mode, and comes out of the inside share.

Corners
~~~~~~~

.. list-table::
   :header-rows: 1

   * - check
     - corners
     - derate
   * - setup
     - ss_100C_1v60
     - 5% OCV
   * - hold
     - ss_100C_1v60 and ff_n40C_1v95
     - 5% OCV

The SRAM macros have a single typical Liberty view (25 C, 1.8 V), which is used at both corners. Every slack on a path into or out of a macro is therefore an estimate. On that view the read data appear 0.34 to 0.53 ns after the falling edge, so the half-cycle path to the wrapper register has about 12.475 / 2 - 0.53 - 0.37 = 5.34 ns for wire and setup. This is an estimate, and the slow corner will take more. From release 1.3 a clock gate delays the macro's clock but not the register's, which shortens this path by the gate's delay (see Release 1.3, Timing of release 1.3).

The views hold the address and mask pins to 0.04 ns of transition, the top of their tables and below what any sky130_fd_sc_hd cell drives into the pin at ss. From release 3.1 those pins are held to 0.5 ns, the views' own default_max_transition, so that setup and hold into the macros are read no further beyond the tables than the views allow elsewhere. A buffer next to the pin meets it. The flow and sign-off read copies of the views that carry that limit, because the SDC can set a transition limit only on the design, ports and clocks. Every other pin is held to the constraints' 1.5 ns.

Crossings
~~~~~~~~~

The only paths between ``clk_reg`` and ``clk_line`` belong to the register port. The request flop ``line_request``, not the ``reg_req`` pin, crosses into the line domain through a synchronizer, and the acknowledge crosses back through another. Address, direction and write data are loaded into ``clk_reg`` holding flops with the request and sampled in the line domain only once the synchronized request qualifies them, so they cross from those flops and never from the pins. Read data travel the other way to the ``clk_reg`` capture register, held stable and qualified by the synchronized acknowledge. The constraints list these paths as crossings, and every timing exception in them carries its written reason. No blanket false path is set between the clocks.

Verification
------------

The reference model predicts every line word, readout word, node state update and status counter from the stimulus, following the Interface. The self-checking top-level testbench is written from the Interface and this page, drives the ports only, compares every output with the model and reads status through the register port. It runs on the RTL, on the IHP synthesized netlist and on the sky130 final netlist.

.. list-table::
   :header-rows: 1

   * - run
     - stimulus
     - checked
   * - ``test=workload``
     - back-to-back bursts with 4-cycle guards on every channel, ``ro_ready`` high, a trigger every cycle, odd bursts and zero last pairs among them
     - every output against the model, ``ro_half`` included, the payload bits delivered against those sent, the four figures below, and the activity for power
   * - ``test=one_node``
     - one registered node, minimum slots, back-to-back bursts at RTT 512, and a register write landing inside an open update; at RTT 512, bursts up to 5 cycles late or early with 8- and 12-cycle preambles, and a silent node in a chain of 32-cycle slots; at RTT 1,000, a full grant record
     - every node state update, that the register write wins, that every grant follows the one before at the slot length at RTT 512 with or without a silent node, MISSED_GRANTS for the silent node, and the grant after a place frees in a full record
   * - ``test=disable``
     - a channel disabled and enabled again mid-burst, then every channel disabled in a burst's preamble and enabled again at steps around the burst's end, with the next burst after a single zero cycle
     - the burst completes, the next one is ignored, and the restart is clean, and in the second case that the next burst is delivered whole or passes unseen as the edge of the enable write decides
   * - ``test=reg_reset``
     - ``rst_reg_n`` alone in mid-access and mid-traffic at steps across the synchronizer window, then an access in the first ``clk_reg`` cycle after it, also while a node state write waits for an open update and with a read after that cut write
     - the outcome of each cut transfer that the Interface gives under Resets for the reset's edge, that the new access lands at its own address with its own data, and that a read after a cut write is acknowledged once with its own data
   * - ``test=line_reset``
     - ``rst_line_n`` alone in mid-traffic, then an access in the first cycle after it
     - idle outputs during reset and a clean restart
   * - ``test=overflow``
     - ``ro_ready`` held low until the buffer fills, with even and odd bursts round the cut and the readout resumed inside a cut burst
     - cut and dropped bursts, that a cut ends on a whole word, that no burst joins another, and OVERFLOWS
   * - ``test=errors``
     - code and disparity errors, failed locks, missed delimiters, unsolicited bursts and missed grants, a silent node in a chain of 32-cycle slots, and node state writes inside updates whose bursts lose their light or their delimiter
     - each outcome and its counter, the tags and node state of the bursts after a silent node
   * - ``test=short_preamble``
     - bursts with the shortest preamble, skewed and tied preambles, and after a hand-over, preambles on every channel whose leading position changes in the lock cycle (each position overtaking each other one, and each lower position drawing level with a higher one) at LOCK_COUNT 24 and lock cycles 3 to 8
     - lock and delimiter found on every burst, and where the leading position changes in the lock cycle, the phase and delimiter position in node state and the payload, which only the samples at the voted phase carry
   * - ``test=ranging``
     - ranging requests beside data grants, on an empty map and replaced while pending, then on each channel in turn a burst that misses its delimiter, followed after one to three zero cycles by a two-cycle burst and a node state write inside the second burst's update
     - each ranging grant and the RANGE read-back, and that the node state write lands and is acknowledged once the update has closed, at the latest by its age limit
   * - ``test=round_robin``
     - the register map's reset values and field widths, CONTROL written to 0xFFFF_FFFF, node maps with several nodes per channel, and each node map word read in all four line phases
     - the reset values and read-back, the round-robin order of data grants, and that an empty map grants nothing
   * - ``test=saturation``
     - invalid payload on every channel and short bursts with no grant until every status counter passes 0xFFF, then a status clear
     - that each counter stops at 0xFFF and counts again from 0 after the clear
   * - ``test=trigger_mask``
     - channels masked and unmasked in running traffic (from release 1.1), with the key cases of release 2.1 at the end of the run
     - every masked and unmasked word outside each CONTROL write's window and one switch per channel inside it

The enable steps of ``test=disable`` depend on the edge ``X`` at which each CONTROL write takes effect, which the register port does not show. Each of their writes therefore also inverts the trigger mask of every channel, and the testbench takes ``X`` from the first trigger that follows the new mask (Interface, Trigger mask changes). The aligner handles the cycle sampled at ``X`` with the new enable, and a cleared enable takes effect at the aligner's first idle cycle after the burst, which here holds the next burst's first samples. The next burst must therefore be delivered whole when the enable is set again at or before the edge that samples its first cycle, and it must pass unseen when the enable is set later. The steps move the write one edge at a time over nine places, which on the 2.0 RTL put ``X`` from 5 edges before that cycle to 3 edges after it (run mut21), and the run fails unless ``X`` fell on the edge before it and on the edge itself.

In ``test=ranging``, two zero cycles between the bursts make the aligner report the first burst's missed delimiter and the second burst's failed lock at the same edge (Units, olt_aligner). The ranging unit takes both as one outcome, so the second burst's update gets none and closes by age, 31 cycles after its detection. In run mut21 the write was acknowledged 46 line cycles after that detection, against 18 or 19 with one or three zero cycles. The write inside that update is held to 20 ``clk_reg`` cycles counted from the later of its first sampling edge and the age limit, in place of the bound that the Interface gives for bursts that keep the format.

In every run, each register access outside a line reset is held to the acknowledge bound of the Interface (Register port, Handshake). Eight deliberate RTL faults, for the cases of the second and later design reviews, are planted in a copy of the project at sign-off, and each must make its run fail. Release 2.0 adds the faults of later releases (see Verification of release 2.0). The fault ``vote_count_reused`` makes the vote compare positions 1 and 2 by their sums up to the cycle before, so that it misses a change of the leading position in the lock cycle, and ``test=short_preamble`` must fail with it at four channels in sign-off and at three channels in ``make bench-channels3``, which CI runs. The testbench cannot tell a design that drops a node write cut by a register reset from one that completes it, because the Interface allows both outcomes for that one transfer.

The workload run prints these figures:

.. list-table::
   :header-rows: 1

   * - figure
     - definition
     - limit
   * - ``payload_bits_per_cycle``
     - payload bits delivered on ``ro_data`` divided by payload cycles driven on ``phy_rx_samples``, per channel, the lowest channel
     - at least 16
   * - ``trigger_latency_cycles``
     - cycles from ``trig_cmd`` sampled to its line word on ``phy_tx_word``
     - the trigger point in the Interface, Fixed latencies
   * - ``lock_cycles``
     - worst lock cycle read from the channels' LOCK registers
     - the lock bound in the Interface, Burst detection and lock
   * - ``upstream_latency_cycles``
     - cycles from the delimiter on ``phy_rx_samples`` to the first payload word on ``ro_data``
     - the upstream point in the Interface, Fixed latencies

The two latencies are the fixed-latency points. The testbench fails unless every trigger and every burst meets them exactly, so a pass on a netlist shows the same counts as on the RTL. A project script runs the testbench on the IHP synthesized netlist and on the sky130 final netlist and compares their figure lines, which shows that both kits give identical cycle counts.

Sign-off runs the testbench on the RTL and the sky130 netlists with coverage and mutants, equivalence, clock-domain crossings, timing in both modes at both corners with extracted parasitics, electrical rules, the power grid and static IR, DRC and LVS. The IHP reference is synthesis only. Its sign-off covers the design description, the testbench on the RTL, the cell count and an early check of its netlist's constraints. Project scripts cover the rest: a scan shift simulation through every chain, a short four-state simulation in which no control output is unknown after reset, the netlist comparison above, and a check in CI that holds the placed design to the floorplan and scan targets on this page (utilization, keep-out, pin sides, macro orientation, chains and routing layers).

Release 1.1
-----------

Trigger mask
~~~~~~~~~~~~

Release 1.1 adds one function to release 1.0. CONTROL bits [16+C-1:16] become TRIGGER_MASK, one bit per channel, read and write, and cleared by the line reset like the rest of the configuration, so software that never writes them sees no change. While a channel's bit is set, every line word of that channel carries 16'h0000 in its trigger field in place of the command, and the rest of the word is built as before. The Interface specifies the register under Registers and the masked words and the timing of a change under Downstream.

The mask is applied in the trigger fan-out, as a gate on the input of each channel's second fan-out register (``fan_cmd``), so no cycle is added, the trigger latency stays 5 cycles and no other path deepens. ``trig_valid`` is not masked, so the framer counts words and frames as before. The mask flops sit in the register unit beside the channel and scheduler enables and drive the gates as an ordinary single-cycle path on ``clk_line``. The release adds no port, clock, crossing or timing exception. Units gives the gate and the flops under olt_trigger and olt_regs.

Build as an ECO
~~~~~~~~~~~~~~~

Release 1.0 (commit f3d8a7c) is signed off and handed off. Its RTL, testbench, model, constraints and flow scripts stay as released, so that make still rebuilds its routed database and signs it off. The RTL change is a patch in ``eco/trigger_mask``, which make applies to a copy of the sources in the build folder. The patched copy is synthesized on both kits. The sky130 netlist is the synthesized netlist of the ECO's sign-off configuration, and the IHP netlist is the IHP reference of release 1.1.

The ECO is a scripted stage of the flow, run by make on the routed 1.0 database, which make first rebuilds with the unchanged 1.0 scripts. The stage takes these steps:

1. Add the four mask flops as scan flops with the line reset, and the changed gates of the ``fan_cmd`` input cones and of the CONTROL read-back, and place them with every unchanged cell locked.
2. Connect the new flops to the ungated ``clk_line`` leaf that clocks ``channel_enable`` and ``sched_enable``. The stage checks this and stops if a new flop lands on a leaf behind a channel's clock gate, because there the flop would miss the one-cycle write strobe while that channel's clock is stopped (review finding E2).
3. Stitch the new flops into the line scan chain that passes nearest, so that every chain stays at 1,030 flops or fewer.
4. Repair slew, capacitance, setup and hold on the new and changed nets by buffering, on global routes and before detailed routing, with every released cell and net held. The new nets run from the register unit over the keep-out to the fan-out registers placed toward each channel, channel 3's in the east of the south band, which is too far for an unbuffered net (review finding E1).
5. Route incrementally, repair antennas, fill and extract. Hold is checked again on the extracted layout by the final report and by sign-off.
6. Write the final report, DEF, netlist, SPEF for each corner and GDS.

The hand-off views of release 1.1 are built from these outputs, and the hand-off's IHP netlist is that of the patched RTL. The ECO netlist is proven equal to the synthesized patched RTL.

Sign-off of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 has two sign-off configurations of its own, one for the sky130 ECO and one for the IHP reference. Both include the locked limits of release 1.0 and describe the patched copy. The IHP configuration runs lock, design, bench and size on the IHP netlist of the patched RTL, as for the 1.0 reference.

The ECO configuration holds the final layout to the routed 1.0 database. These must be unchanged: the outline, the pins and their order, the ports, the position of every cell of the 1.0 database, and the clock tree apart from the new sinks. Its own targets allow no moved cell and bound the cells added, the cells removed and the nets rerouted. The bounds come from the trial ECO run eco-1 with a margin, because the rerouted nets include nets that no synthesis sees (the clock leaf, line reset and ``scan_en`` nets that gain sinks, the restitched chain nets and the neighbours that the router moves), and the added cells include repair and hold buffers (review finding E4).

In the release 1.1 commit, ``make signoff`` builds and signs off release 1.0 and its IHP reference first, then the ECO and the 1.1 IHP reference. The release run is recorded as release-1.1.

Verification of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The testbench and the model of release 1.1 are patched in the same way as the RTL. The bench run ``test=trigger_mask`` masks and unmasks channels in running traffic. Outside the window of each CONTROL write it predicts every masked and unmasked word, and inside the window it accepts only one switch per channel and per write, at a whole word. The 1.0 runs stay in the bench. Among them, ``test=round_robin`` writes all ones to CONTROL, which on release 1.1 also masks every channel until CONTROL is written back (review finding E5). The planted faults ``wrong_channel``, ``crc_unmasked`` and ``mask_kept`` must each make the bench fail.

The project's own checks run on the ECO database as on release 1.0: the scan shift through every chain (the new flops in theirs), the four-state reset check, the floorplan and scan targets, the port register skew, the pin table, and the testbench on the 1.1 IHP reference and the sky130 ECO netlist with identical figures.

Release 1.2
-----------

Channel enable fix
~~~~~~~~~~~~~~~~~~

Releases 1.0 and 1.1 have one defect in the channel enable (review finding E9). A waiting aligner's upstream clock stops with the edge at which the enable goes low, so the aligner never samples the low enable. If that edge loaded a zero cycle, the aligner keeps it with ``enable_seen`` still 1, counts it after a re-enable and detects a burst that is already under way, which the Interface says is ignored.

Release 1.2 fixes the defect and changes nothing else at the ports. The aligner's ``busy`` also includes ``enable_seen``, so the upstream clock runs one more edge after the enable falls. That edge loads ``enable_seen`` with 0 and a fresh sample cycle, and the clock stops at the next edge, so after a re-enable the held cycle is never counted. While the channel is enabled, ``channel_enable`` runs the clock in any case. While it is disabled, the extra edge finds the aligner waiting, where it stays while the enable is low, or in a burst, where ``busy`` holds the clock anyway. The release adds no flop, port, clock, crossing or timing exception. The upstream clock runs one edge longer per disable, which is too little to show in any power figure. Units gives the rule under olt_aligner.

Build as an ECO
~~~~~~~~~~~~~~~

Release 1.1 (commit eb1c5ae) is signed off and handed off, and releases 1.0 and 1.1 keep rebuilding as before. Release 1.2 is a second functional ECO, on the routed 1.1 database. Its RTL change is a patch in ``eco/enable_fix``, which make applies after the patches of release 1.1, in that order, to a copy of the sources in the build folder. The patched copy is synthesized on both kits. The sky130 netlist is the synthesized netlist of the ECO's sign-off configuration, and the IHP netlist is the IHP reference of release 1.2.

The make rules of an ECO release take three inputs of their own: the base layout folder (that of release 1.1 for release 1.2), the release 1.0 scan-inserted start DEF, on which the floorplan check judges the start utilization of the frozen floorplan, and the ordered patch list. The inputs that the release 1.1 stage hashes are unchanged byte for byte, so release 1.1 is not run again and its database does not change (review finding F2).

The released RTL ORs ``channel_enable`` and the three ``busy`` outputs into the enable of each channel's upstream clock gate (``g_channel[N].u_channel.u_upstream_gate.u_cell``), so in the netlist the fix is one ``sky130_fd_sc_hd__or2_1`` per channel (``eco_enable_0`` to ``eco_enable_3``) that ORs the output of the channel's ``enable_seen`` flop into the gate's ``GATE`` input. The ECO stage takes these steps on the routed 1.1 database:

1. Find each channel's ``enable_seen`` flop through the synthesis register record, and count the channels from the database.
2. Find each channel's upstream clock gate by tracing the flop's clock pin up through the clock buffers.
3. Insert the OR in front of the gate's ``GATE`` input, and place it beside the gate with every released cell locked.
4. Check that each OR stands within 25 um of its gate, drives only that gate's enable and takes ``enable_seen`` from a flop that this gate clocks, and that no clock net has changed. The stage makes this check after the edit, after placement and after repair, and stops on a failure, because an OR paired with another channel's gate would leave the defect in place while the clock tree stays untouched (review finding G1).
5. Repair the new nets.

The released detailed route stage (detailed route, antenna check and repair), the finish stage and the report stage then run unchanged in the layout folder of release 1.2. The ECO stitches nothing, so the scan chains and their order are those of release 1.1, and the stage carries the scan chain report of release 1.1 into its own folder for the scan checks. The hand-off views of release 1.2 are built from these outputs, and the hand-off's IHP netlist is that of the 1.2 patched RTL.

Release 1.2 adds the four OR gates. In the trial ECO (run eco-3), repair added one buffer on channel 0's ``enable_seen`` net and the router three antenna diodes, and the sign-off command counted 5 cells added and 21 nets rerouted. The new path runs from ``enable_seen``, which is clocked by the gate's own output, into that gate's enable. It is a clock-gating setup and hold check of a gated-clock launch, and it is timed at ss and ff like every other path. Its launch clock arrives later than the gate's clock by the gate's delay and the tree after it, which shortens the setup window and helps hold. In run eco-3 the ORs stood 4 to 11 um from their gates. On the extracted layout the paths from ``enable_seen`` had at least +6.292 ns of setup slack at ss and +0.888 ns of hold slack at ff, and the OR took 0.55 to 0.78 ns from the released paths into each enable, whose worst setup slack fell from +3.675 to +3.127 ns. ``make gating-check-trigger_mask`` and the checks of release 1.2 report these checks on both layouts, and ``make worst-paths`` prints them.

Sign-off of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 has two sign-off configurations of its own, one for the sky130 ECO and one for the IHP reference, which runs lock, design, bench and size on the IHP netlist of the 1.2 patched RTL. Both include the locked limits of release 1.0.

The ECO configuration holds the final layout to the routed 1.1 database. The outline, the pins and their order, the ports, the position of every cell of the 1.1 database and the clock tree must be unchanged, with no exception, because the fix adds no flop and changes no clock net. Its own targets come from a trial ECO run with the margin of release 1.1, and allow no cell moved, removed or resized.

In the release 1.2 commit, ``make signoff`` rebuilds and signs off releases 1.0, 1.1 and 1.2 in that order, each with its IHP reference, and runs the sign-off command under the release bars on the configuration of release 1.2.

Verification of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The testbench of release 1.2 is patched in the same way as the RTL. The run ``test=disable`` gains a check of the corner at the ports: a channel disabled at the edge that samples the first zero cycle after a burst and enabled again during a later burst must ignore that burst. Like every bench run, it runs on the RTL and on both kits' netlists. The planted fault ``fix_removed`` takes the fix out of the patched copy and must make that run fail.

The enable corner sweep (``make enable-corner``) disables and re-enables channel 0 around the ends of bursts in 6,480 trials, some 3.2 million line cycles. It reads internal aligner signals to classify each trial and is far too long for a four-state gate-level simulation, so it cannot run as it stands on a flat netlist (review finding F1). Inside ``make signoff`` the full sweep runs on the 1.2 patched RTL and must pass. On the ECO netlist a shorter sweep runs from the ports alone, limited to the disable offsets at which the RTL run logs a stale zero cycle. The RTL run lists the trials whose disable met a stale zero cycle (641 of the 6,480), and the netlist run replays exactly those trials from the ports, meeting each register acknowledge on its listed line edge, in some 324,000 line cycles (17 seconds at four threads in run eco-3). On the RTL of releases 1.0 and 1.1 the sweep still fails, in 418 trials.

Three further checks of the 1.2 testbench close cases that release 1.1 listed as open. The run ``test=reg_reset`` cuts CONTROL writes by ``rst_reg_n`` at the edges that the Interface gives under Resets and checks the predicted word on read-back, and the planted fault ``control_cut`` must make it fail. The run ``test=round_robin`` reads each node map word in all four line phases against the scheduler's turn, so a map written on a read is caught on every run and not by chance. The run ``test=line_reset`` pulses ``rst_line_n`` in test mode between two ``clk_line`` edges, inside bursts, and reads DELIM_MISSES after each pulse, so that a flop of the lock path without its reset is seen.

The project's own checks run on the ECO database as on release 1.1: the scan shift through every chain, the four-state reset check, the floorplan and scan targets, the port register skew, the pin table, equivalence of the ECO netlist with the 1.2 patched RTL, and the testbench on the 1.2 IHP reference and the sky130 ECO netlist with identical figures, and the clock gating checks of the upstream clock gates. The planted case ``wrong_gate``, in which each OR drives the next channel's gate, must stop the ECO stage at its clock gate check.

Release 1.3
-----------

SRAM clock gating
~~~~~~~~~~~~~~~~~

Release 1.3 lowers the power of the block and changes no function. The ports, registers, cycle counts and testbench figures are those of release 1.2, and the testbench is the 1.2 testbench unchanged.

Run power-1 split the 146.685 mW that the sign-off run of release 1.2 gives on the workload. Of that, 72 mW is the fixed 9 mW (5 mA) that the limits add for each SRAM, which no design change moves. Of the 74.7 mW that can change, 30.1 mW is the SRAMs' own Liberty power. Their views charge a fixed energy on every edge of every port clock, selected or not (13.8 pJ on the 512x32 and 9.6 pJ on the 256x32), and in releases 1.0 to 1.2 every port clock runs on every line edge. On the workload a payload port is selected on 7 to 8% of cycles, a node-state port 0 on about 8% and a node-state port 1 never.

In release 1.3 each used port's clock passes through an ``olt_clock_gate`` in its wrapper (``sky130_fd_sc_hd__sdlclkp_4``), whose test enable is ``scan_en`` as for the channel gates. The macro registers csb at each rising edge it sees, and through the low phase of a selected edge its control holds the word line and sense enable on. A clock stopped low straight after a selected edge would leave them on until the next select, a state that the macro's views do not cover (review finding H1). Each gate is therefore enabled in every cycle in which its port is selected and in the cycle after it. The gate's latch takes its enable while the clock is low, so an edge passes when the enable was high in the cycle that the edge ends. The port is then clocked at every selected edge and at one edge more after each run of them, at which the macro registers csb high, and its clock stops low with the port deselected.

.. list-table::
   :header-rows: 1

   * - port
     - clock up to release 1.2
     - clock in release 1.3
     - enable
     - the clock stops
   * - payload buffer, port 0 (write)
     - ``clk_upstream``
     - ``clk_line`` through ``u_write_gate``
     - ``we`` OR ``write_late``
     - low, after the edge that follows the last write
   * - payload buffer, port 1 (read)
     - ``clk_line``
     - ``clk_line`` through ``u_read_gate``
     - ``re`` OR ``read_pending``
     - low, after the edge that follows the last read
   * - node state, port 0 (read and write)
     - ``clk_line``
     - ``clk_line`` through ``u_port_gate``
     - ``cs`` OR ``select_late``
     - low, after the edge that follows the last access
   * - node state, port 1 (unused)
     - ``clk_line``
     - tied high
     - none
     - high, with no edge

``write_late`` and ``select_late`` are new one-bit flops on ``clk_line`` without reset, which load ``we`` and ``cs`` at every edge. ``read_pending`` is the flag that the payload wrapper already has, which loads ``re``. The wrappers' ``read_pending`` and read data registers stay on the ungated ``clk_line``. With ``clk1`` held high the unused port's control keeps its word line off and its bit lines precharged, whatever its csb register held at power-up. Tied low, that register would never be loaded.

Up to release 1.2 the payload write port runs on ``clk_upstream``, which the channel's upstream gate can stop at the edge after the last write, before the macro's extra edge. Release 1.3 gates that port from ``clk_line``, the free clock from which ``clk_upstream`` is gated. No unit gets an edge that it did not get in release 1.2:

- ``clk_upstream``, its gate and every other clock net are unchanged.
- A write needs csb0 low at an edge, so ``we`` must be high in the cycle before it. ``we`` is ``write_pending``, which is part of the payload unit's ``busy`` and so holds the upstream gate open for that same edge. Each write therefore happens at the edge where it happened in release 1.2, and the extra edge after the last write finds csb0 high.
- Every other port's clock is ``clk_line`` in release 1.2 and a subset of its edges in release 1.3, and each edge removed is one at which the port is deselected.

The other way, in which the payload unit's ``busy`` holds ``clk_upstream`` for one more edge, was not taken, because it gives the aligner, the decoder and the payload write side an extra edge after each last write.

The IHP wrappers gate the same ports with the same enables through ``olt_clock_gate`` (``sg13g2_slgcp_1``): ``A_CLK`` and ``B_CLK`` of the two-port 512x32, and ``A_CLK`` of the single-port 256x32, which has no second port. Both kits synthesize the one patched tree with kit code only in the wrappers, and the synthesis check reports only library cells on both.

Build as an ECO
~~~~~~~~~~~~~~~

Release 1.2 (commit 45ad936) is signed off, and releases 1.0, 1.1 and 1.2 keep rebuilding as before. Release 1.3 is a third ECO, on the routed 1.2 database. Its RTL change is the patch ``eco/sram_gating/rtl.patch``, which make applies after the patches of releases 1.1 and 1.2, in the order that the ECO make rules list, to a copy of the sources under ``build/eco/sram_gating/src``. It changes the four kit wrappers, and ``olt_payload``, ``olt_ranging`` and ``olt_channel`` only to bring ``scan_en`` to the wrappers and to clock both ports of the payload RAM from ``clk``. Release 1.3 has no testbench patch.

The ECO stage (``flow/eco_sram_gating.tcl``) takes these steps on the routed 1.2 database:

1. Find the SRAM macros, their port clock pins by the Liberty clock attribute, and the ports in use. A port whose csb is driven by a tie cell is unused. On the 1.2 database the stage counts 8 macros with 12 used and 4 unused port clocks, and it stops unless the used ports are those that the patched synthesis gates.
2. Read the cones of the 12 gates and the 8 late flags, 160 cells, that ``flow/eco_cones.py`` extracts from the patched synthesis. No net of the released netlist can serve as an enable, because each node-state csb0 is driven by a NOR, so its select exists only as a complement, and the payload selects reach csb through repair inverters (review finding H3).
3. Insert each gate beside its pin, with ``GCLK`` driving that pin alone and its clock taken from the net that drove the pin. The payload write pins hang on ``clk_upstream`` leaves, so their gates take the nearest ungated ``clk_line`` leaf instead. Tie each ``clk1`` high with a new tie cell, and remove the eight leaf buffers left without load: four that drove only a node-state ``clk1`` and four ``clk_upstream`` leaf buffers that drove only a payload ``clk0`` (review finding H4).
4. Copy the cone cells, make the late flags as scan flops on the clocks of their gates, and stitch each flag into the line chain that passes nearest and has room.
5. Place the gates and ties first, then the flags and cone cells, with every released cell locked.
6. Time the macro pins and the new enables on global routes: hold into the macro pins at ff, setup into them and the half-cycle reads from dout at ss, and each gate enable at ss and ff. Free the macro input nets whose hold at ff is under 0.2 ns, repair hold there to that margin and then repair slew (review finding H6). The released cells stay locked through repair (review finding H8).
7. Write the edited netlist. The equivalence checker must prove it equal to the patched RTL before the route stage runs.

After the edit, after placement and after repair the stage checks each gate, and it stops on a failure:

- ``GCLK`` drives its macro pin alone.
- The gate stands within 120 um of that pin. The payload write pins lie in the 40 um channels between macros, which hold no rows (review finding H5).
- Its clock comes from the net that drove the pin or from an ungated leaf of the clock that synthesis gives it.
- Its enable equals NOT csb OR a late flag, where the late flag is a flop clocked by ungated ``clk_line`` whose data equal NOT csb.

The enable is judged by function. The stage evaluates the Liberty functions of the cone over every combination of up to 20 variables, and over 65,536 random patterns for a larger support. The payload write enables have 2 variables, the payload read enables 25 and the node-state enables 211, so only the write enables are proven by this check (review finding H7). The planted fault ``csb_enable``, in which the first gate takes its port's csb as its enable, must stop the stage with ``FAIL gate``.

The released route stage (detailed route, antenna check and repair), the finish stage and the report stage then run in the layout folder of release 1.3. The hand-off views of release 1.3 are built from these outputs, and the hand-off's IHP netlist is that of the 1.3 patched RTL. In the stage's log of the present 1.3 layout, eleven gates stand 25 to 46 um from their pins and channel 1's write gate 115.4 um, and the payload write gates take ``clk_line`` leaves 71 to 128 um from their pins.

Timing of release 1.3
~~~~~~~~~~~~~~~~~~~~~

Each gate adds its delay to its macro's clock. The gating report (``make gating-check-sram_gating``) gives the arrival of each SRAM port clock and the slacks below on an extracted layout, for release 1.3 that of run eco-6, the signed-off ECO. Against release 1.2 the clock of each payload read port and node-state port arrives 0.31 to 0.37 ns later at ss and 0.08 to 0.10 ns later at ff. The payload write ports also changed their leaf from ``clk_upstream`` to ``clk_line``, and theirs arrive 0.30 to 0.60 ns later at ss and 0.12 to 0.17 ns later at ff. Every figure through a macro rests on its typical-only view and is an estimate.

.. list-table:: Slacks over the eight macros and the twelve SRAM port gates, gating reports of release 1.2 and of the layout of run eco-6
   :header-rows: 1

   * - check
     - corner
     - release 1.2 (ns)
     - release 1.3 (ns)
   * - hold into the macro inputs
     - ff
     - +0.234 to +0.355
     - +0.135 to +0.257
   * - setup into the macro inputs
     - ss
     - +3.614 to +6.544
     - +3.907 to +6.343
   * - half-cycle read from dout into the wrapper register
     - ss
     - +3.606 to +4.388
     - +3.268 to +4.056
   * - SRAM port gate enables, setup
     - ss
     -
     - +2.288 at worst
   * - SRAM port gate enables, hold
     - ff
     -
     - +0.274 at worst
   * - upstream gate enables, setup
     - ss
     - +3.127 at worst
     - +2.898 at worst

Hold into the payload write pins is the case to watch. Their data are launched on ``clk_upstream`` leaves, while their clock now comes through a ``clk_line`` leaf and a gate, which arrive later (review finding H6). The gating check fails on a negative slack, on a used port without a gate and on an unused port clock that is not tied high. The checks of release 1.3 also show it failing on the bad input in ``tests/cases/gating``.

Sign-off of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 has two sign-off configurations of its own, one for the sky130 ECO and one for the IHP reference, which runs lock, design, bench and size on the IHP netlist of the 1.3 patched RTL. Both include the locked limits of release 1.0.

The ECO configuration holds the final layout to the routed 1.2 database. The outline, the pins and their order and the ports must be unchanged with no exception. Placement must keep every cell of 1.2 but the eight removed leaf buffers. The clock tree must be unchanged except at these instances, named one by one, because the sign-off command compares the clock tree by instance and an exception named by macro pin would match nothing (review finding H2): the eight macros, which take new clock drivers, the twelve gates, the eight late flags and the eight removed leaf buffers.

.. list-table::
   :header-rows: 1

   * - figure
     - goal
     - reason
   * - cells_added
     - at most 606
     - trial run eco-5 added 404 cells (12 gates, 8 late flags, 160 cone cells, 4 tie cells, and 220 repair, hold and antenna cells), and half as much again is allowed, as for releases 1.1 and 1.2
   * - nets_rerouted
     - at most 1,575
     - eco-5 counted 1,050, the 697 nets on new cells and the neighbours that the router moved, and half as much again is allowed
   * - cells_removed
     - exactly 8
     - the leaf buffers left without load, and no other cell
   * - cells_resized, cells_moved
     - 0
     - the ECO resizes and moves no released cell
   * - power_mw
     - at most 122
     - the 120.18 mW that run power-1 estimates with the gates and flags, with room for repair cells

Trial run eco-5 signed off the first complete 1.3 layout. It passed 28 checks, with setup slack +0.652 ns at ss and hold slack +0.097 ns at ff as on release 1.2, and 0.536% of static drop on ``VDD``. It failed the frozen, goals, faults and record checks. Frozen placement and cells_moved failed because repair's own legalization moved two released tie cells by one site (review finding H8). The fault ``read_late_only`` failed because it lacked the step that rebuilds the patched copy (review finding H9), and record failed because the recorded figures have no row for release 1.3 yet. The stage and the fault were fixed after that run.

Run eco-6, with those fixes, signed off the 1.3 configuration with 31 checks passed and recorded its figures: setup slack +0.654 ns, hold slack +0.097 ns, 0.536% of static drop, 401 cells added, the 8 leaf buffers removed, none resized or moved, and 1,047 nets rerouted.

In the release 1.3 commit, ``make signoff`` rebuilds and signs off releases 1.0, 1.1, 1.2 and 1.3 in that order, each with its IHP reference, and runs each ECO configuration under the release bars, and ``make handoff`` builds the views of release 1.3. From release 2.0 the main line runs them through ``make rebuild-1.3`` (see Release 2.0, Releases 1.0 to 1.3).

Verification of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The testbench and model of release 1.3 are those of release 1.2, and every bench figure must equal that of release 1.2. The SRAMs' Verilog models have no word-line logic and no power, so neither the bench nor a gate-level run can show H1 or the power saved. H1 is covered by the stage's enable check and by equivalence, and the power by the sign-off power check. The bench does follow the gated edges. The planted fault ``read_late_only`` enables sky130's payload read gate by ``read_pending`` alone, so the macro misses the edge of each read, and it must make ``test=workload`` fail (review finding H9).

The project's own checks run on the ECO database as on release 1.2: the scan shift through every chain (the late flags in theirs), the four-state reset check, the floorplan and scan targets, the port register skew, the pin table, equivalence of the ECO netlist with the 1.3 patched RTL, the testbench on the 1.3 IHP reference and the sky130 ECO netlist with identical figures, and the clock gating checks of the upstream and SRAM port gates.

Power of release 1.3
~~~~~~~~~~~~~~~~~~~~

Run eco-6 gives 120.17 mW on the workload, under the goal of 122 mW, as trial run eco-5 did. The split below takes release 1.2 from run power-1 and release 1.3 from ``make power-split`` on run eco-6. Every SRAM figure is an estimate, because it rests on the macros' typical-only view and the fixed allowance.

.. list-table::
   :header-rows: 1

   * - group
     - release 1.2, run power-1 (mW)
     - release 1.3, run eco-6 (mW)
   * - SRAM macros, own Liberty power
     - 30.131
     - 3.535
   * - SRAM allowance, 5 mA for each of 8
     - 72.000
     - 72.000
   * - sequential cells
     - 27.133
     - 27.169
   * - clock buffers and clock gates
     - 13.271
     - 13.260
   * - combinational cells
     - 4.150
     - 4.209
   * - power_mw
     - 146.685
     - 120.173

The SRAMs' Liberty power came out at the 3.535 mW that power-1 estimated for the gated clocks, and the new gates, flags and repair cells changed the other groups by less than 0.1 mW. Static IR drop is nearly unchanged, because the limits count each SRAM at 5 mA whatever its clock does.

Release 2.0
-----------

Release 1.3 (commit fdfa028) is signed off and handed off. Its three ECOs stand as patches on the release 1.0 tree, and the block holds no spare cell, so a fix after tape-out could not be made in metal alone. Release 2.0 is the block's next base revision. The ECOs are merged into the RTL, the clock power of the flip-flops is recovered by gating register banks, spare cells are placed for metal-only fixes, and the block is laid out again from synthesis and signed off on the same limits. It is a drop-in replacement for release 1.3. The ports, the pin shapes and positions, the outline and the keep-out are those of release 1.3, and so are the registers, cycle counts and testbench figures.

Merged RTL
~~~~~~~~~~

The RTL takes the patches of releases 1.1, 1.2 and 1.3, and the testbench and model take the two testbench patches, applied without fuzz in the order of the release 1.3 build (the trigger mask testbench and RTL, the enable fix RTL and testbench, and the SRAM clock gating RTL). Compared with the 1.3 patched copy that signed off, the RTL, testbench and model differ only in the three file lists, whose paths the copy rule rewrote. ``eco/`` holds no patch until the next ECO. The testbench and model are the 1.2 testbench that release 1.3 also ran, byte for byte, and they stay unchanged and locked for release 2.0, because this release changes power and layout and nothing that the testbench can see. The locked limits of release 1.0 stand, with one goal added, at most 110 mW on the workload (see Power of release 2.0).

Register bank clock gating
~~~~~~~~~~~~~~~~~~~~~~~~~~

In release 1.3 a register that loads only under a condition is an enable flop, or a flop with a reset and a hold multiplexer, which takes the free clock at every edge and keeps its value on the edges without a load. At synthesis of the 1.0 RTL 3,016 of the 7,107 flops were enable flops, and the register unit's reset flops with a load condition came on top. In release 2.0 such a bank is clocked through its own ``olt_clock_gate``, enabled by the bank's load condition, with ``scan_en`` as test enable, and its flops become plain scan flops. Every flop loads at exactly the edges at which it loaded in release 1.3, so nothing changes at the ports.

A bank is gated when these rules hold:

- It holds at least eight flops under one enable.
- Its enable is a register or a short cone of registers, so that the enable path stays well inside the cycle, because the gate's clock arrives 0.3 to 0.5 ns ahead of the flops' clock.
- It does not load at almost every edge that it receives, where a gate would save nothing.

The storage arrays are gated per entry. Each grant record entry opens at the push that writes it, and each descriptor entry at the close of the burst that uses it. The gates stand in the units, on the clock of their bank's domain. Units lists every gate with its bank, flops, enable and expected duty, and the table sums them.

.. list-table:: Register bank gates of release 2.0
   :header-rows: 1

   * - unit
     - gates
     - flops behind them
     - enables
     - expected duty
   * - ``olt_ranging``, each channel
     - 21 (84 in all)
     - 420 (1,680)
     - the push into each of the 17 grant record entries, the opening of an update, and the read steps of an update
     - a record entry one edge in 544 or fewer, the others once or twice per update
   * - ``olt_payload``, each channel
     - 13 (52 in all)
     - 158 (632)
     - word allocation, word completion, commit, the close of a burst for each of the 8 descriptor entries, fetch and fetched data valid
     - once per word, up to half the edges during a burst, and a descriptor entry once every eight bursts
   * - ``olt_regs``
     - 39
     - 521
     - request load and read capture on ``clk_reg``, access start and access data, the CONTROL, RTT and RANGE writes, and each status counter's and lock record's events and clear on ``clk_line``
     - one edge per access, write or event
   * - ``olt_scheduler``
     - 13
     - 297
     - a node map write to each half map, a RANGE request, and each channel's wait for slot data
     - a few edges at configuration, and one edge per grant
   * - total
     - 188
     - 3,130
     -
     -

Some banks stay on their free clock. The aligner's ``vote_margin`` holds only in preamble cycle 1 of a burst and loads at every other edge that it receives, and the framers' line word registers load at almost every edge, so a gate would save almost nothing. The payload unit's ``ro_data`` and ``ro_tag`` load on a condition that depends on the ``ro_ready`` input, not on registers alone, and they are the link's output registers. The scheduler's pick register loads on the served channel's 64-bit map reduced to one bit, a cone too long for a gate's enable. A descriptor entry's tag loads at another edge than the entry's end fields and stays with its enable on ``clk_upstream``. Every other bank with a load condition holds fewer than eight flops.

In the register unit and the scheduler, every gated bank whose flops have an asynchronous reset also opens its gate while the reset of its domain is asserted (the synchronized ``rst_line_n`` or ``rst_reg_n``). The reset stays asynchronous, and the extra edges only load the reset value again. A simulator that starts with the reset already asserted sees no reset edge, so without these edges such a bank would never take its reset value there, and CONTROL would read back 0 in place of 0xf after reset (review finding B6). The ranging unit's gated banks have no reset. In the payload unit the fill, commit and read pointers keep their asynchronous reset, whose value is zero, and their gates have no reset term.

Synthesis of the 2.0 RTL on sky130 gives 7,119 flops, as release 1.3 has, and 208 clock gates, 20 of them those of release 1.3 (4 upstream, 4 ranging and 12 SRAM port gates). The standard-cell area falls from 290,042 um2 before gating to 269,151 um2 (run trial-2). The IHP reference takes the same RTL and gets the same gates through its own ``olt_clock_gate``, as Kit changes describes.

Spare cells
~~~~~~~~~~~

Release 2.0 holds clusters of spare cells, so that a fix after tape-out can be made in metal alone. A layout stage between the scan swap and global placement takes the rows that remain once the macros with their halos and the keep-out are cut out, and sets the clusters so that every point of every row's centre line, where the centres of cells lie, is within 150 um of a cluster's centre, measured as a Manhattan distance. The channels between macros that hold no rows need no cluster of their own, because no cell can stand in them. The clusters are placed fixed before any logic, as cells of the start utilization.

Each cluster holds the logic that the ECOs of releases 1.1 to 1.3 needed and that a metal fix commonly takes. Two-input gates and inverters made the trigger mask and the channel enable fix, the SRAM clock gating took a clock gate and a late flag flop for each port, and a strong buffer carries a new net across the 150 um reach. Every cell has drive strength 1, or 2 where that costs no area.

.. list-table::
   :header-rows: 1

   * - kind
     - cell
     - per cluster
   * - ``nand2``, ``nor2``, ``and2``, ``xor2``
     - ``nand2_1``, ``nor2_1``, ``and2_1``, ``xor2_1``
     - 1 each
   * - ``or2``, ``mux2``
     - ``or2_2``, ``mux2_2``
     - 1 each
   * - ``inv``
     - ``inv_2``
     - 2
   * - ``buf``
     - ``buf_8``
     - 1
   * - ``flop``
     - ``sdfrtp_1``, scan flop with reset
     - 1
   * - ``icg``
     - ``sdlclkp_1``, clock gate
     - 1
   * - ``tie``
     - ``conb_1``
     - 1

A cluster takes 116.36 um2. Every input of a spare is tied to the ``LO`` output of its cluster's own tie cell and every output is left open. The flop is therefore held in reset with its clock low, so its output is a known constant from power-up and it stands outside the scan chains. The cells are named ``spare_<cluster>_<kind>_<n>``, so that an ECO script and the sign-off command's exceptions find them by name. ``make spare-report`` lists the clusters and measures, on the placed or routed layout, the largest distance from a logic cell to the nearest cluster and to the nearest spare of each kind. It fails when a logic cell lies more than 150 um from every cluster, or when a spare has lost its place, its cell or its tie.

On the merged release 1.3 netlist, before register bank gating, the cover needed 57 clusters, 684 cells and 6,633 um2, 1.94% of the cell area, and in run spares-1 the largest distance from a logic cell to a cluster was 145.8 um after placement and 145.1 um on the final layout. On the 2.0 netlist it needed the same 57 clusters, 684 cells and 6,633 um2, about 2.1% of the smaller cell area (run trial-2).

The spares need no exception at sign-off. The sign-off command's structure check accepts their tied inputs and open outputs as they are, and an [[allow]] entry naming ``spare_*`` would make it fail, because an entry that matches no finding fails that check (run spares-1). Three of the project's own checks leave the spares out by name, because a spare flop stands off the chains with its clock tied low and a spare clock gate has its test enable tied low. The floorplan check does not count a spare flop as a flop off its chain, the clock measurement does not count its clock pin, and the scan shift check leaves out the spare flops and clock gates. The bad-input cases of the first two show that a flop of the logic taken off its chain, or clocked by a spare's tie net, still fails.

Start utilization
~~~~~~~~~~~~~~~~~

The outline is frozen, so the register bank gating and the spares move the start utilization, and the specification's 45% within one point must still hold. The table follows it from release 1.0 on the 725,867 um2 of placeable area.

.. list-table::
   :header-rows: 1

   * - netlist
     - scan-inserted cell area
     - start utilization
     - source
   * - releases 1.0 to 1.3
     - 333,880 um2
     - 46.00%
     - runs synth-2 and route-6
   * - ECOs merged, before gating
     - 334,711 um2
     - 46.11%
     - run spares-1
   * - bank gates added
     - about 313,800 um2
     - 43.23%
     - run trial-2, floorplan stage
   * - with 57 spare clusters, 684 cells, 6,633 um2
     - about 320,450 um2
     - 44.15%
     - run trial-2, spare stage

An enable flop that goes behind a gate saves about 10 um2 (``sedfxtp_1`` at 36.28 um2 against ``sdfxtp_1`` at 26.28 um2), a flop with a reset saves its load multiplexer, and each gate costs 22.52 um2 (``sdlclkp_4``). Synthesis measured 20,891 um2 less in all, which takes the start below 44%. The spares bring it back inside the tolerance. The floorplan stage therefore reports the start without the spares and leaves the judgement to the spare stage and the floorplan check, which count them. No cell is added to fill area.

Implementation
~~~~~~~~~~~~~~

The full flow runs again from synthesis, on the frozen outline, keep-out, pin placement, macro placement and region plan of release 1.0. The pin placement script and its settings are those of the release, the pin table in the Integration notes is unchanged, and the pin table check holds the 2.0 layout to it. The layout stages are those of release 1.0 with these changes:

1. The floorplan stage reports the start utilization without the spares.
2. After the scan swap, the spare stage places the clusters fixed, ties their inputs and judges the start utilization with them.
3. Scan stitching leaves the spare flops off the chains.
4. Repair after placement keeps the port nets untouched, so that it cannot take a port's buffer into the logic behind it (review finding B8). The global route stage frees them again for antenna repair.
5. The clock tree is built through the bank gates as through the channel and SRAM port gates. Each gate must stand with its bank, and the port registers must stay within the 300 ps of skew that Timing, Port budgets gives. Hold into the payload macros must stay at least at the +0.135 ns of release 1.3 at ff, so hold repair keeps 0.2 ns at the SRAM clock pins, and the clock gating report fails under +0.135 ns (run trial-2 reached +0.136 ns without it, run trial-3 +0.224 ns with it).
6. After hold repair, in the clock tree and global route stages, slew and load are repaired once more, because a hold buffer can land in front of a port's load (review finding B9).

The detailed route, finish and report stages run as in release 1.0, and ``make handoff`` builds every view of release 2.0 from the final layout, with the spare cell list (each spare's name, cluster, kind, cell, place and status), which is refused when a cluster lacks a kind or its tie or a spare is not fixed.

Releases 1.0 to 1.3
~~~~~~~~~~~~~~~~~~~

The main line's ``make signoff`` builds and signs off release 2.0 and its IHP reference only. Releases 1.0 to 1.3 stay buildable exactly as released. ``make rebuild-1.3`` checks the release 1.3 commit fdfa028 out into a work tree under ``build/rebuild-1.3/src``, and runs that commit's own ``make signoff`` and ``make handoff`` there. These rebuild and sign off 1.0, 1.1, 1.2 and 1.3 in order with the RTL, patches and scripts that made them, and build the 1.3 hand-off views. The target fails unless all four releases give SIGNOFF PASS and the 1.3 abstract exists. The work tree holds no copy of the locked limits, so in those runs the lock check has nothing to compare and is not applicable, and the files that the release commit holds are the ones that its lock held. Building each older commit on its own would build release 1.0 four times over (review finding B3). The ECO stages, make targets and sign-off configurations that the sections on releases 1.1 to 1.3 name stand in the release 1.3 commit, and the main line no longer holds them.

``make lef-compare`` holds the 2.0 hand-off abstract to the rebuilt 1.3 one. It compares the outline, every pin with its shapes, and the obstructions cut round the keep-out, and fails on any difference. It depends on the rebuild and runs once in the release run. ``make lef-compare-cases`` shows it failing on three edits of an abstract (a moved pin, a dropped pin and an obstruction into the keep-out), and the 1.3 abstract compared with itself passes with 735 pins, 1,127 pin shapes and 16 obstructions.

Verification of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The testbench and model are those of release 1.3 unchanged, and every figure must equal that of release 1.3. The twelve bench runs are made on the 2.0 RTL and on both kits' netlists. These faults are planted in a copy of the 2.0 RTL at sign-off, and each must make its run fail:

- the eight faults of release 1.0
- the six faults of releases 1.1 to 1.3 (``wrong_channel``, ``crc_unmasked``, ``mask_kept``, ``fix_removed``, ``control_cut`` and ``read_late_only``), rebased onto the merged RTL so that each applies without fuzz
- ``gate_late``, in which each grant record entry's gate opens one cycle after its push, so that the entry loads the next cycle's grant, and which ``test=one_node`` must catch

The faults of the ECO stages went with those stages. The project's own checks run on the 2.0 database:

- scan shift through every chain, with the spare flops and clock gates left out by name
- the four-state reset check on the RTL and on the synthesized and final netlists
- the floorplan and scan targets, with the start utilization counted with the spares
- the routed region densities
- the port register skew
- the pin table
- the clock gating report, which lists every gate, the registers behind it, its enable's setup at ss and hold at ff, and that its test enable comes from ``scan_en``
- the enable corner sweep on the 2.0 RTL and its replay on the final netlist
- the testbench on the IHP reference and the sky130 final netlist, with identical figures
- the spare report on the final layout

The clock gating report fails on a bad input in which one bank gate's test enable is tied low. The bench passed on the 2.0 RTL and on both kits' synthesized netlists as each group of bank gates was added. In run trial-2 every item of the sign-off command but the record passed, and the project's own checks passed on its layout once the floorplan case and the clock gating report were mended (run trial-2). Run trial-3 gave ``SIGNOFF PASS euraquilo_olt: 30 passed`` and was recorded.

Power of release 2.0
~~~~~~~~~~~~~~~~~~~~

Release 1.3 gives 120.17 mW on the workload, of which 72 mW is the SRAM allowance and 27.2 mW the flip-flops. The goal of at most 110 mW for release 2.0 follows from the share of that which the gates can reach. Run power-2 split the flop and clock power of release 1.3 by register bank and estimated 105.7 mW with the banks gated. Almost all of the saving is in the clock pins of the ranging and payload arrays and in their leaf buffers. The goal leaves about 4 mW for the error of that estimate, which keeps the 1.3 clock tree and activity.

The split below takes release 1.3 from run eco-6 and release 2.0 from ``make power-split`` on run trial-3. Every SRAM figure is an estimate, because it rests on the macros' typical-only view and the fixed allowance.

.. list-table::
   :header-rows: 1

   * - group
     - release 1.3, run eco-6 (mW)
     - release 2.0, run trial-3 (mW)
   * - SRAM macros, own Liberty power
     - 3.535
     - 3.535
   * - SRAM allowance, 5 mA for each of 8
     - 72.000
     - 72.000
   * - sequential cells
     - 27.169
     - 15.215
   * - clock buffers and clock gates
     - 13.260
     - 10.819
   * - combinational cells
     - 4.209
     - 4.112
   * - power_mw
     - 120.173
     - 105.680

Static IR drop on ``VDD`` was 0.54% on release 1.3 (run eco-6) and is 0.46% on release 2.0 (run trial-3).

Release 2.1
-----------

Release 2.0 (commit 368eee9) is signed off and handed off. From release 2.1 on, its base layers are held as they would be for a respin's masks. Every cell keeps its place and orientation, the fill and the supply wiring stay as released, and a later change goes into the metal layers only, through the spare cells that release 2.0 holds. Release 2.1 is the first such change. It removes the trigger mask hazard of review findings E5 and E6, and it is the first use of the spare plan.

Trigger mask write key
~~~~~~~~~~~~~~~~~~~~~~

In releases 1.1 to 2.0 every CONTROL write loads all three of its fields. Software written for release 1.0 may write 0xFFFF_FFFF to CONTROL to enable everything, and from release 1.1 on that write also masks the triggers of every tree until CONTROL is written again (review finding E5). Software written for release 1.0 that changes an enable also writes zeros into the mask, which unmasks a tree that is held for maintenance (E6). A tree that is masked without notice loses its triggers, so release 2.1 removes the hazard in hardware.

From release 2.1 a CONTROL write changes TRIGGER_MASK only when bits [31:24] of the write data hold the mask key 0x5A. Every CONTROL write loads the channel enables and the scheduler enables as before, and a write without the key leaves the mask as it was. Bits [31:24] hold no state and read as 0, so CONTROL still reads back the mask, the scheduler enables and the channel enables. Nothing else changes. The line reset clears the mask, a write with the key takes effect at the same edge ``X`` as the rest of CONTROL, the trigger sampled at ``X - 1`` is the first to follow the new mask, and the trigger latency stays 5 cycles. Software written for release 1.0 never writes the key, so on release 2.1 it can neither set nor clear a mask. Software written for releases 1.1 to 2.0 must add the key to every write that is meant to change the mask. The Interface gives the rule under Register port, Registers, and the Integration notes give the cases for software.

In the RTL the change is the load condition of the four ``trigger_mask`` flops of ``olt_regs``, which stand behind the CONTROL bank gate on ``clk_line``. They load ``access_data[16 +: C]`` only when ``access_data[31:24]`` equals the key. The flops, their clock, reset and scan connections, and the enable of the gate stay as in release 2.0. The change adds no flop, port, clock, crossing or timing exception.

The fix in spare cells
~~~~~~~~~~~~~~~~~~~~~~

In the netlist the change is a compare of eight ``access_data`` bits with a constant and a 2:1 multiplexer in front of each mask flop's data input. The multiplexer passes the net that drove the flop's D pin in release 2.0 when the key matches, and the flop's own output otherwise. The key 0x5A has zeros in bits 24, 26, 29 and 31 and ones in bits 25, 27, 28 and 30. ``eco/mask_key/fix.tcl`` describes the fix as 12 gates, each with its spare kind and the net on each pin, in the order in which they are taken:

.. list-table::
   :header-rows: 1

   * - gate
     - kind
     - inputs
     - output
   * - ``mask_hold_0`` to ``mask_hold_3``
     - ``mux2``
     - the mask flop's Q (A0), the net on its D pin in release 2.0 (A1), ``mask_key_match`` (S)
     - ``mask_next_N``, the mask flop's D pin
   * - ``key_miss_24_26``
     - ``or2``
     - bits 24 and 26
     - ``mask_key_miss_24_26``
   * - ``key_miss_25_27``
     - ``nand2``
     - bits 25 and 27
     - ``mask_key_miss_25_27``
   * - ``key_hit_24_27``
     - ``nor2``
     - the two misses above
     - ``mask_key_hit_24_27``
   * - ``key_hit_west``
     - ``and2``
     - ``mask_key_hit_24_27``, bit 30
     - ``mask_key_hit_west``
   * - ``key_hit_29_31``
     - ``nor2``
     - bits 29 and 31
     - ``mask_key_hit_29_31``
   * - ``key_hit_east``
     - ``and2``
     - ``mask_key_hit_29_31``, bit 28
     - ``mask_key_hit_east``
   * - ``key_match``
     - ``and2``
     - ``mask_key_hit_west``, ``mask_key_hit_east``
     - ``mask_key_match_local``
   * - ``key_drive``
     - ``buf``
     - ``mask_key_match_local``
     - ``mask_key_match``, the four selects

The compare is grouped by where the key flops stand, because the spares are weak and their clusters lie some 150 to 250 um apart. The key bits come from ``access_data`` flops (``sdfxtp_1``, at most 0.103 pF of load at ss). Of the spare gates, a ``nor2_1`` may drive 0.050 pF and an ``xor2_1`` 0.046 pF at ss, against 0.093 pF for a ``nand2_1``, 0.099 pF for an ``and2_1`` and about 0.19 pF for an ``or2_2`` or a ``mux2_2``. Bits 24 to 27 and 30 come from flops to the west and bits 28, 29 and 31 from flops to the east, so each group is compared in the cluster nearest its flops. A ``nor2`` drives only a gate of its own cluster, and of the gates' outputs only those of the ``and2`` gates and of the buffer cross to another cluster. The buffer, a ``buf_8`` beside the key match, drives the four selects, whose multiplexers stand in four clusters round the register unit. The arrangements that failed on the way to this one are given under review finding K7.

Metal-only ECO
~~~~~~~~~~~~~~

``eco/mask_key`` holds the RTL patch, the testbench and model patch, and the fix. make copies ``rtl/``, ``tb/`` and ``model/`` to ``build/eco/mask_key/src`` and applies the two patches in that order without fuzz, never to the sources themselves. The patched copy is synthesized on both kits. The sky130 netlist is the synthesized netlist of the ECO's sign-off configuration, and the IHP netlist is the IHP reference of release 2.1. The ECO make rules of releases 1.1 to 1.3 come back by parameter, not as a copy. Each release names its number and its ordered patches, its fix stands in ``eco/NAME/fix.tcl``, and the base layout folder is that of release 2.0.

``make eco-layout-mask_key`` builds release 2.0 from its own RTL and scripts, then runs these stages on its routed database:

1. Base check. The stage compares the rebuilt base with the fingerprint ``eco/base-2.0.txt``, written from the final DEF of run release-2.0, and stops with "the base differs from the released one" before it edits anything. The fingerprint hashes 145 groups: the die and the rows, the 97,691 components by class (logic cells, or fill, taps and decaps) and by 27.2 um band of height, each with its name, cell, status, place and orientation, and the wiring of ``VDD`` and ``VSS`` by layer with their pins and vias. The metal is thus drawn for the released base, not for a rebuild that a tool change could have moved (review finding K3).
2. Edit. The stage reads the 2.0 final DEF and takes each gate of the fix, in list order, from the nearest free spare of its kind. A spare is free while every input is on its cluster's tie net and its output drives nothing, which is the spare report's test of use. The distance is measured from the mean of the registers that the gate names and the spares already taken that it connects to, and a gate listed beside another (the buffer beside the key match) is measured from that gate's spare alone. The stage connects the spare's inputs, taken off the tie net, and its output, moves the four mask D pins onto the multiplexer outputs, checks that every changed net has one driver and that no cell is unplaced, and frees the changed nets' wiring. It then times the design on placement estimates and stops on a slew or load limit broken at a pin of a changed net, on a negative slack at the mask flops, or on a negative slack worse than that of the base on the same estimate.
3. Trial route. The edit stage routes the changed nets on trial, as the route stage does. In release 2.0 no spare output was connected, so the router ran other nets' wires over the spares, and a spare's pin can be left without an access point in the held metal (review finding K5). Such a spare is written to ``eco_blocked.txt`` and passed over, and the edit runs again, at most 8 rounds. The trial route is the test of access, because the layout tool's own pin access command found access for every pin where the detailed route found none (run eco-7).
4. Proof. The equivalence checker proves the edited netlist equal to the patched RTL, and the route stage runs only after that proof.
5. Route. In a separate router database read from the edited DEF, every routed net but the changed ones is held as special wiring of its own shapes, which the router only routes around. On a routed database the router would otherwise move neighbours and clock trunks. Global and detailed routing then run on the changed nets alone, antennas are cured by metal bridges only (review finding K6), and the stage fails on any violation or any added cell. ``scripts/splice_nets.py`` then puts the changed nets' statements into the edited DEF, checks that their connections are unchanged and that every other net reads exactly as in the 2.0 final DEF, and adds any via that the new wiring uses.
6. Finish. The stage reads the spliced DEF, checks the placement and supplies, checks antennas on the routed wires and fails on any violation, carries the areas that the base's floorplan recorded over from the base database, and writes the final netlist, the final DEF (the spliced file itself), the merged GDS and the database. No fill is added, because the base's fill stays in place. The base check then runs again on the final DEF, which must show the cells, places, fill and supply wiring of release 2.0.

The released report stage then extracts and times the final layout, and a picture shows the changed region with the spares taken and their new wires.

The fix changes 35 nets: the eight key bit nets, the four nets that drove the mask flops' D pins in release 2.0, the four mask outputs, the 12 nets that the fix adds, and the tie nets of the seven clusters whose spares it takes (run eco-7). The 23 of them that release 2.0 already had carried 1,146 um of met4 there, so met4 changes with them whatever the router is told (review finding K2 counted about 600 um on six of them). Only met5 and via4 carry nothing but the supply grid, and they are the held layers. The base check on the final DEF shows the supply wiring on every layer, the met4 straps included, equal to that of release 2.0. In runs eco-8 and release-2.1 the 35 changed nets carry 7,310 um of wire: 2,025 um on met1, 3,216 um on met2, 1,401 um on met3 and 669 um on met4, with 261 vias from li1 to met1, 416 from met1 to met2, 197 from met2 to met3 and 44 from met3 to met4. In release 2.0 the 23 nets that existed then carried 704 um on met1, 1,020 um on met2, 872 um on met3 and 1,146 um on met4.

A diode would change the base layers, so antennas are avoided by routing, by the layers and lengths of the new wires. A net that still failed would be split by a spare buffer. Slew and capacitance are met by the same means, setup and hold are timed on the fix before routing, and a spare buffer is the only repair cell.

.. list-table:: Spares taken by release 2.1, run eco-7
   :header-rows: 1

   * - gate
     - spare
     - cluster
     - distance from the logic it joins (um)
   * - ``mask_hold_0``
     - ``spare_19_mux2_0``
     - 19
     - 110.3
   * - ``mask_hold_1``
     - ``spare_18_mux2_0``
     - 18
     - 156.6
   * - ``mask_hold_2``
     - ``spare_20_mux2_0``
     - 20
     - 198.3
   * - ``mask_hold_3``
     - ``spare_22_mux2_0``
     - 22
     - 224.4
   * - ``key_miss_24_26``
     - ``spare_33_or2_0``
     - 33
     - 109.2
   * - ``key_miss_25_27``
     - ``spare_33_nand2_0``
     - 33
     - 81.5
   * - ``key_hit_24_27``
     - ``spare_33_nor2_0``
     - 33
     - 13.9
   * - ``key_hit_west``
     - ``spare_33_and2_0``
     - 33
     - 39.5
   * - ``key_hit_29_31``
     - ``spare_36_nor2_0``
     - 36
     - 123.2
   * - ``key_hit_east``
     - ``spare_36_and2_0``
     - 36
     - 84.3
   * - ``key_match``
     - ``spare_27_and2_0``
     - 27
     - 90.9
   * - ``key_drive``
     - ``spare_27_buf_0``
     - 27
     - 9.4

Each distance is the one by which the edit stage chose the spare, from the spare to the mean place of the logic that its gate joins. On placement estimates the fix has +6.835 ns of setup slack and +0.371 ns of hold slack at the mask flops (run eco-7). In the trial sign-off run eco-trial-1 on the present layout the block had +1.099 ns of setup slack at ss and +0.067 ns of hold slack at ff, against +1.099 ns and +0.070 ns for release 2.0 (run trial-3), and the electrical item passed.

Sign-off of release 2.1
~~~~~~~~~~~~~~~~~~~~~~~

Release 2.1 has two sign-off configurations of its own. ``euraquilo_olt_ihp_mask_key`` runs lock, design, bench and size on the IHP netlist of the patched RTL, as for the 2.0 reference. ``euraquilo_olt_mask_key`` signs off the ECO with the locked limits of release 2.0, the power goal of 110 mW among them.

Its [frozen] table starts from the 2.0 final DEF. It keeps the base layers, the placement, the ports, the pins and their order, the outline and the clock tree, with no exception, and it holds the layers met5 and via4, as the sign-off command's frozen check takes them. Met4 is not held, for the reason given under Metal-only ECO. An exception would be added only where a run shows that one is needed, by instance name with its reason.

.. list-table::
   :header-rows: 1

   * - figure
     - goal
     - reason
   * - cells_added, cells_removed, cells_resized, cells_moved
     - 0
     - every cell of the fix is a spare that release 2.0 placed
   * - nets_rerouted
     - at most 35
     - the nets that the fix changes (run eco-7). Every other net keeps its wiring, and a net that a run shows cannot be held would be added by name with its reason.

The configuration plants 21 faults, and each must be caught:

- the 15 faults of release 2.0, in the patched copy, with ``mask_kept`` and ``control_cut`` rebased onto the key compare
- ``key_removed``, which takes the key compare out, and ``key_short``, which compares bits [30:24] only, each of which ``test=trigger_mask`` must fail
- four faults of the ECO stages' own checks, listed below

.. list-table::
   :header-rows: 1

   * - fault
     - what it plants
     - must stop
   * - ``base_cell_moved``
     - one cell of the rebuilt base moved
     - the base check of the edit stage ("the base differs from the released one")
   * - ``key_swapped``
     - two key bits swapped in the fix
     - the proof before routing
   * - ``select_unbuffered``
     - the selects driven by the key match without its buffer
     - the edit stage's slew and load screen
   * - ``held_net_freed``
     - the edit stage frees the wiring of one net that the fix does not change, so the router routes it again
     - the route stage's count of the nets that it routed

The trial sign-off run eco-trial-1 ran on the present layout before the testbench patch was in. Every frozen item (base layers, placement, ports, pins, pin order, outline, clock tree, met5 and via4) showed 0 changes, and the figures were 0 cells added, removed, resized and moved and 35 nets rerouted. The DRC, LVS, antenna, slack, electrical, equivalence, rtl, grid, IR and power items passed, with 105.68 mW on the workload as release 2.0 gave. The bench and gate-level items failed, and the coverage and mutant items could not run, because the bench still held the 2.0 CONTROL model, which is review finding K1, and the record item failed because ``runs/signoff.csv`` had no row for release 2.1 yet.

``make signoff`` rebuilds and signs off release 2.0 and its IHP reference, runs the project's own checks of release 2.1, then signs off the 2.1 ECO and its IHP reference. A release run gives both releases the release bars. ``make handoff`` builds the views of release 2.1 from the ECO database and the 2.1 IHP netlist, and ``make handoff-release-2.0`` those of release 2.0.

Verification of release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The testbench and model patch puts the key rule into the testbench's CONTROL model, both where a write's mask is predicted at its request and where the read-back value is taken at its acknowledge, and into every test that writes CONTROL. The trigger mask tests write the key, the cut writes of ``test=reg_reset`` carry it in both their old and new values so that they still cut a mask change, and the 0xFFFF_FFFF write of ``test=round_robin`` now predicts a clear mask (review finding K1). The bench keeps its twelve runs, the most that the sign-off command allows. A directed phase at the end of ``test=trigger_mask`` works through the cases of E5 and E6:

.. list-table::
   :header-rows: 1

   * - CONTROL before
     - write
     - read back
     - case
   * - channels 1 and 2 enabled, schedulers off, no mask
     - 0xFFFF_FFFF
     - 0x0000_0F0F
     - E5: every enable set, the mask clear
   * - mask 0101
     - 0x0000_0B0F, then 0x000A_0F0F
     - 0x0005_0B0F, then 0x0005_0F0F
     - E6: a write without the key leaves the mask
   * - mask 0101
     - 0x5A0A_0F0F, then 0x5A00_0F0F
     - 0x000A_0F0F, then 0x0000_0F0F
     - the key sets and clears the mask
   * - mask 0110
     - eight writes of mask 1001, each with a key one bit away from 0x5A, scheduler 3 turned off or on
     - mask 0110, scheduler 3 as written
     - each key bit counts, and the write is taken

The project's own checks run on the 2.1 database as on release 2.0:

- the four-state reset check on the patched RTL and on the synthesized and final netlists
- the scan shift through every chain, on the final netlist with the chains of release 2.0, which the ECO keeps
- the floorplan and scan targets, with the start utilization of the 2.0 floorplan
- the routed region densities, on the finished database
- the port register skew and the pin table
- the clock gating report
- the enable corner sweep on the patched RTL and its replay on the final netlist
- equivalence of the final netlist with the patched RTL
- the testbench on the 2.1 IHP reference and the sky130 final netlist, with identical figures
- the spare report on the final layout, which lists the spares used, each with its pins' nets and the nearest logic cell that it joins, and the reach left for each kind, and fails a spare connected only in part
- the splice's comparison of held nets, which ``make eco-splice-cases`` shows failing on a base DEF with one held net's wire moved by a track
- the hand-off spare list, which gives each spare's use (free, used or tie) by the spare report's test and marks those taken since release 2.0, so that none of them is offered again as free (review finding K4)

The spare list fails on six edited layouts and names the spare taken in one sound use (``handoff-spare-cases``, part of ``make handoff``). ``make base-fingerprint-cases`` shows the base check failing on nine edits of the 2.0 final DEF (a cell moved, fill swapped, a tap removed, a spare flipped or unfixed, a row shortened, a supply strap cut, a supply via swapped and a supply pin moved), passing on two that change signal metal only, and stopping with exit code 2 on an unreadable file. ``make signoff`` runs these cases on the rebuilt 2.0 layout, and the planted fault ``base_cell_moved`` shows the edit stage itself stopping on a moved cell.

Run eco-8 signed off the 2.1 configuration: ``SIGNOFF PASS euraquilo_olt_mask_key`` with 31 items passed, every frozen item at 0 changes, 0 cells added, removed, resized or moved, and 35 nets rerouted. Setup slack at ss is +1.099 ns, as in release 2.0, hold slack at ff +0.067 ns (release 2.0: +0.070 ns), power on the workload 105.69 mW (105.68 mW) and the static IR drop 0.46%. The project's own checks all passed on the same layout (``make eco-checks-mask_key``). The release run of 2.1 (run release-2.1, commit 9cb6177), from a clean checkout with an empty HOME, repeated these figures: ``SIGNOFF PASS euraquilo_olt`` with 31 items passed for release 2.0 and ``SIGNOFF PASS euraquilo_olt_mask_key`` with 32 passed for release 2.1 under the release bars, the record item included, both IHP references passing lock, design, bench and size, and every project check passing on both databases. On the main line the testbench also gains the two test phases that release 2.0's mutant survivors 109 and 110 called for, which Verification describes.

Release 3.0
-----------

Release 2.1 (commit 9cb6177) is signed off and handed off, and its function lives only as a patch on the 2.0 tree. A derivative of this block, the three-channel one first, is built from one RTL tree that holds every released function. Release 3.0 is that tree. It merges release 2.1 into the RTL, takes out the logic that no input reaches, gives the payload pointer gates the reset term that the other gated banks have, and is laid out again at four channels on the outline, pins and floorplan of release 2.0. It is a drop-in replacement for release 2.1, with the same function and the same abstract. The locked limits of release 2.0 stand as they are. The three-channel figures are under Derivatives, and no derivative is laid out in this release.

Merged RTL
~~~~~~~~~~

The mask key of release 2.1 stands in ``olt_regs`` as the load condition of the ``trigger_mask`` flops, exactly as the 2.1 patch gave it, and the testbench and model hold the 2.1 patch. The main line's testbench is therefore the 2.1 patched testbench with the two test phases of release 2.0's mutant survivors 109 and 110. Two further changes reach no port:

- The payload unit's ``commit_wait`` flop and its clear are removed. A word written in one cycle is always committed in the next, because the decoder delivers a pair or the burst's end in every cycle of an open burst, so no input ever set the flop (run route-6, coverage lines 117 and 118 of the 2.0 payload unit). Its old set condition, a write pending with no commit, is an assertion in the payload unit's RTL, which every testbench run on the RTL evaluates (review finding M2).
- The gates of the payload unit's fill, commit and read pointer banks also open while the channel's line reset is asserted, as the gated banks with a reset of the register unit and the scheduler do, and so does the channel's upstream gate, which clocks the fill and commit pointer gates (M4). The pointers' reset then no longer depends on the register unit setting the channel enable first, and a simulation that starts in reset with no reset edge clears them.

``rtl/euraquilo_olt3.sv`` is the three-channel top, ``euraquilo_olt3``, which holds the block with ``CHANNELS = 3``. A testbench may not set the block's parameters, so a derivative has a top of its own. It is not synthesized in release 3.0 outside the size trial.

Implementation
~~~~~~~~~~~~~~

The merged RTL is synthesized on both kits and laid out by the released flow from the floorplan to GDS, on the outline, keep-out, pin table and pin shapes, macro places, power grid, scan plan and spare plan of release 2.0. No flow script or setting changed. The spare stage covers the rows again with 57 fresh clusters, every spare free, and the start utilization is 44.10% with the spares and 43.18% without (release 2.0: 44.15% and 43.23%). Synthesis gives 23,322 cells and 7,115 flip-flops, against 23,287 cells and 7,119 flip-flops of release 2.0, so the four ``commit_wait`` flops are gone, and the key compare and the reset terms account for the rest of the difference.

The placement, clock tree and routing follow from the new netlist, so the worst paths move. Setup at ss is +0.205 ns, against +1.099 ns on release 2.0, on channel 3's drift filter sum (``reference_quarter[0]`` to ``filter_sum[29]``), a path that release 3.0 does not change. It runs through 11.15 ns of adder logic, and its launch clock passes the ranging unit's reference gate and one more leaf buffer, 0.52 ns later than its capture clock. Hold at ff is +0.086 ns (release 2.1: +0.067 ns), on a scan path of channel 3's payload word. Both are met with the uncertainties and the 5% OCV of Timing, so the flow stays as released and no exception was added (run merge-1).

Spare cells after routing
~~~~~~~~~~~~~~~~~~~~~~~~~

A fresh route runs other nets' wires over the spares' pins, because in a new layout no spare output is connected. In release 2.0 that shut in ``spare_27_nand2_0`` (run eco-7), and the layout tool's pin access command still found access to it. From release 3.0 the spare report and the hand-off spare list judge the access of every pin of every free spare on the routed layout. A pin of a standard cell lies on li1 and is reached through a via to met1. The pin is reachable when a via of the technology fits on its li1 shapes with its cut and its met1 pad clear of every held shape at the layers' spacing, and the pad has a way out, a via to met2 clear on met1 and met2 or a met1 wire of the least width clear for one track. The held shapes are the wires, patches and vias of other nets, the supply rails and straps, and the cells' obstructions and other pins. The spare's own cluster tie net is not held, because an ECO routes that net again when it takes a spare of the cluster. A spare with a pin that is not reachable is shut in. The report lists it, and the spare list marks it and does not offer it as free.

``make spare-access-router`` holds the report to the router itself. It joins every free spare's outputs to its tie net on a scratch copy, holds every other net, routes, and requires the pins that the router cannot reach to be exactly the report's. ``make spare-shut-in-cases`` draws held metal of another net over two free spares of the final DEF and requires the report, the list and the router to name exactly those spares as well. On the 3.0 final layout three free spares are shut in (``spare_13_or2_0`` at X, ``spare_24_icg_0`` at GCLK and ``spare_43_nand2_0`` at Y), and the router finds the same three. On the rebuilt release 2.0 layout the report finds ``spare_27_nand2_0``, ``spare_27_xor2_0`` and ``spare_47_or2_0``, which the router finds too (``make spare-shut-in-2.0``, after ``make rebuild-2.1``).

Metal-only ECO stages
~~~~~~~~~~~~~~~~~~~~~

The ECO stages of release 2.1 stay on the main line for later fixes on release 3.0, with the base as a parameter: ``ECO_BASE_LAYOUT`` names the base layout folder, ``eco/base-3.0.txt`` is the fingerprint of the release 3.0 final DEF, and a fix gives its ``ECO_FIX``. The base check runs against that fingerprint in ``make signoff``, with its cases on the 3.0 final DEF. ``make eco-pass-over`` is the planted case of the edit stage's pass-over (review finding K5). On a copy of the final DEF it takes the nearest free ``nand2`` to two bits of the register unit's access data, draws held metal over that spare's input A, and runs the edit stage with the one-gate fix of ``tests/cases/eco_pass_over/``. The trial route must find no access to that pin, the stage must write the spare to ``eco_blocked.txt`` and take the next nearest ``nand2``. ``make eco-pass-over-cases`` runs the same with no metal drawn and requires the check to fail.

Releases 2.0 and 2.1
~~~~~~~~~~~~~~~~~~~~

The 2.1 configuration, its patches and the 2.0 fingerprint left the main line's build. ``make rebuild-2.1`` checks the release 2.1 commit 9cb6177 out into a work tree under ``build/rebuild-2.1/src`` and runs that commit's own ``make signoff`` and ``make handoff`` there, which sign off releases 2.0 and 2.1 and build the 2.1 hand-off views. Releases 1.0 to 1.3 follow from that tree's ``make rebuild-1.3``. The target fails unless both releases give SIGNOFF PASS and the 2.1 abstract exists. ``make lef-compare`` holds the 3.0 abstract to the rebuilt 2.1 one (the outline, every pin with its shapes and the obstructions round the keep-out).

Verification of release 3.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The model takes the channel count from the define ``OLT_CHANNELS``, 4 by default, and the testbench names the design by ``OLT_TOP``, ``euraquilo_olt`` by default. ``designs/euraquilo_olt3.json`` sets both for the three-channel top, and ``make bench-channels3`` runs the twelve runs on it through the sign-off command's design and bench checks, and plants the vote fault that Verification names. The runs are written for four channels. At three channels each channel mask keeps its low three bits, a role of channel 3 goes to the last channel or to channel 1 where that channel is quiet, and the phases that only channel 3 runs in ``test=overflow`` and ``test=one_node`` are left out. At four channels every run prints the same lines as before the change.

The testbench simulator mishandles two forms when an array of channels is not a power of two in length. A bit written in place in a struct field of a queue entry did not compile, and a push onto a queue held in such an array replaced that channel's whole queue. The model therefore copies an entry, changes it and writes it back, and the arrays of queues are sized to a power of two.

The configuration plants 19 faults, and each must make its run fail:

- the eight faults of release 1.0, with ``cut_joins`` rebased, because its hunks held the removed ``commit_wait`` lines (M3)
- ``wrong_channel``, ``crc_unmasked``, ``fix_removed``, ``read_late_only`` and ``gate_late``, as in release 2.0
- ``mask_kept`` and ``control_cut``, rebased onto the key compare as in release 2.1
- ``key_removed`` and ``key_short`` of release 2.1, and ``key_swapped``, which swaps key bits 24 and 25 in the compare so that 0x5A no longer loads the mask, each caught by ``test=trigger_mask``
- ``commit_late``, which delays the payload commit by one cycle and fires the payload assertion in every run

``make fault-patches``, in CI, applies every patch that the configuration plants with a dry run and no fuzz, and fails on a patch that does not apply or is missing. ``make fault-patches-cases`` shows it failing on a stale hunk, a patch that the tree already holds and a missing patch.

A four-state start proves nothing for the payload pointers, because an unknown gate enable lets unknown edges through the gate's cell model. The four-state check's pointer case therefore starts every register of the design two-valued. It sets the fill pointers to 0x2A5 and the commit and read pointers to 0x15A, keeps the channel enables clear and holds ``rst_line_n`` low from time 0 with no edge. After 64 line clock edges every pointer must be zero. The case passes on release 3.0, and on the 2.0 RTL (``make check-reset-x-2.0``) and on the present RTL without the reset terms (``make check-reset-x-cases``) no fill pointer leaves its start. The upstream gate's term alone is seen from some starts only, because a busy flag of a random start also opens that gate.

The project's own checks run on the 3.0 database as on release 2.0, with the spare report's access judgement, the router's cross-check, the planted shut-in and pass-over cases and the base check against ``eco/base-3.0.txt`` added.

Run merge-2 signed off release 3.0 from a clean checkout and recorded its figures: ``SIGNOFF PASS euraquilo_olt`` with 30 items passed, setup +0.205 ns at ss, hold +0.086 ns at ff, 105.86 mW on the workload (release 2.1: 105.69 mW), a static drop of 0.47% on ``VDD``, 100% of lines and branches covered, 29 of 30 and 20 of 20 mutants caught and 19 of 19 faults. The survivor 17 is the one of releases 1.2 to 2.1, argued in run eco-4. The IHP reference passed lock, design, bench and size, and the hand-off views were built and read back. ``make signoff`` now runs only the block and its IHP reference, and ``make rebuild-2.1`` and ``make lef-compare`` run once in a release run, beside it.

Release 3.0 is commit c525c2f. Its release run (run release-3.0), ``make signoff SIGNOFF_RUN_FLAGS=--release`` from a clean checkout of that commit, gave ``SIGNOFF PASS euraquilo_olt`` with 31 items passed under the release bars, the final DEF and every figure equal to those of run merge-2, with every project check passing and the IHP reference passing lock, design, bench and size. In the same checkout ``make rebuild-2.1`` signed off releases 2.0 and 2.1 again from their commit, and ``make lef-compare`` found the 3.0 abstract equal to the rebuilt 2.1 one: the outline, 735 pins, 1,127 pin shapes and 16 obstructions.

Release 3.1
-----------

Release 3.0 breaks the Interface in four places, and one sign-off limit was weaker than its reason (design review P1 to P5). Release 3.1 mends them in the RTL, the flow's views and the constraints, and is laid out again by the flow on the outline, pins, floorplan, power grid, scan plan and spare plan of release 3.0. Its function at the ports is that of release 3.0 except where the Interface describes the mends, and it keeps the abstract of releases 2.1 and 3.0. The locked limits stand as they are.

Mends
~~~~~

- Register port after a line reset (P1). The register side presents ``line_request`` to the line domain and drops it at the edge at which ``reg_ack`` rises, and ``reg_ack`` stays high until ``reg_req`` falls. After a line reset the line side starts no access for 31 line cycles. An acknowledge that was crossing when the reset fell reaches ``reg_ack`` within three ``clk_reg`` edges, 300 ns at 10 MHz, and the line side samples ``line_request`` no earlier than 25 ns (the synchronizer's release) plus 30 line cycles, 399 ns, after the reset falls. An acknowledged access therefore never starts again, and read data are never replaced while the register side takes them. The integration notes ask for ``clk_reg`` at 10 MHz or more for this.
- Ranging request (P2). The request stays pending until the target channel's framer takes a ranging grant chosen for it. A newer RANGE write clears the chosen mark, so that the grant of an older request, which may still go out as chosen, clears nothing. A grant dropped with the mailbox while the scheduler enable is clear leaves the request pending.
- Burst tag (P3). The aligner carries each detection's tag beside the burst's bits and loads it with the delimiter, and the payload unit takes that tag at pair 1. Units, olt_aligner, gives the stages.
- Node state RAM at the line reset's assertion (P4). The flops that drive a node state RAM's select, write enable, address, data and port gate take ``rst_n_edge_out`` of the line reset synchronizer, which asserts and releases at ``clk_line`` edges, two edges after the line reset. For those two edges a write-back that has started goes on with results already held in its registers, and no access starts, because detections, outcomes and the other clients' requests are in reset. A reset that falls within a flop's setup and hold window of the edge that reports a delimiter can still write the node under update from values in reset (P7), and the payload buffers' pins still see the assertion between edges, since the reset loses their contents (P8).

The SRAM address and mask pins are held to 0.5 ns of transition (P5), as Timing, Corners derives.

Implementation
~~~~~~~~~~~~~~

The flow releases ``test_mode`` and ``scan_en`` from case analysis so that repair sees the shift paths and the reset bypass. From release 3.1 it also sets a false path from ``test_mode`` itself, which is held in every constrained mode, because repair otherwise chases its paths into the gate enables (P6). With the mends and that change, run lay2 gave +1.138 ns of setup at ss and +0.096 ns of hold at ff in the flow's final report, against +0.109 ns of setup without the false path (run lay1). No other flow script or setting changed, except that the line scan chains take up to 1,030 flops (see Test and clock gating), because release 3.1 adds 120 flops. The outline, keep-out, pin table and pin shapes, macro places, power grid, scan plan and spare plan are those of release 3.0. The spare stage covers the rows again with 57 fresh clusters, and the start utilization is 44.63% with the spares. Synthesis gives 23,413 cells and 7,235 flip-flops on sky130, and 29,364 cells on IHP SG13G2.

The ECO stages take the 3.1 layout as their base, with the fingerprint ``eco/base-3.1.txt`` written from the final DEF of run mend-1. The pass-over case draws its metal over input B of the nearest free nand2, because on the 3.1 layout metal over input A also shuts in the SCE pin of the clock gate beside it, which shares the cluster's tie net (design review N3).

Verification of release 3.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off command allows twelve testbench runs, so each mend's test runs as phases at the end of an existing run, after a hand-over that closes the run's own phases as its end would (traffic drained, node state checks settled, every expected burst read) and then resets the line side and the testbench's own settings to those of a fresh start. Each phase group gets the watchdog budget of a whole run.

.. list-table::
   :header-rows: 1

   * - run
     - phases added
     - checked
   * - ``test=line_reset``
     - LOCK_COUNT, RTT, NODE_MAP_LO and RANGE written and acknowledged just before a line reset of 10 to 400 ns, with ``reg_req`` held one or 11 ``clk_reg`` edges after ``reg_ack``; LOCK_COUNT writes under 52 reset pulses shorter than two ``clk_reg`` periods stepped across the acknowledge's crossing; 128 LOCK_COUNT reads with 0xDEE2_8C00 on ``reg_wdata``, cut two to five ``clk_reg`` edges after the request by pulses of 0.5 to 25 ns at four ``clk_line`` phases; a CONTROL write raised in the first ``clk_reg`` cycle after a reset
     - that an access acknowledged before or in the first two ``clk_reg`` edges of the reset is undone and never carried out again (reset values read back, no ranging grant sent), that ``reg_ack`` stays high while ``reg_req`` is held, that a read returns 0x58 when acknowledged in those two edges and 0x28 when carried out again, and that the CONTROL write takes effect at line time 31 or later
   * - ``test=ranging``
     - on channel 0 with nodes 5 and 40, a RANGE write for node 61 chosen behind a data grant, and scheduler 0's enable cleared before its ranging grant is due; a request sent normally; a request replaced after its grant was chosen
     - that RANGE reads pending 1 until the node's ranging grant is seen on the line and 0 after, and that the first grant after the enable is set again is that ranging grant unless it went out before
   * - ``test=errors``
     - node 10's burst of 1 to 5 pairs followed after 1 to 4 zero cycles by node 37's, in 40-cycle slots and with node 10 alone in 128-cycle slots; on every channel, node 10's burst of one or two pairs ended by a single zero cycle without an end pair, with the next burst right after it, taking node 37's grant or none; node 20 at SLOT 255 and RTT 100 with an unsolicited burst of 0x11 pairs followed after the next grant by ones without a delimiter
     - that every word of node 10's burst carries tag 10 and is delivered whether the next burst finds a grant or not, and that nothing of the unsolicited burst goes out. Where the next burst is detected before node 10's delimiter is reported, node 10's update may or may not be written, since one of two such bursts writes no node state

The three runs fail on the release 3.0 RTL with these phases, each on its bug, and the other nine runs pass there. The configuration plants four more faults, each undoing one mend, and each must fail its run: ``ack_kept`` (the register side presents an acknowledged request until ``reg_req`` falls) and ``wait_removed`` (no wait after a line reset) in ``test=line_reset``, ``range_cleared_at_pick`` in ``test=ranging`` and ``tag_at_start`` (the payload unit takes the last detection's tag) in ``test=errors``. The fault patches ``age_limit`` and ``cut_drop`` are rebased onto the new context.

A zero-delay simulation cannot place a reset within a setup window, so the node state RAM mend has a timing check instead. ``make check-reset-ram`` reads each kit's synthesized netlist with the functional constraints in the layout tool's timer, times the assertion of ``rst_line_n`` through every asynchronous clear and preset, and fails on each input pin of a node state macro or enable of its port clock gate that it reaches without a clock-to-output arc. Release 3.0 fails it on both kits (172 of 228 examined sky130 pins reached, among them csb0, web0, addr0, din0 and the gate enables), and release 3.1 passes. ``make check-reset-ram-cases`` synthesizes the RTL with the node state control flops put back on the asynchronously asserted reset and requires the check to fail. Both run in CI and in ``make signoff``. The check judges the synthesized netlists only, and it prints the payload buffer pins that the reset still reaches as notes (design review P8).

The four-state check samples the line clock's outputs from the third edge in reset, because the node state port's reset asserts at the second and chain 2 of the final netlist ends on one of its flops (P9). The planted case of the clock measurement that ties a trigger register's clock to a spare tie net now picks a register whose scan input a flop drives, through buffers or not, since the new scan order put ``input_cmd[0]`` at a chain's head.

Sign-off of release 3.1
~~~~~~~~~~~~~~~~~~~~~~~

Run mend-1 signed off release 3.1 from a clean checkout and recorded its figures: ``SIGNOFF PASS euraquilo_olt`` with 30 items passed, setup +1.139 ns at ss (``u_regs.rtt[1]`` into channel 3's grant record), hold +0.094 ns at ff (``reg_wdata[28]``), port register skew 0.225 ns at ss in the project's measurement, 107.61 mW on the workload, a static drop of 0.48% on ``VDD``, 100% of lines and branches covered, 27 of 30 and 20 of 20 mutants caught and 23 of 23 faults. The IHP reference passed lock, design, bench and size. The survivors were 17 (argued in run eco-4), 23 (argued in run mend-1, since no port shows it) and 27, which a new case of ``test=errors`` now catches. Six project checks failed in that run for causes outside the design, and each was mended before the release run (run mend-1).

Release 3.1 is commit 70c7c66. Its release run (run release-3.1), ``make signoff SIGNOFF_RUN_FLAGS=--release`` from a clean checkout of that commit, gave ``SIGNOFF PASS euraquilo_olt`` with 31 items passed under the release bars, the final DEF and every figure equal to those of run mend-1, 28 of 30 and 20 of 20 mutants caught, every project check passing and the IHP reference passing lock, design, bench and size. Run mend-2 before it, from commit ab52931, had passed the same way but left survivor 27 on channel 1, which the case of ``test=errors`` reached only on channel 0.
