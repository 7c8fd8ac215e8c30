Units
=====

The block is one flat level, ``euraquilo_olt``, built from the units below. This page gives each unit's ports and the cycle at which each result leaves it, so that the fixed latencies in the interface add up. "After edge ``x``" means loaded into a register at edge ``x``. Every unit resets asynchronously on the synchronized reset of its clock domain and is pipelined for the 12.475 ns line clock at the slow corner. The flops that drive a node state RAM's inputs take a second copy of the line reset, ``rst_ram_n``, which ``u_line_reset`` asserts and releases at ``clk_line`` edges, two edges after the first copy, so that the reset's assertion changes the RAM's inputs only at an edge.

Hierarchy
---------

.. code-block:: text

   euraquilo_olt
     u_line_reset, u_reg_reset    olt_reset_sync
     u_trigger                    olt_trigger
     u_scheduler                  olt_scheduler
       13 bank gates              olt_clock_gate, from release 2.0
     u_regs                       olt_regs
       39 bank gates              olt_clock_gate, from release 2.0
     g_channel[ch].u_channel      olt_channel
       u_upstream_gate            olt_clock_gate
       u_ranging_gate             olt_clock_gate
       u_aligner                  olt_aligner
       u_decoder                  olt_decoder
       u_ranging                  olt_ranging
         21 bank gates            olt_clock_gate, from release 2.0
         u_node_ram               olt_sram_256x32
           u_port_gate            olt_clock_gate, from release 1.3
       u_payload                  olt_payload
         13 bank gates            olt_clock_gate, from release 2.0
         u_buffer                 olt_sram_512x32
           u_write_gate           olt_clock_gate, from release 1.3
           u_read_gate            olt_clock_gate, from release 1.3
       u_framer                   olt_framer

The SRAM and clock gate wrappers hold the only kit-specific code, in ``rtl/kit/sky130`` and ``rtl/kit/ihp``. Inside an SRAM wrapper the macro is ``u_macro``, and inside ``olt_clock_gate`` the cell is ``u_cell``. The bank gates of each unit are named in that unit's section below.

Clocks inside a channel
-----------------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - registers
   * - ``clk_line``
     - free
     - ranging time counter, pointers and pipeline, node RAM port and capture registers, the buffer's read side and readout link, framer, and from release 1.3 the SRAM port clock gates and their late flags
   * - ``clk_upstream``
     - ``u_upstream_gate``, enabled by ``channel_enable`` or the ``busy`` of the aligner, decoder or payload unit
     - aligner, decoder, the payload unit's write side, and up to release 1.2 the write port of the buffer RAM
   * - ``clk_arith``
     - ``u_ranging_gate``, enabled by the ranging unit's ``arith_enable``
     - ranging error and filter arithmetic, from burst detection to write-back
   * - bank clocks, from release 2.0
     - a bank gate of the ranging or payload unit, from ``clk_line`` or ``clk_upstream``, enabled by its bank's load condition
     - the grant record entries, the update registers of the ranging unit, and the payload unit's word, pointer, descriptor and fetch banks, as olt_ranging and olt_payload list

Every gate takes ``scan_en`` as its test enable. A unit on ``clk_upstream`` keeps its ``busy`` high while any of its output pulses is high, so that no pulse is held while the clock is stopped. Together the three ``busy`` outputs are high while any burst is between the aligner's input register and the buffer's write port, and while the aligner has not yet parked itself after a disable, so that the gate closes only with the upstream path idle and the aligner waiting for a zero cycle. From release 1.2 the aligner's ``busy`` also holds the gate open for one edge after the channel enable falls, as olt_aligner describes. From release 1.3 no SRAM port is clocked by ``clk_upstream``, and the SRAM wrappers gate their own port clocks from ``clk_line`` (see Wrappers).

Wrappers
--------

.. code-block:: systemverilog

   module olt_sram_256x32 (input clk, input scan_en, input cs, input we, input [7:0] addr,
                           input [31:0] wdata, output [31:0] rdata);
   module olt_sram_512x32 (input clk, input scan_en, input we, input [8:0] waddr, input [31:0] wdata,
                           input re, input [8:0] raddr, output [31:0] rdata);
   module olt_clock_gate  (input clk, input enable, input test_enable, output gclk);
   module olt_sync #(parameter int WIDTH = 1, parameter logic RESET_VALUE = 1'b0)
                          (input clk, input rst_n, input [WIDTH-1:0] d, output [WIDTH-1:0] q);
   module olt_reset_sync  (input clk, input rst_n_in, input test_mode, output rst_n_out,
                           output rst_n_edge_out);

``olt_reset_sync`` asserts ``rst_n_out`` at once and releases it two edges after it samples the release. ``rst_n_edge_out`` is ``rst_n_out`` passed through a second two-stage synchronizer without reset, so it asserts and releases two edges later, always at an edge. The line reset's copy is ``rst_ram_n`` of the units, and the register reset's copy is unused. In ``test_mode`` both outputs follow ``rst_n_in``.

A read sampled at edge ``a`` gives ``rdata`` from the wrapper's register after edge ``a + 1``, held until the next read's data. On sky130 the macro's data arrive after the falling edge, so that register has half a cycle.

The SRAM wrapper ports above are those of release 1.3. Up to release 1.2 neither SRAM wrapper has ``scan_en``, ``olt_sram_512x32`` has ``wr_clk`` (``clk_upstream``) and ``rd_clk`` (``clk_line``) in place of ``clk``, and the sky130 node-state wrapper clocks ``clk1`` with ``clk``.

From release 1.3 each SRAM wrapper gates the clock of each used macro port through an ``olt_clock_gate`` with ``scan_en`` as its test enable. A gate is enabled by the port's select OR its late flag, a flop on ``clk`` without reset that loads the select at every edge. The port is then clocked at each selected edge and at the first deselected edge after each run of them, and its clock stops low with the port deselected. The wrapper's ``read_pending`` and read data register stay on the ungated ``clk``. The sky130 node-state wrapper ties both ``clk1`` and ``csb1`` high.

.. list-table::
   :header-rows: 1

   * - wrapper
     - gate
     - sky130 pin
     - IHP pin
     - enable
     - late flag
   * - ``olt_sram_512x32``
     - ``u_write_gate``
     - ``clk0``
     - ``A_CLK``
     - ``we | write_late``
     - ``write_late``, new in release 1.3
   * - ``olt_sram_512x32``
     - ``u_read_gate``
     - ``clk1``
     - ``B_CLK``
     - ``re | read_pending``
     - ``read_pending``, the existing read flag
   * - ``olt_sram_256x32``
     - ``u_port_gate``
     - ``clk0``
     - ``A_CLK``
     - ``cs | select_late``
     - ``select_late``, new in release 1.3

olt_trigger
-----------

.. code-block:: systemverilog

   module olt_trigger #(parameter int CHANNELS = 4) (
     input  logic                    clk,
     input  logic                    rst_n,
     input  logic [15:0]             trig_cmd,
     input  logic [CHANNELS-1:0]     trigger_mask,
     output logic [16*CHANNELS-1:0]  fan_cmd,
     output logic [CHANNELS-1:0]     fan_valid);

Stage 1 registers ``trig_cmd`` at the west pins. Stages 2 and 3 are duplicated per channel so that each copy can be placed toward its channel. The command sampled at edge ``t`` is on ``fan_cmd`` after edge ``t + 2``. ``fan_valid`` follows the same pipeline from a 1 entered at every edge out of reset, so it is first high for the command sampled at line time 0.

From release 1.1, stage 3 loads each channel's copy through a gate on its input. While the channel's ``trigger_mask`` bit is high, the stage loads 16'h0000 in place of the command. The gate adds no stage and lengthens no other path. The mask present at the edge that loads stage 3 decides, so a mask loaded at edge ``X`` applies first to the command sampled at ``X - 1``. ``fan_valid`` is not gated, and the framer counts a masked word like any other. The ``trigger_mask`` input comes from flops in ``olt_regs``, which from release 2.0 stand behind ``u_regs.u_control_gate``, a gate on ``clk_line`` that opens for a CONTROL write and while the line reset is asserted. It reaches the trigger gates as an ordinary single-cycle path, launched from that gate's clock.

olt_framer
----------

.. code-block:: systemverilog

   module olt_framer (
     input  logic        clk,
     input  logic        rst_n,
     input  logic [15:0] trig_cmd,
     input  logic        trig_valid,
     input  logic        grant_valid,
     input  logic        grant_kind,
     input  logic [5:0]  grant_node,
     input  logic [7:0]  grant_slot,
     output logic        grant_taken,
     input  logic        record_full,
     output logic        push_valid,
     output logic        push_kind,
     output logic [5:0]  push_node,
     output logic [15:0] push_time,
     output logic [31:0] phy_tx_word);

Stage 4 merges the trigger with the control field and scrambles, stage 5 is the line word output register at the PHY pins. The word whose trigger was sampled at ``t`` is in stage 4 after edge ``t + 3`` and on ``phy_tx_word`` after edge ``t + 4``. The framer counts words and frames from the first valid word. The CRC register absorbs each stage-4 word at the edge that loads it into stage 5, and word 31 leaves with the CRC in its low half. ``grant_valid`` with its fields is a one-entry mailbox from the scheduler: the framer takes it into a word as the interface describes (slot timer expired, words 1 to 30, ``record_full`` low), pulses ``grant_taken`` in the cycle it takes it, and at the same time pulses ``push_valid`` with the grant and its line time ``g``. The slot timer restarts from the grant's slot length, at least 32.

olt_scheduler
-------------

.. code-block:: systemverilog

   module olt_scheduler #(parameter int CHANNELS = 4) (
     input  logic                    clk,
     input  logic                    rst_n,
     input  logic                    rst_ram_n,
     input  logic                    scan_en,
     input  logic [CHANNELS-1:0]     sched_enable,
     input  logic                    map_write,
     input  logic [2:0]              map_channel,
     input  logic                    map_high,
     input  logic [31:0]             map_wdata,
     output logic [64*CHANNELS-1:0]  node_map,
     input  logic                    range_request,
     input  logic [2:0]              range_channel,
     input  logic [5:0]              range_node,
     output logic                    range_pending,
     output logic [CHANNELS-1:0]     grant_valid,
     output logic [CHANNELS-1:0]     grant_kind,
     output logic [6*CHANNELS-1:0]   grant_node,
     output logic [8*CHANNELS-1:0]   grant_slot,
     input  logic [CHANNELS-1:0]     grant_taken,
     output logic [CHANNELS-1:0]     slot_req,
     output logic [8*CHANNELS-1:0]   slot_addr,
     input  logic [CHANNELS-1:0]     slot_gnt,
     input  logic [32*CHANNELS-1:0]  slot_rdata);

The scheduler holds each channel's 64-bit node map, written 32 bits at a time by the register unit, and a round-robin position per channel. It serves one channel per cycle in turn. For a channel whose mailbox is empty and whose scheduler enable is set, it picks the node (a pending ranging request for that channel first), reads the node's SLOT word through the node RAM port, and fills the mailbox. The search over 64 nodes is split over as many cycles as timing needs, because the mailbox has a whole slot to refill.

``range_valid`` holds the ranging request, and ``range_chosen`` marks that a ranging grant has been chosen for it. The request clears when the target channel's framer takes a ranging grant while ``range_chosen`` is set. A RANGE write sets the request and clears ``range_chosen``, so a grant chosen for an older request clears nothing. A ranging grant that the mailbox drops while the scheduler enable is clear leaves the request pending, and the channel picks it again when it is next served with the enable set. ``slot_req`` drives the node state RAM's select and resets on ``rst_ram_n``.

From release 2.0 three kinds of register bank in the scheduler are clocked through their own ``olt_clock_gate``, with ``scan_en`` as test enable. Each gate is enabled by the bank's load condition, so every flop loads at exactly the edges at which it loaded before, and the flops behind it are plain flops.

.. list-table::
   :header-rows: 1

   * - gate
     - bank
     - flops
     - enable
     - expected duty
   * - ``g_map[N].u_gate``, N = 0 to 7
     - ``node_map[32*N +: 32]``, half ``N % 2`` of channel ``N / 2``
     - 32 each
     - ``map_write`` for that channel and half, or the reset
     - a few edges at configuration, then none
   * - ``u_range_gate``
     - ``range_target_channel``, ``range_target_node``
     - 9
     - ``range_request``
     - one edge per RANGE write
   * - ``g_mailbox[N].u_slot_gate``, N = 0 to 3
     - ``grant_slot`` of channel N
     - 8 each
     - ``data_wait[N]``
     - one edge per grant, at most one in 32 cycles

A gate whose bank has a reset is also enabled while ``rst_n`` is low. The reset is still asynchronous, and the extra edges only load the reset value again, which a simulation that starts with the reset already low needs because it sees no reset edge.

The other registers stay on ``clk``. The pick register (``pick_channel``, ``pick_kind``, ``pick_group`` and ``pick_slice``, 14 flops) loads on ``serve_go``, which is the served channel's 64-bit map selected and reduced, too long a cone for a gate's enable. ``grant_node`` with ``grant_kind`` (7 flops a channel) and ``round_robin_start`` (6 flops a channel) are below the eight flops of a gated bank. ``serve_channel``, ``range_valid``, ``range_chosen``, ``pick_valid`` and the mailbox flags are single bits or load at almost every edge.

olt_aligner
-----------

.. code-block:: systemverilog

   module olt_aligner (
     input  logic        clk,
     input  logic        rst_n,
     input  logic        enable,
     input  logic [79:0] samples,
     input  logic [6:0]  lock_count,
     input  logic        tag_valid,
     input  logic [5:0]  tag_node,
     output logic        busy,
     output logic        detect,
     output logic        lock_valid,
     output logic        lock_ok,
     output logic [3:0]  lock_cycle,
     output logic        delim_found,
     output logic        delim_miss,
     output logic [4:0]  delim_position,
     output logic [1:0]  delim_phase,
     output logic        delim_tag_valid,
     output logic [5:0]  delim_tag_node,
     output logic        pair_valid,
     output logic        pair_first,
     output logic [19:0] pair,
     output logic        burst_end);

``clk`` is ``clk_upstream``. ``samples`` comes straight from the pins into the aligner's input register. ``enable`` is the channel enable: while it is low the aligner detects no new burst and, once idle, parks itself waiting for a zero cycle and lowers ``busy``.

For a burst whose first cycle is sampled at edge ``x``, ``detect`` pulses after edge ``x + 1``. ``lock_valid`` pulses once per burst with ``lock_ok`` and ``lock_cycle`` (the lock cycle, or 0 on a failure), after edge ``x' + 2`` where ``x'`` is the edge that sampled the lock cycle, preamble cycle 8 or the zero cycle that ended the vote. ``delim_miss`` pulses 6 edges after the edge that sampled the last cycle searched. For a delimiter whose last bit is in the cycle sampled at edge ``c``, ``delim_found`` pulses after edge ``c + 6`` with ``delim_position`` (``j``, 1 to 20) and ``delim_phase`` (``p``). ``delim_miss`` pulses once for a burst that locked but missed its delimiter. Symbol pair ``n`` (``n`` = 1 for the cycle after the delimiter) is on ``pair`` with ``pair_valid`` after edge ``c + 6 + n``, ``pair_first`` marking pair 1. ``pair[19:10]`` is the first symbol and ``pair[9:0]`` the second, each as ``abcdeifghj`` with ``a`` in the top bit. ``burst_end`` pulses, without ``pair_valid``, after edge ``z + 6`` when the zero cycle sampled at edge ``z`` ends a burst whose pairs were flowing. ``delim_position`` and ``delim_phase`` are valid only with ``delim_found``.

``tag_valid`` and ``tag_node`` come from the ranging unit, which loads them with the grant taken at a detection after edge ``x + 2``, in step with the burst's first cycle in the aligner's decided stage. The aligner carries them through its held, current and window stages beside the burst's bits, and loads them into ``delim_tag_valid`` and ``delim_tag_node`` with ``delim_position`` when the burst's delimiter is found. They hold until the next delimiter, so the payload unit reads them at pair 1 of the same burst, whatever burst is detected in between.

The vote works on the incoming samples and the delimiter search on a delayed copy, so the lock decision for cycle ``k`` is ready before cycle ``k + 1`` reaches the search. The depth of the vote is fixed by the lock bound of eight preamble cycles, and its long paths (transition counts, sums, the four-way comparison) are cut by restructuring, not by more stages.

The flop ``enable_seen`` holds ``enable`` as sampled at the last edge. While waiting, the aligner counts a cycle of zeros only if ``enable`` and ``enable_seen`` are both high, because after a clock restart the input register still holds a cycle sampled before the stop. In releases 1.0 and 1.1 a waiting aligner is not busy, so its clock stops as soon as ``enable`` falls, and the last edge still samples ``enable`` high. If that edge loaded a zero cycle, the clock stops with ``enable_seen`` at 1 and the zero cycle held, and after a re-enable the aligner counts the held cycle and detects a burst already under way (design review E9). From release 1.2 ``busy`` also includes ``enable_seen``. The clock therefore runs one more edge after ``enable`` falls, which loads ``enable_seen`` with 0 and a fresh cycle into the input register, and stops at the next edge. A held cycle is then never counted after a re-enable. The extra edge changes no output, because a waiting aligner stays waiting while ``enable`` is low, and during a burst ``busy`` holds the clock anyway.

The aligner has no clock gate of its own. Its only bank of eight or more flops with a load condition is ``vote_margin`` (four margins of 9 bits), which holds only in preamble cycle 1 of each burst and loads at all other edges that the aligner receives, so a gate would save almost nothing. ``delim_position`` with ``delim_phase`` (7 flops), the delimiter's tag (7 flops) and ``phase`` (2 flops) are too small to gate, and the tag stages load at every edge.

olt_decoder
-----------

.. code-block:: systemverilog

   module olt_decoder (
     input  logic        clk,
     input  logic        rst_n,
     input  logic        pair_valid,
     input  logic        pair_first,
     input  logic [19:0] pair,
     input  logic        burst_end,
     output logic        busy,
     output logic        out_valid,
     output logic        out_first,
     output logic [15:0] out_data,
     output logic        out_end,
     output logic [1:0]  out_errors);

``clk`` is ``clk_upstream``. A pair on the input after edge ``y`` leaves decoded after edge ``y + 2``, first byte in ``out_data[7:0]``. ``out_errors`` counts the pair's code errors (0 to 2), and is only nonzero with ``out_valid``. The end pair, or ``burst_end`` during payload, gives one ``out_end`` pulse without data, two edges later. Pairs after the end are ignored until the next ``pair_first``.

olt_ranging
-----------

.. code-block:: systemverilog

   module olt_ranging (
     input  logic        clk,
     input  logic        clk_arith,
     input  logic        rst_n,
     input  logic        rst_ram_n,
     input  logic        scan_en,
     output logic        arith_enable,
     input  logic [9:0]  rtt,
     input  logic        push_valid,
     input  logic        push_kind,
     input  logic [5:0]  push_node,
     input  logic [15:0] push_time,
     output logic        record_full,
     input  logic        detect,
     input  logic        burst_fail,
     input  logic        delim_found,
     input  logic [4:0]  delim_position,
     input  logic [1:0]  delim_phase,
     output logic        tag_valid,
     output logic [5:0]  tag_node,
     output logic        missed_grant,
     output logic        unsolicited,
     input  logic        slot_req,
     input  logic [7:0]  slot_addr,
     output logic        slot_gnt,
     input  logic        reg_req,
     input  logic        reg_write,
     input  logic [7:0]  reg_addr,
     input  logic [31:0] reg_wdata,
     output logic        reg_gnt,
     output logic [31:0] ram_rdata);

``clk`` is the free ``clk_line``. The ranging unit keeps the line time counter (0 at line time 0), the 17-entry grant record (an entry leaves at its burst's detection or when it expires) (``E = push_time + rtt``, of which the low 12 bits are enough), and the node state RAM with its port arbiter. A client raises its request with its address and holds it until its grant. The grant is given in the cycle whose closing edge samples the access, and read data is on ``ram_rdata`` in the cycle after the next edge (a grant in the cycle closing at edge ``a`` gives data to be sampled at edge ``a + 2``). ``reg_gnt`` stays low while the addressed node has an open update. ``burst_fail`` is the OR of the aligner's failed lock and missed delimiter. A ``delim_found`` pulse seen in the cycle closing at edge ``c + 7`` belongs to the cycle sampled at edge ``c``, so the unit stamps it with line time ``t(c)`` = its counter minus 6. ``tag_valid`` and ``tag_node`` give the grant taken at the last detection and hold until the next, and the aligner carries them with the burst. The update steps ``read_step`` and ``write_step`` and ``update_open``, which drive the RAM's select, write enable and address and the arithmetic clock's gate, reset on ``rst_ram_n``. For the two edges by which that reset follows ``rst_n``, a write-back that has started goes on with results that its registers already hold, and no update or access starts, because detections, outcomes and the other clients' requests are in reset. ``scan_en`` is the test enable of the unit's own clock gates and, from release 1.3, of the node RAM wrapper's gate.

From release 2.0 the unit's register banks on ``clk_line`` are clocked through gates of their own, each enabled by the bank's load condition, so their flops are plain flops that load at every edge they receive. Every bank loads at exactly the edges at which it loaded in release 1.3. A grant is pushed at most once per 32 cycles, because slots are at least 32 cycles long, and each burst opens at most one update.

.. list-table::
   :header-rows: 1

   * - gate
     - bank
     - flops
     - enable
     - loads
   * - ``g_record[n].u_gate`` (n = 0 to 16)
     - grant record entry ``n``: node, kind, expected arrival
     - 19 each
     - ``push && write_pointer == n``
     - at most once per 17 grants, one edge in 544 or fewer
   * - ``u_update_gate``
     - ``update_node``, ``update_kind``, ``update_expected``
     - 19
     - ``open_update && take``
     - once per detected burst with a grant
   * - ``u_reference_gate``
     - ``reference_quarter``
     - 30
     - ``read_step[2] || read_step[5]``
     - twice per update
   * - ``u_phase_count_gate``
     - ``phase_count``
     - 16
     - ``read_step[3]``
     - once per update
   * - ``u_drift_gate``
     - ``drift``
     - 32
     - ``read_step[4]``
     - once per update

The remaining banks with a load condition stay on the free clock, because none reaches eight flops under one enable: ``tag_node`` (6 flops, loaded at a detection with a grant), ``write_pointer`` and ``read_pointer`` (5 each) and ``record_full``. The line time counter and the pipeline flops load at every edge. The error and filter arithmetic on ``clk_arith`` loads at every edge that ``u_ranging_gate`` passes. The node RAM wrapper's read data register stays as the wrapper has it.

olt_payload
-----------

.. code-block:: systemverilog

   module olt_payload (
     input  logic        clk,
     input  logic        clk_upstream,
     input  logic        rst_n,
     input  logic        scan_en,
     output logic        busy,
     input  logic        in_valid,
     input  logic        in_first,
     input  logic [15:0] in_data,
     input  logic        in_end,
     input  logic        tag_valid,
     input  logic [5:0]  tag_node,
     output logic        overflow,
     output logic [31:0] ro_data,
     output logic [5:0]  ro_tag,
     output logic        ro_last,
     output logic        ro_half,
     output logic        ro_valid,
     input  logic        ro_ready);

The write side (``clk_upstream``) packs two pairs into a word and writes the buffer. The read side and the link (``clk``) present words as the interface describes. When the decoded pair that completes a burst's first word arrives after edge ``z`` and the link is idle with ``ro_ready`` high, that word is in the ``ro_data`` output register after edge ``z + 5``. ``tag_valid`` and ``tag_node`` are the aligner's ``delim_tag_valid`` and ``delim_tag_node``, the grant taken at the burst's own detection. A burst without a grant (``tag_valid`` low at pair 1) is dropped. Each burst's entry in the descriptor queue holds its tag, the address of its last word and whether that word was closed on a lone pair, which becomes ``ro_half``.

From release 1.3 both ports of the buffer RAM are clocked from ``clk``. The write side's registers stay on ``clk_upstream``, and each write still happens at the edge where it happened in release 1.2. The write enable is ``write_pending``, which is part of ``busy``, so the upstream clock runs at the edge that performs the write.

From release 2.0 the unit's register banks are clocked through gates of their own, each enabled by the bank's load condition, with ``scan_en`` as test enable. The write side's gates take ``clk_upstream`` and the read side's take ``clk``. Every bank loads at exactly the edges at which it loaded in release 1.3, and the pointers keep their asynchronous reset. During a burst a word is allocated, completed and committed once every two cycles, and on sustained traffic the read side fetches one word every two cycles on average and can fetch at two consecutive edges, so these banks load at up to half the edges on average. A descriptor entry closes once per burst that uses it.

.. list-table::
   :header-rows: 1

   * - gate
     - bank
     - flops
     - enable
     - loads
   * - ``u_allocate_gate``
     - ``pack_word[15:0]`` and ``fill_pointer``
     - 26
     - ``allocate | ~rst_n``
     - once per word
   * - ``u_pack_high_gate``
     - ``pack_word[31:16]``
     - 16
     - ``word_complete | end_half``
     - once per word
   * - ``u_commit_gate``
     - ``commit_pointer``
     - 10
     - ``commit | ~rst_n``
     - once per word
   * - ``g_queue_end[n].u_gate`` (n = 0 to 7)
     - descriptor entry ``n``: ``queue_end`` and ``queue_half``
     - 10 each
     - ``burst_close && queue_close[2:0] == n``
     - once every eight bursts
   * - ``u_fetch_gate``
     - ``read_pointer``, ``fetch_last``, ``fetch_half`` and ``fetch_tag``
     - 18
     - ``fetch | ~rst_n``
     - once per word read
   * - ``u_held_gate``
     - ``held_last``, ``held_half`` and ``held_tag``
     - 8
     - ``fetch_valid``
     - once per word read

From release 3.0 the gates of the three pointer banks also open while ``rst_n`` is asserted, as the register unit's and the scheduler's gated banks with a reset do, so that a simulation that starts in reset with no reset edge still clears the pointers (review finding M4). The extra edges load the reset value again.

A word written at one edge is committed at the next, because the decoder delivers a pair or the burst's end in every cycle of an open burst. Up to release 2.1 a ``commit_wait`` flop held back a word that saw no next item, and no input ever set it (run route-6). Release 3.0 removes it, and the RTL asserts its old set condition instead, a write pending with no commit, at every ``clk_upstream`` edge out of reset. The testbench evaluates the assertion in every run on the RTL (review finding M2).

A descriptor entry's tag (6 flops) loads when its burst starts, at another edge than the entry's end fields, so it stays on ``clk_upstream`` with its enable. ``ro_data`` and ``ro_tag`` (38 flops) stay on ``clk`` with their enable, because their load condition depends on the ``ro_ready`` input, not on registers alone, and they are the link's output registers beside ``ro_valid``. ``queue_fill``, ``queue_close`` and ``queue_head`` (4 flops each) and the burst state flops are too small to gate. The buffer wrapper's read data register stays as the wrapper has it.

olt_regs
--------

.. code-block:: systemverilog

   module olt_regs #(parameter int CHANNELS = 4) (
     input  logic                    clk_reg,
     input  logic                    rst_reg_n,
     input  logic                    clk_line,
     input  logic                    rst_line_n,
     input  logic                    rst_ram_n,
     input  logic                    scan_en,
     input  logic                    reg_req,
     input  logic                    reg_write,
     input  logic [11:0]             reg_addr,
     input  logic [31:0]             reg_wdata,
     output logic                    reg_ack,
     output logic [31:0]             reg_rdata,
     output logic [CHANNELS-1:0]     channel_enable,
     output logic [CHANNELS-1:0]     sched_enable,
     output logic [CHANNELS-1:0]     trigger_mask,
     output logic [9:0]              rtt,
     output logic [6:0]              lock_count,
     output logic                    map_write,
     output logic [2:0]              map_channel,
     output logic                    map_high,
     output logic [31:0]             map_wdata,
     input  logic [64*CHANNELS-1:0]  node_map,
     output logic                    range_request,
     output logic [2:0]              range_channel,
     output logic [5:0]              range_node,
     input  logic                    range_pending,
     output logic [CHANNELS-1:0]     node_req,
     output logic                    node_write,
     output logic [7:0]              node_addr,
     output logic [31:0]             node_wdata,
     input  logic [CHANNELS-1:0]     node_gnt,
     input  logic [32*CHANNELS-1:0]  node_rdata,
     input  logic [CHANNELS-1:0]     lock_valid,
     input  logic [CHANNELS-1:0]     lock_ok,
     input  logic [4*CHANNELS-1:0]   lock_cycle,
     input  logic [CHANNELS-1:0]     burst_found,
     input  logic [2*CHANNELS-1:0]   code_errors,
     input  logic [CHANNELS-1:0]     delim_miss,
     input  logic [CHANNELS-1:0]     overflow,
     input  logic [CHANNELS-1:0]     missed_grant,
     input  logic [CHANNELS-1:0]     unsolicited);

On ``clk_reg`` the unit holds the request flop, the holding flops of direction, address and write data (45 flops without reset), the acknowledge synchronizer, the read data capture register and ``reg_ack``. The request flop is cleared by ``rst_reg_n`` and by a low ``reg_req``, and it is set from ``reg_req`` only while it, ``reg_ack`` and the synchronized acknowledge are all low. The holding flops load at that same edge, so they change only while the line side is idle. The acknowledge synchronizer resets to 1, so after a register reset no request is taken until the line side has shown its acknowledge low. ``line_request``, not the pin, crosses into the line domain. It is set with the request flop and cleared with it, and also at the edge that sees the synchronized acknowledge, the edge at which ``reg_ack`` rises, so the line side never sees an acknowledged request again, while ``reg_ack`` stays high until ``reg_req`` falls. After a line reset, ``start_wait`` holds the line side's sequencer idle for 31 line cycles, so that an acknowledge still crossing when the reset fell reaches ``reg_ack`` and withdraws its request before the line side could start that access again. The line side starts an access when the synchronized request is high, its sequencer is idle and its acknowledge is low, and it then captures direction, address and write data from the holding flops. If the synchronized request falls during an access, which a register reset causes, the access is marked withdrawn. It still completes, but it raises no acknowledge, and the next access starts only after it, so an old access never acknowledges a new request. Because ``rst_reg_n`` is released through a synchronizer, the request flop stays low for at least one ``clk_reg`` cycle after any reset pulse, long enough for the line side to see it fall. Configuration, status counters and the access sequencer live in the line domain. Status inputs are one-cycle pulses from the channels, ``code_errors`` a count of 0 to 2.

A CONTROL write loads ``channel_enable``, ``sched_enable`` and, from release 1.1, ``trigger_mask`` at the edge that ends the access's decode cycle, the same edge at which the line acknowledge rises. The three fields are cleared or set by the line reset like the rest of the configuration (``channel_enable`` set, the others clear), and a CONTROL read returns the trigger mask from bit 16, the scheduler enables from bit 8 and the channel enables from bit 0, with zeros between. The four ``trigger_mask`` flops are the only flops that release 1.1 adds.

From release 2.1 the ``trigger_mask`` flops load ``access_data[16 +: CHANNELS]`` only when ``access_data[31:24]`` equals ``MASK_KEY`` (8'h5A), and otherwise keep their value. ``channel_enable`` and ``sched_enable`` load at every CONTROL write as before. The enable of ``u_control_gate`` is unchanged, so a CONTROL write without the key still clocks the mask flops, which then load their own value. Bits [31:24] have no flops, and a CONTROL read returns zeros there. In the 2.1 layout the condition is built from spare cells, a multiplexer in front of each mask flop's D pin and an eight-bit compare, as the Specification gives under Release 2.1. From release 3.0 the compare stands in the RTL and is synthesized with the rest of the unit.

From release 2.0 the unit's configuration, status and transfer registers are clocked through ``olt_clock_gate`` instances with ``scan_en`` as test enable, each gate on the clock of its bank's domain and enabled by the bank's load condition. Every flop loads at exactly the edges at which it loaded before, and the flops behind a gate are plain flops. A gate whose bank has a reset is also enabled while that domain's reset is low, for the reason given for the scheduler's node maps.

.. list-table::
   :header-rows: 1

   * - gate
     - clock
     - bank
     - flops
     - enable
     - expected duty
   * - ``u_held_gate``
     - ``clk_reg``
     - ``held_write``, ``held_address``, ``held_data``
     - 45
     - ``request_load``
     - one edge per access
   * - ``u_read_gate``
     - ``clk_reg``
     - ``reg_rdata``
     - 32
     - ``read_capture``, or ``rst_reg_n`` low
     - one edge per read
   * - ``u_access_gate``
     - ``clk_line``
     - ``access_write``, ``access_address``
     - 13
     - ``access_start``, or ``rst_ram_n`` low
     - one edge per access
   * - ``u_data_gate``
     - ``clk_line``
     - ``access_data``
     - 32
     - ``access_start``, a read in DECODE, or NODE_DATA
     - one edge per write, two per read
   * - ``u_control_gate``
     - ``clk_line``
     - ``channel_enable``, ``sched_enable``, ``trigger_mask``
     - 12
     - CONTROL write, or ``rst_line_n`` low
     - one edge per CONTROL write
   * - ``u_rtt_gate``
     - ``clk_line``
     - ``rtt``
     - 10
     - RTT write, or ``rst_line_n`` low
     - one edge per RTT write
   * - ``u_range_gate``
     - ``clk_line``
     - ``range_node_value``, ``range_channel_value``
     - 9
     - RANGE write, or ``rst_line_n`` low
     - one edge per RANGE write
   * - ``g_status[C].g_counter[I].u_gate``, 28 gates
     - ``clk_line``
     - status counter I of channel C
     - 12 each
     - the channel's status clear, a nonzero increment, or ``rst_line_n`` low
     - one edge per event, about one per burst for the burst counter and none for an error counter on a clean line
   * - ``g_status[C].u_lock_gate``
     - ``clk_line``
     - ``last_lock``, ``worst_lock`` of channel C
     - 8 each
     - the channel's status clear, ``lock_valid`` with ``lock_ok``, or ``rst_line_n`` low
     - one edge per locked burst

The qualified crossings keep their structure. ``access_write``, ``access_address`` and ``access_data`` load the holding flops only under ``access_start``, which follows from the synchronized request, and ``reg_rdata`` loads ``access_data`` only under ``read_capture``, which follows from the synchronized acknowledge. The qualifier now sits in the gate's enable instead of a load multiplexer. The synchronizers ``u_request_sync`` and ``u_acknowledge_sync`` are not gated.

The other registers stay on their free clock. ``lock_count`` (7 flops) is below the eight flops of a gated bank, and so is each channel's ``lock_failed``. The request flop, ``line_request``, ``reg_ack``, the sequencer state, ``start_wait``, ``withdrawn``, ``line_ack`` and ``node_req`` are a few flops each. ``node_req``, ``access_write`` and ``access_address`` drive the node state RAMs and reset on ``rst_ram_n``, and ``u_access_gate`` opens while that reset is asserted.

olt_channel and euraquilo_olt
-----------------------------

``olt_channel`` wires one channel's units and its two clock gates, and passes the status pulses up. From release 3.0 the upstream gate's enable also holds ``~rst_n``, so that the payload pointer gates behind it see clock edges in reset whatever ``channel_enable`` holds. The bank gates of release 2.0 stand inside the units. From release 1.3 it also passes ``scan_en`` to ``olt_ranging`` and ``olt_payload`` for the clock gates of their SRAM wrappers. ``olt_channel`` passes ``rst_ram_n`` to the ranging unit and takes the payload unit's tag from the aligner's delimiter tag. ``euraquilo_olt`` holds the reset synchronizers, ``olt_trigger``, ``olt_scheduler``, ``olt_regs`` and ``CHANNELS`` channels, ties ``scan_out`` low and gives ``scan_en`` to every clock gate's test enable. The test mode bypass reaches only the reset synchronizers. ``euraquilo_olt3`` is the three-channel top of the derivatives: it holds one ``euraquilo_olt`` with ``CHANNELS = 3`` and the ports that that count gives.

Upstream pipeline
-----------------

.. list-table::
   :header-rows: 1

   * - edge
     - register
     - unit
   * - ``c``
     - input sample register (cycle holding the delimiter's last bit)
     - aligner
   * - ``c + 6``
     - delimiter found, position and phase
     - aligner
   * - ``c + 6 + n``
     - symbol pair ``n``
     - aligner
   * - ``c + 8 + n``
     - decoded pair ``n``
     - decoder
   * - ``c + 15``
     - first word in the ``ro_data`` register (pair 2 decoded after ``c + 10``, plus 5)
     - payload
   * - ``c + 16``
     - first word seen at the port
     - outside

Downstream pipeline
-------------------

.. list-table::
   :header-rows: 1

   * - edge
     - stage
     - unit
   * - ``t``
     - 1, trigger input register
     - trigger
   * - ``t + 1``
     - 2, first fan-out register, one per channel
     - trigger
   * - ``t + 2``
     - 3, second fan-out register, one per channel, loaded through the trigger mask gate (release 1.1)
     - trigger
   * - ``t + 3``
     - 4, merge and scramble
     - framer
   * - ``t + 4``
     - 5, line word output register
     - framer
   * - ``t + 5``
     - word seen at the port
     - outside

Register budget
---------------

Scan stitches at most 1,030 flops a chain (1,020 up to release 3.0) and puts seven chains on ``clk_line``, so the line domain can hold at most 7,210 flops. The synthesis run synth-2 measured 1,506 flops a channel and 1,083 in the shared units, of which 83 are the ``clk_reg`` flops of the eighth chain, so the line domain holds 7,024. Per-channel status counters live in ``olt_regs``. Release 1.1 adds the four line flops of the trigger mask, which the line chains hold within the same 1,020-flop limit. Release 1.2 adds no flop. Release 1.3 adds eight line flops, the ``write_late`` and ``select_late`` flags of each channel, and the longest chain of the 1.3 layout holds 1,008 flops (scan shift check). Release 2.0 adds no flop. Its synthesis gives 7,119 flops (run trial-2), and the flops behind the bank gates become plain scan flops in the same chains. The 57 spare flops stand outside the chains and take no place in them. Release 2.1 adds no flop and takes no spare flop, so its chains are those of release 2.0. Release 3.1 adds 119 line flops (the aligners' tag stages, 28 a channel, the register unit's wait counter, the second reset synchronizer and ``range_chosen``) and ``line_request`` on ``clk_reg``, so the line chains hold 7,144 flops, 1,021 in the longest.
