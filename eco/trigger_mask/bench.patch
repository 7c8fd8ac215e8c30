diff -ru a/model/olt_model_pkg.sv b/model/olt_model_pkg.sv
--- a/model/olt_model_pkg.sv
+++ b/model/olt_model_pkg.sv
@@ -43,6 +43,9 @@
   localparam int DRIFT = 2;
   localparam int SLOT = 3;
 
+  // CONTROL field of the trigger mask
+  localparam int MASK_SHIFT = 16;
+
   // reset values
   localparam logic [31:0] ID_VALUE = 32'h4F4C_5400 + CHANNELS;
   localparam logic [31:0] CONTROL_RESET = (32'd1 << CHANNELS) - 1;
@@ -107,7 +110,8 @@
   // Keep the bits that each register stores; status and node words are full width.
   function automatic logic [31:0] write_mask(int kind);
     case (kind)
-      KIND_CONTROL: return ((32'd1 << CHANNELS) - 1) | (((32'd1 << CHANNELS) - 1) << 8);
+      KIND_CONTROL: return ((32'd1 << CHANNELS) - 1) | (((32'd1 << CHANNELS) - 1) << 8) |
+                           (((32'd1 << CHANNELS) - 1) << MASK_SHIFT);
       KIND_RTT: return 32'h0000_03FF;
       KIND_LOCK_COUNT: return 32'h0000_007F;
       KIND_RANGE: return 32'h0000_073F;
@@ -763,4 +767,106 @@
     endfunction
   endclass
 
+  // trigger mask
+
+  // Give the trigger field of a line word before scrambling.
+  function automatic logic [15:0] trigger_field(logic [15:0] command, bit masked);
+    return masked ? 16'h0000 : command;
+  endfunction
+
+  localparam int WINDOW_OPEN = 32'h7FFF_FFFF;
+
+  typedef struct {
+    logic [CHANNELS-1:0] value;
+    logic [CHANNELS-1:0] previous;
+    int first;
+    int last;
+    logic [CHANNELS-1:0] switched;
+    int switch_edge [CHANNELS];
+  } mask_write_t;
+
+  // Follow the mask by the clk_line edge number of each trigger. A CONTROL write loads the mask at a line edge X
+  // between the clk_reg edge that takes the request and the rise of reg_ack, and X is not seen at the ports. The
+  // first trigger under the new value therefore lies between the edge count at the take and the edge count at the
+  // acknowledge less one, and it is the same trigger on every channel.
+  class trigger_mask_model;
+    logic [CHANNELS-1:0] settled;
+    mask_write_t writes[$];
+    mask_write_t retired[$];
+
+    function new();
+      settled = '0;
+    endfunction
+
+    // Drop the writes that a line reset undid; a request still open is carried out after the reset.
+    function void clear();
+      mask_write_t kept[$];
+      foreach (writes[index]) begin
+        if (writes[index].last != WINDOW_OPEN) continue;
+        kept.push_back(writes[index]);
+        kept[$].switched = '0;
+      end
+      writes = kept;
+      settled = '0;
+    endfunction
+
+    function void request(int taken, logic [CHANNELS-1:0] value);
+      mask_write_t entry;
+      entry.value = value;
+      entry.previous = '0;
+      entry.first = taken;
+      entry.last = WINDOW_OPEN;
+      entry.switched = '0;
+      for (int ch = 0; ch < CHANNELS; ch++) entry.switch_edge[ch] = -1;
+      writes.push_back(entry);
+    endfunction
+
+    // Close the window of the write that is open.
+    function void acknowledge(int acknowledged);
+      for (int index = writes.size() - 1; index >= 0; index--) begin
+        if (writes[index].last != WINDOW_OPEN) continue;
+        writes[index].last = acknowledged - 1 < writes[index].first ? writes[index].first : acknowledged - 1;
+        break;
+      end
+    endfunction
+
+    // Say whether the trigger field seen for the trigger of an edge may stand, and give the field predicted.
+    // Inside a window a channel whose bit changes may switch once, from the old kind of word to the new one.
+    function bit judge(int ch, int trigger_edge, logic [15:0] command, logic [15:0] seen, output logic [15:0] expected);
+      logic [CHANNELS-1:0] previous;
+      logic [15:0] old_field;
+      logic [15:0] new_field;
+      previous = settled;
+      foreach (writes[index]) begin
+        if (trigger_edge < writes[index].first) break;
+        if (trigger_edge >= writes[index].last) begin
+          previous = writes[index].value;
+          continue;
+        end
+        old_field = trigger_field(command, previous[ch]);
+        new_field = trigger_field(command, writes[index].value[ch]);
+        expected = writes[index].switched[ch] ? new_field : old_field;
+        if (!writes[index].switched[ch] && seen === new_field && new_field !== old_field) begin
+          writes[index].switched[ch] = 1'b1;
+          writes[index].switch_edge[ch] = trigger_edge;
+          expected = new_field;
+        end
+        return seen === expected;
+      end
+      expected = trigger_field(command, previous[ch]);
+      return seen === expected;
+    endfunction
+
+    // Retire the writes that every later trigger follows, keeping them for the report.
+    function void retire(int trigger_edge);
+      while (writes.size() > 0 && writes[0].last != WINDOW_OPEN && trigger_edge >= writes[0].last) begin
+        writes[0].previous = settled;
+        for (int ch = 0; ch < CHANNELS; ch++)
+          if (settled[ch] != writes[0].value[ch] && !writes[0].switched[ch]) writes[0].switch_edge[ch] = writes[0].last;
+        settled = writes[0].value;
+        retired.push_back(writes.pop_front());
+      end
+    endfunction
+  endclass
+
 endpackage
diff -ru a/tb/euraquilo_olt_tb.sv b/tb/euraquilo_olt_tb.sv
--- a/tb/euraquilo_olt_tb.sv
+++ b/tb/euraquilo_olt_tb.sv
@@ -10,6 +10,7 @@
   localparam int SAMPLE_HISTORY = 64;
   localparam int ERROR_LIMIT = 12;
   localparam int ACCESS_WINDOW = 12;
+  localparam int WRITE_BACK_CYCLES = 12;
   localparam int ACCESS_LIMIT = 400;
   localparam int ACK_BOUND = 20;
   localparam int ACK_BOUND_AFTER_RESET = 36;
@@ -168,6 +169,17 @@
   int lag_samples;
   int words_checked;
 
+  // trigger mask
+  trigger_mask_model masks;
+  bit control_open;
+  bit mask_report;
+  int masked_words [CHANNELS];
+  int masked_grants [CHANNELS];
+  int masked_bursts [CHANNELS];
+  int mask_windows;
+  int mask_switches;
+  int widest_window;
+
   // samples
   bit late_toggle [CHANNELS];
   logic [79:0] sample_ring [CHANNELS][RING];
@@ -246,6 +258,16 @@
   int detections [CHANNELS];
   int delimiters [CHANNELS];
 
+  // last node update per channel, for a detection that meets its write-back
+  int update_delimiter [CHANNELS];
+  int update_time [CHANNELS];
+  int update_node [CHANNELS];
+  logic [31:0] update_before [CHANNELS][3];
+  bit update_before_known [CHANNELS][3];
+  logic [31:0] update_after [CHANNELS][3];
+  bit burst_collided [CHANNELS];
+  int collisions [CHANNELS];
+
   // grant checker
   bit grant_previous [CHANNELS];
   int grant_previous_time [CHANNELS];
@@ -475,6 +497,17 @@
         end
       end
     end
+    masks = new();
+    control_open = 1'b0;
+    mask_report = 1'b0;
+    mask_windows = 0;
+    mask_switches = 0;
+    widest_window = 0;
+    for (int ch = 0; ch < CHANNELS; ch++) begin
+      masked_words[ch] = 0;
+      masked_grants[ch] = 0;
+      masked_bursts[ch] = 0;
+    end
     pending_writes.delete();
     held_writes.delete();
     pending_reads.delete();
@@ -489,6 +522,7 @@
     // drop the writes that the reset undid and keep requests still waiting for their acknowledge
     foreach (config_events[index]) if (config_events[index].apply_time == NEVER) kept.push_back(config_events[index]);
     config_events = kept;
+    masks.clear();
     shadow_control = CONTROL_RESET;
     shadow_rtt = RTT_RESET;
     shadow_lock_count = LOCK_COUNT_RESET;
@@ -524,6 +558,8 @@
       burst_readout[ch] = null;
       last_detect_time[ch] = LONG_AGO;
       last_grant_time[ch] = LONG_AGO;
+      update_delimiter[ch] = LONG_AGO;
+      burst_collided[ch] = 1'b0;
       zero_run_start[ch] = -1;
       nonzero_run_start[ch] = -1;
       detections[ch] = 0;
@@ -613,6 +649,10 @@
       wait_bound = reg_reset_released ? ACK_BOUND_AFTER_RESET : ACK_BOUND;
       reg_reset_released = 1'b0;
       wait_exempt = !rst_line_n;
+      if (reg_write === 1'b1 && reg_addr === REG_CONTROL) begin
+        masks.request(edge_count, reg_wdata[MASK_SHIFT +: CHANNELS]);
+        control_open = 1'b1;
+      end
     end else if (wait_state == WAIT_DONE && reg_req !== 1'b1) begin
       wait_state = WAIT_IDLE;
     end
@@ -632,7 +672,12 @@
 
   always @(negedge reg_ack) ack_fall_edge = reg_edge;
 
-  always @(posedge reg_ack) ack_rises++;
+  // Close the mask window of a CONTROL write where reg_ack rises; the line edges before it may have loaded it.
+  always @(posedge reg_ack) begin
+    ack_rises++;
+    if (control_open && masks != null) masks.acknowledge(edge_count);
+    control_open = 1'b0;
+  end
 
   // line cycle: observe outputs, drive inputs, step the model
 
@@ -756,6 +801,8 @@
       check_due_grant(ch, tau);
       check_overfull(ch, tau);
     end
+    masks.retire(tau + line_zero);
+    report_mask_writes();
     process_node_writes(tau);
     process_node_reads(tau);
     if (tau % 256 == 0) begin
@@ -783,34 +830,74 @@
 
   // downstream words
 
+  // The CRC is predicted over the trigger field that the mask leaves, with the control field as sent.
   function automatic void check_word(int ch, int tau, logic [31:0] word);
     int position;
     int frame;
     logic [31:0] mask;
     logic [15:0] trigger;
+    logic [15:0] command;
+    logic [15:0] expected_trigger;
+    logic [31:0] predicted;
     logic [15:0] expected_crc;
     position = tau % FRAME_WORDS;
     frame = (tau / FRAME_WORDS) % 4096;
     mask = scramble_table[position];
     trigger = word[31:16] ^ mask[31:16];
+    command = trigger_history[tau % TRIGGER_HISTORY];
     words_checked++;
-    if (trigger !== trigger_history[tau % TRIGGER_HISTORY])
+    if (!masks.judge(ch, tau + line_zero, command, trigger, expected_trigger))
       fail($sformatf("channel %0d word %0d of frame %0d: trigger %h, expected %h (sent %h)", ch, position, frame,
-                     trigger, trigger_history[tau % TRIGGER_HISTORY], word));
+                     trigger, expected_trigger, word));
+    predicted = {expected_trigger ^ mask[31:16], word[15:0]};
+
+    // count what the mask hides
+    if (expected_trigger !== command) begin
+      masked_words[ch]++;
+      if (position != 0 && position != FRAME_WORDS - 1 && predicted[15] ^ mask[15]) masked_grants[ch]++;
+    end
+
     if (position == 0) begin
       if (word[15:0] !== header_field(frame))
         fail($sformatf("channel %0d frame %0d header %h, expected %h", ch, frame, word[15:0], header_field(frame)));
-      frame_crc[ch] = crc16(16'hFFFF, word, 32);
+      frame_crc[ch] = crc16(16'hFFFF, predicted, 32);
     end else if (position == FRAME_WORDS - 1) begin
-      expected_crc = crc16(frame_crc[ch], {16'h0, word[31:16]}, 16);
+      expected_crc = crc16(frame_crc[ch], {16'h0, predicted[31:16]}, 16);
       if (word[15:0] !== expected_crc)
         fail($sformatf("channel %0d frame %0d CRC %h, expected %h", ch, frame, word[15:0], expected_crc));
     end else begin
-      frame_crc[ch] = crc16(frame_crc[ch], word, 32);
+      frame_crc[ch] = crc16(frame_crc[ch], predicted, 32);
       check_control(ch, tau, word[15:0] ^ mask[15:0]);
     end
   endfunction
 
+  // Check that every channel a write changes switches at the same trigger, and report each write.
+  function automatic void report_mask_writes();
+    mask_write_t entry;
+    int switch_edge;
+    string offsets;
+    while (masks.retired.size() > 0) begin
+      entry = masks.retired.pop_front();
+      mask_windows++;
+      if (entry.last - entry.first + 1 > widest_window) widest_window = entry.last - entry.first + 1;
+      switch_edge = -1;
+      offsets = "";
+      for (int ch = 0; ch < CHANNELS; ch++) begin
+        if (entry.previous[ch] == entry.value[ch]) continue;
+        mask_switches++;
+        offsets = {offsets, $sformatf(" %0d+%0d", ch, entry.switch_edge[ch] - entry.first)};
+        if (switch_edge < 0) switch_edge = entry.switch_edge[ch];
+        else if (entry.switch_edge[ch] != switch_edge)
+          fail($sformatf("mask %b to %b: channels switch at different triggers (line times %0d and %0d)", entry.previous,
+                         entry.value, switch_edge - line_zero, entry.switch_edge[ch] - line_zero));
+      end
+      if (mask_report)
+        $display("trigger_mask: mask %b to %b, window of %0d triggers from line time %0d, channel+switch%s",
+                 entry.previous, entry.value, entry.last - entry.first + 1, entry.first - line_zero,
+                 offsets == "" ? " none" : offsets);
+    end
+  endfunction
+
   function automatic bit may_grant(int ch, logic [63:0] map, bit enabled);
     return enabled && (map != '0 || (range_pending && range_channel == ch));
   endfunction
@@ -1241,6 +1328,17 @@
       burst_detect[ch] = tau;
       node_open[ch][node] = 1'b1;
       node_detect_time[ch][node] = tau;
+
+      // A detection inside the last write-back leaves one of the two updates unwritten, either one.
+      burst_collided[ch] = tau - update_delimiter[ch] <= WRITE_BACK_CYCLES;
+      if (burst_collided[ch]) begin
+        collisions[ch]++;
+        for (int word = OFFSET; word <= DRIFT; word++) begin
+          histories[ch][update_node[ch]].add_either(word, update_time[ch], update_before[ch][word],
+                                                    update_before_known[ch][word], update_after[ch][word]);
+          node_known[ch][update_node[ch]][word] = 1'b0;
+        end
+      end
     end else begin
       status_add(ch, UNSOLICITED, 1);
     end
@@ -1287,6 +1385,10 @@
     offset_known = node_known[ch][node][OFFSET];
     drift_known = node_known[ch][node][DRIFT];
     phase_known = node_known[ch][node][PHASE];
+    for (int word = OFFSET; word <= DRIFT; word++) begin
+      update_before[ch][word] = node_value[ch][node][word];
+      update_before_known[ch][word] = node_known[ch][node][word];
+    end
     if (burst_kind[ch] == 1) begin
       set_node_word(ch, node, OFFSET, burst_detect[ch], error_value, 1'b1);
       set_node_word(ch, node, PHASE, burst_detect[ch], phase_update(phase_word, position, phase, 1'b1), 1'b1);
@@ -1297,6 +1399,18 @@
       set_node_word(ch, node, DRIFT, burst_detect[ch], drift_update(drift, offset, error_value),
                     drift_known && offset_known);
     end
+    update_delimiter[ch] = tau;
+    update_time[ch] = burst_detect[ch];
+    update_node[ch] = node;
+    for (int word = OFFSET; word <= DRIFT; word++) begin
+      update_after[ch][word] = node_value[ch][node][word];
+      if (burst_collided[ch]) begin
+        histories[ch][node].add_either(word, burst_detect[ch], update_before[ch][word], update_before_known[ch][word],
+                                       update_after[ch][word]);
+        node_known[ch][node][word] = 1'b0;
+      end
+    end
+    burst_collided[ch] = 1'b0;
     updates_checked++;
     close_update(ch);
 
@@ -1708,6 +1822,7 @@
       word_index[ch] = 0;
       previous_done_time[ch] = now;
       bursts_delivered[ch]++;
+      if (masks.settled[ch]) masked_bursts[ch]++;
 
       // check delivered payload bits against the pairs sent
       if (!cut && burst_bits_seen[ch] != 8 * burst.payload_bytes)
@@ -1937,7 +2052,13 @@
   endtask
 
   task automatic set_control(logic [CHANNELS-1:0] enable, logic [CHANNELS-1:0] sched);
-    write_register(REG_CONTROL, 32'(enable) | (32'(sched) << 8));
+    write_register(REG_CONTROL, 32'(enable) | (32'(sched) << 8) |
+                                (32'(shadow_control[MASK_SHIFT +: CHANNELS]) << MASK_SHIFT));
+  endtask
+
+  task automatic set_mask(logic [CHANNELS-1:0] mask);
+    write_register(REG_CONTROL, 32'(shadow_control[CHANNELS-1:0]) | (32'(shadow_control[8 +: CHANNELS]) << 8) |
+                                (32'(mask) << MASK_SHIFT));
   endtask
 
   task automatic set_map(int ch, logic [63:0] map);
@@ -2223,6 +2344,22 @@
       check_config();
       check_all_status();
     end
+
+    // resets stepped across a channel 1 preamble, after which the cut burst counts nothing
+    $display("line_reset: resets stepped across a preamble on channel 1");
+    for (int offset = 0; offset < 8; offset++) begin
+      int start_time;
+      write_register(REG_RTT, 100);
+      set_map(1, nodes[1]);
+      set_control('1, 4'b0010);
+      wait_into_burst(1, 12, offset, start_time);
+      assert_line_reset();
+      cancel_bursts_from(edge_count + 22);
+      wait_line(20);
+      release_line_reset();
+      wait_line(40);
+      check_status(1);
+    end
     restart_traffic(nodes, 114);
     wait_line(400);
     drain();
@@ -2236,8 +2373,10 @@
     wait_line(5);
     release_line_reset(1'b1);
     wait_line(80);
-    test_mode = 1'b0;
+
+    // the register port answers in test mode, its reset driven straight from rst_reg_n
     check_config();
+    test_mode = 1'b0;
 
     // an access raised in the first clk_reg cycle after a line reset ends
     $display("line_reset: access in the first clk_reg cycle after the release");
@@ -2774,6 +2913,76 @@
       read_node(ch, chain_node(ch) + 1, DRIFT);
     end
 
+    // a write between a failed burst and the node's next burst, 23 cycles after the first detection
+    $display("errors: node state write between a failed lock and the node's next burst");
+    for (int ch = 0; ch < CHANNELS; ch++) begin
+      int node;
+      int grants;
+      int start_time;
+      node = error_node(ch, 9);
+      configure_node(ch, node, 32, NODE_ANSWER);
+      play_node(ch, node, 8, 14, 200, 0);
+      node_fault[ch][node] = FAULT_SHORT;
+      grants = node_grants[ch][node];
+      set_map(ch, 64'd1 << node);
+      set_control('1, CHANNELS'(1) << ch);
+
+      // answer every later grant on time
+      while (node_grants[ch][node] == grants) @(negedge clk_line);
+      play_node(ch, node, 12, 14, -200, 0);
+      node_fault[ch][node] = FAULT_NONE;
+      wait_into_burst(ch, node, 1, start_time);
+      write_node(ch, node, OFFSET, 32'h0000_5A00 + ch);
+      wait_line(60);
+      drain();
+      check_node(ch, node);
+    end
+
+    // a short burst whose write-back meets the next node's detection
+    $display("errors: detection during the write-back of a burst with one pair");
+    for (int ch = 0; ch < CHANNELS; ch++) set_map(ch, 64'h6000_0000_0000_0000);
+    for (int round = 0; round < 2; round++) begin
+      logic [CHANNELS-1:0] armed;
+      logic [CHANNELS-1:0] paired;
+      int short_grants [CHANNELS];
+      int next_grants [CHANNELS];
+      int collisions_before;
+      int collisions_after;
+
+      // step the next burst's detection across the write-back, from known node state
+      collisions_before = 0;
+      for (int ch = 0; ch < CHANNELS; ch++) begin
+        configure_node(ch, 61, 32, NODE_ANSWER);
+        play_node(ch, 61, 8, 1, 600, 0);
+        configure_node(ch, 62, 255, NODE_ANSWER);
+        play_node(ch, 62, 12, 14, -210 - 80 * round, 0);
+        short_grants[ch] = node_grants[ch][61];
+        next_grants[ch] = node_grants[ch][62];
+        collisions_before += collisions[ch];
+      end
+      armed = '0;
+      paired = '0;
+      set_control('1, '1);
+      while (paired != '1) begin
+        @(negedge clk_line);
+        for (int ch = 0; ch < CHANNELS; ch++) begin
+          if (node_grants[ch][62] != next_grants[ch] && armed[ch]) paired[ch] = 1'b1;
+          if (node_grants[ch][61] != short_grants[ch]) armed[ch] = 1'b1;
+          next_grants[ch] = node_grants[ch][62];
+        end
+      end
+      drain();
+      collisions_after = 0;
+      for (int ch = 0; ch < CHANNELS; ch++) begin
+        check_node(ch, 61);
+        check_node(ch, 62);
+        collisions_after += collisions[ch];
+      end
+      $display("errors: round %0d, %0d detections inside a write-back", round, collisions_after - collisions_before);
+    end
+    for (int ch = 0; ch < CHANNELS; ch++)
+      if (collisions[ch] == 0) stimulus_error($sformatf("channel %0d: no detection met a write-back", ch));
+
     // unsolicited bursts with no grant outstanding
     $display("errors: unsolicited bursts");
     for (int ch = 0; ch < CHANNELS; ch++) begin
@@ -3148,6 +3357,22 @@
     write_register(REG_LOCK_COUNT, 40);
     check_all_status();
 
+    // a read ignores reg_wdata, so empty maps grant nothing with every scheduler on
+    $display("round_robin: node map reads with ones on reg_wdata");
+    set_control('1, '1);
+    for (int round = 0; round < 6; round++) begin
+      for (int ch = 0; ch < CHANNELS; ch++) begin
+        for (int index = NODE_MAP_LO; index <= NODE_MAP_HI; index++) begin
+          logic [31:0] data;
+          register_access(1'b0, channel_address(ch, index), 32'hFFFF_FFFF, data);
+          if (data !== '0) fail($sformatf("channel %0d empty node map word %0d read %h", ch, index - NODE_MAP_LO, data));
+        end
+      end
+      wait_line(round + 1);
+    end
+    wait_line(40);
+    set_control(CONTROL_RESET[CHANNELS-1:0], '0);
+
     nodes[0] = 64'h8000_0002_0000_0021;
     nodes[1] = 64'h0000_8001_0000_0000;
     nodes[2] = 64'h0000_0000_0000_00C0;
@@ -3316,6 +3541,168 @@
       wait_line(16);
   endtask
 
+  // Answering nodes on every channel, schedulers on and the mask left as it is.
+  task automatic mask_traffic(logic [63:0] nodes [CHANNELS], int rtt);
+    write_register(REG_RTT, rtt);
+    for (int ch = 0; ch < CHANNELS; ch++) begin
+      for (int node = 0; node < NODES; node++) begin
+        if (!nodes[ch][node]) continue;
+        configure_node(ch, node, 32 + 16 * ch, NODE_ANSWER);
+        play_node(ch, node, 12, 10 + 2 * ch, 9 * ch - 13, ch == 1 ? 8 : 0);
+      end
+      set_map(ch, nodes[ch]);
+      never_hold[ch] = 1'b1;
+    end
+    set_control('1, '1);
+  endtask
+
+  // Trigger masks set and cleared in mid-traffic, kept by a register reset and cleared by a line reset.
+  task automatic test_trigger_mask();
+    logic [63:0] nodes [CHANNELS];
+    logic [CHANNELS-1:0] back_to_back [5];
+    logic [31:0] data;
+    mask_report = 1'b1;
+    nodes[0] = 64'h0000_0000_0000_0006;
+    nodes[1] = 64'h0000_0000_0001_8000;
+    nodes[2] = 64'h0000_0001_0000_0001;
+    nodes[3] = 64'h0000_0000_0000_0700;
+    expect_register(REG_CONTROL, CONTROL_RESET, "CONTROL after reset");
+    mask_traffic(nodes, 120);
+    $display("trigger_mask: traffic on every channel, no mask");
+    wait_line(300);
+    check_config();
+
+    // one channel, then each alone
+    $display("trigger_mask: channel 2 masked");
+    set_mask(4'b0100);
+    wait_line(80);
+    expect_register(REG_CONTROL, shadow_control, "CONTROL with channel 2 masked");
+    for (int ch = 0; ch < CHANNELS; ch++) begin
+      $display("trigger_mask: channel %0d masked alone", ch);
+      set_mask(CHANNELS'(1) << ch);
+      wait_line(70);
+    end
+
+    // several, then all
+    $display("trigger_mask: channels 0 and 3, then 1 and 2, then all");
+    set_mask(4'b1001);
+    wait_line(70);
+    set_mask(4'b0110);
+    wait_line(70);
+    set_mask(4'b1111);
+    wait_line(100);
+    expect_register(REG_CONTROL, shadow_control, "CONTROL with every channel masked");
+
+    // each channel unmasked alone
+    for (int ch = 0; ch < CHANNELS; ch++) begin
+      $display("trigger_mask: channel %0d unmasked alone", ch);
+      set_mask(~(CHANNELS'(1) << ch));
+      wait_line(70);
+    end
+    set_mask('0);
+    wait_line(70);
+
+    // back-to-back writes
+    $display("trigger_mask: back-to-back writes");
+    back_to_back = '{4'b0101, 4'b1010, 4'b1111, 4'b0011, 4'b0000};
+    foreach (back_to_back[index]) set_mask(back_to_back[index]);
+    wait_line(40);
+    expect_register(REG_CONTROL, shadow_control, "CONTROL after back-to-back writes");
+
+    // all three fields in one write
+    $display("trigger_mask: channel 1 masked with its scheduler off, then on");
+    write_register(REG_CONTROL, 32'h0002_0D0F);
+    wait_line(100);
+    expect_register(REG_CONTROL, 32'h0002_0D0F, "CONTROL with channel 1 masked and its scheduler off");
+    write_register(REG_CONTROL, 32'h0002_0F0F);
+    wait_line(100);
+
+    // bits outside the three fields
+    $display("trigger_mask: CONTROL written with every bit outside its fields set");
+    write_register(REG_CONTROL, 32'hFFF9_FFFF);
+    wait_line(70);
+    expect_register(REG_CONTROL, 32'h0009_0F0F, "CONTROL written with every bit outside its fields set");
+
+    // register reset in mid-traffic, then a mask write as the first access
+    $display("trigger_mask: register reset with channels 0 and 3 masked");
+    @(negedge clk_reg);
+    rst_reg_n = 1'b0;
+    wait_line(40);
+    @(negedge clk_reg);
+    rst_reg_n = 1'b1;
+    register_access(1'b1, REG_CONTROL, 32'h0006_0F0F, data, 1'b1);
+    $display("trigger_mask: channels 1 and 2 masked by the first access after the register reset");
+    wait_line(70);
+    expect_register(REG_CONTROL, 32'h0006_0F0F, "CONTROL written first after the register reset");
+
+    // line reset in mid-traffic, then a mask write as the first access
+    set_mask(4'b1111);
+    wait_line(70);
+    wait_reads();
+    $display("trigger_mask: line reset with every channel masked");
+    assert_line_reset();
+    cancel_bursts_from(edge_count + 22);
+    wait_line(20);
+    fork
+      release_line_reset();
+      begin
+        wait (rst_line_n === 1'b1);
+        write_register(REG_CONTROL, 32'h0004_000F);
+      end
+    join
+    $display("trigger_mask: channel 2 masked by the first access after the line reset, acknowledged at line time %0d",
+             ack_time);
+    wait_line(40);
+    check_config();
+
+    // mask writes cut by a line reset at steps across their handshake
+    $display("trigger_mask: mask writes cut by a line reset");
+    for (int step = 0; step < 10; step++) begin
+      fork
+        set_mask(step % 2 == 0 ? 4'b1011 : 4'b0110);
+        begin
+          @(negedge clk_reg);
+          #(2.9 + 37.1 * step);
+          rst_line_n = 1'b0;
+          wait_line(20);
+          release_line_reset();
+        end
+      join
+      if (ack_realtime > line_reset_rise) cut_after++;
+      else if (ack_realtime >= line_reset_fall) cut_inside++;
+      else cut_before++;
+      wait_line(40);
+      expect_register(REG_CONTROL, shadow_control, $sformatf("CONTROL after a mask write cut at step %0d", step));
+    end
+    $display("trigger_mask: %0d mask writes finished before the reset, %0d acknowledged inside it, %0d carried out after it",
+             cut_before, cut_inside, cut_after);
+    if (cut_after == 0 || cut_before + cut_inside == 0) stimulus_error("the line reset steps do not straddle the handshake");
+
+    // traffic again under the mask
+    mask_traffic(nodes, 130);
+    wait_line(200);
+    set_mask(4'b1010);
+    wait_line(70);
+    check_config();
+    set_mask('0);
+    wait_line(60);
+    drain();
+    check_all_status();
+    for (int ch = 0; ch < CHANNELS; ch++) check_nodes(ch, nodes[ch]);
+    check_config();
+
+    // every channel saw grants and bursts under its mask
+    $display("trigger_mask: %0d writes retired, %0d channel switches, widest window %0d triggers", mask_windows,
+             mask_switches, widest_window);
+    for (int ch = 0; ch < CHANNELS; ch++) begin
+      $display("trigger_mask: channel %0d, %0d words masked, %0d of them grants, %0d bursts read under the mask", ch,
+               masked_words[ch], masked_grants[ch], masked_bursts[ch]);
+      if (masked_grants[ch] == 0 || masked_bursts[ch] == 0)
+        stimulus_error($sformatf("channel %0d carried no grant or burst under its mask", ch));
+    end
+    end_run();
+  endtask
+
   // main
 
   initial begin
@@ -3326,7 +3713,7 @@
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
     random = new(seed * 32'h9E37_79B9 + 32'h7F4A_7C15);
-    watchdog_cycles = test_name == "saturation" ? 40000 : 20000;
+    watchdog_cycles = test_name == "saturation" ? 40000 : 30000;
     $display("run %s, seed %0d, line period %0.3f ns", test_name, seed, line_period);
     start_run();
     case (test_name)
@@ -3341,6 +3728,7 @@
       "ranging": test_ranging();
       "round_robin": test_round_robin();
       "saturation": test_saturation();
+      "trigger_mask": test_trigger_mask();
       default: begin
         fail($sformatf("unknown run %s", test_name));
         finish_run();
