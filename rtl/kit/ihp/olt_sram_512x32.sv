// Payload buffer RAM, IHP SG13G2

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

  logic        write_late;
  logic        read_pending;
  logic        write_clock_enable;
  logic        read_clock_enable;
  logic        write_clk;
  logic        read_clk;
  logic [31:0] macro_rdata;

  // Gate each port clock on its selected cycles and the cycle after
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

  // Write on port A, read on port B, BIST off
  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK       (write_clk),
    .A_MEN       (we),
    .A_WEN       (we),
    .A_REN       (1'b0),
    .A_ADDR      (waddr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (read_clk),
    .B_MEN       (re),
    .B_WEN       (1'b0),
    .B_REN       (re),
    .B_ADDR      (raddr),
    .B_DIN       (32'd0),
    .B_DLY       (1'b1),
    .B_DOUT      (macro_rdata),
    .B_BM        (32'd0),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (9'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

  // Capture read data one edge late
  // The macro has its data at the sampling edge already. The extra register gives the same cycle count as sky130.
  always_ff @(posedge clk) begin
    read_pending <= re;
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      rdata <= macro_rdata;
    end
  end

endmodule
