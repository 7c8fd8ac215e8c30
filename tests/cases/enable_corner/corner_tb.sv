// Channel enable corner bench

`timescale 1ns / 1ps

module corner_tb;
  import olt_model_pkg::*;

  localparam int CH = 0;
  localparam int NODE = 5;
  localparam logic [31:0] ENABLED = 32'h0000_0101;
  localparam logic [31:0] DISABLED = 32'h0000_0100;
  localparam int PLAN_CYCLES = 4096;

  localparam logic [7:0] BYTE_A = 8'h1A;
  localparam logic [7:0] BYTE_B = 8'h2B;
  localparam logic [7:0] BYTE_C = 8'h3C;

  // Burst shapes
  localparam int PREAMBLE_A = 10;
  localparam int PAIRS_A = 50;
  localparam int PREAMBLE_B = 12;
  localparam int PAIRS_B = 12;
  localparam int PREAMBLE_C = 10;
  localparam int PAIRS_C = 10;

  // Sweep ranges, in line cycles
  int disable_first = 2;
  int disable_last = 16;
  int enable_first = -14;
  int enable_last = 12;
  int shift_last = 3;

  logic clk_line = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_line_n = 1'b0;
  logic rst_reg_n = 1'b0;
  logic [80*CHANNELS-1:0] phy_rx_samples = '0;
  logic [32*CHANNELS-1:0] phy_tx_word;
  logic [15:0] trig_cmd = '0;
  logic [32*CHANNELS-1:0] ro_data;
  logic [6*CHANNELS-1:0] ro_tag;
  logic [CHANNELS-1:0] ro_last;
  logic [CHANNELS-1:0] ro_half;
  logic [CHANNELS-1:0] ro_valid;
  logic [CHANNELS-1:0] ro_ready = '1;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [7:0] scan_out;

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
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  // Clocks
  always #6.2375 clk_line = ~clk_line;

  initial begin
    #3.1;
    forever #20 clk_reg = ~clk_reg;
  end

  // Count line edges and drive the planned samples
  // After edge n the count is n, and the samples driven then are sampled at edge n + 1.
  // The plan is a ring, so each cycle is cleared once driven.
  bit [79:0] plan [PLAN_CYCLES];
  int edge_count = 0;

  always @(posedge clk_line) begin
    edge_count = edge_count + 1;
    phy_rx_samples[80*CH +: 80] <= plan[(edge_count + 1) % PLAN_CYCLES];
    plan[(edge_count + 1) % PLAN_CYCLES] = '0;
  end

  // Place one burst and return the edge that samples its first zero cycle
  function automatic int place_burst(int start, int preamble, int pairs, logic [7:0] value);
    bit bits [$];
    bit positive;
    logic [9:0] code;
    int position;
    int cycle;

    for (int index = 0; index < 20 * preamble; index++) bits.push_back(index % 2 == 0);
    for (int index = 19; index >= 0; index--) bits.push_back(DELIMITER[index]);

    positive = 1'b0;
    for (int index = 0; index < 2 * pairs; index++) begin
      code = encode_symbol(value, 1'b0, positive);
      positive = disparity_after(code, positive);
      for (int bit_index = 9; bit_index >= 0; bit_index--) bits.push_back(code[bit_index]);
    end

    code = positive ? END_POSITIVE : END_NEGATIVE;
    positive = disparity_after(code, positive);
    for (int bit_index = 9; bit_index >= 0; bit_index--) bits.push_back(code[bit_index]);
    code = encode_symbol(value, 1'b0, positive);
    for (int bit_index = 9; bit_index >= 0; bit_index--) bits.push_back(code[bit_index]);

    foreach (bits[index]) begin
      for (int sample = 0; sample < 4; sample++) begin
        position = 80 * start + 4 * index + sample;
        plan[(position / 80) % PLAN_CYCLES][position % 80] = bits[index];
      end
    end

    cycle = start;
    while (plan[cycle % PLAN_CYCLES] != '0) cycle++;
    return cycle;
  endfunction

  // Register access with the four-phase handshake
  // raised is the line edge count when reg_req rises, and sampled the count at the first clk_reg edge that samples it.
  task automatic register_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data, output int raised, output int sampled);
    @(posedge clk_reg);
    #1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    raised = edge_count;
    @(posedge clk_reg);
    sampled = edge_count;
    while (reg_ack !== 1'b1) @(posedge clk_reg);
    read_data = reg_rdata;
    #1;
    reg_req = 1'b0;
    while (reg_ack !== 1'b0) @(posedge clk_reg);
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data);
    logic [31:0] ignored;
    int raised;
    int sampled;
    register_access(1'b1, address, data, ignored, raised, sampled);
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] data);
    int raised;
    int sampled;
    register_access(1'b0, address, 32'd0, data, raised, sampled);
  endtask

  task automatic wait_edge(int target);
    while (edge_count < target) @(negedge clk_line);
  endtask

  // Record enable edges inside the design
  // Peeked only to classify each trial; every verdict rests on the ports.
  int enable_change_edge;
  bit stop_state_stale;
  logic last_enable = 1'b1;

  always @(negedge clk_line) begin
    if (dut.channel_enable[CH] !== last_enable) begin
      enable_change_edge = edge_count;
      last_enable = dut.channel_enable[CH];
      if (!last_enable) begin
        stop_state_stale = dut.g_channel[CH].u_channel.u_aligner.enable_seen
                         && dut.g_channel[CH].u_channel.u_aligner.waiting
                         && (dut.g_channel[CH].u_channel.u_aligner.sample_stage[0] == '0);
      end
    end
  end

  // Record the aligner's detections
  int detect_edge;

  always @(negedge clk_line) begin
    if (dut.g_channel[CH].u_channel.u_aligner.detect === 1'b1 && detect_edge < 0) detect_edge = edge_count;
  end

  // Count words on the readout link by burst
  int words_a;
  int words_b;
  int words_c;
  int words_other;
  int lasts_b;

  always @(posedge clk_line) begin
    if (ro_valid[CH] && ro_ready[CH]) begin
      case (ro_data[32*CH +: 8])
        BYTE_A: words_a++;
        BYTE_B: begin
          words_b++;
          if (ro_last[CH]) lasts_b++;
        end
        BYTE_C: words_c++;
        default: words_other++;
      endcase
    end
  end

  // Run the sweep
  int trials;
  int stale_stops;
  int violations;
  int violations_stale;
  int violations_clean;
  int under_way_trials;

  initial begin
    logic [31:0] bursts;
    logic [31:0] delim_misses;
    logic [31:0] lock_fails;
    logic [31:0] unsolicited;
    logic [31:0] ignored;
    int start_a;
    int zero_a;
    int start_b;
    int zero_b;
    int start_c;
    int zero_c;
    int raised;
    int sampled;
    int raised_on;
    int sampled_on;
    int raised_off;
    int sampled_off;
    int enable_a_edge;
    int disable_edge;
    int enable_edge;
    bit stale;
    bit under_way;
    bit bad;
    string verdict;

    void'($value$plusargs("disable_first=%d", disable_first));
    void'($value$plusargs("disable_last=%d", disable_last));
    void'($value$plusargs("enable_first=%d", enable_first));
    void'($value$plusargs("enable_last=%d", enable_last));
    void'($value$plusargs("shift_last=%d", shift_last));

    // Release the resets
    repeat (4) @(posedge clk_reg);
    rst_reg_n = 1'b1;
    rst_line_n = 1'b1;
    repeat (4) @(posedge clk_reg);

    // Configure one node with grants flowing and the channel parked
    write_register(12'h018 + 12'h10 * CH, 32'd1 << NODE);
    write_register(12'h400 + 12'h100 * CH + 4 * NODE + 3, 32'd32);
    write_register(12'h001, DISABLED);
    wait_edge(edge_count + 400);
    write_register(12'h005, 32'hF);
    $display("corner: setup done at edge %0d", edge_count);

    // Shift bursts A and B by whole line cycles against the register clock, so the enable edges
    // take every position, because each access starts on a clk_reg edge.
    for (int shift_a = 0; shift_a <= shift_last; shift_a++)
    for (int disable_offset = disable_first; disable_offset <= disable_last; disable_offset++)
    for (int shift_b = 0; shift_b <= shift_last; shift_b++)
    for (int enable_offset = enable_first; enable_offset <= enable_last; enable_offset++) begin
      begin
        words_a = 0;
        words_b = 0;
        words_c = 0;
        words_other = 0;
        lasts_b = 0;

        // Enable again inside burst A, so the aligner waits for its end
        start_a = edge_count + 4 + shift_a;
        zero_a = place_burst(start_a, PREAMBLE_A, PAIRS_A, BYTE_A);
        wait_edge(start_a + 2);
        register_access(1'b1, 12'h001, ENABLED, ignored, raised_on, sampled_on);
        enable_a_edge = enable_change_edge;

        // Disable around the end of burst A
        wait_edge(zero_a - disable_offset);
        register_access(1'b1, 12'h001, DISABLED, ignored, raised_off, sampled_off);
        disable_edge = enable_change_edge;
        stale = stop_state_stale;
        wait_edge(zero_a + 12);

        // Enable again around the start of burst B
        start_b = edge_count + 20 + shift_b;
        zero_b = place_burst(start_b, PREAMBLE_B, PAIRS_B, BYTE_B);
        wait_edge(start_b + enable_offset);
        detect_edge = -1;
        register_access(1'b1, 12'h001, ENABLED, ignored, raised, sampled);
        enable_edge = enable_change_edge;
        wait_edge(zero_b + 12);

        // Check the channel with burst C
        start_c = edge_count + 8;
        zero_c = place_burst(start_c, PREAMBLE_C, PAIRS_C, BYTE_C);
        wait_edge(zero_c + 40);

        // Read and clear the counters, then park the channel on an idle line
        read_register(12'h011 + 12'h10 * CH, bursts);
        read_register(12'h013 + 12'h10 * CH, delim_misses);
        read_register(12'h014 + 12'h10 * CH, lock_fails);
        read_register(12'h017 + 12'h10 * CH, unsolicited);
        write_register(12'h005, 32'd1 << CH);
        write_register(12'h001, DISABLED);
        wait_edge(edge_count + 8);

        // Judge at the ports
        // B is under way when its first cycle is sampled before the clk_reg edge that first samples reg_req.
        under_way = start_b <= sampled;
        bad = (words_a != 0) || (words_c != (PAIRS_C + 1) / 2) || (words_other != 0) || (lock_fails != 0)
            || (delim_misses != 0) || (unsolicited != 0);
        if (under_way) begin
          bad = bad || (words_b != 0) || (bursts != 1);
          under_way_trials++;
        end
        verdict = bad ? "VIOLATION" : "ok";
        trials++;
        if (stale) stale_stops++;
        if (bad) begin
          violations++;
          if (stale) violations_stale++;
          else violations_clean++;
        end

        $display("corner: trial %0d shift_a=%0d shift_b=%0d disable_raise=Z-%0d X-Z=%0d stale=%0d | B start-sampled=%0d enable X-startB=%0d | words A=%0d B=%0d(last %0d) C=%0d | BURSTS=%0d DELIM_MISSES=%0d LOCK_FAILS=%0d UNSOLICITED=%0d | %s",
                 trials, shift_a, shift_b, disable_offset, disable_edge - zero_a, stale, start_b - sampled, enable_edge - start_b,
                 words_a, words_b, lasts_b, words_c, bursts, delim_misses, lock_fails, unsolicited, verdict);
        $display("corner: detail %0d A start=%0d first_zero=%0d | on raised=%0d sampled=%0d X=%0d | off raised=%0d sampled=%0d X=%0d | B start=%0d first_zero=%0d | on raised=%0d sampled=%0d X=%0d | detect=%0d | C start=%0d",
                 trials, start_a, zero_a, raised_on, sampled_on, enable_a_edge, raised_off, sampled_off, disable_edge,
                 start_b, zero_b, raised, sampled, enable_edge, detect_edge, start_c);
      end
    end

    $display("corner: %0d trials, %0d with B under way at the ports, %0d stale stops", trials, under_way_trials, stale_stops);
    $display("corner: %0d violations, %0d after a stale stop, %0d otherwise", violations, violations_stale, violations_clean);
    $finish;
  end

endmodule
