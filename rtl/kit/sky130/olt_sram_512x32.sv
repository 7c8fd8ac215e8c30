// Payload buffer RAM, sky130

module olt_sram_512x32 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        we,
  input  logic [8:0]  waddr,
  input  logic [31:0] wdata,
  input  logic        re,
  input  logic [8:0]  raddr,
  output logic [31:0] rdata
);

  logic        write_select_n;
  logic        read_select_n;
  logic        write_late;
  logic        read_pending;
  logic        write_clock_enable;
  logic        read_clock_enable;
  logic        write_clk;
  logic        read_clk;
  logic [31:0] macro_rdata;

  assign write_select_n = ~we;
  assign read_select_n = ~re;

  // Gate each port clock on its selected cycles and the cycle after
  // The macro keeps its word line on through the low phase of a selected edge until it registers csb high, so each port's clock stops only after one deselected edge.
  assign write_clock_enable = we | write_late;
  assign read_clock_enable = re | read_pending;

  always_ff @(posedge clk) begin
    write_late <= we;
  end

  olt_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_clock_enable),
    .test_enable (scan_en),
    .gclk        (write_clk)
  );

  olt_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_clock_enable),
    .test_enable (scan_en),
    .gclk        (read_clk)
  );

  // Write on port 0, read on port 1
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (write_clk),
    .csb0   (write_select_n),
    .web0   (1'b0),
    .wmask0 (4'b1111),
    .addr0  (waddr),
    .din0   (wdata),
    .dout0  (),
    .clk1   (read_clk),
    .csb1   (read_select_n),
    .addr1  (raddr),
    .dout1  (macro_rdata)
  );

  // Capture read data at the next rising edge
  // The macro drives dout1 after the falling edge, so this path has half a cycle.
  always_ff @(posedge clk) begin
    read_pending <= re;
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      rdata <= macro_rdata;
    end
  end

endmodule
