// Node state RAM, IHP SG13G2

module olt_sram_256x32 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        cs,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  logic        read;
  logic        select_late;
  logic        clock_enable;
  logic        port_clk;
  logic        read_pending;
  logic [31:0] macro_rdata;

  assign read = cs & ~we;

  // Gate the port clock on selected cycles and the cycle after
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

  // Tie the BIST port off
  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
    .A_CLK       (port_clk),
    .A_MEN       (cs),
    .A_WEN       (we),
    .A_REN       (read),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_rdata),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0)
  );

  // Capture read data one edge late
  // The macro has its data at the sampling edge already. The extra register gives the same cycle count as sky130.
  always_ff @(posedge clk) begin
    read_pending <= read;
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      rdata <= macro_rdata;
    end
  end

endmodule
