Interface
=========

euraquilo-olt terminates four timing-PON trees. Each channel sends one 32-bit line word per line clock cycle to its PHY and receives 80 oversampled PHY samples per cycle from the nodes on its tree. This page gives everything that can be seen at the block's ports and registers, with enough timing to verify the block from outside. Times are counted in rising edges of ``clk_line`` unless a register clock is named. The page describes release 3.0, which behaves at every port and register exactly as release 2.1 does. Releases 1.3 and 2.0 change nothing at the ports against release 1.2, and release 2.1 changes only how a CONTROL write loads the trigger mask. Where an earlier release behaves differently, the text names the release.

Ports
-----

All per-channel buses are packed vectors with channel 0 in the low bits. ``C`` is the channel count (4).

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - clock
     - function
   * - ``clk_line``
     - in
     -
     - line clock, 80.16 MHz (12.475 ns)
   * - ``rst_line_n``
     - in
     - async
     - line domain reset, active low
   * - ``clk_reg``
     - in
     -
     - register clock, 25 MHz (40 ns), asynchronous to ``clk_line``
   * - ``rst_reg_n``
     - in
     - async
     - register domain reset, active low
   * - ``phy_rx_samples[80*C-1:0]``
     - in
     - ``clk_line``
     - 80 receive samples per channel and cycle, sample 0 earliest
   * - ``phy_tx_word[32*C-1:0]``
     - out
     - ``clk_line``
     - one line word per channel and cycle, bit 31 sent first
   * - ``trig_cmd[15:0]``
     - in
     - ``clk_line``
     - trigger command, sampled every cycle
   * - ``ro_data[32*C-1:0]``
     - out
     - ``clk_line``
     - readout payload word
   * - ``ro_tag[6*C-1:0]``
     - out
     - ``clk_line``
     - node that sent the burst
   * - ``ro_last[C-1:0]``
     - out
     - ``clk_line``
     - last word of a burst
   * - ``ro_half[C-1:0]``
     - out
     - ``clk_line``
     - with ``ro_last``, the last word holds one symbol pair only, in ``ro_data[15:0]``
   * - ``ro_valid[C-1:0]``
     - out
     - ``clk_line``
     - word valid
   * - ``ro_ready[C-1:0]``
     - in
     - ``clk_line``
     - sink accepts the word
   * - ``reg_req``
     - in
     - ``clk_reg``
     - register request (four-phase handshake)
   * - ``reg_write``
     - in
     - ``clk_reg``
     - 1 for a write, 0 for a read
   * - ``reg_addr[11:0]``
     - in
     - ``clk_reg``
     - register word address
   * - ``reg_wdata[31:0]``
     - in
     - ``clk_reg``
     - write data
   * - ``reg_ack``
     - out
     - ``clk_reg``
     - acknowledge
   * - ``reg_rdata[31:0]``
     - out
     - ``clk_reg``
     - read data, valid while ``reg_ack`` is high after a read
   * - ``scan_en``
     - in
     - both
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - both
     - bypasses the reset synchronizers, 0 in functional mode
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - both
     - scan chains, chain 7 on ``clk_reg``, the rest on ``clk_line``

Line time
---------

The line reset is released through a two-stage synchronizer. If ``rst_line_n`` rises before edge ``e``, the line logic leaves reset at edge ``e + 2``. That edge is line time 0, and every later edge has the next line time. Line time is counted modulo 2^16 in grants, and the ranging unit keeps it modulo 2^12.

Resets
------

``rst_line_n`` resets the whole line domain: framers, aligners, ranging units, buffers, the scheduler, and every configuration and status register. While it is low, ``phy_tx_word`` is the idle pattern (all zeros), ``ro_valid`` is low, ``ro_ready`` is ignored and register requests are held without an acknowledge. A request made during a line reset is carried out, and acknowledged, after the line reset ends. An access that the line domain finished just before the reset may still be acknowledged: ``reg_ack`` can rise at one of the first two ``clk_reg`` edges after ``rst_line_n`` falls, because the acknowledge crosses through a two-stage synchronizer, and it then stays high until you lower ``reg_req``. A register write acknowledged so is undone by the reset, while a node state write has already landed in the RAM, which the reset leaves alone. An access whose ``reg_ack`` has risen is never carried out again, however long the reset and however long you hold ``reg_req`` afterwards. If the reset takes away an acknowledge before the register side has seen it, the held request is carried out again after the reset, which repeats a write harmlessly. After a line reset the line side starts no register access before line time 31, so that an acknowledge still crossing when the reset fell reaches ``reg_ack`` first, and read data are never replaced while the register side takes them. Node state RAM contents are not reset. The logic that drives the RAM takes the line reset at the second ``clk_line`` edge after ``rst_line_n`` falls, so the RAM's inputs change only at clock edges, and a node state write that is under way (an update's write-back, or a register node state write that has the port) can still land at one of those two edges. A line reset during a node state update can leave some of the update's words written and the rest unchanged, and one that falls within a flop's setup and hold time of the edge at which the burst's delimiter is reported can write that node's words from values already in reset. Another node's words are never written. Everything in the buffers is lost.

``rst_reg_n`` resets only the register port's ``clk_reg`` flops. While it is low, ``reg_ack`` is low and ``reg_req`` is ignored. The line domain keeps running. A transfer in flight when ``rst_reg_n`` falls is never acknowledged. It is either completed by the line domain (a write takes effect) or dropped, and a register holds the old or the new value, never a mix. The request is loaded into a ``clk_reg`` flop at its load edge and crosses into the line domain through a two-stage synchronizer on ``clk_line``. The load edge is the first ``clk_reg`` edge that samples ``reg_req`` high, if that edge comes three or more ``clk_reg`` edges after the one at which ``reg_ack`` fell and the request is not the first after ``rst_reg_n`` rises. The transfer is then dropped if ``rst_reg_n`` falls 2 ns or more before the first ``clk_line`` edge after the load edge, and completed if it falls after the second, and between those two points either outcome can stand. The 2 ns allow for the time the request flop takes to clear. A request raised sooner after ``reg_ack`` fell, or the first after ``rst_reg_n`` rises, is loaded once the port has seen the line side idle, at an edge that you cannot see at the ports (within the bounds on ``reg_ack`` under Register port, Handshake). Such a transfer is dropped if ``rst_reg_n`` falls 2 ns or more before the first ``clk_line`` edge after the first ``clk_reg`` edge that samples its request, and either outcome can stand after that. The block loads address, direction and write data into ``clk_reg`` flops without reset at the edge that takes each request, and the line domain captures them from there. Such an access, a node state write waiting for an open update included, therefore completes with its own address and data even when you change them as the reset begins. After ``rst_reg_n`` rises, a request raised in the first ``clk_reg`` cycle is accepted once the line side has finished any access that was open, and completes normally. The old access never acknowledges the new request.

In ``test_mode`` both reset synchronizers are bypassed so that the tester drives reset directly.

Downstream
----------

Frames and line words
~~~~~~~~~~~~~~~~~~~~~

The trigger command sampled at line time ``t`` goes into the line word ``w = t mod 32`` of frame ``f = t / 32`` (frame numbers count from 0 and wrap at 4096). That word is loaded into the output register at edge ``t + 4`` and is seen on ``phy_tx_word`` at edge ``t + 5``. Before word 0 of frame 0 arrives, the output is the idle pattern. Every channel carries the same trigger command in the same word at the same edge, unless its trigger is masked.

From release 1.1, a channel whose TRIGGER_MASK bit is set in CONTROL carries 16'h0000 in the trigger field of each of its words in place of the command. The field is zero before scrambling, so on the line its 16 bits equal the scrambler's output for their positions. The control field, the scrambler and the CRC follow the same rules as for any other word, and the CRC is taken over the zeroed field as it is sent. A masked word keeps its place, so word and frame numbering run on unchanged, and the unmasked channels carry the command in the same word at the same edge as before. Release 1.0 has no mask.

Each word is ``{trigger[15:0], control[15:0]}`` before scrambling. The control field depends on the word's position in its frame:

.. list-table::
   :header-rows: 1

   * - word
     - control field
     - scrambled
   * - 0
     - header ``{4'b0101, f[11:0]}``
     - trigger field only
   * - 1 to 30
     - a grant ``{1'b1, kind, node[5:0], slot[7:0]}``, or idle ``16'h0000``
     - all 32 bits
   * - 31
     - CRC-16 of the frame
     - trigger field only

In a grant, ``kind`` is 0 for a data grant and 1 for a ranging grant, ``node`` is the node addressed and ``slot`` is the slot length in cycles taken from the node's SLOT word (a value below 32 is sent and used as 32). Write a node's SLOT word before you register the node or request ranging for it, because node state RAM is not reset.

Scrambler
~~~~~~~~~

The scrambler is a 15-bit linear feedback shift register with polynomial x^15 + x^14 + 1. At the start of every frame it is loaded with all ones. Each step outputs ``s[14] ^ s[13]`` and shifts the state left with that bit entering at ``s[0]``. Each word takes 32 steps, and the first output is XORed into bit 31, the last into bit 0. The steps of bits that are sent in clear are still taken, so the sequence depends only on the word's position in the frame.

CRC
~~~

The CRC is CRC-16 with polynomial 0x1021, initial value 0xFFFF, no reflection and no final XOR. It covers the frame's line bits as sent, most significant bit first: words 0 to 30 whole, then bits 31 to 16 of word 31. The result forms bits 15 to 0 of word 31.

Grants and slots
~~~~~~~~~~~~~~~~

Grants for a channel are sent only while that channel's scheduler enable is set and at least one node is registered for it (or a ranging request is pending). The scheduler picks the next node round-robin: the lowest registered node number above the node of the last data grant on that channel, wrapping from 63 to 0. After reset the search starts at node 0. A pending ranging request takes the next grant instead, as a ranging grant, and does not move the round-robin position. The scheduler chooses each grant's node ahead of its slot, so one grant chosen before a change of the scheduler enable, the node map or the ranging request may still be sent as chosen. A ranging request stays pending until its ranging grant is sent. If the scheduler enable is cleared after that grant was chosen, the grant is either sent as chosen or dropped, and a dropped one leaves the request pending, so that it takes the first grant after the enable is set again.

A grant is sent in the first word, at or after the end of the previous grant's slot (the previous grant's line time plus its slot length), that lies in words 1 to 30 and finds fewer than 17 grants outstanding on the channel. The outstanding grants are counted when that word is built, at edge ``g + 3``, so a burst detected at ``g`` already counts. While the record has a place, the first grant after the scheduler enable is set goes out within 40 cycles. The same bound holds from the write that gives a channel with its scheduler enabled its first registered node, or a ranging request, once the channel's last slot has ended. With slots of 32 cycles or more, consecutive grants follow each other by exactly the slot length unless a grant would fall on word 0 or 31, in which case it moves to the next word 1. When the record has no place, the grant waits as described under Time stamp and node state.

The grant's line time ``g`` is the line time of the trigger in its word. The node's burst is expected with its delimiter at line time ``E = g + RTT``, where RTT is the equalized round trip from the RTT register, read when the grant is sent.

Trigger mask changes
~~~~~~~~~~~~~~~~~~~~

A CONTROL write takes effect at one ``clk_line`` edge, called ``X`` here, at which the line side loads the channel enables, the scheduler enables and the trigger mask together. From release 2.1 the mask is loaded only by a write that carries the mask key (see Register port, Registers), and a write without the key leaves every channel's mask as it was, so no trigger changes its mask at that write. Everything below holds for a write with the key as it held for every CONTROL write before release 2.1. The new mask applies first to the trigger sampled at line time ``X - 1``, whose line word is seen on ``phy_tx_word`` at edge ``X + 4``. Every trigger sampled earlier is sent with the old mask. The trigger latency stays 5 cycles on every channel, masked or not.

At the ports, ``X`` lies after the first ``clk_reg`` edge that samples ``reg_req`` high for the write and before the ``clk_reg`` edge at which ``reg_ack`` is first seen high. Inside that window you cannot tell from the ports which trigger is the first to be masked or unmasked. You can only rely on each channel whose bit the write changes switching once, between two whole words. Words whose triggers were sampled more than one ``clk_line`` cycle before the window follow the old mask, because the trigger sampled at ``X - 1`` may be the last one ahead of the window. Words whose triggers were sampled after the window follow the new mask.

The line reset clears the mask. The triggers sampled up to line time 30 are therefore sent unmasked on every channel, even when the CONTROL write that masks them again, with the key from release 2.1, was raised during the reset, because the line side starts no register access before line time 31 (see Resets) and such a write takes effect at line time 32 at the earliest. Until that write is acknowledged, you cannot count on any channel being masked. If a tree must receive no trigger across a line reset, hold ``trig_cmd`` at 16'h0000 from the reset until that write is acknowledged.

Upstream
--------

Samples and bursts
~~~~~~~~~~~~~~~~~~

Each channel's PHY delivers samples of a 1.6032 Gb/s stream at four samples per bit, 20 bits and 80 samples per cycle. ``phy_rx_samples[80*ch + s]`` is sample ``s`` of the cycle, and sample 0 is the earliest. Absolute sample positions are ``80 * t + s`` for the cycle sampled at line time ``t``. An idle line delivers all zeros.

A burst is sent as:

1. a preamble of alternating bits starting with 1, 8 to 12 cycles long (160 to 240 bits);
2. a delimiter of two symbols, K28.5 with negative running disparity then K28.5 with positive, which is the 20-bit sequence ``0011111010 1100000101`` in order of transmission;
3. payload of 8b10b data symbols, two per cycle, starting with negative running disparity, at least 8 cycles (16 symbols);
4. an end pair, whose first symbol is K29.7 (either disparity) and whose second symbol is ignored;
5. at least 4 cycles (80 bits) of zeros before the next burst.

8b10b follows the code tables of IEEE 802.3, clause 36. A 10-bit code is written ``abcdeifghj`` with ``a`` sent first. A burst may start at any sample. A transition may lie one sample early or late. The aligner samples every bit correctly as long as fewer than a quarter of the transitions in the preamble cycles it votes over are displaced, because the vote then always picks the ideal position.

Burst detection and lock
~~~~~~~~~~~~~~~~~~~~~~~~

After reset, and after its channel is enabled again, the aligner waits for one cycle of all-zero samples. It then takes the first cycle that holds a 1 sample as preamble cycle 1 and counts the cycles that follow as 2, 3 and so on. A cycle of all-zero samples always ends the burst as the aligner sees it. Whatever ends a burst's decoding (its end pair, a failed lock or a missed delimiter), the aligner takes the next preamble cycle 1 only after a cycle of all-zero samples.

The aligner counts, for each cycle, the transitions at each of four positions ``q``. A transition at sample ``s`` is a sample that differs from the one before it (for ``s = 0``, from sample 79 of the previous cycle), and its position is ``q = s mod 4``. From preamble cycle 2 on it adds these counts per position. Preamble cycle ``k`` is the lock cycle if it is the first of cycles 3 to 8 after which the largest sum reaches LOCK_COUNT. The sampling phase is then ``p = (q + 2) mod 4`` for the position ``q`` with the largest sum, the lowest ``q`` on a tie. If no cycle up to 8 reaches LOCK_COUNT, or a zero cycle comes first, the burst fails to lock: LOCK_FAILS counts it and the aligner waits for the next burst.

With a clean preamble every full cycle holds 20 transitions, so the default LOCK_COUNT of 40 locks at preamble cycle 3. The lock cycle never exceeds 8, so an 8-cycle preamble is always long enough.

Delimiter, payload and end
~~~~~~~~~~~~~~~~~~~~~~~~~~

Bit ``b`` of a cycle is sample ``4b + p``. From the lock cycle on, the aligner forms a 40-bit window from the previous cycle's 20 bits (window bits 0 to 19) and the current cycle's 20 bits (window bits 20 to 39). The delimiter is found in the cycle that holds its last bit, at the window position ``j`` (1 to 20) where window bits ``j`` to ``j + 19`` match it. The first window searched is the one whose previous half is the lock cycle. If no delimiter ends in a cycle up to preamble cycle 16, or a zero cycle comes first, DELIM_MISSES counts the burst and the aligner waits for the next burst.

Each later cycle yields one symbol pair, window bits ``j`` to ``j + 9`` and ``j + 10`` to ``j + 19``. The pair whose first symbol is K29.7 ends the burst, as does a zero cycle. Every other symbol is payload. An invalid code, or a code that is valid only for the other running disparity, counts in CODE_ERRORS. An invalid code is delivered as byte 0x00. Running disparity follows each symbol's own disparity (positive after more ones, negative after more zeros, unchanged when balanced), whether or not the symbol was valid. Control symbols are delivered as their byte value (K28.5 as 0xBC) and counted as code errors, K29.7 included when it stands second in a pair. If the end pair's last bits fall in a cycle of all-zero samples, that zero cycle ends the burst at the same point.

Time stamp and node state
~~~~~~~~~~~~~~~~~~~~~~~~~

The ranging unit stamps each delimiter in quarter UI (samples). A delimiter found in the cycle sampled at line time ``t`` at position ``j`` with phase ``p`` has the arrival time ``A = 80 * (t - 1) + 4 * j + p``, which is the sampling instant of its first bit. The arrival error against the grant is ``e = A - 80 * E``, where the cycle difference ``t - 1 - E`` is taken modulo 2^12 as a signed 12-bit number and ``e`` is a signed 32-bit number. Errors of 2,048 cycles or more therefore alias, which no equalized round trip of up to 1,023 cycles comes near.

Each channel keeps a record of up to 17 outstanding grants (node, kind and ``E``). A grant whose ``E + 16`` lies before the current line time is dropped and counted in MISSED_GRANTS. When the aligner detects a burst (preamble cycle 1), the oldest outstanding grant is taken for it. A grant sent at line time ``g`` can be taken by a burst whose first cycle is sampled at ``g + 2`` or later. If there is none, UNSOLICITED counts the burst, and the burst is neither stamped nor delivered, whatever bursts are detected after it. The record runs while the channel is disabled, so grants whose bursts are ignored then are dropped in the same way.

A grant whose burst never comes therefore affects no other burst, as long as the next granted burst is detected after that grant's ``E + 16``. With slots of 32 cycles or more, RTT unchanged and preambles of up to 12 cycles, a burst whose arrival error ``e`` is -238 or more (just under 3 cycles early) is detected after ``E + 16`` of the grant before it. Lowering RTT while grants are outstanding can bring a grant's ``E`` closer to the one before than the slot length, and a burst can then take the wrong grant, so write RTT only with no grant outstanding (for example with the scheduler enables clear).

A grant leaves the record when its burst is detected, 8 to 12 cycles before its delimiter, not when the delimiter is stamped. A grant whose burst never comes keeps its place until it is dropped, at the point where a burst detected at ``E + 16`` would take it, so its place is free for a grant at line time ``E + 16`` or later. A grant sent at line time ``g`` therefore still counts against the grants due up to ``g + RTT + 15``, and with 32-cycle slots at most ``floor((RTT + 15) / 32)`` older grants are outstanding when the next one is due. Up to an RTT of 528 cycles that is 16, so 17 places let every grant follow at the slot length, whether or not the nodes answer. The framer puts no grant in a word while the record is full, and the grant waits for the next word that may carry one. With 32-cycle slots and silent nodes, that happens from an RTT of 529 cycles on. When every node answers, a grant leaves at its burst's detection, about ``P`` cycles before ``E`` for a preamble of ``P`` cycles, and the record fills from an RTT of ``545 + P`` cycles on (553 to 557 for bursts on time with 8- to 12-cycle preambles, a few cycles less for late bursts). At longer round trips, up to the largest RTT of 1,023 cycles, grants then follow one another as places free, further apart than the slot length.

The grant's node state is read when the burst is detected, and written back within 12 cycles of the delimiter. The update closes at that write-back, or without any write when the burst fails to lock or misses its delimiter, and in every case within 31 cycles of the detection. Because every burst carries at least 8 payload cycles, an end pair and a 4-cycle guard, the next burst on the channel is detected only after the write-back of the burst before, so consecutive updates of one node never overlap and no forwarding is needed. After a burst shorter than the format allows, the next burst can be detected while the update is still open, and one of the two bursts then writes no node state. With a data grant:

.. list-table::
   :header-rows: 1

   * - word
     - name
     - update
   * - 0
     - OFFSET
     - ``e``
   * - 1
     - PHASE
     - ``{COUNT + 1, 9'b0, j[4:0], p[1:0]}``, COUNT being bits 31 to 16
   * - 2
     - DRIFT
     - ``DRIFT + ((16 * (e - OFFSET) - DRIFT) >>> 2)``
   * - 3
     - SLOT
     - unchanged

DRIFT is in sixteenths of a quarter UI per burst. Arithmetic is 32-bit two's complement and ``>>>`` is an arithmetic shift. A ranging grant writes OFFSET = ``e``, PHASE = ``{16'd1, 9'b0, j[4:0], p[1:0]}`` and DRIFT = 0. A burst that fails to lock or misses its delimiter writes nothing.

Readout link
~~~~~~~~~~~~

Each channel stores the payload of each burst in a 512-word buffer and sends it on its readout link in arrival order. A burst whose end pair comes right after its delimiter has no payload and sends no word. Bytes are packed in arrival order from ``ro_data[7:0]`` up to ``ro_data[31:24]``. ``ro_tag`` holds the node of the grant taken at the burst's own detection, even when a later burst is detected before its first word is delivered, and ``ro_last`` marks its last word. A burst with an odd number of symbol pairs ends with a word that holds one pair in ``ro_data[15:0]``, and its upper half is zero. That word has ``ro_half`` high with ``ro_last``. On every other word ``ro_half`` is low, so a word of two pairs whose bytes are zero is never mistaken for a half word.

A word transfers at a rising edge where ``ro_valid`` and ``ro_ready`` are both high. While ``ro_valid`` is low, ``ro_data``, ``ro_tag``, ``ro_last`` and ``ro_half`` carry no meaning. Once ``ro_valid`` is high, it stays high and ``ro_data``, ``ro_tag``, ``ro_last`` and ``ro_half`` stay stable until the word transfers. A word is offered once the next word of its burst has been decoded or the burst has ended.

With the buffer empty and ``ro_ready`` high, the first word of a burst whose delimiter ends in the cycle sampled at edge ``c`` is seen with ``ro_valid`` high at edge ``c + 16``. This upstream latency is the same for every burst, channel and kit. The buffer holds up to 512 words and up to 8 bursts, and the link's read stage holds up to two more words. While a backlog drains with ``ro_ready`` high, the link sends one word every two cycles on average, and two words can come at consecutive edges, so after a stall a backlog drains only while fewer words arrive. A word takes its place in the buffer when its first pair arrives and frees it when the read stage fetches it, and a place freed at an edge serves pairs from the next cycle on. A burst takes one of the 8 burst places from its first pair until its last word is fetched. With ``ro_ready`` held low, a channel therefore cuts a burst once 512 to 514 of its words are held, depending on how many the read stage has taken. The PHY cannot be stalled, and the scheduler grants without regard to buffer space, so the buffer fills only while the readout holds ``ro_ready`` low. When the buffer is full, the rest of the arriving burst is dropped, the burst ends at its last stored word, which carries ``ro_last`` (and ``ro_half`` if that word holds one pair), and OVERFLOWS counts it. A burst whose first word finds the buffer full, or that finds 8 bursts already held, is dropped whole and also counted. Stored words are never overwritten, and two bursts are never joined. Because words are stored whole, a cut burst ends on a word of two pairs, with ``ro_half`` low. The cut can lose only the burst's last, lone pair.

Channel enable
~~~~~~~~~~~~~~

Clearing a channel's enable takes effect at the next burst boundary: a burst that the aligner has already detected is delivered whole, and no later burst is detected. Its upstream clock then stops. When the enable is set again, the aligner restarts by waiting for a cycle of zeros, so a burst already under way is ignored. From release 1.2 this holds however the writes are timed, so you can change a channel's enable at any time. The enable that a CONTROL write loads at edge ``X`` (see Downstream, Trigger mask changes) applies to the cycle of samples taken at ``X``. When it sets the enable after a disable has taken effect, the aligner counts zero cycles from the one sampled at ``X + 1``, so a burst whose first cycle is sampled at ``X + 2`` or later is detected once such a zero cycle has come since the burst before it, and a burst whose first cycle was sampled at ``X + 1`` or before is ignored. The readout link, the ranging unit's grant record and the downstream path keep running while a channel is disabled.

Releases 1.0 and 1.1 break the rule on re-enable in one case (design review E9). If the enable was set during a burst, so that the aligner still waits for its cycle of zeros, and a write that clears the enable takes effect exactly at the edge that samples the first zero cycle after a burst, the aligner keeps that zero cycle while its clock is stopped. When the enable is set again during a later burst, that burst is detected, and it is delivered whole or counted in DELIM_MISSES or LOCK_FAILS. On releases 1.0 and 1.1, change a channel's enable only while no burst arrives on it to avoid this. Clear the channel's scheduler enable, wait for the RTT plus the longest slot length in line cycles, change the channel enable, then set the scheduler enable again. Release 1.2 needs no such sequence.

Register port
-------------

Handshake
~~~~~~~~~

The register port uses a four-phase handshake on ``clk_reg``. You set ``reg_write``, ``reg_addr`` and ``reg_wdata`` and raise ``reg_req``, holding all four stable. The block raises ``reg_ack`` when the access is done, with ``reg_rdata`` valid for a read. You then lower ``reg_req``, and the block lowers ``reg_ack``. Raise the next request only after ``reg_ack`` has fallen. ``reg_req`` is registered on ``clk_reg`` and crosses into the line domain through a synchronizer, the acknowledge crosses back the same way, and a round trip takes about 4 ``clk_reg`` cycles plus any wait for the node state RAM. Unmapped addresses read 0, ignore writes and are acknowledged.

The wait for the node state RAM is bounded, because an update closes within 31 line cycles of its detection even when its burst fails, and the next update of the node cannot open before the register access has had the port. Outside a line reset, and while the channel's bursts keep the lengths of the format under Samples and bursts and arrive within 3 cycles of their expected times, ``reg_ack`` therefore rises within 20 ``clk_reg`` cycles of the first ``clk_reg`` edge that samples ``reg_req`` high. This holds for a burst whose delimiter is missing or corrupted as well, as long as the burst keeps those lengths. The first request after ``rst_reg_n`` rises can also wait for the access that the reset left open, and its ``reg_ack`` rises within 36 ``clk_reg`` cycles.

Registers
~~~~~~~~~

Addresses are word addresses. ``ch`` is a channel number below C.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - RO
     - 0x4F4C5400 + C
     - identification and channel count
   * - 0x001
     - CONTROL
     - RW
     - channel enables set, scheduler enables and trigger mask clear
     - [C-1:0] channel enable, [8+C-1:8] scheduler enable, [16+C-1:16] TRIGGER_MASK (from release 1.1), one bit per channel in each field, and [31:24] the mask key (from release 2.1, write only, reads 0)
   * - 0x002
     - RTT
     - RW
     - 256
     - [9:0] equalized round trip in cycles
   * - 0x003
     - LOCK_COUNT
     - RW
     - 40
     - [6:0] transition sum needed to lock
   * - 0x004
     - RANGE
     - RW
     - 0
     - [5:0] node, [10:8] channel (a value of C or more is never granted and stays pending until the next RANGE write), [16] pending (read only), set by a write and clear once the ranging grant for it is sent; a write requests one ranging grant and replaces any pending request
   * - 0x005
     - STATUS_CLEAR
     - WO
     - 
     - a 1 in bit ``ch`` clears that channel's LOCK and counters; reads 0
   * - 0x010 + 0x10 * ch
     - LOCK
     - RO
     - 0
     - [3:0] lock cycle of the last burst that locked, [11:8] worst lock cycle since clear, [16] the last burst failed to lock
   * - 0x011 + 0x10 * ch
     - BURSTS
     - RO
     - 0
     - bursts whose delimiter was found
   * - 0x012 + 0x10 * ch
     - CODE_ERRORS
     - RO
     - 0
     - payload symbols with a code or disparity error
   * - 0x013 + 0x10 * ch
     - DELIM_MISSES
     - RO
     - 0
     - bursts that locked without a delimiter
   * - 0x014 + 0x10 * ch
     - LOCK_FAILS
     - RO
     - 0
     - bursts that failed to lock
   * - 0x015 + 0x10 * ch
     - OVERFLOWS
     - RO
     - 0
     - bursts cut or dropped by a full buffer
   * - 0x016 + 0x10 * ch
     - MISSED_GRANTS
     - RO
     - 0
     - grants whose burst never came
   * - 0x017 + 0x10 * ch
     - UNSOLICITED
     - RO
     - 0
     - bursts with no outstanding grant
   * - 0x018 + 0x10 * ch
     - NODE_MAP_LO
     - RW
     - 0
     - registered nodes 0 to 31
   * - 0x019 + 0x10 * ch
     - NODE_MAP_HI
     - RW
     - 0
     - registered nodes 32 to 63
   * - 0x400 + 0x100 * ch + 4 * node + word
     - node state
     - RW
     - not reset
     - OFFSET, PHASE, DRIFT, SLOT (words 0 to 3). SLOT[7:0] is the slot length, and bits 31 to 8 are stored and not used.

Counters are 12 bits wide in bits 11 to 0 and stop at 0xFFF. A count and its clear meeting in one cycle leave the counter at 0. Bits outside a register's fields ignore writes and read as 0, and you should write them as 0.

A configuration write takes effect from the next cycle: the channel enable at the next burst boundary, the scheduler enable and node map at the next choice of node, RTT for grants sent after it, LOCK_COUNT for bursts detected after it. The trigger mask applies from the trigger sampled one edge before the edge at which the write takes effect, as described under Downstream, Trigger mask changes.

A CONTROL write always writes the channel enables and the scheduler enables. From release 2.1 it writes TRIGGER_MASK only when bits [31:24] hold the mask key 0x5A, and any other CONTROL write leaves the mask as it was. The key holds no state and reads as 0, so a write that is meant to change the mask must carry the key even when it writes back a value read from CONTROL. For example, 0x5A04_0F0F masks channel 2 alone with every enable set, 0x0000_0F0F sets every enable and leaves the mask, and 0xFFFF_FFFF sets every enable and leaves the mask too.

In releases 1.1 to 2.0 every CONTROL write writes all three fields and ignores bits [31:24]. Release 1.0 ignores bits [16+C-1:16] and reads them as 0, so software written for it may write ones there (for example 0xFFFFFFFF to enable everything), and on releases 1.1 to 2.0 that write masks the triggers of those channels. A write with zeros there clears any mask that was set (design review E5 and E6). A write that carries the key therefore changes the mask on every release from 1.1 on. To change one field, read CONTROL, change that field and write the word back.

Node state access order
~~~~~~~~~~~~~~~~~~~~~~~

Each channel's node state RAM has one port, shared in this fixed order of priority: the ranging unit, the scheduler's SLOT reads, the register port. The ranging unit holds an update open from its read at burst detection until its write-back or until the burst fails. A register access to any word of a node whose update is open waits until that update closes. A register write to such a node therefore lands after the write-back and wins, and a register read returns the updated state. Register accesses to other nodes, and scheduler reads, are not held.

Fixed latencies
---------------

.. list-table::
   :header-rows: 1

   * - point
     - from
     - to
     - cycles
   * - trigger
     - ``trig_cmd`` sampled at edge ``t``
     - its line word seen on ``phy_tx_word``
     - 5
   * - upstream
     - the cycle holding the delimiter's last bit, sampled at edge ``c``
     - first payload word seen with ``ro_valid`` high, ``ro_ready`` high
     - 16
