// Three-channel line terminal

module euraquilo_olt3 (
  input  logic         clk_line,
  input  logic         rst_line_n,
  input  logic         clk_reg,
  input  logic         rst_reg_n,
  input  logic [239:0] phy_rx_samples,
  output logic [95:0]  phy_tx_word,
  input  logic [15:0]  trig_cmd,
  output logic [95:0]  ro_data,
  output logic [17:0]  ro_tag,
  output logic [2:0]   ro_last,
  output logic [2:0]   ro_half,
  output logic [2:0]   ro_valid,
  input  logic [2:0]   ro_ready,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  euraquilo_olt #(
    .CHANNELS (3)
  ) u_olt (
    .clk_line       (clk_line),
    .rst_line_n     (rst_line_n),
    .clk_reg        (clk_reg),
    .rst_reg_n      (rst_reg_n),
    .phy_rx_samples (phy_rx_samples),
    .phy_tx_word    (phy_tx_word),
    .trig_cmd       (trig_cmd),
    .ro_data        (ro_data),
    .ro_tag         (ro_tag),
    .ro_last        (ro_last),
    .ro_half        (ro_half),
    .ro_valid       (ro_valid),
    .ro_ready       (ro_ready),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

endmodule
