// Node state RAM, sky130

module olt_sram_256x32 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        cs,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  logic        select_n;
  logic        write_n;
  logic        read;
  logic        select_late;
  logic        clock_enable;
  logic        port_clk;
  logic        read_pending;
  logic [31:0] macro_rdata;

  assign select_n = ~cs;
  assign write_n = ~we;
  assign read = cs & ~we;

  // Gate the port clock on selected cycles and the cycle after
  // The macro keeps its word line on through the low phase of a selected edge until it registers csb high, so the clock stops only after one deselected edge.
  assign clock_enable = cs | select_late;

  always_ff @(posedge clk) begin
    select_late <= cs;
  end

  olt_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gclk        (port_clk)
  );

  // Use port 0 and tie port 1 off
  // The unused clock is tied high, so that the port's control holds the word line off and the bit lines precharged whatever its csb register held at power-up.
  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (port_clk),
    .csb0   (select_n),
    .web0   (write_n),
    .wmask0 (4'b1111),
    .addr0  (addr),
    .din0   (wdata),
    .dout0  (macro_rdata),
    .clk1   (1'b1),
    .csb1   (1'b1),
    .addr1  (8'd0),
    .dout1  ()
  );

  // Capture read data at the next rising edge
  // The macro drives dout0 after the falling edge, so this path has half a cycle.
  always_ff @(posedge clk) begin
    read_pending <= read;
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      rdata <= macro_rdata;
    end
  end

endmodule
