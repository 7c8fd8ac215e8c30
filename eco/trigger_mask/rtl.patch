diff -ru a/rtl/euraquilo_olt.sv b/rtl/euraquilo_olt.sv
--- a/rtl/euraquilo_olt.sv
+++ b/rtl/euraquilo_olt.sv
@@ -36,6 +36,7 @@
 
   logic [CHANNELS-1:0]     channel_enable;
   logic [CHANNELS-1:0]     sched_enable;
+  logic [CHANNELS-1:0]     trigger_mask;
   logic [9:0]              rtt;
   logic [6:0]              lock_count;
   logic                    map_write;
@@ -93,11 +94,12 @@
   olt_trigger #(
     .CHANNELS (CHANNELS)
   ) u_trigger (
-    .clk       (clk_line),
-    .rst_n     (line_reset_n),
-    .trig_cmd  (trig_cmd),
-    .fan_cmd   (fan_cmd),
-    .fan_valid (fan_valid)
+    .clk          (clk_line),
+    .rst_n        (line_reset_n),
+    .trig_cmd     (trig_cmd),
+    .trigger_mask (trigger_mask),
+    .fan_cmd      (fan_cmd),
+    .fan_valid    (fan_valid)
   );
 
   // Slot scheduler
@@ -143,6 +145,7 @@
     .reg_rdata      (reg_rdata),
     .channel_enable (channel_enable),
     .sched_enable   (sched_enable),
+    .trigger_mask   (trigger_mask),
     .rtt            (rtt),
     .lock_count     (lock_count),
     .map_write      (map_write),
diff -ru a/rtl/olt_regs.sv b/rtl/olt_regs.sv
--- a/rtl/olt_regs.sv
+++ b/rtl/olt_regs.sv
@@ -15,6 +15,7 @@
   output logic [31:0]             reg_rdata,
   output logic [CHANNELS-1:0]     channel_enable,
   output logic [CHANNELS-1:0]     sched_enable,
+  output logic [CHANNELS-1:0]     trigger_mask,
   output logic [9:0]              rtt,
   output logic [6:0]              lock_count,
   output logic                    map_write,
@@ -286,6 +287,7 @@
     if (!rst_line_n) begin
       channel_enable <= '1;
       sched_enable <= '0;
+      trigger_mask <= '0;
       rtt <= 10'd256;
       lock_count <= 7'd40;
       range_node_value <= '0;
@@ -295,6 +297,7 @@
         4'h1: begin
           channel_enable <= access_data[CHANNELS-1:0];
           sched_enable <= access_data[8 +: CHANNELS];
+          trigger_mask <= access_data[16 +: CHANNELS];
         end
         4'h2: begin
           rtt <= access_data[9:0];
@@ -403,7 +406,7 @@
     if (global_access) begin
       case (access_address[3:0])
         4'h0: read_value = IDENTITY;
-        4'h1: read_value = 32'({sched_enable, 8'(channel_enable)});
+        4'h1: read_value = 32'({trigger_mask, 8'(sched_enable), 8'(channel_enable)});
         4'h2: read_value = {22'd0, rtt};
         4'h3: read_value = {25'd0, lock_count};
         4'h4: read_value = {15'd0, range_pending, 5'd0, range_channel_value, 2'd0, range_node_value};
diff -ru a/rtl/olt_trigger.sv b/rtl/olt_trigger.sv
--- a/rtl/olt_trigger.sv
+++ b/rtl/olt_trigger.sv
@@ -6,6 +6,7 @@
   input  logic                   clk,
   input  logic                   rst_n,
   input  logic [15:0]            trig_cmd,
+  input  logic [CHANNELS-1:0]    trigger_mask,
   output logic [16*CHANNELS-1:0] fan_cmd,
   output logic [CHANNELS-1:0]    fan_valid
 );
@@ -29,10 +30,11 @@
   end
 
   // Fan out through two stages per channel
+  // A masked channel loads zero into its second stage, so the word keeps its place.
   for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_fan
     always_ff @(posedge clk) begin
       first_cmd[16*channel +: 16] <= input_cmd;
-      fan_cmd[16*channel +: 16] <= first_cmd[16*channel +: 16];
+      fan_cmd[16*channel +: 16] <= first_cmd[16*channel +: 16] & {16{~trigger_mask[channel]}};
     end
 
     always_ff @(posedge clk or negedge rst_n) begin
