diff -ru a/model/olt_model_pkg.sv b/model/olt_model_pkg.sv
--- a/model/olt_model_pkg.sv
+++ b/model/olt_model_pkg.sv
@@ -830,6 +830,17 @@
       end
     endfunction
 
+    // Take back the open write, which a register reset dropped; returns 0 if a channel already switched to it.
+    function bit cancel();
+      for (int index = writes.size() - 1; index >= 0; index--) begin
+        if (writes[index].last != WINDOW_OPEN) continue;
+        cancel = writes[index].switched == '0;
+        writes.delete(index);
+        return cancel;
+      end
+      return 1'b1;
+    endfunction
+
     // Say whether the trigger field seen for the trigger of an edge may stand, and give the field predicted.
     // Inside a window a channel whose bit changes may switch once, from the old kind of word to the new one.
     function bit judge(int ch, int trigger_edge, logic [15:0] command, logic [15:0] seen, output logic [15:0] expected);
diff -ru a/tb/euraquilo_olt_tb.sv b/tb/euraquilo_olt_tb.sv
--- a/tb/euraquilo_olt_tb.sv
+++ b/tb/euraquilo_olt_tb.sv
@@ -157,6 +157,7 @@
   int cut_inside;
   int cut_after;
   int reg_edges_in_line_reset;
+  bit line_pulse;
   bit ack_seen_high;
   bit reg_reset_acted;
 
@@ -356,7 +357,9 @@
   int ack_fall_edge;
   int ack_rises;
   int cut_outcomes [3];
+  int control_outcomes [3];
   real cut_gap;
+  real reg_rise_time;
 
   // reporting
 
@@ -399,6 +402,7 @@
     cut_inside = 0;
     cut_after = 0;
     reg_edges_in_line_reset = 0;
+    line_pulse = 1'b0;
     ack_seen_high = 1'b0;
     reg_reset_acted = 1'b0;
     lag_samples = 0;
@@ -432,9 +436,13 @@
     take_time = -1.0;
     take_edge = 0;
     take_after_reset = 1'b0;
+    reg_rise_time = -1.0;
     ack_fall_edge = 0;
     ack_rises = 0;
-    for (int outcome = 0; outcome < 3; outcome++) cut_outcomes[outcome] = 0;
+    for (int outcome = 0; outcome < 3; outcome++) begin
+      cut_outcomes[outcome] = 0;
+      control_outcomes[outcome] = 0;
+    end
 
     // drive pins
     rst_line_n = 1'b0;
@@ -628,6 +636,17 @@
 
   always @(negedge rst_line_n) line_reset_fall = $realtime;
 
+  // Pulse rst_line_n from 1 ns to 3 ns after a falling clk_line edge, so that no rising edge meets it.
+  always @(negedge clk_line) begin
+    if (line_pulse) begin
+      #1.0;
+      rst_line_n = 1'b0;
+      #2.0;
+      rst_line_n = 1'b1;
+      line_pulse = 1'b0;
+    end
+  end
+
   always @(posedge clk_reg) begin
     if (rst_line_n) reg_edges_in_line_reset = 0;
     else reg_edges_in_line_reset++;
@@ -637,6 +656,7 @@
   // value read here is the one sampled.
   always @(posedge clk_reg) begin
     reg_edge++;
+    reg_rise_time = $realtime;
     if (!rst_reg_n) begin
       wait_state = WAIT_IDLE;
     end else if (wait_state == WAIT_IDLE && reg_req === 1'b1) begin
@@ -706,6 +726,22 @@
       line_reset_started();
     end
 
+    // A pulse in test mode resets the line side before the next edge, which is line time 0. The outputs seen now
+    // belong to the time before the pulse.
+    if (line_pulse) begin
+      line_active = 1'b0;
+      line_reset_started();
+      line_reset_rise = $realtime + 3.0;
+      line_zero = next_edge;
+      line_active = 1'b1;
+      model_restart();
+      now = 0;
+      trig_cmd = 16'(random.next());
+      trigger_history[0] = trig_cmd;
+      drive_samples(next_edge, 1'b1);
+      return;
+    end
+
     if (watchdog_cycles > 0 && next_edge > watchdog_cycles) begin
       fail("watchdog expired");
       finish_run();
@@ -1942,6 +1978,42 @@
     return outcome;
   endfunction
 
+  // Cut the CONTROL write in flight with rst_reg_n. Its mask window stays open until the read-back settles it.
+  function automatic int cut_control_by_register_reset();
+    int outcome;
+    outcome = cut_outcome();
+    rst_reg_n = 1'b0;
+    reg_req = 1'b0;
+    access_state = 0;
+    control_open = 1'b0;
+    control_outcomes[outcome]++;
+    return outcome;
+  endfunction
+
+  // Settle a cut CONTROL write from its read-back, which must show the old or the new word whole and agree with the
+  // outcome that the cut's timing leaves. A completed write takes effect in the model at the read-back's acknowledge.
+  function automatic void settle_cut_control(int outcome, int cut_request, logic [31:0] old_value,
+                                             logic [31:0] new_value, logic [31:0] seen);
+    config_event_t entry;
+    bit taken;
+    taken = take_time > request_rise_time;
+    if (seen === new_value && outcome != CUT_DROPPED) begin
+      if (taken) masks.acknowledge(ack_time + line_zero);
+      entry.address = REG_CONTROL;
+      entry.data = new_value;
+      entry.request_time = cut_request;
+      entry.apply_time = ack_time;
+      config_events.push_back(entry);
+      shadow_control = new_value;
+    end else if (seen === old_value && outcome != CUT_COMPLETED) begin
+      if (taken && !masks.cancel()) fail("the trigger mask of a dropped CONTROL write took effect");
+    end else begin
+      fail($sformatf("CONTROL %h after a write of %h over %h cut %0s", seen, new_value, old_value,
+                     outcome_name(outcome)));
+      if (taken) void'(masks.cancel());
+    end
+  endfunction
+
   // Wait for a falling clk_reg edge whose next rising edge comes the given time before a clk_line edge.
   task automatic wait_reg_phase(real shortest, real longest, output real gap);
     real rising;
@@ -2376,6 +2448,21 @@
 
     // the register port answers in test mode, its reset driven straight from rst_reg_n
     check_config();
+
+    // line reset pulses that no clk_line edge meets, stepped across the lock of a burst on every channel
+    $display("line_reset: rst_line_n pulses between two clk_line edges in test mode");
+    for (int offset = 1; offset <= 6; offset++) begin
+      int start_edge;
+      start_edge = edge_count + 4;
+      for (int ch = 0; ch < CHANNELS; ch++) inject_burst(ch, start_edge, 10);
+      while (edge_count < start_edge + offset) @(posedge clk_line);
+      line_pulse = 1'b1;
+      wait (!line_pulse);
+      wait_line(12);
+      for (int ch = 0; ch < CHANNELS; ch++)
+        expect_register(channel_address(ch, DELIM_MISSES), status_count[ch][DELIM_MISSES],
+                        $sformatf("channel %0d DELIM_MISSES after a pulse %0d cycles into a burst", ch, offset));
+    end
     test_mode = 1'b0;
 
     // an access raised in the first clk_reg cycle after a line reset ends
@@ -2564,6 +2651,69 @@
     $display("reg_reset: cut writes dropped %0d, completed %0d, either outcome allowed %0d", cut_outcomes[CUT_DROPPED],
              cut_outcomes[CUT_COMPLETED], cut_outcomes[CUT_EITHER]);
 
+    // CONTROL writes cut the same way, with the trigger mask and the enables of the quiet channels 1 and 3 changed
+    $display("reg_reset: CONTROL writes cut by the register reset");
+    for (int round = 0; round < 8; round++) begin
+      logic [31:0] cut_data;
+      int cut_request;
+      old_value = {12'h0, 4'(random.next()), 4'h0, 1'(random.below(2)), 1'b1, 1'(random.below(2)), 1'b1,
+                   4'h0, 1'(random.below(2)), 1'b1, 1'(random.below(2)), 1'b1};
+      do cut_data = {12'h0, 4'(random.next()), 4'h0, 1'(random.below(2)), 1'b0, 1'(random.below(2)), 1'b0,
+                     4'h0, 1'(random.below(2)), 1'b0, 1'(random.below(2)), 1'b0};
+      while (cut_data[19:16] == 4'h0 || cut_data[15:0] == 16'h0);
+      new_value = old_value ^ cut_data;
+      write_register(REG_CONTROL, old_value);
+
+      // raise the write at least three clk_reg edges after the last handshake
+      repeat (2) @(negedge clk_reg);
+      gap = 0.0;
+      if (round == 1) wait_reg_phase(7.0, 13.0, gap);
+      else if (round == 2) wait_reg_phase(0.0, 13.0, gap);
+      reg_write = 1'b1;
+      reg_addr = REG_CONTROL;
+      reg_wdata = new_value;
+      reg_req = 1'b1;
+      access_state = 1;
+      request_time = line_time_now();
+      cut_request = request_time;
+
+      // cut it with the register reset
+      case (round)
+        0: delay = 3.0 - REG_PERIOD / 2.0;
+        1: delay = 2.0;
+        2: delay = gap + line_period + 5.0;
+        3: delay = 60.0;
+        default: delay = 1.0 + 6.6 * (round - 4);
+      endcase
+      #(REG_PERIOD / 2.0 + delay);
+      outcome = cut_control_by_register_reset();
+      if (round < 4) begin
+        expected = round < 2 ? CUT_DROPPED : CUT_COMPLETED;
+        if (outcome != expected)
+          stimulus_error($sformatf("CONTROL round %0d cut lands %0s, meant %0s", round, outcome_name(outcome),
+                                   outcome_name(expected)));
+      end
+
+      // a request during the reset is ignored
+      repeat (2) @(negedge clk_reg);
+      reg_wdata = ~new_value;
+      reg_req = 1'b1;
+      repeat (2) @(negedge clk_reg);
+      reg_req = 1'b0;
+      repeat (2) @(negedge clk_reg);
+
+      // release and read CONTROL back in the same cycle
+      rst_reg_n = 1'b1;
+      register_access(1'b0, REG_CONTROL, '0, data, 1'b1);
+      $display("reg_reset: CONTROL round %0d, cut %0s, read back %0s", round, outcome_name(outcome),
+               data == new_value ? "the new value" : (data == old_value ? "the old value" : "a mix"));
+      settle_cut_control(outcome, cut_request, old_value, new_value, data);
+      wait_line(24);
+    end
+    $display("reg_reset: cut CONTROL writes dropped %0d, completed %0d, either outcome allowed %0d",
+             control_outcomes[CUT_DROPPED], control_outcomes[CUT_COMPLETED], control_outcomes[CUT_EITHER]);
+    expect_register(REG_CONTROL, shadow_control, "CONTROL after the cut writes");
+
     // Give node 20 a late delimiter and a long slot. Its update then stays open for most of the handshake, and no
     // later update comes before the reads.
     configure_node(1, 20, 96, NODE_ANSWER);
@@ -3276,11 +3426,173 @@
       wait_line(300);
     end
     drain();
+
+    // a disable that lands around the first zero cycle after a burst, with the aligners still waiting
+    $display("disable: enables cleared around the end of a burst that the aligners wait out");
+    for (int ch = 0; ch < CHANNELS; ch++) begin
+      write_node(ch, 15, SLOT, 32'd144);
+      write_register(channel_address(ch, NODE_MAP_LO), 32'h8000);
+      node_mode[ch][15] = NODE_SILENT;
+    end
+    set_control('0, '1);
+    for (int offset = 2; offset <= 6; offset++) disable_at_burst_end(offset, now, offset == 6);
+
+    // the next burst after the last re-enable is detected as usual
+    for (int ch = 0; ch < CHANNELS; ch++) node_mode[ch][15] = NODE_ANSWER;
+    wait_into_burst(0, 15, 60, target);
+    drain();
     check_all_status();
     for (int ch = 0; ch < CHANNELS; ch++) check_nodes(ch, 64'hC000);
     end_run();
   endtask
 
+  // Give the time of a clk_line edge, counted as edge_count counts them.
+  function automatic real edge_time(int edge_number);
+    return line_edge_time[(line_edges - 1) % LINE_EDGES_KEPT] + (edge_number - line_edges) * line_period;
+  endfunction
+
+  // Give the first clk_line edge after a time.
+  function automatic int edge_after(real time_value);
+    int edge_number;
+    edge_number = line_edges;
+    while (edge_time(edge_number) <= time_value) edge_number++;
+    while (edge_time(edge_number - 1) > time_value) edge_number--;
+    return edge_number;
+  endfunction
+
+  // Raise a read at the first falling clk_reg edge whose rising edge comes 2 ns or more clear of the clk_line edges
+  // and is followed by a clk_line edge at the given line time modulo 4.
+  task automatic read_in_phase(logic [11:0] address, logic [31:0] ignored, int residue, output logic [31:0] data);
+    real rising;
+    int after_take;
+    forever begin
+      @(negedge clk_reg);
+      rising = $realtime + REG_PERIOD / 2.0;
+      after_take = edge_after(rising);
+      if (edge_time(after_take) - rising >= 2.0 && rising - edge_time(after_take - 1) >= 2.0 &&
+          (after_take - line_zero) % 4 == residue)
+        break;
+    end
+    register_access(1'b0, address, ignored, data, 1'b1);
+  endtask
+
+  // Raise a CONTROL write at the falling clk_reg edge just before the given rising edge.
+  task automatic write_control_at(real rising, logic [CHANNELS-1:0] enable, logic [CHANNELS-1:0] sched);
+    logic [31:0] unused;
+    while ($realtime < rising - REG_PERIOD / 2.0 - 0.5) @(negedge clk_reg);
+    if ($realtime > rising - REG_PERIOD / 2.0 + 0.5 || master_start || reg_ack !== 1'b0)
+      stimulus_error($sformatf("CONTROL write meant for the clk_reg edge at %0.3f ns raised at %0.3f ns", rising,
+                               $realtime));
+    register_access(1'b1, REG_CONTROL, 32'(enable) | (32'(sched) << 8) |
+                                       (32'(shadow_control[MASK_SHIFT +: CHANNELS]) << MASK_SHIFT), unused, 1'b1);
+    if (take_time < rising - 0.5 || take_time > rising + 0.5)
+      stimulus_error($sformatf("CONTROL write taken at %0.3f ns, meant for %0.3f ns", take_time, rising));
+  endtask
+
+  // Place a burst of the given shape on every channel with its first cycle sampled at first_edge, or, with a
+  // negative first_edge, with its first zero cycle sampled at zero_edge. Return the edge after its last cycle.
+  function automatic int place_alike(int first_edge, int zero_edge, int node, int pairs);
+    code_queue_t codes;
+    bit_queue_t bits;
+    int_queue_t runs;
+    bit positive;
+    int start;
+    int end_edge;
+    end_edge = 0;
+    for (int ch = 0; ch < CHANNELS; ch++) begin
+      codes = payload_codes(pairs, FAULT_NONE, positive);
+      append_end(codes, positive);
+      bits = burst_bits(240, codes, 1'b1);
+      runs = burst_runs(bits, 0, random);
+      if (first_edge >= 0) start = 80 * first_edge + random.below(80);
+      else start = 80 * (zero_edge - 1) + random.below(80) - runs[$] + 1;
+      place_runs(ch, node, start, runs, -1, 0, 1'b0);
+      if ((start + runs[$] - 1) / 80 + 1 > end_edge) end_edge = (start + runs[$] - 1) / 80 + 1;
+    end
+    return end_edge;
+  endfunction
+
+  // Give the first clk_reg edge at or after a time that stays 2 ns clear of every clk_line edge.
+  function automatic real clear_reg_edge(real earliest);
+    real candidate;
+    int after_take;
+    candidate = reg_rise_time + REG_PERIOD * $ceil((earliest - reg_rise_time) / REG_PERIOD);
+    forever begin
+      after_take = edge_after(candidate);
+      if (edge_time(after_take) - candidate >= 2.0 && candidate - edge_time(after_take - 1) >= 2.0) return candidate;
+      candidate += REG_PERIOD;
+    end
+  endfunction
+
+  // Set the enables inside a burst that every aligner then waits out, and clear them with a write whose first
+  // sampling clk_reg edge comes the given number of clk_line edges before the edge that samples the burst's first
+  // zero cycle. The enables are set again inside a later burst, which must pass unseen although a grant is
+  // outstanding for it. Every channel runs the same timing.
+  task automatic disable_at_burst_end(int offset, int grant_after, bit last);
+    int grant_time;
+    int latest_grant;
+    int lead_edge;
+    int zero_edge;
+    int burst_edge;
+    int end_edge;
+    int waited;
+    bit granted;
+    real disable_take;
+    real enable_take;
+    real again_take;
+
+    // wait for a round of grants close together on every channel, which the later burst may take
+    waited = 0;
+    do begin
+      wait_line(1);
+      waited++;
+      granted = 1'b1;
+      grant_time = NEVER;
+      latest_grant = -NEVER;
+      for (int ch = 0; ch < CHANNELS; ch++) begin
+        if (last_grant_time[ch] <= grant_after) granted = 1'b0;
+        if (last_grant_time[ch] < grant_time) grant_time = last_grant_time[ch];
+        if (last_grant_time[ch] > latest_grant) latest_grant = last_grant_time[ch];
+      end
+      if (latest_grant - grant_time > 8) granted = 1'b0;
+      if (waited > 400) begin
+        fail("no grant for the disable steps");
+        finish_run();
+      end
+    end while (!granted);
+    if (edge_count != line_edges) stimulus_error("clk_line edge counts differ");
+
+    // plan the three writes and both bursts from the clk_reg edges that will take the writes
+    lead_edge = edge_count + 5;
+    enable_take = clear_reg_edge(edge_time(lead_edge + 2) + REG_PERIOD / 2.0);
+    disable_take = clear_reg_edge(enable_take + 9.0 * REG_PERIOD);
+    zero_edge = edge_after(disable_take) + offset - 1;
+    again_take = clear_reg_edge(disable_take + 7.0 * REG_PERIOD);
+    while (edge_after(again_take - REG_PERIOD / 2.0) - 1 < zero_edge + 4)
+      again_take = clear_reg_edge(again_take + REG_PERIOD);
+    burst_edge = edge_after(again_take - REG_PERIOD / 2.0) - 1;
+    if (burst_edge + 12 >= grant_time + model_rtt + MISS_MARGIN + line_zero)
+      stimulus_error("the later burst comes after its grant is dropped");
+
+    // the burst that the aligners wait out, then the later one
+    void'(place_alike(-1, zero_edge, 0, zero_edge - lead_edge - 14));
+    end_edge = place_alike(burst_edge, 0, 15, 20);
+
+    // enable inside the first burst and clear the enables around its end
+    write_control_at(enable_take, '1, '1);
+    write_control_at(disable_take, '0, '1);
+    $display("disable: first zero cycle at clk_line edge %0d after the clk_reg edge that takes the disable, line time %0d",
+             offset, zero_edge - line_zero);
+    if (ack_time >= burst_edge - line_zero) stimulus_error("disable acknowledged after the later burst started");
+
+    // set the enables again inside the later burst, which must pass unseen
+    write_control_at(again_take, '1, '1);
+    $display("disable: enables set again inside the next burst, which must pass unseen");
+    if (last) return;
+    while (now < end_edge - line_zero + 3) @(negedge clk_line);
+    set_control('0, '1);
+  endtask
+
   // Ranging requests: beside data grants, on an empty map, and replaced while pending.
   task automatic test_ranging();
     write_register(REG_RTT, 128);
@@ -3357,18 +3669,19 @@
     write_register(REG_LOCK_COUNT, 40);
     check_all_status();
 
-    // a read ignores reg_wdata, so empty maps grant nothing with every scheduler on
+    // A read ignores reg_wdata, so empty maps grant nothing with every scheduler on. Each map word is read with the
+    // first clk_line edge after its taking clk_reg edge at each line time modulo 4, so that the line side's access
+    // meets every cycle of a four-channel turn, whatever its fixed delay.
     $display("round_robin: node map reads with ones on reg_wdata");
     set_control('1, '1);
-    for (int round = 0; round < 6; round++) begin
+    for (int residue = 0; residue < 4; residue++) begin
       for (int ch = 0; ch < CHANNELS; ch++) begin
         for (int index = NODE_MAP_LO; index <= NODE_MAP_HI; index++) begin
           logic [31:0] data;
-          register_access(1'b0, channel_address(ch, index), 32'hFFFF_FFFF, data);
+          read_in_phase(channel_address(ch, index), 32'hFFFF_FFFF, residue, data);
           if (data !== '0) fail($sformatf("channel %0d empty node map word %0d read %h", ch, index - NODE_MAP_LO, data));
         end
       end
-      wait_line(round + 1);
     end
     wait_line(40);
     set_control(CONTROL_RESET[CHANNELS-1:0], '0);
