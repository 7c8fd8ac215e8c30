// Scan shift check

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHANNELS = 4;
  localparam int CHAINS = 8;
  localparam int REGISTER_CHAIN = 7;
  localparam realtime HALF = 25.0;
  localparam int STAGGER = 3;

  logic                    clk_line;
  logic                    rst_line_n;
  logic                    clk_reg;
  logic                    rst_reg_n;
  logic [80*CHANNELS-1:0]  phy_rx_samples;
  logic [32*CHANNELS-1:0]  phy_tx_word;
  logic [15:0]             trig_cmd;
  logic [32*CHANNELS-1:0]  ro_data;
  logic [6*CHANNELS-1:0]   ro_tag;
  logic [CHANNELS-1:0]     ro_last;
  logic [CHANNELS-1:0]     ro_half;
  logic [CHANNELS-1:0]     ro_valid;
  logic [CHANNELS-1:0]     ro_ready;
  logic                    reg_req;
  logic                    reg_write;
  logic [11:0]             reg_addr;
  logic [31:0]             reg_wdata;
  logic                    reg_ack;
  logic [31:0]             reg_rdata;
  logic                    scan_en;
  logic                    test_mode;
  logic [7:0]              scan_in;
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

  int window;
  int length [CHAINS];
  int walk_ones [CHAINS];
  int pattern_errors [CHAINS];
  int pattern_checked [CHAINS];
  int idle_changes [CHAINS];
  int failures = 0;

  // Pulse one clock for one shift step
  // scan_out is sampled before the edge and scan_in changes while the clock is low.
  task automatic shift_step(input bit register_clock, input logic [CHAINS-1:0] data,
                            output logic [CHAINS-1:0] sampled);
    sampled = scan_out;
    scan_in = data;
    #(HALF);
    if (register_clock) begin
      clk_reg = 1'b1;
    end else begin
      clk_line = 1'b1;
    end
    #(HALF);
    clk_line = 1'b0;
    clk_reg = 1'b0;
  endtask

  // Walk a one through every chain of one clock
  // Zeros first flush the chains. Chain c gets its one STAGGER * c steps after chain 0,
  // so that a chain that comes out on another chain's port shows a wrong length.
  task automatic walk_one(input bit register_clock, input logic [CHAINS-1:0] chains);
    automatic int start [CHAINS];
    automatic int steps = 2 * window + CHAINS * STAGGER;
    automatic logic [CHAINS-1:0] data;
    automatic logic [CHAINS-1:0] sampled;
    automatic logic [CHAINS-1:0] idle_start;
    foreach (start[chain]) begin
      start[chain] = window + STAGGER * chain;
    end
    idle_start = scan_out;
    for (int step = 0; step < steps; step++) begin
      foreach (data[chain]) begin
        data[chain] = chains[chain] && step == start[chain];
      end
      shift_step(register_clock, data, sampled);
      foreach (sampled[chain]) begin
        if (!chains[chain]) begin
          idle_changes[chain] += sampled[chain] !== idle_start[chain];
        end else if (step >= window && sampled[chain] === 1'b1) begin
          walk_ones[chain]++;
          length[chain] = step - start[chain];
        end
      end
    end
  endtask

  // Shift 0011 through every chain of one clock
  // Chain c starts c steps into the pattern.
  task automatic pattern_0011(input bit register_clock, input logic [CHAINS-1:0] chains);
    automatic int steps = 2 * window;
    automatic logic [CHAINS-1:0] data;
    automatic logic [CHAINS-1:0] sampled;
    automatic logic [CHAINS-1:0] idle_start;
    automatic logic expected;
    idle_start = scan_out;
    for (int step = 0; step < steps; step++) begin
      foreach (data[chain]) begin
        data[chain] = chains[chain] && ((step + chain) % 4 >= 2);
      end
      shift_step(register_clock, data, sampled);
      foreach (sampled[chain]) begin
        if (!chains[chain]) begin
          idle_changes[chain] += sampled[chain] !== idle_start[chain];
        end else if (walk_ones[chain] == 1 && step >= length[chain]) begin
          expected = ((step - length[chain] + chain) % 4 >= 2);
          pattern_checked[chain]++;
          pattern_errors[chain] += sampled[chain] !== expected;
        end
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("window=%d", window)) begin
      $fatal(1, "scan_shift: no +window=N given");
    end
    foreach (length[chain]) begin
      length[chain] = 0;
      walk_ones[chain] = 0;
      pattern_errors[chain] = 0;
      pattern_checked[chain] = 0;
      idle_changes[chain] = 0;
    end

    // Enter shift mode with the resets inactive
    clk_line = 1'b0;
    clk_reg = 1'b0;
    rst_line_n = 1'b1;
    rst_reg_n = 1'b1;
    scan_en = 1'b1;
    test_mode = 1'b1;
    scan_in = '0;
    phy_rx_samples = '0;
    trig_cmd = '0;
    ro_ready = '1;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    #(HALF);

    // Shift the line chains with clk_reg stopped, then the register chain alone
    $display("scan_shift: window %0d steps, clk_line chains", window);
    walk_one(1'b0, 8'h7F);
    pattern_0011(1'b0, 8'h7F);
    $display("scan_shift: clk_reg chain");
    walk_one(1'b1, 8'h80);
    pattern_0011(1'b1, 8'h80);

    // Report each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic string clock_name = chain == REGISTER_CHAIN ? "clk_reg" : "clk_line";
      automatic bit good = walk_ones[chain] == 1 && pattern_errors[chain] == 0 &&
                           pattern_checked[chain] > 0 && idle_changes[chain] == 0;
      failures += !good;
      $display("scan_shift: chain %0d %s length %0d walking_one %0d pattern_0011 %0d/%0d idle_changes %0d %s",
               chain, clock_name, length[chain], walk_ones[chain], pattern_errors[chain],
               pattern_checked[chain], idle_changes[chain], good ? "ok" : "FAIL");
    end
    if (failures == 0) begin
      $display("scan_shift: PASS");
    end else begin
      $error("scan_shift: FAIL, %0d chains", failures);
    end
    $finish;
  end

endmodule
