// Channel enable corner bench

`timescale 1ns / 1ps

module corner_tb;
  import olt_model_pkg::*;

  localparam int CH = 0;
  localparam int NODE = 5;
  localparam logic [31:0] ENABLED = 32'h0000_0101;
  localparam logic [31:0] DISABLED = 32'h0000_0100;
  localparam int PLAN_CYCLES = 4096;
  localparam int IDLE_LIMIT = 50000;
  localparam int ACK_LIMIT = 64;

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

  // Trials that reached the corner
  // The sweep writes them and the port-level run replays them.
  string trial_list;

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

  // Time the line edges against clk_reg
  // phase is the time in ps from the last clk_reg edge to the latest line edge. The clocks never
  // share an edge, and trials started on line edges of equal phase see every register access
  // cross to the same line edge.
  realtime register_edge_time = 0.0;
  int phase;

  always @(posedge clk_reg) register_edge_time = $realtime;

  // Count line edges and drive the planned samples
  // After edge n the count is n, and the samples driven then are sampled at edge n + 1.
  // The plan is a ring, so each cycle is cleared once driven.
  bit [79:0] plan [PLAN_CYCLES];
  int edge_count = 0;

  always @(posedge clk_line) begin
    edge_count = edge_count + 1;
    phase = int'(($realtime - register_edge_time) * 1000.0);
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
  // raised is the line edge count when reg_req rises, sampled the count at the first clk_reg edge
  // that samples it, and acked the count at the clk_reg edge that finds reg_ack high.
  task automatic register_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data, output int raised, output int sampled,
                                 output int acked);
    int waited;

    @(posedge clk_reg);
    #1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    raised = edge_count;
    @(posedge clk_reg);
    sampled = edge_count;
    waited = 0;
    while (reg_ack !== 1'b1) begin
      @(posedge clk_reg);
      waited++;
      if (waited > ACK_LIMIT) $fatal(1, "corner: no acknowledge of address %h in %0d clk_reg cycles", address, ACK_LIMIT);
    end
    acked = edge_count;
    read_data = reg_rdata;
    #1;
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0) begin
      @(posedge clk_reg);
      waited++;
      if (waited > ACK_LIMIT) $fatal(1, "corner: reg_ack of address %h stays high", address);
    end
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data);
    logic [31:0] ignored;
    int raised;
    int sampled;
    int acked;
    register_access(1'b1, address, data, ignored, raised, sampled, acked);
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] data);
    int raised;
    int sampled;
    int acked;
    register_access(1'b0, address, 32'd0, data, raised, sampled, acked);
  endtask

  task automatic wait_edge(int target);
    while (edge_count < target) @(negedge clk_line);
  endtask

  int enable_change_edge;
  int detect_edge;
  bit disable_stale;
  bit enable_stale;

`ifndef ENABLE_CORNER_PORTS
  // Record enable edges inside the design
  // Peeked only to classify each trial, and every verdict rests on the ports. A zero cycle is
  // stale when the aligner took it while enabled, still waits, and has not counted it. Held at
  // the disable, it marks the corner of the defect. Still held at the re-enable, it means the
  // upstream clock stopped on it and the aligner will count it.
  logic last_enable = 1'b1;
  bit held_zero;

  always @(negedge clk_line) begin
    if (dut.channel_enable[CH] !== last_enable) begin
      enable_change_edge = edge_count;
      last_enable = dut.channel_enable[CH];
      held_zero = dut.g_channel[CH].u_channel.u_aligner.enable_seen
                && dut.g_channel[CH].u_channel.u_aligner.waiting
                && (dut.g_channel[CH].u_channel.u_aligner.sample_stage[0] == '0);
      if (last_enable) enable_stale = held_zero;
      else disable_stale = held_zero;
    end
  end

  // Record the aligner's detections
  always @(negedge clk_line) begin
    if (dut.g_channel[CH].u_channel.u_aligner.detect === 1'b1 && detect_edge < 0) detect_edge = edge_count;
  end
`endif

  // Count words on the readout link by burst
  int words_a;
  int words_b;
  int words_c;
  int words_other;
  int words_unknown;
  int lasts_b;

  // Count an unknown valid or byte as a fault, because a four-state netlist may hold one
  always @(posedge clk_line) begin
    if (rst_line_n && ($isunknown(ro_valid[CH]) || (ro_valid[CH] && $isunknown(ro_data[32*CH +: 8])))) begin
      words_unknown++;
    end else if (ro_valid[CH] && ro_ready[CH]) begin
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

  // One trial and its record
  // The phase is taken at the start, and the acknowledges count line edges from there.
  typedef struct {
    int number;
    int shift_a;
    int disable_offset;
    int shift_b;
    int enable_offset;
    int phase;
    int disable_ack;
    int enable_ack;
    int start_sampled;
    bit stale;
    bit stopped;
    bit under_way;
    bit bad;
  } trial_t;

  int trials;
  int under_way_trials;
  int stale_trials;
  int stale_stops;
  int violations;
  int violations_stale;
  int violations_clean;

  // Run one trial from a parked channel
  task automatic run_trial(input trial_t setting, output trial_t record);
    logic [31:0] bursts;
    logic [31:0] delim_misses;
    logic [31:0] lock_fails;
    logic [31:0] unsolicited;
    logic [31:0] ignored;
    int origin;
    int start_a;
    int zero_a;
    int start_b;
    int zero_b;
    int start_c;
    int zero_c;
    int raised;
    int sampled;
    int acked;
    int raised_on;
    int sampled_on;
    int acked_on;
    int raised_off;
    int sampled_off;
    int acked_off;
    int enable_a_edge;
    int disable_edge;
    int enable_edge;
    logic bad;
    string verdict;

    record = setting;
    origin = edge_count;
    record.phase = phase;
    words_a = 0;
    words_b = 0;
    words_c = 0;
    words_other = 0;
    words_unknown = 0;
    lasts_b = 0;

    // Enable again inside burst A, so the aligner waits for its end
    start_a = edge_count + 4 + setting.shift_a;
    zero_a = place_burst(start_a, PREAMBLE_A, PAIRS_A, BYTE_A);
    wait_edge(start_a + 2);
    register_access(1'b1, 12'h001, ENABLED, ignored, raised_on, sampled_on, acked_on);
    enable_a_edge = enable_change_edge;

    // Disable around the end of burst A
    wait_edge(zero_a - setting.disable_offset);
    register_access(1'b1, 12'h001, DISABLED, ignored, raised_off, sampled_off, acked_off);
    disable_edge = enable_change_edge;
    record.stale = disable_stale;
    record.disable_ack = acked_off - origin;
    wait_edge(zero_a + 12);

    // Enable again around the start of burst B
    start_b = edge_count + 20 + setting.shift_b;
    zero_b = place_burst(start_b, PREAMBLE_B, PAIRS_B, BYTE_B);
    wait_edge(start_b + setting.enable_offset);
    detect_edge = -1;
    register_access(1'b1, 12'h001, ENABLED, ignored, raised, sampled, acked);
    enable_edge = enable_change_edge;
    record.stopped = enable_stale;
    record.enable_ack = acked - origin;
    record.start_sampled = start_b - sampled;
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
    // An unknown counter bit fails the trial.
    record.under_way = start_b <= sampled;
    bad = (words_a != 0) || (words_c != (PAIRS_C + 1) / 2) || (words_other != 0) || (words_unknown != 0)
        || (lock_fails != 0) || (delim_misses != 0) || (unsolicited != 0);
    if (record.under_way) bad = bad || (words_b != 0) || (bursts != 1);
    record.bad = bad !== 1'b0;
    verdict = record.bad ? "VIOLATION" : "ok";

`ifdef ENABLE_CORNER_PORTS
    $display("corner: trial %0d of the sweep shift_a=%0d shift_b=%0d disable_raise=Z-%0d phase=%0d | B start-sampled=%0d | acks off=%0d on=%0d | words A=%0d B=%0d(last %0d) C=%0d unknown=%0d | BURSTS=%0d DELIM_MISSES=%0d LOCK_FAILS=%0d UNSOLICITED=%0d | %s",
             setting.number, setting.shift_a, setting.shift_b, setting.disable_offset, record.phase, record.start_sampled,
             record.disable_ack, record.enable_ack, words_a, words_b, lasts_b, words_c, words_unknown, bursts, delim_misses, lock_fails,
             unsolicited, verdict);
`else
    $display("corner: trial %0d shift_a=%0d shift_b=%0d disable_raise=Z-%0d X-Z=%0d stale=%0d stop=%0d | B start-sampled=%0d enable X-startB=%0d | words A=%0d B=%0d(last %0d) C=%0d unknown=%0d | BURSTS=%0d DELIM_MISSES=%0d LOCK_FAILS=%0d UNSOLICITED=%0d | %s",
             setting.number, setting.shift_a, setting.shift_b, setting.disable_offset, disable_edge - zero_a, record.stale,
             record.stopped, start_b - sampled, enable_edge - start_b, words_a, words_b, lasts_b, words_c, words_unknown, bursts,
             delim_misses, lock_fails, unsolicited, verdict);
    $display("corner: detail %0d A start=%0d first_zero=%0d | on raised=%0d sampled=%0d X=%0d | off raised=%0d sampled=%0d X=%0d | B start=%0d first_zero=%0d | on raised=%0d sampled=%0d X=%0d | detect=%0d | C start=%0d",
             setting.number, start_a, zero_a, raised_on, sampled_on, enable_a_edge, raised_off, sampled_off, disable_edge,
             start_b, zero_b, raised, sampled, enable_edge, detect_edge, start_c);
`endif
  endtask

  // Count one trial
  function automatic void count_trial(trial_t record);
    trials++;
    if (record.under_way) under_way_trials++;
    if (record.stale) stale_trials++;
    if (record.stopped) stale_stops++;
    if (record.bad) begin
      violations++;
      if (record.stale) violations_stale++;
      else violations_clean++;
    end
  endfunction

`ifndef ENABLE_CORNER_PORTS
  // Sweep both writes over the line edges
  // Bursts A and B are shifted by whole line cycles against the register clock, so the enable
  // edges take every position, because each access starts on a clk_reg edge.
  task automatic sweep_trials();
    trial_t setting;
    trial_t record;
    int list_file;
    int total;

    total = (shift_last + 1) * (shift_last + 1) * (disable_last - disable_first + 1) * (enable_last - enable_first + 1);
    list_file = 0;
    if (trial_list != "") begin
      list_file = $fopen(trial_list, "w");
      if (list_file == 0) $fatal(1, "corner: cannot write the trial list %s", trial_list);
      $fdisplay(list_file, "# trial shift_a disable_offset shift_b enable_offset phase_ps disable_ack enable_ack start_sampled");
    end

    for (int shift_a = 0; shift_a <= shift_last; shift_a++)
    for (int disable_offset = disable_first; disable_offset <= disable_last; disable_offset++)
    for (int shift_b = 0; shift_b <= shift_last; shift_b++)
    for (int enable_offset = enable_first; enable_offset <= enable_last; enable_offset++) begin
      setting = '{number: trials + 1, shift_a: shift_a, disable_offset: disable_offset, shift_b: shift_b,
                  enable_offset: enable_offset, default: 0};
      run_trial(setting, record);
      count_trial(record);

      // List the trials that reached the corner
      if (record.stale && list_file != 0) begin
        $fdisplay(list_file, "%0d %0d %0d %0d %0d %0d %0d %0d %0d", record.number, record.shift_a, record.disable_offset,
                  record.shift_b, record.enable_offset, record.phase, record.disable_ack, record.enable_ack,
                  record.start_sampled);
      end
      if (trials % 250 == 0 || trials == total) begin
        $display("corner: progress %0d of %0d trials, %0d stale, %0d violations", trials, total, stale_trials, violations);
      end
    end

    if (list_file != 0) $fclose(list_file);
    $display("corner: %0d trials, %0d with B under way at the ports, %0d with a stale zero cycle at the disable, %0d stale stops",
             trials, under_way_trials, stale_trials, stale_stops);
    $display("corner: %0d violations, %0d after a stale zero cycle, %0d otherwise", violations, violations_stale,
             violations_clean);
  endtask
`else
  // Replay the listed trials at the ports
  // Each trial waits for a line edge with its phase from the sweep. Its acknowledges and the start
  // of B against the enable request must then come out as listed, or the replay missed the corner.
  task automatic replay_trials();
    trial_t listed [$];
    int pending [int][$];
    trial_t setting;
    trial_t record;
    string line;
    int list_file;
    int fields;
    int index;
    int idle;
    int differing;

    if (trial_list == "") $fatal(1, "corner: no trial list given (+trial_list=FILE)");
    list_file = $fopen(trial_list, "r");
    if (list_file == 0) $fatal(1, "corner: cannot read the trial list %s", trial_list);
    while ($fgets(line, list_file)) begin
      if (line[0] == "#") continue;
      setting = '{default: 0};
      fields = $sscanf(line, "%d %d %d %d %d %d %d %d %d", setting.number, setting.shift_a, setting.disable_offset,
                       setting.shift_b, setting.enable_offset, setting.phase, setting.disable_ack, setting.enable_ack,
                       setting.start_sampled);
      if (fields != 9) $fatal(1, "corner: unreadable line in %s: %s", trial_list, line);
      listed.push_back(setting);
      pending[setting.phase].push_back(listed.size() - 1);
    end
    $fclose(list_file);
    if (listed.size() == 0) $fatal(1, "corner: the trial list %s holds no trial", trial_list);
    $display("corner: replaying %0d trials of %s", listed.size(), trial_list);

    // Take the first listed trial whose phase comes up
    idle = 0;
    differing = 0;
    while (trials < listed.size()) begin
      if (pending.exists(phase) && pending[phase].size() != 0) begin
        index = pending[phase].pop_front();
        run_trial(listed[index], record);
        count_trial(record);
        if (record.disable_ack != listed[index].disable_ack || record.enable_ack != listed[index].enable_ack
            || record.start_sampled != listed[index].start_sampled) begin
          differing++;
          $display("corner: MISMATCH trial %0d of the sweep acked off=%0d on=%0d B start-sampled=%0d, listed %0d %0d %0d",
                   record.number, record.disable_ack, record.enable_ack, record.start_sampled,
                   listed[index].disable_ack, listed[index].enable_ack, listed[index].start_sampled);
        end
        if (trials % 25 == 0 || trials == listed.size()) begin
          $display("corner: progress %0d of %0d trials, %0d violations, line edge %0d", trials, listed.size(), violations,
                   edge_count);
        end
        idle = 0;
      end else begin
        @(negedge clk_line);
        idle++;
        if (idle > IDLE_LIMIT) $fatal(1, "corner: no listed phase came up in %0d line cycles", IDLE_LIMIT);
      end
    end

    $display("corner: %0d trials, %0d with B under way at the ports, %0d replays differ from the list", trials,
             under_way_trials, differing);
    $display("corner: %0d violations", violations);
  endtask
`endif

  // Run the sweep or the replay
  initial begin
    void'($value$plusargs("disable_first=%d", disable_first));
    void'($value$plusargs("disable_last=%d", disable_last));
    void'($value$plusargs("enable_first=%d", enable_first));
    void'($value$plusargs("enable_last=%d", enable_last));
    void'($value$plusargs("shift_last=%d", shift_last));
    void'($value$plusargs("trial_list=%s", trial_list));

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

`ifdef ENABLE_CORNER_PORTS
    replay_trials();
`else
    sweep_trials();
`endif
    $finish;
  end

endmodule
