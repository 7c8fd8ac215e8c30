diff -ru a/rtl/kit/ihp/olt_sram_256x32.sv b/rtl/kit/ihp/olt_sram_256x32.sv
--- a/rtl/kit/ihp/olt_sram_256x32.sv
+++ b/rtl/kit/ihp/olt_sram_256x32.sv
@@ -2,6 +2,7 @@
 
 module olt_sram_256x32 (
   input  logic        clk,
+  input  logic        scan_en,
   input  logic        cs,
   input  logic        we,
   input  logic [7:0]  addr,
@@ -10,14 +11,31 @@
 );
 
   logic        read;
+  logic        select_late;
+  logic        clock_enable;
+  logic        port_clk;
   logic        read_pending;
   logic [31:0] macro_rdata;
 
   assign read = cs & ~we;
 
+  // Gate the port clock on selected cycles and the cycle after
+  assign clock_enable = cs | select_late;
+
+  always_ff @(posedge clk) begin
+    select_late <= cs;
+  end
+
+  olt_clock_gate u_port_gate (
+    .clk         (clk),
+    .enable      (clock_enable),
+    .test_enable (scan_en),
+    .gclk        (port_clk)
+  );
+
   // Tie the BIST port off
   RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
-    .A_CLK       (clk),
+    .A_CLK       (port_clk),
     .A_MEN       (cs),
     .A_WEN       (we),
     .A_REN       (read),
diff -ru a/rtl/kit/ihp/olt_sram_512x32.sv b/rtl/kit/ihp/olt_sram_512x32.sv
--- a/rtl/kit/ihp/olt_sram_512x32.sv
+++ b/rtl/kit/ihp/olt_sram_512x32.sv
@@ -1,22 +1,49 @@
 // Payload buffer RAM, IHP SG13G2
 
 module olt_sram_512x32 (
-  input  logic        wr_clk,
+  input  logic        clk,
+  input  logic        scan_en,
   input  logic        we,
   input  logic [8:0]  waddr,
   input  logic [31:0] wdata,
-  input  logic        rd_clk,
   input  logic        re,
   input  logic [8:0]  raddr,
   output logic [31:0] rdata
 );
 
+  logic        write_late;
   logic        read_pending;
+  logic        write_clock_enable;
+  logic        read_clock_enable;
+  logic        write_clk;
+  logic        read_clk;
   logic [31:0] macro_rdata;
 
+  // Gate each port clock on its selected cycles and the cycle after
+  assign write_clock_enable = we | write_late;
+  assign read_clock_enable = re | read_pending;
+
+  always_ff @(posedge clk) begin
+    write_late <= we;
+  end
+
+  olt_clock_gate u_write_gate (
+    .clk         (clk),
+    .enable      (write_clock_enable),
+    .test_enable (scan_en),
+    .gclk        (write_clk)
+  );
+
+  olt_clock_gate u_read_gate (
+    .clk         (clk),
+    .enable      (read_clock_enable),
+    .test_enable (scan_en),
+    .gclk        (read_clk)
+  );
+
   // Write on port A, read on port B, BIST off
   RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
-    .A_CLK       (wr_clk),
+    .A_CLK       (write_clk),
     .A_MEN       (we),
     .A_WEN       (we),
     .A_REN       (1'b0),
@@ -33,7 +60,7 @@
     .A_BIST_ADDR (9'd0),
     .A_BIST_DIN  (32'd0),
     .A_BIST_BM   (32'd0),
-    .B_CLK       (rd_clk),
+    .B_CLK       (read_clk),
     .B_MEN       (re),
     .B_WEN       (1'b0),
     .B_REN       (re),
@@ -54,11 +81,11 @@
 
   // Capture read data one edge late
   // The macro has its data at the sampling edge already. The extra register gives the same cycle count as sky130.
-  always_ff @(posedge rd_clk) begin
+  always_ff @(posedge clk) begin
     read_pending <= re;
   end
 
-  always_ff @(posedge rd_clk) begin
+  always_ff @(posedge clk) begin
     if (read_pending) begin
       rdata <= macro_rdata;
     end
diff -ru a/rtl/kit/sky130/olt_sram_256x32.sv b/rtl/kit/sky130/olt_sram_256x32.sv
--- a/rtl/kit/sky130/olt_sram_256x32.sv
+++ b/rtl/kit/sky130/olt_sram_256x32.sv
@@ -2,6 +2,7 @@
 
 module olt_sram_256x32 (
   input  logic        clk,
+  input  logic        scan_en,
   input  logic        cs,
   input  logic        we,
   input  logic [7:0]  addr,
@@ -12,6 +13,9 @@
   logic        select_n;
   logic        write_n;
   logic        read;
+  logic        select_late;
+  logic        clock_enable;
+  logic        port_clk;
   logic        read_pending;
   logic [31:0] macro_rdata;
 
@@ -19,16 +23,32 @@
   assign write_n = ~we;
   assign read = cs & ~we;
 
+  // Gate the port clock on selected cycles and the cycle after
+  // The macro keeps its word line on through the low phase of a selected edge until it registers csb high, so the clock stops only after one deselected edge.
+  assign clock_enable = cs | select_late;
+
+  always_ff @(posedge clk) begin
+    select_late <= cs;
+  end
+
+  olt_clock_gate u_port_gate (
+    .clk         (clk),
+    .enable      (clock_enable),
+    .test_enable (scan_en),
+    .gclk        (port_clk)
+  );
+
   // Use port 0 and tie port 1 off
+  // The unused clock is tied high, so that the port's control holds the word line off and the bit lines precharged whatever its csb register held at power-up.
   sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
-    .clk0   (clk),
+    .clk0   (port_clk),
     .csb0   (select_n),
     .web0   (write_n),
     .wmask0 (4'b1111),
     .addr0  (addr),
     .din0   (wdata),
     .dout0  (macro_rdata),
-    .clk1   (clk),
+    .clk1   (1'b1),
     .csb1   (1'b1),
     .addr1  (8'd0),
     .dout1  ()
diff -ru a/rtl/kit/sky130/olt_sram_512x32.sv b/rtl/kit/sky130/olt_sram_512x32.sv
--- a/rtl/kit/sky130/olt_sram_512x32.sv
+++ b/rtl/kit/sky130/olt_sram_512x32.sv
@@ -1,11 +1,11 @@
 // Payload buffer RAM, sky130
 
 module olt_sram_512x32 (
-  input  logic        wr_clk,
+  input  logic        clk,
+  input  logic        scan_en,
   input  logic        we,
   input  logic [8:0]  waddr,
   input  logic [31:0] wdata,
-  input  logic        rd_clk,
   input  logic        re,
   input  logic [8:0]  raddr,
   output logic [31:0] rdata
@@ -13,22 +13,50 @@
 
   logic        write_select_n;
   logic        read_select_n;
+  logic        write_late;
   logic        read_pending;
+  logic        write_clock_enable;
+  logic        read_clock_enable;
+  logic        write_clk;
+  logic        read_clk;
   logic [31:0] macro_rdata;
 
   assign write_select_n = ~we;
   assign read_select_n = ~re;
 
+  // Gate each port clock on its selected cycles and the cycle after
+  // The macro keeps its word line on through the low phase of a selected edge until it registers csb high, so each port's clock stops only after one deselected edge.
+  assign write_clock_enable = we | write_late;
+  assign read_clock_enable = re | read_pending;
+
+  always_ff @(posedge clk) begin
+    write_late <= we;
+  end
+
+  olt_clock_gate u_write_gate (
+    .clk         (clk),
+    .enable      (write_clock_enable),
+    .test_enable (scan_en),
+    .gclk        (write_clk)
+  );
+
+  olt_clock_gate u_read_gate (
+    .clk         (clk),
+    .enable      (read_clock_enable),
+    .test_enable (scan_en),
+    .gclk        (read_clk)
+  );
+
   // Write on port 0, read on port 1
   sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
-    .clk0   (wr_clk),
+    .clk0   (write_clk),
     .csb0   (write_select_n),
     .web0   (1'b0),
     .wmask0 (4'b1111),
     .addr0  (waddr),
     .din0   (wdata),
     .dout0  (),
-    .clk1   (rd_clk),
+    .clk1   (read_clk),
     .csb1   (read_select_n),
     .addr1  (raddr),
     .dout1  (macro_rdata)
@@ -36,11 +64,11 @@
 
   // Capture read data at the next rising edge
   // The macro drives dout1 after the falling edge, so this path has half a cycle.
-  always_ff @(posedge rd_clk) begin
+  always_ff @(posedge clk) begin
     read_pending <= re;
   end
 
-  always_ff @(posedge rd_clk) begin
+  always_ff @(posedge clk) begin
     if (read_pending) begin
       rdata <= macro_rdata;
     end
diff -ru a/rtl/olt_channel.sv b/rtl/olt_channel.sv
--- a/rtl/olt_channel.sv
+++ b/rtl/olt_channel.sv
@@ -140,6 +140,7 @@
     .clk            (clk),
     .clk_arith      (clk_arith),
     .rst_n          (rst_n),
+    .scan_en        (scan_en),
     .arith_enable   (arith_enable),
     .rtt            (rtt),
     .push_valid     (push_valid),
@@ -172,6 +173,7 @@
     .clk          (clk),
     .clk_upstream (clk_upstream),
     .rst_n        (rst_n),
+    .scan_en      (scan_en),
     .busy         (payload_busy),
     .in_valid     (decoded_valid),
     .in_first     (decoded_first),
diff -ru a/rtl/olt_payload.sv b/rtl/olt_payload.sv
--- a/rtl/olt_payload.sv
+++ b/rtl/olt_payload.sv
@@ -4,6 +4,7 @@
   input  logic        clk,
   input  logic        clk_upstream,
   input  logic        rst_n,
+  input  logic        scan_en,
   output logic        busy,
   input  logic        in_valid,
   input  logic        in_first,
@@ -168,15 +169,17 @@
 
   // Write and read the buffer RAM
   // The commit pointer doubles as the write address because every earlier word is committed before a word is written.
+  // Clock both RAM ports from clk
+  // The RAM gates each port itself, and its write port needs the edge after the last write, which clk_upstream may not give.
   olt_sram_512x32 u_buffer (
-    .wr_clk (clk_upstream),
-    .we     (write_pending),
-    .waddr  (commit_pointer[8:0]),
-    .wdata  (pack_word),
-    .rd_clk (clk),
-    .re     (fetch),
-    .raddr  (read_pointer[8:0]),
-    .rdata  (buffer_rdata)
+    .clk     (clk),
+    .scan_en (scan_en),
+    .we      (write_pending),
+    .waddr   (commit_pointer[8:0]),
+    .wdata   (pack_word),
+    .re      (fetch),
+    .raddr   (read_pointer[8:0]),
+    .rdata   (buffer_rdata)
   );
 
   // Fetch while at most one word is in flight or held
diff -ru a/rtl/olt_ranging.sv b/rtl/olt_ranging.sv
--- a/rtl/olt_ranging.sv
+++ b/rtl/olt_ranging.sv
@@ -4,6 +4,7 @@
   input  logic        clk,
   input  logic        clk_arith,
   input  logic        rst_n,
+  input  logic        scan_en,
   output logic        arith_enable,
   input  logic [9:0]  rtt,
   input  logic        push_valid,
@@ -329,12 +330,13 @@
   end
 
   olt_sram_256x32 u_node_ram (
-    .clk   (clk),
-    .cs    (ram_select),
-    .we    (ram_write),
-    .addr  (ram_address),
-    .wdata (ram_wdata),
-    .rdata (ram_rdata)
+    .clk     (clk),
+    .scan_en (scan_en),
+    .cs      (ram_select),
+    .we      (ram_write),
+    .addr    (ram_address),
+    .wdata   (ram_wdata),
+    .rdata   (ram_rdata)
   );
 
 endmodule
