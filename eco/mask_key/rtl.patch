diff -ru a/rtl/olt_regs.sv b/rtl/olt_regs.sv
--- a/rtl/olt_regs.sv
+++ b/rtl/olt_regs.sv
@@ -47,6 +47,8 @@
 
   localparam int          COUNTERS = 7;
   localparam logic [31:0] IDENTITY = 32'h4F4C_5400 + 32'(CHANNELS);
+  // A CONTROL write loads the trigger mask only with this key in bits [31:24] (release 2.1)
+  localparam logic [7:0]  MASK_KEY = 8'h5A;
 
   typedef enum logic [2:0] {
     IDLE,
@@ -347,7 +349,9 @@
     end else begin
       channel_enable <= access_data[CHANNELS-1:0];
       sched_enable <= access_data[8 +: CHANNELS];
-      trigger_mask <= access_data[16 +: CHANNELS];
+      if (access_data[31:24] == MASK_KEY) begin
+        trigger_mask <= access_data[16 +: CHANNELS];
+      end
     end
   end
 
