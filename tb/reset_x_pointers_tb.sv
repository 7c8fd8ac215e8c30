// Payload pointer reset check

`timescale 1ns / 1ps

module reset_x_pointers_tb;

  localparam int CHANNELS = 4;
  localparam realtime LINE_HALF = 6.2375;
  localparam realtime REG_HALF = 20.0;
  localparam realtime REG_OFFSET = 3.1;
  localparam int RUN_EDGES = 64;
  localparam logic [9:0] FILL_START = 10'h2A5;
  localparam logic [9:0] READ_START = 10'h15A;

  // Hold both resets low from time 0
  // The values are set at their declaration, so that no assignment at time 0 gives an edge.
  logic                    clk_line = 1'b0;
  logic                    rst_line_n = 1'b0;
  logic                    clk_reg = 1'b0;
  logic                    rst_reg_n = 1'b0;
  logic [80*CHANNELS-1:0]  phy_rx_samples = '0;
  logic [32*CHANNELS-1:0]  phy_tx_word;
  logic [15:0]             trig_cmd = '0;
  logic [32*CHANNELS-1:0]  ro_data;
  logic [6*CHANNELS-1:0]   ro_tag;
  logic [CHANNELS-1:0]     ro_last;
  logic [CHANNELS-1:0]     ro_half;
  logic [CHANNELS-1:0]     ro_valid;
  logic [CHANNELS-1:0]     ro_ready = '1;
  logic                    reg_req = 1'b0;
  logic                    reg_write = 1'b0;
  logic [11:0]             reg_addr = '0;
  logic [31:0]             reg_wdata = '0;
  logic                    reg_ack;
  logic [31:0]             reg_rdata;
  logic                    scan_en = 1'b0;
  logic                    test_mode = 1'b0;
  logic [7:0]              scan_in = '0;
  logic [7:0]              scan_out;

  euraquilo_olt dut (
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

  // Run both clocks
  initial forever #(LINE_HALF) clk_line = ~clk_line;

  initial begin
    #(REG_OFFSET);
    forever #(REG_HALF) clk_reg = ~clk_reg;
  end

  // Start the pointers away from zero
  // The simulator gives every other register a two-valued start. Forcing over time 0 and releasing at
  // 1 ps sets the chosen values, which hold until a clock edge loads the pointers. The read pointer starts
  // equal to the commit pointer, so that no fetch clocks it. The reset synchronizers start low, so that the
  // line reset has no edge. The channel enables stay forced clear, so that the pointers cannot depend on the
  // register unit resetting them to ones first.
  int start_taken = 0;
  int failures = 0;

  initial begin
    force dut.u_line_reset.u_sync.first_stage = 1'b0;
    force dut.u_line_reset.u_sync.second_stage = 1'b0;
    force dut.u_reg_reset.u_sync.first_stage = 1'b0;
    force dut.u_reg_reset.u_sync.second_stage = 1'b0;
    force dut.u_regs.channel_enable = '0;
    #0.001;
    release dut.u_line_reset.u_sync.first_stage;
    release dut.u_line_reset.u_sync.second_stage;
    release dut.u_reg_reset.u_sync.first_stage;
    release dut.u_reg_reset.u_sync.second_stage;
  end

  for (genvar ch = 0; ch < CHANNELS; ch++) begin : g_pointers
    initial begin
      force dut.g_channel[ch].u_channel.u_payload.fill_pointer = FILL_START;
      force dut.g_channel[ch].u_channel.u_payload.commit_pointer = READ_START;
      force dut.g_channel[ch].u_channel.u_payload.read_pointer = READ_START;
      #0.001;
      release dut.g_channel[ch].u_channel.u_payload.fill_pointer;
      release dut.g_channel[ch].u_channel.u_payload.commit_pointer;
      release dut.g_channel[ch].u_channel.u_payload.read_pointer;
      #1.0;
      if (dut.g_channel[ch].u_channel.u_payload.fill_pointer === FILL_START &&
          dut.g_channel[ch].u_channel.u_payload.commit_pointer === READ_START &&
          dut.g_channel[ch].u_channel.u_payload.read_pointer === READ_START)
        start_taken++;
    end

    // Report one channel's pointers
    task automatic report();
      logic [9:0] fill;
      logic [9:0] commit;
      logic [9:0] read;
      fill = dut.g_channel[ch].u_channel.u_payload.fill_pointer;
      commit = dut.g_channel[ch].u_channel.u_payload.commit_pointer;
      read = dut.g_channel[ch].u_channel.u_payload.read_pointer;
      if (fill === '0 && commit === '0 && read === '0) begin
        $display("reset_x: ok   g_channel[%0d] fill_pointer, commit_pointer and read_pointer are zero", ch);
      end else begin
        failures++;
        $display("reset_x: FAIL g_channel[%0d] fill_pointer %h, commit_pointer %h, read_pointer %h", ch, fill, commit,
                 read);
      end
    endtask
  end

  // Count every change of the line reset after the start
  int reset_changes = 0;

  always @(rst_line_n or dut.line_reset_n) if ($realtime > 0.0) reset_changes++;

  // Run the clocks in reset and read the pointers
  initial begin
    #2.0;
    $display("reset_x: pointers of %0d channels start at fill %h, commit and read %h, taken in %0d", CHANNELS,
             FILL_START, READ_START, start_taken);
    repeat (RUN_EDGES) @(posedge clk_line);
    #(LINE_HALF);
    $display("reset_x: rst_line_n held low for %0d clk_line edges, %0d changes of the line reset after the start",
             RUN_EDGES, reset_changes);
    g_pointers[0].report();
    g_pointers[1].report();
    g_pointers[2].report();
    g_pointers[3].report();
    if (failures == 0 && start_taken == CHANNELS && reset_changes == 0) begin
      $display("reset_x: PASS");
    end else begin
      $error("reset_x: FAIL, %0d channels with a pointer left out of reset", failures);
    end
    $finish;
  end

endmodule
