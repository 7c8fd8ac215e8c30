diff -ru a/model/olt_model_pkg.sv b/model/olt_model_pkg.sv
--- a/model/olt_model_pkg.sv
+++ b/model/olt_model_pkg.sv
@@ -43,8 +43,9 @@
   localparam int DRIFT = 2;
   localparam int SLOT = 3;
 
-  // CONTROL field of the trigger mask
+  // CONTROL field of the trigger mask, and the key that a write must carry in bits [31:24] to load it
   localparam int MASK_SHIFT = 16;
+  localparam logic [7:0] MASK_KEY = 8'h5A;
 
   // reset values
   localparam logic [31:0] ID_VALUE = 32'h4F4C_5400 + CHANNELS;
@@ -119,6 +120,14 @@
     endcase
   endfunction
 
+  // Give CONTROL after a write over the stored word; without the key the mask stays as stored.
+  function automatic logic [31:0] control_written(logic [31:0] stored, logic [31:0] data);
+    logic [31:0] loaded;
+    loaded = write_mask(KIND_CONTROL);
+    if (data[31:24] != MASK_KEY) loaded[MASK_SHIFT +: CHANNELS] = '0;
+    return (data & loaded) | (stored & write_mask(KIND_CONTROL) & ~loaded);
+  endfunction
+
   // scrambler
   function automatic logic [31:0] scramble_mask(int word);
     logic [14:0] state;
@@ -783,6 +792,7 @@
     int last;
     logic [CHANNELS-1:0] switched;
     int switch_edge [CHANNELS];
+    bit keyed;
   } mask_write_t;
 
   // Follow the mask by the clk_line edge number of each trigger. A CONTROL write loads the mask at a line edge X
@@ -798,21 +808,26 @@
       settled = '0;
     endfunction
 
-    // Drop the writes that a line reset undid; a request still open is carried out after the reset.
+    // Drop the writes that a line reset undid; a request still open is carried out after the reset, and without the
+    // key it keeps the cleared mask.
     function void clear();
       mask_write_t kept[$];
       foreach (writes[index]) begin
         if (writes[index].last != WINDOW_OPEN) continue;
         kept.push_back(writes[index]);
         kept[$].switched = '0;
+        if (!kept[$].keyed) kept[$].value = '0;
       end
       writes = kept;
       settled = '0;
     endfunction
 
-    function void request(int taken, logic [CHANNELS-1:0] value);
+    // A write without the key keeps the mask that the write before it left.
+    function void request(int taken, logic [31:0] data);
       mask_write_t entry;
-      entry.value = value;
+      entry.keyed = data[31:24] == MASK_KEY;
+      entry.value = data[MASK_SHIFT +: CHANNELS];
+      if (!entry.keyed) entry.value = writes.size() > 0 ? writes[$].value : settled;
       entry.previous = '0;
       entry.first = taken;
       entry.last = WINDOW_OPEN;
diff -ru a/tb/euraquilo_olt_tb.sv b/tb/euraquilo_olt_tb.sv
--- a/tb/euraquilo_olt_tb.sv
+++ b/tb/euraquilo_olt_tb.sv
@@ -671,7 +671,7 @@
       reg_reset_released = 1'b0;
       wait_exempt = !rst_line_n;
       if (reg_write === 1'b1 && reg_addr === REG_CONTROL) begin
-        masks.request(edge_count, reg_wdata[MASK_SHIFT +: CHANNELS]);
+        masks.request(edge_count, reg_wdata);
         control_open = 1'b1;
       end
     end else if (wait_state == WAIT_DONE && reg_req !== 1'b1) begin
@@ -1602,7 +1602,7 @@
     if (!(kind inside {KIND_CONTROL, KIND_RTT, KIND_LOCK_COUNT, KIND_RANGE, KIND_STATUS_CLEAR, KIND_CHANNEL})) return;
     config_events[$].apply_time = time_value;
     case (kind)
-      KIND_CONTROL: shadow_control = data & write_mask(kind);
+      KIND_CONTROL: shadow_control = control_written(shadow_control, data);
       KIND_RTT: shadow_rtt = data & write_mask(kind);
       KIND_LOCK_COUNT: shadow_lock_count = data & write_mask(kind);
       KIND_RANGE: shadow_range = data & write_mask(kind);
@@ -2131,7 +2131,7 @@
 
   task automatic set_mask(logic [CHANNELS-1:0] mask);
     write_register(REG_CONTROL, 32'(shadow_control[CHANNELS-1:0]) | (32'(shadow_control[8 +: CHANNELS]) << 8) |
-                                (32'(mask) << MASK_SHIFT));
+                                (32'(mask) << MASK_SHIFT) | (32'(MASK_KEY) << 24));
   endtask
 
   task automatic set_map(int ch, logic [63:0] map);
@@ -2652,12 +2652,13 @@
     $display("reg_reset: cut writes dropped %0d, completed %0d, either outcome allowed %0d", cut_outcomes[CUT_DROPPED],
              cut_outcomes[CUT_COMPLETED], cut_outcomes[CUT_EITHER]);
 
-    // CONTROL writes cut the same way, with the trigger mask and the enables of the quiet channels 1 and 3 changed
+    // CONTROL writes with the mask key cut the same way, with the trigger mask and the enables of the quiet channels
+    // 1 and 3 changed
     $display("reg_reset: CONTROL writes cut by the register reset");
     for (int round = 0; round < 8; round++) begin
       logic [31:0] cut_data;
       int cut_request;
-      old_value = {12'h0, 4'(random.next()), 4'h0, 1'(random.below(2)), 1'b1, 1'(random.below(2)), 1'b1,
+      old_value = {MASK_KEY, 4'h0, 4'(random.next()), 4'h0, 1'(random.below(2)), 1'b1, 1'(random.below(2)), 1'b1,
                    4'h0, 1'(random.below(2)), 1'b1, 1'(random.below(2)), 1'b1};
       do cut_data = {12'h0, 4'(random.next()), 4'h0, 1'(random.below(2)), 1'b0, 1'(random.below(2)), 1'b0,
                      4'h0, 1'(random.below(2)), 1'b0, 1'(random.below(2)), 1'b0};
@@ -2706,6 +2707,10 @@
       // release and read CONTROL back in the same cycle
       rst_reg_n = 1'b1;
       register_access(1'b0, REG_CONTROL, '0, data, 1'b1);
+
+      // compare with the words as stored, since the key reads back as 0
+      new_value = control_written(shadow_control, new_value);
+      old_value = shadow_control;
       $display("reg_reset: CONTROL round %0d, cut %0s, read back %0s", round, outcome_name(outcome),
                data == new_value ? "the new value" : (data == old_value ? "the old value" : "a mix"));
       settle_cut_control(outcome, cut_request, old_value, new_value, data);
@@ -3721,7 +3726,7 @@
     logic [31:0] data;
     int raised_edge;
     int waited;
-    data = 32'(enable) | (32'(shadow_control[8 +: CHANNELS]) << 8) | (32'(mask) << MASK_SHIFT);
+    data = 32'(enable) | (32'(shadow_control[8 +: CHANNELS]) << 8) | (32'(mask) << MASK_SHIFT) | (32'(MASK_KEY) << 24);
 
     // raise the request at the falling clk_reg edge before the planned one
     while ($realtime < rising - REG_PERIOD / 2.0 - 0.5) @(negedge clk_reg);
@@ -3935,6 +3940,7 @@
     $display("round_robin: register map");
     check_config();
     check_all_status();
+    // all ones carry no mask key, so the mask stays clear
     write_register(REG_CONTROL, 32'hFFFF_FFFF);
     write_register(REG_RTT, 32'hFFFF_FFFF);
     write_register(REG_LOCK_COUNT, 32'hFFFF_FFFF);
@@ -4151,7 +4157,8 @@
     set_control('1, '1);
   endtask
 
-  // Trigger masks set and cleared in mid-traffic, kept by a register reset and cleared by a line reset.
+  // Trigger masks set and cleared in mid-traffic, kept by a register reset and cleared by a line reset, and CONTROL
+  // written without the mask key.
   task automatic test_trigger_mask();
     logic [63:0] nodes [CHANNELS];
     logic [CHANNELS-1:0] back_to_back [5];
@@ -4206,17 +4213,20 @@
 
     // all three fields in one write
     $display("trigger_mask: channel 1 masked with its scheduler off, then on");
-    write_register(REG_CONTROL, 32'h0002_0D0F);
+    write_register(REG_CONTROL, 32'h5A02_0D0F);
     wait_line(100);
     expect_register(REG_CONTROL, 32'h0002_0D0F, "CONTROL with channel 1 masked and its scheduler off");
-    write_register(REG_CONTROL, 32'h0002_0F0F);
+    write_register(REG_CONTROL, 32'h5A02_0F0F);
     wait_line(100);
 
-    // bits outside the three fields
+    // bits outside the three fields, without and with the key
     $display("trigger_mask: CONTROL written with every bit outside its fields set");
     write_register(REG_CONTROL, 32'hFFF9_FFFF);
     wait_line(70);
-    expect_register(REG_CONTROL, 32'h0009_0F0F, "CONTROL written with every bit outside its fields set");
+    expect_register(REG_CONTROL, 32'h0002_0F0F, "CONTROL written with every bit outside its fields set");
+    write_register(REG_CONTROL, 32'h5AF9_FFFF);
+    wait_line(70);
+    expect_register(REG_CONTROL, 32'h0009_0F0F, "CONTROL written with the key and every other bit set");
 
     // register reset in mid-traffic, then a mask write as the first access
     $display("trigger_mask: register reset with channels 0 and 3 masked");
@@ -4225,7 +4235,7 @@
     wait_line(40);
     @(negedge clk_reg);
     rst_reg_n = 1'b1;
-    register_access(1'b1, REG_CONTROL, 32'h0006_0F0F, data, 1'b1);
+    register_access(1'b1, REG_CONTROL, 32'h5A06_0F0F, data, 1'b1);
     $display("trigger_mask: channels 1 and 2 masked by the first access after the register reset");
     wait_line(70);
     expect_register(REG_CONTROL, 32'h0006_0F0F, "CONTROL written first after the register reset");
@@ -4242,7 +4252,7 @@
       release_line_reset();
       begin
         wait (rst_line_n === 1'b1);
-        write_register(REG_CONTROL, 32'h0004_000F);
+        write_register(REG_CONTROL, 32'h5A04_000F);
       end
     join
     $display("trigger_mask: channel 2 masked by the first access after the line reset, acknowledged at line time %0d",
@@ -4281,6 +4291,51 @@
     check_config();
     set_mask('0);
     wait_line(60);
+
+    // a 1.0-style write of all ones over cleared enables
+    drain();
+    $display("trigger_mask: all ones written without the key over channels 0 and 3 and every scheduler off");
+    set_control(4'b0110, '0);
+    wait_line(40);
+    write_register(REG_CONTROL, 32'hFFFF_FFFF);
+    wait_line(70);
+    expect_register(REG_CONTROL, 32'h0000_0F0F, "CONTROL after all ones without the key");
+
+    // enables written without the key under a mask
+    $display("trigger_mask: channels 0 and 2 masked, then enables written without the key");
+    set_mask(4'b0101);
+    wait_line(70);
+    write_register(REG_CONTROL, 32'h0000_0B0F);
+    wait_line(70);
+    expect_register(REG_CONTROL, 32'h0005_0B0F, "CONTROL after a write of zeros into the mask without the key");
+    write_register(REG_CONTROL, 32'h000A_0F0F);
+    wait_line(70);
+    expect_register(REG_CONTROL, 32'h0005_0F0F, "CONTROL after a write of another mask without the key");
+
+    // the key sets and clears the mask
+    $display("trigger_mask: mask set and cleared with the key");
+    write_register(REG_CONTROL, 32'h5A0A_0F0F);
+    wait_line(70);
+    expect_register(REG_CONTROL, 32'h000A_0F0F, "CONTROL after a mask set with the key");
+    write_register(REG_CONTROL, 32'h5A00_0F0F);
+    wait_line(70);
+    expect_register(REG_CONTROL, 32'h0000_0F0F, "CONTROL after a mask cleared with the key");
+
+    // Give each key one bit wrong. Every write turns each mask bit over and scheduler 3 off or on, so the read-back
+    // shows that the write was taken while the mask stayed.
+    $display("trigger_mask: keys one bit away from %h", MASK_KEY);
+    set_mask(4'b0110);
+    wait_line(70);
+    for (int position = 0; position < 8; position++) begin
+      logic [3:0] sched;
+      sched = position % 2 == 0 ? 4'b0111 : 4'b1111;
+      write_register(REG_CONTROL, {MASK_KEY ^ 8'(1 << position), 4'h0, 4'b1001, 4'h0, sched, 8'h0F});
+      wait_line(50);
+      expect_register(REG_CONTROL, {12'h0, 4'b0110, 4'h0, sched, 8'h0F},
+                      $sformatf("CONTROL after key %h", MASK_KEY ^ 8'(1 << position)));
+    end
+    set_mask('0);
+    wait_line(60);
     drain();
     check_all_status();
     for (int ch = 0; ch < CHANNELS; ch++) check_nodes(ch, nodes[ch]);
