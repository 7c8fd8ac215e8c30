diff -ru a/rtl/olt_aligner.sv b/rtl/olt_aligner.sv
--- a/rtl/olt_aligner.sv
+++ b/rtl/olt_aligner.sv
@@ -371,7 +371,11 @@
   end
 
   // Hold the clock until the pipeline drains
-  assign busy = !waiting
+  // enable_seen holds it for one more edge after the enable falls, so that the aligner samples
+  // the low enable and a fresh cycle before its clock stops, and never counts a held zero cycle
+  // after the enable is set again.
+  assign busy = enable_seen
+              | !waiting
               | (preamble_cycle != 5'd0)
               | decided_in_burst
               | held_in_burst
