Design review
=============

The plan was reviewed before any design work by reviewers who had no part in it and worked concrete cases through it. Every finding below was shown with its failing case, and the plan, which is now the Specification, carries its fix.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 35 17

   * - finding
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - One registered node, 32-cycle slots and about 100 cycles from grant to delimiter. Node state read at the grant is fetched four times before the first write-back, so three of four drift updates are lost, and a register write to that node always lands inside an open update and never takes effect.
     - Node state is read at burst detection and written back before the earliest next preamble. The grant record keeps only node, kind and expected arrival. A register write to a node with an open update waits for the write-back and wins.
     - ``test=one_node``
   * - R2
     - high
     - A channel disabled at payload cycle 10 of 20 freezes its gated upstream path mid-burst. Words leave without ``ro_last`` or repeat, and after re-enable the next guard and preamble are decoded as payload under the old tag.
     - The upstream gate stays enabled while a burst is open, a disable takes effect at the next burst boundary, a re-enable starts the aligner in its search state, and the readout link is on the free clock.
     - ``test=disable``
   * - R3
     - medium
     - With the ranging gate open only around the time stamp, the grant time and node state are never captured, and the delimiter is stamped against an older grant, off by whole slots.
     - The time counter, grant record and node RAM capture register load at every edge at which they must, and never behind the ranging gate. Only the error and filter arithmetic is behind that gate, from burst detection to write-back. The time counter and the capture register are on the free clock. From release 2.0 each grant record entry has a bank gate of its own, opened by the push that writes it.
     - ``test=one_node`` with the gates active, and the floorplan and scan check in CI for the gates per channel
   * - R4
     - medium
     - ``rst_reg_n`` held low while ``reg_req`` is high. The raw request is synchronized into the line domain, the write happens, and ``reg_ack`` rises after the reset for a transfer that should have been ignored.
     - ``reg_req`` is registered in a ``clk_reg`` flop cleared by ``rst_reg_n``, and that flop is what crosses. It qualifies address and data, and it is listed as the crossing.
     - ``test=reg_reset``
   * - R5
     - medium
     - Payload bits per cycle counted over all cycles is 16P/(P+17) for P payload cycles, below 16 for every burst length, and a sum over channels would hide lost cycles.
     - The figure divides payload bits by payload cycles driven, per channel, over back-to-back bursts with 4-cycle guards and ``ro_ready`` high, and reports the lowest channel.
     - ``test=workload``
   * - R6
     - medium
     - The IHP configuration ran the testbench on RTL only, so nothing showed it passing on the IHP netlist with the same cycle counts.
     - The testbench fails unless both fixed latencies are met exactly, and a project script runs it on the IHP synthesized netlist and the sky130 final netlist and compares the figures.
     - netlist comparison in ``make signoff``
   * - R7
     - medium
     - No port shows lock and the register port cannot time a line-cycle event, so lock time could not be measured.
     - Each channel's LOCK register holds the lock cycle of the last burst and the worst since clear. The delimiter search starts at lock.
     - ``test=workload`` reading the registers, and ``test=short_preamble``
   * - R8
     - high
     - Four node-state SRAMs with 60 um channels need 2,099 um of the 2,104 um width, which leaves about 2 um for end faces that carry pins.
     - Macro row 3 holds the node-state SRAMs of channels 1 to 3, east-aligned. Channel 0's sits in the west area above the keep-out, and the north-west corner holds ranging arithmetic and shared logic.
     - floorplan and scan check in CI, and the record of the first placement run in runs/
   * - R9
     - medium
     - The south band held about 0.23 mm2 of cells in 0.42 mm2, 55% at the start and 62 to 65% after repair, with 12 um of height left in the macro stack to grow it.
     - The band holds only aligners, decoders and line word output registers. Framer scrambling and CRC and the payload write side move out, and macro row 2 may shift west to free a logic region. The band's density must stay at or under 60% after repair. The outline is unchanged.
     - record of the first placement run in runs/, with density by region

Taking the outline from the arrangement instead (about 4.03 mm2) was not adopted, because the starting utilization is a requirement, so the outline follows from it and the arrangement is made to fit. The review also corrected the pin counts per edge, which the specification gives under Floorplan, Pins.

Review of the revised plan
--------------------------

The plan changed after the first synthesis and the first placements: the channel count stays 4, the macro arrangement was redrawn, and the framers moved into the south band. The revised plan was reviewed in the same way, by a reviewer who had no part in it and got only the requirements and the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 35 17

   * - finding
     - severity
     - failing case
     - fix
     - covered by
   * - N1
     - high
     - SRAM address and write-mask pins allow 40 ps of transition. Several face halos or gaps without rows (payload SRAMs 0 and 3, addr1 in the side halos, 340 to 370 um from a row, 74 to 79 ps at tt with buf_16).
     - Timing repair after the clock tree buffers each SRAM input net, so no pin is over its load or transition limit other than the 0.04 ns limit of N3.
     - electrical check of run route-2: no SRAM pin over its capacitance limit, transitions held as N3 says
   * - N2
     - high
     - Node-state SRAM 3's read data face a 40 um routing-only channel, 160 to 260 um from a row, so all 32 outputs exceed their 27.56 fF load limit.
     - Repair buffers the read data nets next to the pins, and the capture registers stand at the channel's ends.
     - electrical check of run route-2: no SRAM output over its 27.56 fF limit
   * - N3
     - high
     - At ss no cell drives a bare SRAM address pin within 40 ps (buf_16: 45.8 ps), because the SRAMs have only a typical view with that limit.
     - Up to release 3.0 the pins are listed as macro pins whose limit no cell meets, and held to the constraints' 1.5 ns transition limit (worst 0.94 ns at ss in route-1). From release 3.1 they are held to the views' own default of 0.5 ns (P5).
     - electrical check of run route-2, and from release 3.1 the electrical check with the flow's copies of the views
   * - N4
     - medium
     - By the plan's text, the strip and hub must hold the ranging units, register unit and scheduler, 152,000 um2 in about 123,000 um2 placeable.
     - None in the arrangement: placement spreads that logic over the strip, hub and corridor, which measured 56 to 57% (run place-2). Region areas are now given with their measured density.
     - place-2, and each later placement record
   * - N5
     - medium
     - Five channels would come nearer the planned cell count, and the requirements set no chain count, so the plan's eight chains are the only reason given for four.
     - None. The requirements specify a block that drives four PON trees with eight SRAMs, and the plan keeps four channels. The choice stands open for the block owner.
     - specification, Size
   * - N6
     - low
     - 95 west pins in the 114 um strip over the keep-out give a 1.2 um pitch.
     - None for the strip's pitch: trigger and register port pins stand along the strip and the test pins in the gap under payload SRAM 0, and the router reached every pin without a violation.
     - routing check of route-1
   * - N7
     - low
     - Three statements on which way macro pins face were wrong (node-state SRAM 0's data pins face north, not the hub).
     - Text corrected, and pin sides read from the LEF.
     - specification, Floorplan
   * - N8
     - low
     - The plan leaves the chip's drop outside the 3% IR limit, while the requirements share the limit between levels.
     - None: the block is one level, so it takes the whole 3% from its strap ends inward. The integration notes give the chip's share to the integrator.
     - ir check at sign-off

The change re-opened R9: with the framers in the band, the fenced slices measured 56.5 to 57.3% at placement (place-2). With the outline sized for 45% measured start utilization the band measured 49.8% at placement (route-1). The fences are removed before the clock tree, so the band's density after repair is not measured as a region.

Second review of the plan
-------------------------

A second review read the plan and the requirements again and worked six cases through them. Each held for the plan as written, which left the behaviour open. The Interface now settles each one, and a directed test runs it on the design.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 35 17

   * - finding
     - severity
     - failing case
     - fix
     - covered by
   * - S1
     - high
     - Nodes 5, 6 and 7 have consecutive 32-cycle slots, and node 5 sends nothing. If each detected burst takes the oldest grant and no rule retires a grant whose burst never came, node 6's burst is tagged and stamped as node 5's, and every later burst stays one grant off. Bursts ignored while a channel is disabled leave grants behind in the same way.
     - A grant is dropped and counted in MISSED_GRANTS once its ``E + 16`` has passed, and the record keeps running while the channel is disabled. A burst arriving up to 238 samples (just under 3 cycles) early is detected after the missed grant has gone.
     - ``test=errors`` (silent node between answering nodes), ``test=disable``
   * - S2
     - high
     - A preamble is detected and the update opens, but the light fails or the delimiter is corrupted. With no rule that closes the update, a register write to that node waits for ever, and the one-request port stops for all four channels.
     - The update also closes when the burst fails to lock or misses its delimiter, and in every case within 31 cycles of the detection. ``reg_ack`` comes within a stated bound.
     - ``test=errors`` (writes during failing bursts), the acknowledge bound on every access of every run
   * - S3
     - medium
     - ``ro_ready`` held low while long bursts arrive fills the 512-word buffer in about 1,024 payload cycles. The plan did not say whether words wrap, are dropped or whole bursts are dropped, so the design, the model and the reader could each choose differently.
     - A full buffer cuts the burst at its last stored word, which carries ``ro_last``, and a burst that finds no room for its first word, or 8 bursts held, is dropped whole. OVERFLOWS counts both. Stored words are never overwritten and bursts never joined.
     - ``test=overflow``
   * - S4
     - medium
     - A node write waits in the line domain for an open update when ``rst_reg_n`` is pulsed alone. The master then raises a write to another node. The old access could write with the new address and data, or raise an acknowledge that the new request takes as its own.
     - Address, direction and write data are loaded into ``clk_reg`` flops without reset with each request and captured by the line side when it takes the request. An access whose request fell before its acknowledge completes without acknowledging, and the next request starts only after it.
     - ``test=reg_reset`` (node write waiting in an open update)
   * - S5
     - medium
     - At an RTT of 512 cycles and 32-cycle slots, 16 grants are outstanding when the next is due. If an entry stayed until its delimiter was stamped, 17 places would be needed, and the next grant would be held back or overwrite a live entry.
     - An entry leaves the record when its burst is detected, 8 to 12 cycles before the delimiter. A grant whose burst never comes holds its place until it expires after ``E + 16``, so at RTT 512 with 32-cycle slots 16 older grants can still be held when the next is due. The record now has 17 places on each channel, enough up to RTT 528, and the line scan chains were lengthened to 1,020 flops to take the 76 more flops, rather than the depth being cut to fit them.
     - ``test=one_node`` (no grant held back at RTT 512, with every node answering and with a silent node), planted fault with 16 places
   * - S6
     - medium
     - A burst of 15 payload cycles leaves a last word with one pair. The link could not show this, so a reader could not tell 15 payload cycles from 16 with two zero bytes.
     - ``ro_half`` marks a last word that holds one pair, and ``payload_bits_per_cycle`` counts only valid payload bits.
     - every run compares ``ro_half`` with the model

Review of the readout and register port change
----------------------------------------------

The answers to the second review changed the readout link, the register port and the rules for the grant record and the updates, and the changed plan was reviewed again in the same way.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 35 17

   * - finding
     - severity
     - failing case
     - fix
     - covered by
   * - V1
     - high
     - Burst n of a node has an 8-cycle preamble and a late delimiter, burst n+1 a 12-cycle preamble and an early one, and burst n carries 4 payload cycles. Burst n+1 is detected before burst n has written back, so one update is lost.
     - The burst format now requires at least 8 payload cycles, with which the next burst is detected only after the write-back. The Interface states what a shorter burst does to the next update.
     - ``test=one_node`` (8-pair bursts, a late one and an early one meeting at the 4-cycle guard, node state read back)
   * - V2
     - medium
     - If every update stayed open for the full 31 cycles, a register access could wait for two updates of one node and miss the 20-cycle acknowledge bound.
     - A failing burst closes its update at the failure, not at the 31-cycle limit, so a waiting access gets the port between two updates of a node whose bursts keep to the format and their slots. The bound states those conditions.
     - the acknowledge bound on every access
   * - V3
     - medium
     - The first request after ``rst_reg_n`` can wait for the access that the reset left open and then for its own update, beyond 20 cycles.
     - That request has its own bound of 36 ``clk_reg`` cycles.
     - ``test=reg_reset``
   * - V4
     - medium
     - The request reaches the line side's second synchronizer stage just after ``rst_reg_n`` falls, and the master changes address and data at once. The line side captured the pins, so it could take a mix.
     - Address, direction and write data are held in ``clk_reg`` flops loaded with each request, and the line side reads those flops.
     - ``test=reg_reset``, crossings check
   * - V5
     - medium
     - The model could not be written from the text for a burst whose words meet the 512-word limit, the count of bursts in the read stage, a word that completes as a transfer frees a place, or a burst without payload.
     - The Interface states when a word and a burst take and free a place, and that a burst without payload sends nothing.
     - ``test=overflow``
   * - V6
     - low
     - The stability rule did not name ``ro_half``, and a cut burst can never end on a half word.
     - Both are stated.
     - ``test=overflow``
   * - V7
     - low
     - With the missed grant's place freed at ``E + 16``, the grant due next may fall on word 31 or 0 and go out up to 19 cycles late, not 17.
     - The Interface gave 19. With 17 places (S5) no grant waits at RTT 512, and the case no longer arises below RTT 529.
     - ``test=one_node``
   * - V8
     - low
     - RTT lowered between two grants brings the second grant's ``E`` within 22 cycles of the first, and a missed first burst then lets the second take the wrong grant.
     - The claim holds with RTT unchanged, and the Interface tells you to change RTT only with no grant outstanding.
     - none, a rule for the user
   * - V9
     - low
     - The Outline section still described solving the width, and gave no tolerance once the outline is frozen.
     - The section now describes the frozen outline and the one-point tolerance that the floorplan stage and check apply.
     - floorplan check in CI

Review of the channel count
---------------------------

A section of the plan that raised the channel count to five after the first synthesis was reviewed in the same way. The plan keeps four channels.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 35 17

   * - finding
     - severity
     - failing case
     - fix
     - covered by
   * - C1
     - high
     - Five channels at 45% start utilization give a 5:4 outline of about 2,260 x 1,810 um with a keep-out of about 640 um. With N, FN, S or FS orientation, at most three macros stack east of the keep-out above the south band and two over it, so ten macros with 40 um between neighbours need more stacking width than the outline offers, and no row arrangement holds five payload and five node-state macros.
     - ``CHANNELS`` stays 4, the planned size is corrected to the measured count, and the Specification states the stacking bound with the sizing rule (Size).
     - synthesis run ``synth-2`` at four and five channels and ``make size-channels``: at five channels the macro rows are 135 um short once the corridor is left, at four 462 um spare
   * - C2
     - high
     - A write waits behind an open ranging update, ``rst_reg_n`` pulses, and a read is raised in the first ``clk_reg`` cycle after release. If the old write completed and its acknowledge were taken for the read, the read would return the wrong data and never be performed.
     - The line side completes or drops an access whose request fell before its acknowledge without acknowledging it, and takes the next request only after that (Interface, Resets).
     - ``test=reg_reset``: a node write held behind an open update is cut by an ``rst_reg_n`` pulse, a read of another node is raised in the first ``clk_reg`` cycle after release, and the read must be acknowledged once, after the update closed, with its own data. Planted fault ``no_withdrawn`` fails it.

At five channels the review found the cell and macro arithmetic, the pin pitch on every edge, the scan chains, the register map, the scheduler's revisit rate and the trigger path's slack sound. At four channels these no longer apply.

Review of the grant record, chain length and cut transfer change
----------------------------------------------------------------

The answers to S5 and C2 grew the grant record to 17 entries, lengthened the line scan chains and gave the clock edges that decide a transfer cut by ``rst_reg_n``. The changed plan and the channel count decision were reviewed again in the same way.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 35 17

   * - finding
     - severity
     - failing case
     - fix
     - covered by
   * - W1
     - high
     - The Interface had the address, direction and write data held in ``clk_reg`` flops, while the Units and the Specification's Crossings still had the line side sample the pins. Under the latter a write cut by ``rst_reg_n`` could complete with an address that the master drives after its own reset.
     - Units and Crossings name the 45 holding flops, and the crossing runs from them.
     - ``test=reg_reset``, crossings check
   * - W2
     - high
     - As the Units described it, a node write waiting for an open update, a short ``rst_reg_n`` pulse and a read raised at once could let the old write's acknowledge answer the read.
     - The Units now describe what the design does. The line side marks an access withdrawn when its synchronized request falls, completes it without an acknowledge and starts the next only after it. The synchronized release of ``rst_reg_n`` keeps the request low for at least one ``clk_reg`` cycle, which the line side always sees.
     - ``test=reg_reset`` (read after a cut write held behind an update), planted fault ``no_withdrawn``
   * - W3
     - medium
     - A reset falling 0.3 ns before the first ``clk_line`` edge after the load edge was said to drop the transfer, although the request flop takes that long to clear and the synchronizer can still take the request.
     - The Interface drops the transfer only for a reset 2 ns or more before that edge, and the testbench accepts either outcome inside the 2 ns.
     - ``test=reg_reset``
   * - W4
     - medium
     - The load edge, and so the cut outcome, was not given for a request raised within three ``clk_reg`` edges of the fall of ``reg_ack`` or for the first request after ``rst_reg_n`` rises.
     - The Interface gives a bound for those requests (dropped only for a reset 2 ns or more before the first ``clk_line`` edge after the first edge that samples the request, either outcome after that). The testbench raises no cut request of that kind.
     - ``test=trigger_mask``: a line reset with every channel masked clears the mask, a mask write raised in the first ``clk_reg`` cycle after it is carried out, and ten mask writes cut by a line reset across their handshake end as the Interface gives; planted fault ``mask_kept``
   * - W5
     - medium
     - With a full record the first grant after an enable can wait hundreds of cycles and grants do not keep the slot length, which the Grants section did not say, and the record also fills with every node answering above RTT 553 to 557.
     - The Grants section states the slot-length and 40-cycle rules only while the record has a place, and the record paragraph gives the RTT at which it fills with answering nodes. The one_node run's back-to-back bursts run at RTT 512.
     - ``test=one_node`` (full record at RTT 1,000)
   * - W6
     - medium
     - The Units' flop budget (1,400 a channel, 1,000 shared) was stale against the measured counts.
     - The Units give the synth-2 counts (1,506 a channel, 1,083 shared, 7,024 line flops against 7,140 places).
     - synthesis run ``synth-2``, scan chain check
   * - W7
     - medium
     - With the 17-entry record the start utilization on the frozen outline is 46.00%, at the edge of the one-point tolerance, and the Specification did not say so.
     - The Specification states the figure and the room left.
     - floorplan check
   * - W8
     - low
     - The stacking bound charged a channel at the east core edge, where a macro may stand flush, and with that channel freed the ten macros would fit.
     - The bound counts ``n - 1`` channels a row and keeps the corridor that joins the band to the logic over the keep-out. Five channels are then 135 um short.
     - synthesis run ``synth-2``, ``make size-channels``
   * - W9
     - low
     - The five-channel estimate from synth-1 held the shared units fixed, so 27,600 cells was low.
     - The Size section gives the measured 28,947 cells of synth-2. The decision is unchanged.
     - synthesis run ``synth-2``

The review found the RTT bound of 528 cycles, the early-burst limit, the aliasing of the 12-bit arrival times, the outline and stacking arithmetic, the chain capacity and the pin counts sound. The 20- and 36-cycle bounds on ``reg_ack`` could not be recomputed from the plan, because the Units give no handshake latencies.

Review of the release 1.1 ECO
-----------------------------

Release 1.1 adds the trigger mask to the signed-off release 1.0 by a functional ECO on its routed database. One reviewer who had no part in the plan read the requirements, the plan's section on release 1.1, the released Interface, RTL and flow, and the sign-off command's notes on frozen checks and ECOs. The function held, and E1 to E4 lie in the ECO's mechanics. E5 to E8 were found afterwards, when the Interface and the integration notes were written for release 1.1, by working concrete cases through the RTL patch. E9 is a defect of release 1.0 that a second mutant draw led to. It stays open in release 1.1 and is fixed in release 1.2. E5 and E6 stay in the design up to release 2.0 and are fixed in release 2.1. The Specification carries the fixes of E1 to E4 under Release 1.1 and those of E5 and E6 under Release 2.1, and the Interface and the integration notes carry those of E5 to E8.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 35 17

   * - finding
     - severity
     - failing case
     - fix
     - covered by
   * - E1
     - high
     - The mask flops sit in the register unit over the keep-out, and channel 3's ``fan_cmd`` flops in the east of the south band, up to about 1,330 um away. One new net crosses that gap to 17 gate pins. At 0.14 to 0.21 fF/um an unbuffered net longer than about 900 um exceeds the 0.115 pF that an sdfrtp_1 may drive at ss and the 1.5 ns slew limit, so a stage that repairs only antennas and hold fails the slew and capacitance check.
     - The ECO stage repairs slew, capacitance and setup on the new and changed nets by buffering, before it routes.
     - ECO runs eco-1 and release-1.1 (lengths, buffers and slews of the new nets), slew and capacitance items of the ECO configuration
   * - E2
     - medium
     - The ranging units' gated arithmetic clocks have leaves beside the register unit. Hung on channel 2's gated leaf while channel 2 is idle, the mask flops miss the one-cycle write strobe of CONTROL = 0x0001_0001, so the mask stays clear and bit 16 reads back clear. Scan shift still passes, because the gate's test enable is ``scan_en``.
     - The new flops hang on the ungated ``clk_line`` leaf that clocks ``channel_enable`` and ``sched_enable``. The stage checks this and stops otherwise.
     - the stage's clock leaf check, which fails on the planted case ``gated_leaf``, equivalence on the ECO configuration, ``test=trigger_mask`` on the ECO netlist
   * - E3
     - medium
     - Only a sky130 configuration was planned for release 1.1, so ``make signoff`` would sign off the 1.0 IHP netlist, and the hand-off would ship it beside a 1.1 block that masks on bit 16. The ECO stage also wrote only the GDS, while the hand-off reads the final database, DEF, netlist, SPEF and report.
     - Release 1.1 has an IHP configuration on the patched RTL, run by ``make signoff``. The ECO stage writes every view that the hand-off reads, and the hand-off builds from the 1.1 outputs.
     - ``make signoff``'s two sign-off runs of release 1.1 (run release-1.1), the hand-off manifest naming the 1.1 builds
   * - E4
     - medium
     - Targets set from the synthesized cone (about 4 flops, 64 gates and the read-back) miss for certain. The cells added also count repair and hold buffers, and the nets rerouted count the clock leaf, line reset and ``scan_en`` nets that gain sinks, the restitched chain nets and the neighbours that the router moves.
     - The bounds on cells added, cells removed and nets rerouted come from a trial ECO run with a stated margin, and no cell may move.
     - trial run eco-1, goals of the ECO configuration
   * - E5
     - high
     - Release 1.0 ignores CONTROL bits above the scheduler enables and reads them as 0, so software may write 0xFFFFFFFF to enable every channel and scheduler. On release 1.1 that write also sets every TRIGGER_MASK bit, and every channel sends 16'h0000 in place of its commands until CONTROL is written again. The 1.0 testbench writes it in ``test=round_robin``, and that run fails on the patched RTL with every channel's trigger field 0000 after the write, while it passes on release 1.0.
     - Fixed in release 2.1 by ``eco/mask_key``. A CONTROL write loads the mask only when bits [31:24] hold the key 0x5A, so a write of 0xFFFFFFFF sets every enable and leaves the mask clear. Up to release 2.0 the design has no fix, because the plan puts the mask in CONTROL. For those releases the Interface states what 1.0 did with these bits, that bits outside a field are written as 0 and that CONTROL is changed by read, modify and write, and the integration notes name the case for the chip's software.
     - ``test=round_robin`` on the 1.1 configuration, whose model must predict the masked words, ``test=trigger_mask`` (read-back). On release 2.1, ``test=round_robin``, whose model predicts a clear mask after the write, the directed key phase of ``test=trigger_mask`` and the planted faults ``key_removed`` and ``key_short``
   * - E6
     - medium
     - Channel 2 is masked for maintenance (CONTROL = 0x0004_0F0F). Software written for 1.0 then stops the scheduler of channel 0 with a write of 0x0000_0E0F. That write also clears bit 18, and channel 2 carries commands again from the trigger sampled at ``X - 1``.
     - Fixed in release 2.1 by ``eco/mask_key``. A write without the key leaves the mask as it was, so the write of 0x0000_0E0F stops the scheduler of channel 0 and keeps channel 2 masked. Up to release 2.0 the design has no fix, because a CONTROL write writes all three fields, and the Interface and the integration notes tell software on those releases to read CONTROL, change one field and write the word back.
     - ``test=trigger_mask``, whose writes set the enables and the mask together and unmask channels with the enables kept. On release 2.1, the directed key phase of ``test=trigger_mask``, in which two writes without the key leave a mask of 0101 as it was
   * - E7
     - medium
     - Channel 1 is masked, and ``rst_line_n`` pulses. The reset clears the mask, and a CONTROL write raised during the reset takes effect at line time 3 at the earliest. The triggers sampled at line times 0 and 1 therefore reach every tree, as do all later ones until the write lands. A write acknowledged just before the reset is undone by it.
     - None in the design, because the mask is configuration and follows the line reset like the rest. The Interface gives the two line times and tells you to hold ``trig_cmd`` at 16'h0000 until the write is acknowledged where a tree must receive no trigger. The integration notes tell software to write the mask again after every line reset.
     - ``test=trigger_mask``: a line reset with every channel masked clears the mask, a mask write raised in the first ``clk_reg`` cycle after it is carried out, and ten mask writes cut by a line reset across their handshake end as the Interface gives; planted fault ``mask_kept``
   * - E8
     - medium
     - A tester program made for release 1.0 shifts through the line chain that took the four mask flops. That chain is four flops longer, so every bit beyond the point where they enter arrives four shifts late and the unload compare fails.
     - The integration notes say that the chain is longer in release 1.1, and that patterns are generated on the 1.1 final netlist with the chain order that the ECO stage reports.
     - scan shift through every chain on the ECO netlist, in run release-1.1
   * - E9
     - medium
     - Channel 0's enable is set during a burst, so its aligner waits for a cycle of zeros. The enable is cleared again by a write that takes effect exactly at the edge that samples the first zero cycle after that burst, and set again while a later burst is under way. The upstream clock stops with the zero cycle still held, the aligner counts it after the re-enable and detects the later burst. Depending on when the re-enable lands, that burst is delivered whole on the readout link, or counted in DELIM_MISSES or LOCK_FAILS, where the Interface says it is ignored. A sweep of 6,480 trials over both writes found the window to be that one edge (418 trials broke the rule, every one after such a stop). This was found while arguing mutant 91 of a second mutant draw (run mutants-2), and it is in releases 1.0 and 1.1.
     - Fixed in release 1.2 by ``eco/enable_fix``. The aligner's ``busy`` also includes ``enable_seen``, so the upstream clock runs one more edge after the enable falls, and the aligner samples the low enable and a fresh cycle before it stops. Releases 1.0 and 1.1 keep the defect, and the Interface and the integration notes give the software sequence that avoids it on them (change a channel's enable only while no burst arrives on it).
     - ``make enable-corner`` (tests/cases/enable_corner): the full sweep on the 1.2 patched RTL and its limited run on the ECO netlist, in ``make signoff`` (F1). On the RTL of 1.0 and 1.1 the sweep still fails. The check of the corner in ``test=disable`` on the RTL and both kits' netlists of release 1.2, and the planted fault ``fix_removed``

The review found sound the masked and unmasked words, scrambling and CRC, ``trig_valid`` and frame counting, the 5-cycle latency (a write that takes effect at line edge ``X`` first masks the trigger sampled at ``X - 1``), the read-back, the request and acknowledge window around the switch, a line reset during a write, the first cycle after each reset, ``test_mode``, the chain lengths, the constraints, and that release 1.0 rebuilds unchanged. E7 adds what a line reset does to a masked tree.

Review of the release 1.2 ECO
-----------------------------

Release 1.2 fixes E9 by a second functional ECO, on the routed release 1.1 database. Its plan was reviewed in the same way as that of release 1.1. The review read the requirements, the plan's section on release 1.2, the released aligner, channel and register RTL, the 1.1 patch and ECO stage, the Interface, E9 and the enable corner sweep. The fix held in every case worked through it: a disable at the edge that samples the first zero cycle, at a burst's last cycle, mid-burst and while the aligner is not waiting, a re-enable while the clock still runs its extra edge, and a line or register reset in mid-traffic with the first edge after it. F1 and F2 lie in how the check and the stacked build run. G1 was found afterwards, when the documents were written for release 1.2, by working the ECO stage's own check through a wrong pairing. The Specification carries each fix under Release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 35 17

   * - finding
     - severity
     - failing case
     - fix
     - covered by
   * - F1
     - medium
     - The enable corner sweep reads ``enable_seen``, ``waiting`` and the input sample register inside channel 0's aligner, which a flat netlist does not hold, and its file list names only the RTL. Run on the ECO netlist it cannot elaborate, so ``make signoff`` fails and the pending row for E9 can never go. Its 6,480 trials are also some 3.2 million line cycles, about 60 times the three longest bench runs, which is too long for a four-state gate-level simulation.
     - The full sweep runs on the 1.2 RTL. On the ECO netlist a sweep from the ports alone runs, limited to the disable offsets at which the RTL run logs a stale zero cycle. The testbench gets its own check of the corner at the ports in ``test=disable``, which runs on the RTL and both kits' netlists like every bench run.
     - the enable corner sweep on the 1.2 RTL and its limited run on the ECO netlist, in ``make signoff``; the check in ``test=disable`` on both kits' netlists
   * - F2
     - low
     - Run as a second instance of the 1.1 make rules with the 1.1 layout as its base, the floorplan check looks for the scan-inserted start DEF in the 1.1 layout folder, which only the 1.0 flow writes. A sorted patch list applies ``eco/enable_fix`` before ``eco/trigger_mask``, and a patch that must apply without fuzz is then rejected. The 1.2 stage stitches nothing, so its folder has no chain report and the scan shift check cannot run.
     - Each ECO release takes its base layout folder, the 1.0 start DEF and an ordered patch list as separate inputs, and the 1.2 stage carries the chain report of its base. The inputs that the 1.1 stage hashes stay byte-identical, so its database is not rebuilt.
     - a clean-checkout ``make signoff`` through release 1.2, with the 1.1 database unchanged
   * - G1
     - medium
     - The plan's check holds each OR beside its clock gate and the gate's clock input and the clock tree untouched. An OR that stands beside channel 1's gate and drives it, but takes ``enable_seen`` from channel 2's flop, passes that check. It also passes the sign-off command's frozen clock tree check, which follows only a gate's clock input, and the scan shift, in which ``scan_en`` holds every gate open. Channel 1's clock still stops with its own ``enable_seen`` at 1, so E9 stands on channel 1 while every layout check passes.
     - The stage finds each gate by tracing the ``enable_seen`` flop's clock pin up through the clock buffers. After the edit, after placement and after repair it checks that each OR drives only that gate's enable and takes ``enable_seen`` from a flop that the gate clocks, besides the distance (25 um at most) and the clock nets, and it stops on a failure.
     - the stage's clock gate check, which must stop on the planted case ``wrong_gate`` (each OR drives the next channel's gate); equivalence of the ECO netlist on the 1.2 configuration

The review found these sound: the extra edge, which changes no counter, pulse or RAM write in the aligner, decoder or payload unit, the scan shift and four-state reset checks, equivalence of one OR at the gate's enable however synthesis built the released enable logic, and the frozen clock tree check, which does not count a change at a gate's enable. The new path from ``enable_seen``, which is clocked by the gate's own output, into that gate's enable is a clock-gating setup and hold check of a gated-clock launch, as the released ``busy`` paths into the same pin already are. It is timed at ss and ff with no exception. In trial run eco-3 the ORs stood 4 to 11 um from their gates, and on the extracted layout the new paths had at least +6.292 ns of setup slack at ss and +0.888 ns of hold slack at ff.

Review of the release 1.3 ECO
-----------------------------

Release 1.3 lowers the power by a third ECO, on the routed release 1.2 database, which gates the SRAM port clocks. The review of its plan gave H1 to H3. H4 to H9 were found afterwards, while the ECO stage was built, its trial layouts were timed and trial run eco-5 was read. The Specification carries each fix under Release 1.3.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 35 17

   * - finding
     - severity
     - failing case
     - fix
     - covered by
   * - H1
     - high
     - The macro's control registers csb at each rising edge, drives its word line enable from the inverted clock AND the registered select and its sense enable from the same term, and precharges only in the high phase. A clock stopped low straight after a selected edge leaves the word line and sense enable on until the next select, on average 34 cycles for a node-state port and 13 for a payload port, against half a cycle in release 1.2. A port 1 clock tied low never loads its csb register, so its word line is left in its power-up state. No bench, gate-level, power or equivalence run can see either, because the macro's Verilog model has no such logic.
     - Each gate is enabled in the selected cycles and in the cycle after each, so the macro registers csb high before its clock stops: ``re`` OR ``read_pending``, ``we`` OR ``write_late``, ``cs`` OR ``select_late``. The payload write port is gated from ``clk_line``, so its clock cannot stop before that edge (H4). Each node-state ``clk1`` is tied high.
     - the stage's check of each enable's function (H7); equivalence of the edited netlist with the patched RTL before routing; the stop condition of each port, derived from its enable in the Specification under Release 1.3
   * - H2
     - medium
     - The sign-off command compares the clock tree by instance. The change gives eight macros new clock drivers, adds twelve gates and leaves the four leaf buffers that drove only a node-state ``clk1`` without load, and exceptions named by macro pin match no instance. The orphaned buffers would also keep switching with no load while cells_removed is held at 0.
     - [frozen] excepts by instance name the eight macros, the twelve gates, the late flags and the removed leaf buffers. Placement excepts the removed buffers, and cells_removed equals their number.
     - the frozen and goals items of the 1.3 sign-off run (run eco-6: clock tree and placement unchanged outside the exceptions, cells_removed 8)
   * - H3
     - medium
     - In the released netlist each node-state csb0 is driven by a NOR, so the select exists only as its complement, and the payload selects reach csb through repair inverters. A stage that takes the enable from the net that drives csb would clock each node-state macro only on its deselected cycles and lose every read and write-back, and a check that matches net names would pass it.
     - The enables and late flags are the synthesized cones of the patched wrappers (160 cells), copied into the database. The stage's check judges each enable by function against its port's csb. The edited netlist is proven equal to the patched RTL before routing.
     - the stage's check, which must stop on the planted fault ``csb_enable`` (it did in trial eco-5); equivalence before routing; the equiv and rtl checks of sign-off
   * - H4
     - medium
     - Each payload write ``clk0`` hangs on a ``clk_upstream`` leaf of its own, behind the channel's upstream gate, which can stop at the edge after the last write, before the macro's extra edge. Gated from ``clk_line`` instead, the four ``clk_upstream`` leaf buffers that drove only a payload ``clk0`` are left without load as well. Eight leaf buffers go, not the four that H2 counts, and a [frozen] table and a cells_removed goal built on four would fail.
     - The write gates take the nearest ungated ``clk_line`` leaf, and the Specification shows that no unit gets an edge that it did not get in release 1.2. The stage removes all eight buffers, [frozen] excepts all eight by name, and cells_removed is exactly 8.
     - the stage's log, which names the eight buffers removed; the frozen and goals items of the sign-off run (run eco-6: cells_removed 8)
   * - H5
     - low
     - The payload write pins lie in the 40 um channels between macros, which hold no rows, so a write gate cannot stand just outside the halo beside its pin. Legalized at the nearest free rows beyond a channel's end, a gate stands up to about 115 um from its pin (channel 1's write gate, 115.4 um).
     - The stage places the gates before any other new cell, nearest their pins, and its check allows 120 um. The longer gated clock net is timed with the rest.
     - the stage's check after placement and after repair, and its log of each gate's distance
   * - H6
     - medium
     - The ``clk_line`` leaf that clocks a payload write gate arrives later than the ``clk_upstream`` leaves that launch the write data, where in release 1.2 the pin and the data had ``clk_upstream`` leaves alike. In an earlier trial layout hold into din0 fell to +0.033 ns at ff after extraction, 0.07 ns under the global route estimate on which repair had worked.
     - The stage frees the macro input nets whose hold at ff is under 0.2 ns, repairs hold there to that margin, and then repairs the slew of the hold buffers' nets.
     - the gating report of the eco-6 layout (hold into every macro at least +0.135 ns at ff); the slack items of sign-off
   * - H7
     - low
     - The stage's function check tries every combination only up to 20 variables. The payload read enables (25 variables) and the node-state enables (211) are judged on 65,536 random patterns, so a wrong enable that differs on few patterns can pass, and the check is not a proof.
     - None in the check. The proof is the equivalence of the edited netlist with the patched RTL, which must pass before the route stage runs, and the equiv and rtl checks of sign-off on the final netlist.
     - equivalence of the edited netlist before routing; the equiv and rtl checks of run eco-6
   * - H8
     - medium
     - In trial eco-5 the legalization inside repair moved two released tie cells, which drive ``wmask0[0]`` and ``wmask0[1]`` of channel 0's payload macro, by one site (0.46 um). The stage held the released cells through repair only as do-not-touch, so frozen placement and the cells_moved goal failed.
     - The stage keeps every released cell locked through repair.
     - the frozen placement item and the cells_moved goal of the sign-off run (run eco-6: no placement change outside the exceptions, 0 cells moved)
   * - H9
     - low
     - The bench cannot see H1, because the macros' Verilog models have no word-line logic, and it cannot see the power. A bench that passed whatever the gates did would leave the enables unchecked in simulation.
     - The planted fault ``read_late_only`` enables sky130's payload read gate by ``read_pending`` alone, so the macro misses the edge of each read, and it must make ``test=workload`` fail. In trial eco-5 the fault lacked the step that rebuilds the patched copy, so the bench ran without it and the item failed. The fault now rebuilds the copy, and a bench run on the faulted copy failed all twelve runs.
     - the faults item of the sign-off run (run eco-6: both faults caught). H1 itself rests on the stage's check and on equivalence.

In run eco-6 these passed: the testbench's twelve runs with every figure equal to release 1.2 (16 payload bits per cycle, 5 and 16 cycles of fixed latency, lock by preamble cycle 4), the same runs on the synthesized and the final netlist from three random start states and from all ones, equivalence and the rtl check (with ``scan_en`` and ``test_mode`` at 0), the crossings, structure, slack, electrical, routing, antenna, DRC and LVS checks, the power grid and static IR, the frozen ports, pins, pin order, outline, placement and clock tree with the exceptions named, and both planted faults. On the same layout the project's own checks passed: the scan shift through all eight chains with the late flags in theirs, the four-state reset check on the RTL and on the synthesized and final netlists, the twelve bench runs on the 1.3 IHP reference and the sky130 final netlist with equal figures, the enable corner sweep on the 1.3 RTL and its replay on the final netlist, and the clock gating report. The edited netlist was proven equal to the patched RTL before routing. The IHP configuration of release 1.3 passed lock, design, bench and size.

Review of release 2.0
---------------------

Release 2.0 merges the ECOs of releases 1.1 to 1.3 into the RTL, gates the register banks, adds spare cells and lays the block out again from synthesis. One reviewer who had no part in the plan read the requirements, the plan's section on release 2.0, the released RTL, ECO patches, make files, flow and check scripts, the synthesis and layout of a clean rebuild of release 1.0 with its power per instance and activity on the workload, and the sign-off command's notes. B1 to B5 came from that review. B6 to B15 were found afterwards, while the banks were gated, the spares were placed, and trial runs trial-1 to trial-3 and the release runs were read. The Specification carries each fix under Release 2.0.

The review also corrected one claim of the plan. In the work tree of the 1.3 rebuild, which holds no copy of the locked limits, the lock item does not fail. It reports that nothing was compared and is not applicable there.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 35 17

   * - finding
     - severity
     - failing case
     - fix
     - covered by
   * - B1
     - high
     - Release 1.0 starts at 333,880 of 725,867 um2 placeable (46.00%). Gating 2,664 enable flops saves 26,667 um2 (``sedfxtp_1`` at 36.28 um2 to ``sdfxtp_1`` at 26.28 um2). With the merged ECOs (+3,540 um2), spares at the plan's 1% (+3,340 um2) and 200 gates (+3,754 um2) the start is 43.8%, so the floorplan stage stops outside 45% within one point in CI from the first landing.
     - The Specification derives the 2.0 start, with the spares sized for coverage (B5). Below 44% the figure is listed with its cause, and no cell is added to fill area. The floorplan stage reports the start without the spares, and the spare stage and the floorplan check judge it with them.
     - the floorplan stage log and the floorplan target check on the 2.0 netlist (run trial-2: 43.23% without the spares, 44.15% with them)
   * - B2
     - medium
     - The lock still held the bench patches of the trigger mask and the enable fix, which the 2.0 main line no longer has, so its lock item fails in CI.
     - The 2.0 lock holds the testbench, the model and the limits only.
     - the lock item in CI on the 2.0 configuration and its IHP reference (3 of 3 items passed)
   * - B3
     - medium
     - Rebuilding 1.0, 1.1, 1.2 and 1.3 from four commits builds release 1.0 four times, about 227 minutes against 90 for the 1.3 commit's ``make signoff`` alone, which already rebuilds all four. The LEF comparison with release 1.3 has no 1.3 abstract in a clean checkout, so it cannot run.
     - ``make rebuild-1.3`` runs the 1.3 commit's ``make signoff`` and ``make handoff`` in a work tree, and ``make lef-compare`` depends on it and runs once in the release run.
     - the release run record with the 1.3 rebuild and the LEF comparison, and ``make lef-compare-cases`` (three edited abstracts fail)
   * - B4
     - medium
     - The floorplan check fails "scan flops are on no chain" on every spare ``sdfrtp``, and the clock measurement fails every spare flop whose clock is tied ("has 0 clocks"). Its tie exemption covers SRAM pins only.
     - Both checks exempt ``spare_*`` by name, with the reason.
     - both checks on the layout with spares (run spares-1), and their bad-input cases, in which a flop of the logic off its chain, or clocked by a spare's tie net, still fails
   * - B5
     - low
     - On the 1.0 final layout a 150 um Manhattan reach needs 56 clusters by cover, 76 on a grid. A cluster of the planned mix with its tie is 116.4 um2, so spares take 2.0 to 2.6% of the cell area, and at the plan's 1% the reach grows to about 210 um.
     - The spare count follows from the 150 um coverage, and their area goes into the start utilization (B1).
     - the spare report's coverage figures (run spares-1: 57 clusters, 145.1 um at worst on the final layout)
   * - B6
     - medium
     - A simulator that starts with the line reset already asserted sees no reset edge. A gated bank with a reset then takes no clock edge during reset, so CONTROL keeps 0 and reads back 0 in place of 0xf after reset, and the bench fails.
     - In the register unit and the scheduler, every gated bank with a reset also opens its gate while the reset of its domain is asserted. The extra edges only load the reset value again.
     - bench runs ``test=round_robin``, ``test=trigger_mask`` and ``test=reg_reset`` on the RTL and both kits' netlists
   * - B7
     - medium
     - With a gated clock for each entry, the sign-off command's reading of the RTL left the grant record and the descriptor queue as memories written on several clocks (``$mem_v2``), which its rtl item could not compare with the netlist (run trial-1).
     - The grant record and the descriptor queue are packed arrays, so each entry is a slice of one vector under its own clock (commit 968ea89).
     - the rtl item of sign-off
   * - B8
     - medium
     - Repair after placement rebuilt the reset bypass behind ``rst_reg_n`` and took the port's input buffer into the cone, so the port no longer saw one buffer's pin, and the electrical item failed on the port buffers (run trial-1).
     - The layout flow keeps every signal port net untouched through repair and frees the nets again only for antenna repair (commit f5395ee).
     - the electrical item of sign-off
   * - B9
     - medium
     - Hold repair placed a ``clkbuf_1`` in front of ``ro_tag[19]``, which drove the port's 20 fF load at 1.9 ns of slew (run trial-1).
     - Slew and load are repaired once more after hold repair, in the clock tree and global route stages (commit f5395ee).
     - the electrical item of sign-off
   * - B10
     - low
     - The plan expected the sign-off command's structure check to need [[allow]] entries naming ``spare_*`` for the spares' constant inputs and open outputs. The check reports no finding for them, and an entry that matches no finding fails it.
     - No [[allow]] entry is written for the spares.
     - the structure item of sign-off (run spares-1)
   * - B11
     - low
     - The scan shift check counted the 57 spare flops as scan flops that the chain report does not list, and failed every spare clock gate, whose test enable is tied low and not taken from ``scan_en``.
     - The check leaves the spare flops and clock gates out by name (commit 623d8e9).
     - the scan shift check on the layout with spares (run spares-1). The exemption has no bad-input case of its own, so a flop of the logic named ``spare_*`` would pass it unseen.
   * - B12
     - medium
     - Hold into the channel 2 payload SRAM was +0.136 ns at ff on run trial-2, one picosecond above the +0.135 ns that release 1.3 held, because the flow's hold margin of 0.1 ns was the same at the macros as everywhere.
     - Hold repair keeps 0.2 ns at the SRAM clock pins, and the clock gating report fails under +0.135 ns (commits 1e56c93, 8fbf49b).
     - the clock gating report and its case ``macro_hold_short`` (run trial-3: at least +0.224 ns)
   * - B13
     - low
     - The clock gating report stopped at the first spare clock gate, whose test enable is tied low (run trial-2).
     - The report leaves the spare gates out by name and counts them (commit 8fbf49b).
     - the clock gating report, whose case ``bank_test_enable`` still fails a bank gate with a tied test enable
   * - B14
     - low
     - The floorplan case ``start_area_grown`` added a point and a half of cells, which from the 2.0 start of 44.15% stays inside the window, so the case passed (run trial-2).
     - The case adds three points (commit 8ef3f05).
     - ``make layout-check-cases``
   * - B15
     - low
     - The first clean-checkout release run of 2.0, at commit 6aec4dd, ran in a clone beside which the locked limits stood nowhere, so its lock item was not applicable, and its later ``make lef-compare`` wrote the hand-off manifest again without the release run's name.
     - The release run was made again in a clone with the locked limits in place, and ``make lef-compare`` depends on the abstract alone (commit d52fa25).
     - run release-2.0

The review found the power goal sound. Release 1.0 gives 74.61 mW of instance power on the workload besides the 72 mW allowance. Its 3,016 ``sedfxtp`` flops take 12.12 mW at 4.02 uW each, the gateable flops 14.9 mW, and 386 leaf buffers 9.22 mW of the 13.49 mW of clock buffers. Gating gives about 106 to 108 mW, so 110 mW is missed only if the tree saves less than about 1.2 mW. The enable timing also held, with at worst +1.82 ns of setup slack at any enable pin at ss and +3.43 ns at the grant record entries, against a gate clock 0.3 to 0.5 ns earlier. The review further found sound about 1,005 flops per line chain, scan shift and capture with ``scan_en`` as test enable, the ``test_mode`` reset bypass, the enables in the first cycle after each reset, the 1.2 testbench on the merged RTL (it passed on the 1.3 patched copy), the tied clock pins at sign-off, the pin table's resolution and the disk space.

Review of release 2.1
---------------------

Release 2.1 fixes E5 and E6 with a write key for the trigger mask, made in the spare cells of the routed release 2.0 database by a change of the metal layers alone. One reviewer who had no part in the plan read the requirements, the whole plan, the released 2.0 Interface, RTL, testbench and sign-off configuration, the sign-off command's notes on frozen checks and metal-only ECOs, and the final DEF of run release-2.0. K1 to K4 came from that review. K5 to K10 were found afterwards, while the ECO stages were built and the trials of run eco-7 were read. The Specification carries each fix under Release 2.1.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 35 17

   * - finding
     - severity
     - failing case
     - fix
     - covered by
   * - K1
     - high
     - ``test=reg_reset`` makes eight cut CONTROL writes whose old and new values differ in random mask bits, with bits [31:24] at 0. On release 2.1 neither value loads the mask, so the read-back matches neither and the run fails. ``test=round_robin`` writes 0xFFFF_FFFF, the case of E5, and its model predicts a mask of 0xF where release 2.1 rightly keeps 0. The 2.0 fault ``control_cut`` edits the very line that the patch replaces. In the trial sign-off run eco-trial-1, made before the testbench patch, ``test=reg_reset``, ``test=round_robin`` and ``test=trigger_mask`` failed on words whose trigger field the model predicted as masked.
     - The key rule goes into the testbench's CONTROL model, at the request and at the acknowledge, and into every test that writes CONTROL. The cut writes carry the key in both values, ``test=round_robin`` predicts a clear mask, and the faults that edit the mask load (``mask_kept``, ``control_cut``) are rebased onto the key compare.
     - the testbench on the patched RTL and on both kits' netlists, and the planted faults ``key_removed`` and ``key_short`` (run release-2.1)
   * - K2
     - medium
     - In the routed 2.0 DEF six of the changed nets (mask data and outputs) carry 596 um of met4. They gain or lose a pin, so they are routed again and met4 changes whatever the router is told. A [frozen] hold on met4 fails, and a hold on met5 alone checks nothing of the met4 straps.
     - [frozen] holds met5 and via4, which carry only the supply grid. The base check on the final DEF shows the supply wiring on every layer, the met4 straps included, equal to that of release 2.0, and the release record gives the length of the changed nets on each layer.
     - the frozen layer items (run eco-trial-1: met5 and via4 with 0 changes), the grid and IR items of sign-off, the base check of the finish stage, and the record of run release-2.1
   * - K3
     - medium
     - [frozen] compares release 2.1 with a fresh rebuild of release 2.0, not with the released base. No DEF or GDS is committed, and the record item holds figures to 2% only. A tool or thread change that moves one cell in the rebuild passes both, and the metal is then drawn for a base that differs from the 2.0 masks.
     - A fingerprint of the base (every component with its cell, place and orientation, fill included, and the supply wiring), written from the final DEF of run release-2.0 and committed, is compared before the edit stage changes anything, and a difference stops it. The finish stage compares the final DEF with it again.
     - the planted fault ``base_cell_moved`` of the 2.1 configuration; ``make base-fingerprint-cases`` in ``make signoff`` (nine edits that must fail, two metal-only edits that must pass and one unreadable file)
   * - K4
     - low
     - The hand-off spare list prints every spare as tied and open, so the list of release 2.1 would offer the spares that it used as free.
     - The list takes the spare report's test of use and gives each spare's use (free, used or tie), fails a spare connected only in part, and marks the spares taken since the base layout when it is given the base's final DEF. The spare report lists the used spares (commits 93c6e3e and 56fb58f).
     - ``handoff-spare-cases`` in ``make handoff`` (six edits that must fail, and one sound use that must be named as taken); the 2.1 spare list of run release-2.1
   * - K5
     - medium
     - In release 2.0 no spare output was connected, so the router ran other nets' wires over the spares' pins. In the held metal a spare can then have no access point. In trial C of run eco-7 the wires of ``u_scheduler._0421_``, ``_0442_``, ``_0656_``, ``net138`` and ``u_regs.held_data[1]`` cross ``spare_27_nand2_0/Y`` on met1, and the detailed route found no access to it, while the layout tool's pin access command found access for every pin.
     - The edit stage routes the changed nets on trial, writes a spare whose pin has no access point to a list, passes that spare over and edits again, up to 8 rounds. The trial route, not the pin access command, is the test of access.
     - the edit stage's trial route (run eco-7, trial C: ``spare_27_nand2_0`` passed over for the ``nand2`` of cluster 25). No planted case shows the pass-over. The spare report and the hand-off spare list judge use by connections alone, so they still count a shut-in spare as free.
   * - K6
     - medium
     - The router's antenna repair in the scratch session inserted a diode (``ANTENNA_24``, on ``net5055``), a new cell that changes the base layers. The splice refused the net because its connections had changed (run eco-7, trial D).
     - The route cures antennas with metal bridges alone and fails when a cell has been added. The finish stage checks antennas on the routed wires with no diode allowed, and a net that still failed would be split by a spare buffer.
     - the route stage's cell count and the splice's connection check; the finish stage's antenna check; the antenna item and the cells_added goal of sign-off (run eco-trial-1: antenna passed, 0 cells added)
   * - K7
     - medium
     - The spares are weak, and clusters stand about 150 to 250 um apart. In trial A of run eco-7 a ``nor2_1`` as key match driving the four selects gave 3.00 ns and 0.11 pF on the placement estimate (limits 1.48 ns and 0.050 pF). In trial B a buffer taken amid the multiplexers left the ``nor2`` a 283 um net at 1.64 ns and 0.06 pF. In trial C the placement estimate passed, but the final report gave ``spare_33_nor2_0/Y`` 1.97 ns and 0.069 pF into cluster 25. In trial D, with the misses joined by ``or2`` cells, the flop of ``access_data[30]`` (``sdfxtp_1``) drove 0.155 pF against its 0.103 pF limit, at 2.26 ns.
     - The compare is grouped by where the key flops stand, bits 24 to 27 and 30 in a western cluster and bits 28, 29 and 31 in an eastern one. A ``nor2`` drives only a gate of its own cluster, only ``and2`` outputs and the buffer's cross between clusters, and a spare ``buf_8`` beside the key match drives the selects. The spare mix and 150 um reach of release 2.0 serve a fix only where it keeps the nets of weak gates inside a cluster, and the integration notes say so.
     - the edit stage's slew and load screen with the planted fault ``select_unbuffered``; the final report and the electrical item of sign-off (run eco-trial-1: passed)
   * - K8
     - low
     - The edit stage's first slew and load screen compared net names with the pin names of the timing report, so it matched nothing and did not stop trial A of run eco-7.
     - The screen matches the pins of every changed net.
     - the planted fault ``select_unbuffered``, which must stop the edit stage
   * - K9
     - low
     - Release 2.1 takes the nearest spares of several kinds round the register unit, so a later fix there finds the nearest free spare of such a kind farther away than the 150 um of release 2.0.
     - None in the layout, because the base layers are held. The spare report gives the reach left for each kind, and the hand-off spare list names the spares taken, so that a later fix is planned with the spares that remain.
     - the spare report on the 2.1 final layout (run release-2.1), whose figures the integration notes give under Spare cells
   * - K10
     - low
     - Release 2.0's fault patches ``age_limit``, ``cut_joins`` and ``record_shallow`` no longer apply to the 2.0 RTL without fuzz, and one hunk of each fails an exact match. A patch applied with fuzz may plant its fault at another line than the one that its description names. This was found while the faults were rebased for release 2.1.
     - The 2.1 copies of all fifteen 2.0 faults apply exactly to the patched copy, and the three patches of release 2.0 were written again to apply exactly to the main line, with the same changes (commit 390d715).
     - the faults item of the 2.1 configuration (run release-2.1). No check holds a fault patch to an exact fit.

The review found the function sound for the cases of E5 and E6, a reset of either domain during a write, the first write after each reset and scan shift.

Review of release 3.0
---------------------

Release 3.0 merges release 2.1 into the RTL, removes the unreachable ``commit_wait`` logic, gives the payload pointer gates a reset term, lays the block out again on the 2.0 floorplan and measures the three-channel size. One reviewer who had no part in the plan read the requirements, the whole plan with its section on release 3.0, the released Specification and design review, the payload, register and decoder RTL, the 2.1 patches, make files, sign-off configurations, the locked limits and the records route-6 and release-2.1, and repeated the size trial's outline and stacking count at three channels in a scratch script. M1 to M5 came from that review. N1 to N5 were found while the release was built. The Specification carries each fix under Release 3.0 and Derivatives.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 35 17

   * - finding
     - severity
     - failing case
     - fix
     - covered by
   * - M1
     - high
     - About 243,000 to 253,000 um2 of cells at three channels give a die of about 1,776 x 1,420 um with a 502 um keep-out. Above the band east of the keep-out and over the keep-out each column holds two macros of the stacking bound, so two rows of about 1,754 um face 3,649 um of macros and channels, and no split of the six macros into rows fits. A third row first fits at about 1,850 x 1,480 um, near 33% start.
     - The size trial also solves the smallest 5:4 outline on which six macros pack, for the stacking bound, the four-channel floorplan's rules and the floorplan check's least sizes, with each start utilization, and tries a third row east of or over the keep-out. The derivative's outline is decided from these figures before its limits are written.
     - ``make size-channels`` at three channels (run synth-3: the 45% outline with the spares is 353 um short, and the smallest outlines start at 33.99%, 23.62% and 20.94%); the Specification's Derivatives section
   * - M2
     - medium
     - The testbench may not reach inside the block, and its runs are repeated on flat netlists, so it cannot watch the decoder's output that the planned guard of the ``commit_wait`` removal named. That guard ("a pair, an end or a cut in every cycle") also admits a first pair while a word is pending.
     - The payload unit's RTL asserts exactly the old set condition, a write pending with no commit, at every ``clk_upstream`` edge out of reset, and every testbench run on the RTL evaluates it.
     - the assertion, which held in all 12 runs at four channels and all 12 at three; the planted fault ``commit_late``, which fires it in every run (faults item)
   * - M3
     - medium
     - The hunks of the planted fault ``cut_joins`` carry the ``commit_wait`` lines as context, so once they are removed the faults item cannot plant it and fails.
     - Every fault patch that touches a changed line is rebased (``cut_joins``, ``mask_kept``, ``control_cut``), and every planted patch is applied with a dry run and no fuzz in CI. This also closes K10.
     - ``make fault-patches`` in CI (19 patches apply exactly) and ``make fault-patches-cases`` (a stale hunk, a patch already applied and a missing patch must fail); the faults item
   * - M4
     - low
     - The fill and commit pointer gates are clocked through the channel's upstream gate, whose enable has no reset term, so in a start held in reset with no edge they see edges only once the register unit has reset the channel enable through its own gate. A four-state start lets unknown enables pass unknown edges, so a case that starts at X passes with or without the term.
     - The upstream gate also gets the reset term. The four-state check's pointer case starts two-valued with nonzero pointers, the channel enables clear and the line reset held low from time 0.
     - the pointer case in ``make check-reset-x-rtl``, which passes on release 3.0 and fails on the present RTL without the reset terms (``tests/cases/reset_x/pointers/``, in ``make check-reset-x-cases``) and on the 2.0 RTL (``make check-reset-x-2.0``, which writes the case from the release 2.0 commit's ``rtl/``; run release-3.0). The upstream gate's term alone is seen from 4 of 8 starts, because a busy flag of the start also opens that gate.
   * - M5
     - medium
     - The 2.0 route ran met1 over ``spare_27_nand2_0``'s output (run eco-7), the layout tool's pin access command still found access there, and the spare list judged use by connections alone. Release 3.0 is routed afresh by the same flow, so its spare list would offer shut-in spares as free.
     - The route stage stays as released. The spare report judges the access of every pin of every free spare in the held metal, and the spare list marks a shut-in spare and does not offer it.
     - ``make spare-shut-in-cases`` (held metal drawn over two spares of the 3.0 final DEF must be named by the report, the list and the router), ``make spare-access-router`` on the final layout (3 of 3 spares agree), and ``make spare-shut-in-2.0`` (``spare_27_nand2_0`` found on the rebuilt 2.0 layout); ``make eco-pass-over`` with its case for the edit stage's pass-over
   * - N1
     - medium
     - At three channels ``test=overflow`` and ``test=round_robin`` failed at first. The testbench simulator replaced a channel's whole queue on a push onto a queue held in an array whose length is not a power of two, and did not compile a bit written in place in a struct field of a queue entry.
     - The arrays of queues are sized to a power of two, and the model copies an entry, changes it and writes it back.
     - ``make bench-channels3`` (all twelve runs pass at three channels), with every four-channel run printing the same lines as before
   * - N2
     - medium
     - The first planted shut-in case failed because the drawn spares were missing from the spare report. Under OpenROAD the report's wire path iterator skipped wire patches, so metal drawn as a patch was not held.
     - The spare report runs in the flow's layout tool, whose iterator gives the patches too, and the router's cross-check judges the same pins by routing them.
     - ``make spare-shut-in-cases`` and ``make spare-access-router``
   * - N3
     - low
     - Held metal over a free spare's input also covers its tie net, which every input of the cluster shares. If a fresh route ever shut an input in, routing that cluster's tie net again would fail on every later ECO that takes a spare of the cluster.
     - None in the layout. The report judges inputs with the tie net free, as an ECO routes it, and none of the three shut-in spares of release 3.0 is shut in at an input. The planted case rebuilds the tie net without its two shapes near the drawn metal.
     - the spare report of the 3.0 final layout (three outputs shut in, no input)
   * - N4
     - low
     - The ECO edit stage's trial route tests only pins on routed nets, so a spare output that the fix leaves without a load is never tried, and the stage does not read the spare report's access file.
     - None yet. A fix takes spares whose outputs it connects, and the hand-off spare list does not offer the shut-in ones.
     - the pass-over case, which shuts in an input
   * - N5
     - low
     - ``make -n rebuild-2.1`` and ``make -n lef-compare`` started the real rebuild, because the recipe called make by its variable.
     - The rebuild's make is named through a variable of its own.
     - ``make -n`` of every target

Release 3.1
-----------

Release 3.1 mends four faults of release 3.0 against the Interface and one sign-off limit that was weaker than its reason, in the RTL and the constraints, and lays the block out again by the flow. P1 to P5 were found by working concrete cases through the release 3.0 RTL, views and sign-off configuration. P6 to P8 were found while the mends were laid out and checked. The Specification carries each fix under Release 3.1.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 35 17

   * - finding
     - severity
     - failing case
     - fix
     - covered by
   * - P1
     - high
     - A LOCK_COUNT write of 0x49 is acknowledged at ``clk_reg`` edge ``N``, the master holds ``reg_req`` to ``N + 11``, and ``rst_line_n`` falls between ``N`` and ``N + 1`` for 25 to 400 ns. The line side still sees the request flop high, so after the reset it carries the write out again and LOCK_COUNT reads 0x49, not 0x28. A write acknowledged at the first or second edge of a short reset comes back the same way, and a read cut by a short reset can return the write data bus while ``access_data`` changes 3 to 12 ns before the edge that captures it.
     - ``line_request`` crosses in place of the request flop and drops at the edge at which ``reg_ack`` rises, and ``reg_ack`` stays high until ``reg_req`` falls. After a line reset the line side starts no access for 31 line cycles, so an acknowledge still crossing when the reset fell withdraws its request first. The wait covers three ``clk_reg`` edges at 10 MHz or more, which the integration notes require.
     - the register phases of ``test=line_reset`` with the three cases; the planted faults ``ack_kept`` and ``wait_removed``
   * - P2
     - high
     - On channel 0, with nodes 5 and 40 registered, a RANGE write for node 61 is picked into the mailbox behind the grant of line time 728, and CONTROL clears scheduler 0's enable before the ranging grant is sent at 906. The mailbox is dropped, RANGE reads pending 0, and the first grant after the enable goes to node 40. No ranging grant for node 61 is ever sent.
     - The request clears when the target channel's framer takes a ranging grant chosen for it. A newer RANGE write clears the chosen mark, so the grant of an older request clears nothing, and a dropped grant leaves the request pending for the next choice.
     - the scheduler enable phases of ``test=ranging``; the planted fault ``range_cleared_at_pick``
   * - P3
     - medium
     - A burst of node 10 with one payload pair and its end pair, then 4 zero cycles and the burst of node 37. Node 37's detection replaces the ranging unit's tag before node 10's first pair reaches the payload unit, so node 10's word goes out with ``ro_tag`` 37, and a burst without a grant is delivered under the grant of a later detection.
     - The aligner carries each detection's tag beside the burst's bits through its delay stages and loads it with the delimiter, as it loads the position and phase, and the payload unit takes that tag at pair 1.
     - the burst tag phases of ``test=errors``; the planted fault ``tag_at_start``
   * - P4
     - high
     - ``rst_line_n`` falls within the node state macro's setup and hold window (0.103 and -0.056 ns) of a ``clk_line`` edge at which a ranging write-back or a register node write is under way. The step, request and address flops clear at once, and csb0, web0, addr0 and din0 follow them each by its own path, so the macro can register a write at an address that is part old and part new, into another node's word, SLOT included. The port gate's enable can drop close to the edge too.
     - The flops that drive the node state RAMs take ``rst_n_edge_out`` of the line reset synchronizer, a copy that asserts and releases at ``clk_line`` edges, two edges after the line reset. A write-back that has started goes on for those two edges with results already held, and nothing new starts.
     - ``make check-reset-ram`` on both kits' netlists (release 3.0 fails with 172 of 228 sky130 pins reached) and ``make check-reset-ram-cases``
   * - P5
     - medium
     - The SRAM address and mask pins were held to the constraints' 1.5 ns, with 0.94 ns seen at a node state addr0 (run route-1), while the views are characterized up to 0.04 ns and give 0.5 ns as their default limit. Setup and hold into the macros were read far beyond the tables.
     - The flow's copies of the views give those pins the views' default_max_transition of 0.5 ns in place of 0.04 ns, repair meets it, and sign-off reads the copies as the macros' views. The SDC cannot hold a pin to its own limit.
     - the sign-off electrical check at every corner
   * - P6
     - medium
     - The flow releases ``test_mode`` from case analysis, so its paths through the reset trees into the gate enables were timed from its input delay. They are false in both modes. The rebuild of release 3.0 read -2.52 ns on them at detailed route, and on the 3.1 netlist repair chased them and left the register read mux at -0.13 ns (trial lay1).
     - The flow sets a false path from ``test_mode``. The bypass from the reset pins stays timed.
     - trial lay2 (+1.138 ns setup in the flow's final report) and the sign-off run
   * - P7
     - low
     - A reset that asserts within a flop's setup and hold window of the edge that reports a burst's delimiter can start the write-back and capture the delimiter's position from the aligner's reset value, so the update's first words can be written with a wrong phase or offset of the same node.
     - None. Only the node under update can be written, never another node's word, and the window is that of one edge per update. The Interface states the outcome under Resets.
     - no test, since a zero-delay simulation cannot place a reset within a setup window
   * - P8
     - low
     - The reset's assertion still reaches the payload buffers' address and select pins between edges.
     - None. A line reset loses the buffers' contents, as the Interface gives under Resets, and every word is written before it is read again.
     - notes of ``make check-reset-ram``
   * - P9
     - low
     - The four-state check samples outputs from the second clock edge in reset. On the scan-stitched netlist chain 2 ends on channel 3's ``write_step[2]``, whose reset now asserts at the second ``clk_line`` edge, so ``scan_out[2]`` is unknown at that one edge.
     - The check samples the line clock's outputs from the third edge in reset, and the register clock's from the second as before.
     - ``make check-reset-x-layout``, and the planted cases of ``make check-reset-x-cases``, which still fail
   * - P10
     - low
     - Release 3.1 adds about 120 flops, and the seven line chains then hold up to 1,021 flops, one over their 1,020-flop limit, so the floorplan check fails.
     - The line chains are lengthened to 1,030 flops, as the plan asks, rather than any logic being cut. The scan ports stay as they are.
     - ``make layout-check`` in CI and in ``make signoff``
