// euraquilo-olt top-level testbench

`timescale 1ns / 1ps

module euraquilo_olt_tb;
  import olt_model_pkg::*;

  localparam int RING = 4096;
  localparam int TRIGGER_HISTORY = 256;
  localparam int SAMPLE_HISTORY = 64;
  localparam int ERROR_LIMIT = 12;
  localparam int ACCESS_WINDOW = 12;
  localparam int ACCESS_LIMIT = 400;
  localparam int ACK_BOUND = 20;
  localparam int ACK_BOUND_AFTER_RESET = 36;
  localparam int MODEL_LAG = TRIGGER_LATENCY;
  localparam int NEVER = 32'h3FFF_FFFF;
  localparam int LONG_AGO = -1000000;

  // node behaviour
  localparam int NODE_SILENT = 0;
  localparam int NODE_ANSWER = 1;
  localparam int FAULT_NONE = 0;
  localparam int FAULT_CODES = 1;
  localparam int FAULT_NO_DELIMITER = 2;
  localparam int FAULT_LONG_PREAMBLE = 3;
  localparam int FAULT_SLOW_PREAMBLE = 4;
  localparam int FAULT_SHORT = 5;
  localparam int FAULT_NO_END = 6;
  localparam int FAULT_LATE_DELIMITER = 7;
  localparam int FAULT_ALL_CODES = 8;
  localparam int FAULT_BAD_DELIMITER = 9;

  // register wait tracking
  localparam int WAIT_IDLE = 0;
  localparam int WAIT_OPEN = 1;
  localparam int WAIT_DONE = 2;

  // outcome of a transfer cut by rst_reg_n
  localparam int CUT_DROPPED = 0;
  localparam int CUT_EITHER = 1;
  localparam int CUT_COMPLETED = 2;
  localparam int LINE_EDGES_KEPT = 16;
  localparam real REG_PERIOD = 40.0;

  // readout ready policy
  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;

  // ports
  logic clk_line;
  logic rst_line_n;
  logic clk_reg;
  logic rst_reg_n;
  logic [80*CHANNELS-1:0] phy_rx_samples;
  logic [32*CHANNELS-1:0] phy_tx_word;
  logic [15:0] trig_cmd;
  logic [32*CHANNELS-1:0] ro_data;
  logic [6*CHANNELS-1:0] ro_tag;
  logic [CHANNELS-1:0] ro_last;
  logic [CHANNELS-1:0] ro_half;
  logic [CHANNELS-1:0] ro_valid;
  logic [CHANNELS-1:0] ro_ready;
  logic reg_req;
  logic reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en;
  logic test_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  euraquilo_olt dut (
    .clk_line(clk_line),
    .rst_line_n(rst_line_n),
    .clk_reg(clk_reg),
    .rst_reg_n(rst_reg_n),
    .phy_rx_samples(phy_rx_samples),
    .phy_tx_word(phy_tx_word),
    .trig_cmd(trig_cmd),
    .ro_data(ro_data),
    .ro_tag(ro_tag),
    .ro_last(ro_last),
    .ro_half(ro_half),
    .ro_valid(ro_valid),
    .ro_ready(ro_ready),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  typedef struct packed {
    logic [11:0] address;
    logic [31:0] data;
    int request_time;
    int apply_time;
  } config_event_t;

  typedef struct packed {
    int channel;
    int node;
    int word;
    logic [31:0] value;
    int request_time;
    bit uncertain;
  } node_write_t;

  typedef struct packed {
    int channel;
    int node;
    int word;
    logic [31:0] value;
    int request_time;
  } node_read_t;

  typedef struct packed {
    int node;
    int start_sample;
    int end_sample;
    int grant_expected;
    int intended_error;
    bit clean;
  } scheduled_burst_t;

  // run control
  string test_name;
  int unsigned seed;
  random_source random;
  int errors;
  int stimulus_errors;
  real line_period;
  int watchdog_cycles;

  // line time
  int edge_count;
  int line_zero;
  int now;
  bit line_active;
  int reset_cycles;
  int line_reset_request;
  real line_reset_fall;
  real line_reset_rise;
  int cut_before;
  int cut_inside;
  int cut_after;
  int reg_edges_in_line_reset;
  bit ack_seen_high;
  bit reg_reset_acted;

  // trigger and line words
  logic [15:0] trigger_history [TRIGGER_HISTORY];
  logic [31:0] scramble_table [FRAME_WORDS];
  logic [31:0] observed_word [CHANNELS];
  logic [15:0] frame_crc [CHANNELS];
  int lag_mismatches [11];
  int lag_samples;
  int words_checked;

  // samples
  bit late_toggle [CHANNELS];
  logic [79:0] sample_ring [CHANNELS][RING];
  logic [79:0] sample_history [CHANNELS][SAMPLE_HISTORY];
  int burst_end_sample [CHANNELS];
  scheduled_burst_t schedule [CHANNELS][$];

  // nodes as the bench plays them
  int node_mode [CHANNELS][NODES];
  int node_error [CHANNELS][NODES];
  int node_step_low [CHANNELS][NODES];
  int node_step_high [CHANNELS][NODES];
  int node_spread [CHANNELS][NODES];
  int node_preamble [CHANNELS][NODES];
  int node_pairs [CHANNELS][NODES];
  int node_jitter [CHANNELS][NODES];
  int node_skew [CHANNELS][NODES];
  int node_fault [CHANNELS][NODES];
  bit node_zero_end [CHANNELS][NODES];
  int node_grants [CHANNELS][NODES];

  // configuration as applied by the model and as last written
  logic [CHANNELS-1:0] model_channel_enable;
  logic [CHANNELS-1:0] model_sched_enable;
  int model_rtt;
  int model_lock_count;
  logic [63:0] model_map [CHANNELS];
  bit range_pending;
  int range_node;
  int range_channel;
  logic [31:0] shadow_control;
  logic [31:0] shadow_rtt;
  logic [31:0] shadow_lock_count;
  logic [31:0] shadow_range;
  logic [63:0] shadow_map [CHANNELS];
  config_event_t config_events[$];

  // status
  int status_count [CHANNELS][8];
  int lock_last [CHANNELS];
  int lock_worst [CHANNELS];
  bit lock_failed [CHANNELS];

  // node state
  logic [31:0] node_value [CHANNELS][NODES][4];
  bit node_known [CHANNELS][NODES][4];
  node_history histories [CHANNELS][NODES];
  bit node_open [CHANNELS][NODES];
  int node_detect_time [CHANNELS][NODES];
  int node_close_time [CHANNELS][NODES];
  int model_now;
  node_write_t pending_writes[$];
  node_write_t held_writes[$];
  node_read_t pending_reads[$];
  int updates_checked;
  int reads_checked;
  int jittered_bursts;
  int skewed_bursts;
  int intended_checked;

  // channel model
  aligner_model aligners [CHANNELS];
  grant_record records [CHANNELS];
  bit burst_granted [CHANNELS];
  int burst_node [CHANNELS];
  int burst_kind [CHANNELS];
  int burst_expected [CHANNELS];
  int burst_detect [CHANNELS];
  bit burst_decoding [CHANNELS];
  bit decoder_positive [CHANNELS];
  readout_burst burst_readout [CHANNELS];
  int last_detect_time [CHANNELS];
  int last_grant_time [CHANNELS];
  int zero_run_start [CHANNELS];
  int nonzero_run_start [CHANNELS];
  int detections [CHANNELS];
  int delimiters [CHANNELS];

  // grant checker
  bit grant_previous [CHANNELS];
  int grant_previous_time [CHANNELS];
  int grant_previous_slot [CHANNELS];
  int round_robin [CHANNELS];
  int grant_deadline [CHANNELS];
  int overfull_deadline [CHANNELS];
  bit grant_due [CHANNELS];
  bit never_hold [CHANNELS];
  int held_grants [CHANNELS];
  int longest_hold [CHANNELS];
  int grants_seen [CHANNELS];
  int transition_open [CHANNELS];
  bit pending_sched [CHANNELS];
  logic [63:0] pending_map [CHANNELS];
  int mailbox_left [CHANNELS];
  bit old_sched [CHANNELS];
  logic [63:0] old_map [CHANNELS];
  int range_grants_left [CHANNELS];
  bit range_transition;
  bit range_served;
  int range_transition_node;
  int range_transition_channel;

  // readout checker
  readout_burst expected_bursts [CHANNELS][$];
  int word_index [CHANNELS];
  bit visible [CHANNELS];
  bit holding [CHANNELS];
  logic [31:0] held_data [CHANNELS];
  logic [5:0] held_tag [CHANNELS];
  logic held_last [CHANNELS];
  logic held_half [CHANNELS];
  int previous_done_time [CHANNELS];
  int ready_low_time [CHANNELS];
  int ready_mode [CHANNELS];
  bit overflow_mode [CHANNELS];
  int drop_before [CHANNELS];
  int fill_words [CHANNELS];
  int cut_bursts [CHANNELS];
  int cut_tag [CHANNELS];
  int cut_words [CHANNELS];
  int cut_size [CHANNELS];
  int dropped_bursts [CHANNELS];
  int latency_checked [CHANNELS];
  int latency_worst;
  int bursts_delivered [CHANNELS];
  longint payload_bits_out [CHANNELS];
  int burst_bits_seen [CHANNELS];
  longint payload_cycles_in [CHANNELS];

  // register port
  bit master_start;
  bit master_write;
  bit master_at_once;
  logic [11:0] master_address;
  logic [31:0] master_data;
  logic [31:0] master_read;
  int request_time;
  int ack_time;
  real ack_realtime;
  logic [31:0] last_node_read;
  int access_state;
  int access_cycles;

  // register wait bound
  int reg_edge;
  int wait_state;
  int wait_start;
  int wait_start_time;
  int wait_bound;
  bit wait_exempt;
  bit reg_reset_released;
  int wait_worst;
  int waits_checked;
  int irregular_from [CHANNELS][$];
  int irregular_to [CHANNELS][$];

  // register reset cuts
  real line_edge_time [LINE_EDGES_KEPT];
  int line_edges;
  real request_rise_time;
  real take_time;
  int take_edge;
  bit take_after_reset;
  int ack_fall_edge;
  int ack_rises;
  int cut_outcomes [3];
  real cut_gap;

  // reporting

  function automatic void finish_run();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("ERROR t=%0t line=%0d: %s", $time, now, message);
    if (errors >= ERROR_LIMIT) begin
      $display("stopping after %0d errors", errors);
      finish_run();
    end
  endfunction

  // Fail the run when the stimulus leaves the specified outcome open.
  function automatic void stimulus_error(string message);
    stimulus_errors++;
    fail({"stimulus: ", message});
  endfunction

  // set-up

  function automatic void initialize_bench();
    errors = 0;
    stimulus_errors = 0;
    edge_count = 0;
    line_zero = NEVER;
    now = LONG_AGO;
    model_now = LONG_AGO;
    line_active = 1'b0;
    reset_cycles = 0;
    line_reset_request = 0;
    line_reset_fall = 0.0;
    line_reset_rise = 0.0;
    cut_before = 0;
    cut_inside = 0;
    cut_after = 0;
    reg_edges_in_line_reset = 0;
    ack_seen_high = 1'b0;
    reg_reset_acted = 1'b0;
    lag_samples = 0;
    words_checked = 0;
    for (int lag = 0; lag <= 10; lag++) lag_mismatches[lag] = 0;
    for (int word = 0; word < FRAME_WORDS; word++) scramble_table[word] = scramble_mask(word);
    for (int index = 0; index < TRIGGER_HISTORY; index++) trigger_history[index] = '0;
    build_decode_table();
    latency_worst = 0;
    updates_checked = 0;
    reads_checked = 0;
    jittered_bursts = 0;
    skewed_bursts = 0;
    intended_checked = 0;
    access_state = 0;
    access_cycles = 0;
    reg_edge = 0;
    wait_state = WAIT_IDLE;
    wait_start = 0;
    wait_start_time = LONG_AGO;
    wait_bound = ACK_BOUND;
    wait_exempt = 1'b0;
    reg_reset_released = 1'b0;
    wait_worst = 0;
    waits_checked = 0;
    request_time = LONG_AGO;
    ack_time = LONG_AGO;
    for (int index = 0; index < LINE_EDGES_KEPT; index++) line_edge_time[index] = -1.0;
    line_edges = 0;
    request_rise_time = 0.0;
    take_time = -1.0;
    take_edge = 0;
    take_after_reset = 1'b0;
    ack_fall_edge = 0;
    ack_rises = 0;
    for (int outcome = 0; outcome < 3; outcome++) cut_outcomes[outcome] = 0;

    // drive pins
    rst_line_n = 1'b0;
    rst_reg_n = 1'b0;
    phy_rx_samples = '0;
    trig_cmd = '0;
    ro_ready = '0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    for (int ch = 0; ch < CHANNELS; ch++) begin
      for (int cycle = 0; cycle < RING; cycle++) sample_ring[ch][cycle] = '0;
      for (int cycle = 0; cycle < SAMPLE_HISTORY; cycle++) sample_history[ch][cycle] = '0;
      burst_end_sample[ch] = LONG_AGO;
      late_toggle[ch] = 1'b0;
      schedule[ch].delete();
      irregular_from[ch].delete();
      irregular_to[ch].delete();
      aligners[ch] = new();
      records[ch] = new();
      ready_mode[ch] = READY_HIGH;
      payload_bits_out[ch] = 0;
      burst_bits_seen[ch] = 0;
      payload_cycles_in[ch] = 0;
      latency_checked[ch] = 0;
      bursts_delivered[ch] = 0;
      overflow_mode[ch] = 1'b0;
      drop_before[ch] = LONG_AGO;
      fill_words[ch] = 0;
      cut_bursts[ch] = 0;
      cut_tag[ch] = -1;
      cut_words[ch] = 0;
      cut_size[ch] = 0;
      dropped_bursts[ch] = 0;
      for (int node = 0; node < NODES; node++) begin
        node_mode[ch][node] = NODE_SILENT;
        node_error[ch][node] = 0;
        node_step_low[ch][node] = 0;
        node_step_high[ch][node] = 0;
        node_spread[ch][node] = 0;
        node_preamble[ch][node] = 12;
        node_pairs[ch][node] = 14;
        node_jitter[ch][node] = 0;
        node_skew[ch][node] = 0;
        node_fault[ch][node] = FAULT_NONE;
        node_zero_end[ch][node] = 1'b0;
        node_grants[ch][node] = 0;
        node_open[ch][node] = 1'b0;
        node_detect_time[ch][node] = LONG_AGO;
        node_close_time[ch][node] = LONG_AGO;
        histories[ch][node] = new();
        for (int word = 0; word < 4; word++) begin
          node_value[ch][node][word] = '0;
          node_known[ch][node][word] = 1'b0;
        end
      end
    end
    pending_writes.delete();
    held_writes.delete();
    pending_reads.delete();
    config_events.delete();
    model_restart();
  endfunction

  // Return the model to the state that a line reset leaves; node state survives.
  function automatic void model_restart();
    config_event_t kept[$];

    // drop the writes that the reset undid and keep requests still waiting for their acknowledge
    foreach (config_events[index]) if (config_events[index].apply_time == NEVER) kept.push_back(config_events[index]);
    config_events = kept;
    shadow_control = CONTROL_RESET;
    shadow_rtt = RTT_RESET;
    shadow_lock_count = LOCK_COUNT_RESET;
    shadow_range = '0;
    for (int ch = 0; ch < CHANNELS; ch++) shadow_map[ch] = '0;

    model_channel_enable = CONTROL_RESET[CHANNELS-1:0];
    model_sched_enable = '0;
    model_rtt = int'(RTT_RESET);
    model_lock_count = int'(LOCK_COUNT_RESET);
    range_pending = 1'b0;
    range_node = 0;
    range_channel = 0;
    range_transition = 1'b0;
    range_served = 1'b0;
    range_transition_node = 0;
    range_transition_channel = 0;
    for (int ch = 0; ch < CHANNELS; ch++) begin
      model_map[ch] = '0;
      for (int index = 0; index < 8; index++) status_count[ch][index] = 0;
      lock_last[ch] = 0;
      lock_worst[ch] = 0;
      lock_failed[ch] = 1'b0;
      aligners[ch].reset();
      records[ch].clear();
      burst_granted[ch] = 1'b0;
      burst_node[ch] = 0;
      burst_kind[ch] = 0;
      burst_expected[ch] = 0;
      burst_detect[ch] = LONG_AGO;
      burst_decoding[ch] = 1'b0;
      decoder_positive[ch] = 1'b0;
      burst_readout[ch] = null;
      last_detect_time[ch] = LONG_AGO;
      last_grant_time[ch] = LONG_AGO;
      zero_run_start[ch] = -1;
      nonzero_run_start[ch] = -1;
      detections[ch] = 0;
      delimiters[ch] = 0;
      grant_previous[ch] = 1'b0;
      grant_previous_time[ch] = LONG_AGO;
      grant_previous_slot[ch] = 0;
      round_robin[ch] = -1;
      grant_deadline[ch] = -1;
      overfull_deadline[ch] = -1;
      grant_due[ch] = 1'b0;
      never_hold[ch] = 1'b0;
      held_grants[ch] = 0;
      longest_hold[ch] = 0;
      grants_seen[ch] = 0;
      transition_open[ch] = 0;
      pending_sched[ch] = 1'b0;
      pending_map[ch] = '0;
      mailbox_left[ch] = 0;
      old_sched[ch] = 1'b0;
      old_map[ch] = '0;
      range_grants_left[ch] = 0;
      frame_crc[ch] = 16'hFFFF;
      expected_bursts[ch].delete();
      word_index[ch] = 0;
      burst_bits_seen[ch] = 0;
      visible[ch] = 1'b0;
      holding[ch] = 1'b0;
      held_data[ch] = '0;
      held_tag[ch] = '0;
      held_last[ch] = 1'b0;
      held_half[ch] = 1'b0;
      previous_done_time[ch] = LONG_AGO;
      ready_low_time[ch] = LONG_AGO;
      for (int node = 0; node < NODES; node++) begin
        node_open[ch][node] = 1'b0;
        node_detect_time[ch][node] = LONG_AGO;
        histories[ch][node] = new();
        for (int word = 0; word < 4; word++)
          histories[ch][node].add(word, LONG_AGO + 1, node_value[ch][node][word], node_known[ch][node][word]);
      end
    end
    held_writes.delete();
  endfunction

  // clocks

  initial begin
    line_period = 12.475;
    void'($value$plusargs("period_ns=%f", line_period));
    clk_line = 1'b0;
    forever #(line_period / 2.0) clk_line = ~clk_line;
  end

  initial begin
    clk_reg = 1'b0;
    #7.3;
    forever #(REG_PERIOD / 2.0) clk_reg = ~clk_reg;
  end

  always @(posedge clk_line) edge_count <= edge_count + 1;

  always @(negedge clk_line) line_cycle();

  always @(negedge clk_reg) register_cycle();

  always @(negedge rst_line_n) line_reset_fall = $realtime;

  always @(posedge clk_reg) begin
    if (rst_line_n) reg_edges_in_line_reset = 0;
    else reg_edges_in_line_reset++;
  end

  // Note the first clk_reg edge that samples each request. The bench changes reg_req only between edges, so the
  // value read here is the one sampled.
  always @(posedge clk_reg) begin
    reg_edge++;
    if (!rst_reg_n) begin
      wait_state = WAIT_IDLE;
    end else if (wait_state == WAIT_IDLE && reg_req === 1'b1) begin
      take_time = $realtime;
      take_edge = reg_edge;
      take_after_reset = reg_reset_released;
      wait_state = WAIT_OPEN;
      wait_start = reg_edge;
      wait_start_time = line_time_now();
      wait_bound = reg_reset_released ? ACK_BOUND_AFTER_RESET : ACK_BOUND;
      reg_reset_released = 1'b0;
      wait_exempt = !rst_line_n;
    end else if (wait_state == WAIT_DONE && reg_req !== 1'b1) begin
      wait_state = WAIT_IDLE;
    end
  end

  always @(negedge rst_line_n) if (wait_state == WAIT_OPEN) wait_exempt = 1'b1;

  always @(posedge rst_reg_n) reg_reset_released = 1'b1;

  // Keep the recent clk_line edges and the register port's handshake edges, to judge a transfer cut by rst_reg_n.
  always @(posedge clk_line) begin
    line_edge_time[line_edges % LINE_EDGES_KEPT] = $realtime;
    line_edges++;
  end

  always @(posedge reg_req) request_rise_time = $realtime;

  always @(negedge reg_ack) ack_fall_edge = reg_edge;

  always @(posedge reg_ack) ack_rises++;

  // line cycle: observe outputs, drive inputs, step the model

  function automatic void line_cycle();
    int next_edge;

    // ignore the edge that a random start can make at time 0
    if ($time == 0) return;
    next_edge = edge_count + 1;

    // apply reset requests between edges
    if (line_reset_request == 1) begin
      rst_line_n = 1'b0;
      line_reset_request = 0;
    end else if (line_reset_request == 2) begin
      rst_line_n = 1'b1;
      line_reset_rise = $realtime;
      line_reset_request = 0;
      line_zero = next_edge + (test_mode ? 0 : 2);
      line_active = 1'b1;
      model_restart();
    end
    if (!rst_line_n && line_active) begin
      line_active = 1'b0;
      reset_cycles = 0;
      line_reset_started();
    end

    if (watchdog_cycles > 0 && next_edge > watchdog_cycles) begin
      fail("watchdog expired");
      finish_run();
    end

    if (!rst_line_n) begin
      reset_cycles++;
      if (reset_cycles >= 2) begin
        if (phy_tx_word !== '0) fail($sformatf("line word %h during line reset", phy_tx_word));
        if (ro_valid !== '0) fail($sformatf("ro_valid %b during line reset", ro_valid));
      end
      trig_cmd = 16'(random.next());
      for (int ch = 0; ch < CHANNELS; ch++) ro_ready[ch] = random.below(2) == 1;
      drive_samples(next_edge, 1'b0);
      return;
    end

    now = next_edge - line_zero;

    // line words
    for (int ch = 0; ch < CHANNELS; ch++) begin
      observed_word[ch] = phy_tx_word[32*ch +: 32];
      if (now < TRIGGER_LATENCY && observed_word[ch] !== '0)
        fail($sformatf("channel %0d line word %h before word 0 of frame 0", ch, observed_word[ch]));
    end
    if (now >= 10) measure_trigger_lag();

    // readout links
    for (int ch = 0; ch < CHANNELS; ch++) readout_cycle(ch);

    // trigger input
    trig_cmd = 16'(random.next());
    if (now >= 0) trigger_history[now % TRIGGER_HISTORY] = trig_cmd;

    drive_samples(next_edge, now >= 0);

    if (now >= MODEL_LAG) model_step(now - MODEL_LAG);
  endfunction

  function automatic void drive_samples(int next_edge, bit keep);
    for (int ch = 0; ch < CHANNELS; ch++) begin
      phy_rx_samples[80*ch +: 80] = sample_ring[ch][next_edge % RING];
      if (keep) sample_history[ch][now % SAMPLE_HISTORY] = sample_ring[ch][next_edge % RING];
      sample_ring[ch][next_edge % RING] = '0;
    end
  endfunction

  // Find the latency at which channel 0's trigger fields match the inputs.
  function automatic void measure_trigger_lag();
    int lagged;
    logic [15:0] trigger;
    lag_samples++;
    for (int lag = 1; lag <= 10; lag++) begin
      lagged = now - lag;
      if (lagged < 0) continue;
      trigger = observed_word[0][31:16] ^ scramble_table[lagged % FRAME_WORDS][31:16];
      if (trigger !== trigger_history[lagged % TRIGGER_HISTORY]) lag_mismatches[lag]++;
    end
  endfunction

  function automatic int measured_trigger_latency();
    for (int lag = 1; lag <= 10; lag++) if (lag_samples > 64 && lag_mismatches[lag] == 0) return lag;
    return -1;
  endfunction

  function automatic void line_reset_started();
    // the buffers are lost and open updates may be cut
    for (int ch = 0; ch < CHANNELS; ch++) begin
      for (int node = 0; node < NODES; node++) begin
        if (node_open[ch][node] || node_detect_time[ch][node] > now - 40) begin
          for (int word = 0; word < 3; word++) node_known[ch][node][word] = 1'b0;
        end
      end
    end

    // A node state write in flight lands before the reset or is repeated after it, and the RAM is not reset.
    foreach (held_writes[index]) apply_node_write(held_writes[index], now);
    foreach (pending_writes[index]) apply_node_write(pending_writes[index], now);
    held_writes.delete();
    pending_writes.delete();
    if (pending_reads.size() > 0) stimulus_error("node state read open at a line reset");
  endfunction

  // model step for line time tau

  function automatic void model_step(int tau);
    model_now = tau;
    apply_config(tau);
    for (int ch = 0; ch < CHANNELS; ch++) begin
      status_add(ch, MISSED_GRANTS, records[ch].drop(tau));
      check_word(ch, tau, observed_word[ch]);
      step_samples(ch, tau);
      check_due_grant(ch, tau);
      check_overfull(ch, tau);
    end
    process_node_writes(tau);
    process_node_reads(tau);
    if (tau % 256 == 0) begin
      for (int ch = 0; ch < CHANNELS; ch++)
        for (int node = 0; node < NODES; node++) histories[ch][node].trim(tau - 200);
    end
  endfunction

  // A grant may count a detection up to three cycles after its own line time, because the framer
  // composes the word then; by that time one grant must have left the record.
  function automatic void check_overfull(int ch, int tau);
    if (overfull_deadline[ch] < 0) return;
    if (records[ch].count() <= RECORD_DEPTH) overfull_deadline[ch] = -1;
    else if (tau >= overfull_deadline[ch]) begin
      fail($sformatf("channel %0d grant at %0d with %0d grants outstanding", ch, overfull_deadline[ch] - 3,
                     records[ch].count() - 1));
      overfull_deadline[ch] = -1;
    end
  endfunction

  function automatic void status_add(int ch, int index, int amount);
    status_count[ch][index] += amount;
    if (status_count[ch][index] > COUNTER_MAX) status_count[ch][index] = COUNTER_MAX;
  endfunction

  // downstream words

  function automatic void check_word(int ch, int tau, logic [31:0] word);
    int position;
    int frame;
    logic [31:0] mask;
    logic [15:0] trigger;
    logic [15:0] expected_crc;
    position = tau % FRAME_WORDS;
    frame = (tau / FRAME_WORDS) % 4096;
    mask = scramble_table[position];
    trigger = word[31:16] ^ mask[31:16];
    words_checked++;
    if (trigger !== trigger_history[tau % TRIGGER_HISTORY])
      fail($sformatf("channel %0d word %0d of frame %0d: trigger %h, expected %h (sent %h)", ch, position, frame,
                     trigger, trigger_history[tau % TRIGGER_HISTORY], word));
    if (position == 0) begin
      if (word[15:0] !== header_field(frame))
        fail($sformatf("channel %0d frame %0d header %h, expected %h", ch, frame, word[15:0], header_field(frame)));
      frame_crc[ch] = crc16(16'hFFFF, word, 32);
    end else if (position == FRAME_WORDS - 1) begin
      expected_crc = crc16(frame_crc[ch], {16'h0, word[31:16]}, 16);
      if (word[15:0] !== expected_crc)
        fail($sformatf("channel %0d frame %0d CRC %h, expected %h", ch, frame, word[15:0], expected_crc));
    end else begin
      frame_crc[ch] = crc16(frame_crc[ch], word, 32);
      check_control(ch, tau, word[15:0] ^ mask[15:0]);
    end
  endfunction

  function automatic bit may_grant(int ch, logic [63:0] map, bit enabled);
    return enabled && (map != '0 || (range_pending && range_channel == ch));
  endfunction

  function automatic void check_control(int ch, int tau, logic [15:0] control);
    bit ranging;
    int node;
    int slot;
    int expected_slot;
    bit allowed;
    bit node_ok;
    int candidate;
    if (control === 16'h0000) begin
      check_idle(ch, tau);
      return;
    end
    if (control[15] !== 1'b1) begin
      fail($sformatf("channel %0d control field %h is neither idle nor a grant", ch, control));
      return;
    end
    ranging = control[14];
    node = int'(control[13:8]);
    slot = int'(control[7:0]);
    last_grant_time[ch] = tau;
    grants_seen[ch]++;
    node_grants[ch][node]++;

    // spacing and record
    if (grant_previous[ch] && grant_deadline[ch] < 0 && transition_open[ch] == 0 &&
        tau > next_grant_word(grant_previous_time[ch] + grant_previous_slot[ch])) begin
      held_grants[ch]++;
      if (tau - (grant_previous_time[ch] + grant_previous_slot[ch]) > longest_hold[ch])
        longest_hold[ch] = tau - (grant_previous_time[ch] + grant_previous_slot[ch]);
    end
    if (grant_previous[ch] && tau < grant_previous_time[ch] + grant_previous_slot[ch])
      fail($sformatf("channel %0d grant at %0d inside the slot of the grant at %0d (%0d cycles)", ch, tau,
                     grant_previous_time[ch], grant_previous_slot[ch]));
    if (records[ch].count() >= RECORD_DEPTH) begin
      if (overfull_deadline[ch] >= 0) fail($sformatf("channel %0d grant with %0d grants outstanding", ch, records[ch].count()));
      overfull_deadline[ch] = tau + 3;
    end

    // permission
    allowed = model_sched_enable[ch] || (transition_open[ch] > 0 && pending_sched[ch]) ||
              (mailbox_left[ch] > 0 && old_sched[ch]);
    if (!allowed) fail($sformatf("channel %0d grant while its scheduler is disabled", ch));

    // node
    if (ranging) begin
      node_ok = (range_pending && range_channel == ch && range_node == node) ||
                (range_transition && range_transition_channel == ch && range_transition_node == node);
      if (!node_ok) fail($sformatf("channel %0d ranging grant for node %0d with no such request", ch, node));
      if (range_pending && range_channel == ch) range_pending = 1'b0;
      else if (range_transition && range_transition_channel == ch) range_served = 1'b1;
      range_grants_left[ch] = 0;
    end else begin
      candidate = next_data_node(model_map[ch], round_robin[ch]);
      node_ok = candidate == node;
      if (transition_open[ch] > 0 && next_data_node(pending_map[ch], round_robin[ch]) == node) node_ok = 1'b1;
      if (mailbox_left[ch] > 0 && next_data_node(old_map[ch], round_robin[ch]) == node) node_ok = 1'b1;
      if (!node_ok)
        fail($sformatf("channel %0d data grant for node %0d, expected node %0d after node %0d", ch, node, candidate,
                       round_robin[ch]));
      round_robin[ch] = node;
      if (range_grants_left[ch] > 0) begin
        range_grants_left[ch]--;
        if (range_grants_left[ch] == 0 && range_pending && range_channel == ch)
          fail($sformatf("channel %0d pending ranging request not taken by the next grant", ch));
      end
    end
    mailbox_left[ch] = 0;
    grant_deadline[ch] = -1;

    // slot length
    if (!node_known[ch][node][SLOT]) stimulus_error($sformatf("channel %0d node %0d granted without a SLOT word", ch, node));
    expected_slot = slot_length(node_value[ch][node][SLOT]);
    if (slot != (expected_slot & 255))
      fail($sformatf("channel %0d node %0d slot %0d, expected %0d", ch, node, slot, expected_slot));

    grant_previous[ch] = 1'b1;
    grant_previous_time[ch] = tau;
    grant_previous_slot[ch] = expected_slot;
    records[ch].push(node, int'(ranging), tau + model_rtt, tau);
    if (node_mode[ch][node] == NODE_ANSWER) schedule_burst(ch, node, tau);
  endfunction

  function automatic void check_idle(int ch, int tau);
    int earliest;
    if (grant_deadline[ch] >= 0 && tau > grant_deadline[ch]) begin
      fail($sformatf("channel %0d no grant by line time %0d after the scheduler could start", ch, grant_deadline[ch]));
      grant_deadline[ch] = -1;
    end
    if (grant_deadline[ch] >= 0 || transition_open[ch] > 0 || !grant_previous[ch]) return;
    if (!may_grant(ch, model_map[ch], model_sched_enable[ch])) return;
    earliest = grant_previous_time[ch] + grant_previous_slot[ch];
    if (tau < earliest) return;
    grant_due[ch] = 1'b1;
  endfunction

  // The record is counted when the word is built, so a detection in the word's own cycle frees a place.
  // A full record may hold a grant back, except on a channel where the run says the record keeps up.
  function automatic void check_due_grant(int ch, int tau);
    int due;
    if (!grant_due[ch]) return;
    grant_due[ch] = 1'b0;
    due = grant_previous_time[ch] + grant_previous_slot[ch];
    if (never_hold[ch]) begin
      held_grants[ch]++;
      fail($sformatf("channel %0d grant due at %0d held back at %0d with %0d outstanding, RTT %0d", ch,
                     next_grant_word(due), tau, records[ch].count(), model_rtt));
      grant_previous[ch] = 1'b0;
      return;
    end
    if (records[ch].count() >= RECORD_DEPTH) return;
    fail($sformatf("channel %0d no grant at %0d with %0d outstanding, due at %0d after the grant at %0d", ch, tau,
                   records[ch].count(), next_grant_word(due), grant_previous_time[ch]));
    grant_previous[ch] = 1'b0;
  endfunction

  // bench nodes

  function automatic code_queue_t payload_codes(int pairs, int fault, output bit positive, input bit zero_end = 1'b0);
    code_queue_t codes;
    logic [9:0] code;
    logic [7:0] value;
    positive = 1'b0;
    for (int index = 0; index < 2 * pairs; index++) begin
      value = zero_end && index >= 2 * pairs - 2 ? 8'h00 : 8'(random.next());
      code = encode_symbol(value, 1'b0, positive);
      if (fault == FAULT_ALL_CODES) begin
        do code = 10'(random.next());
        while (code_valid(code, 1'b0) || code_valid(code, 1'b1) || is_end_symbol(code) || ones(code) < 3 ||
               ones(code) > 7);
      end else if (fault == FAULT_CODES && index % 5 == 3) begin
        case (random.below(5))
          0: begin
            // an invalid code with enough ones that no zero cycle forms
            do code = 10'(random.next());
            while (code_valid(code, 1'b0) || code_valid(code, 1'b1) || is_end_symbol(code) || ones(code) < 3 ||
                   ones(code) > 7);
          end
          1: begin
            // a data code that is valid only for the other disparity
            do code = encode_symbol(8'(random.next()), 1'b0, !positive);
            while (code_valid(code, positive));
          end
          2: begin
            // sub-blocks of one symbol taken from both disparities
            do begin
              value = 8'(random.next());
              code = {6'(encode_symbol(value, 1'b0, positive) >> 4), 4'(encode_symbol(value, 1'b0, !positive))};
            end while (code_valid(code, 1'b0) || code_valid(code, 1'b1) || ones(code) < 3 || ones(code) > 7);
          end
          3: begin
            // a control symbol in the payload; K29.7 only as a second symbol
            do value = CONTROL_SYMBOLS[random.below(12)];
            while (value == 8'hFD && index % 2 == 0);
            code = encode_symbol(value, 1'b1, random.below(4) == 0 ? !positive : positive);
          end
          default: code = encode_symbol(8'hBC, 1'b1, positive);
        endcase
      end
      codes.push_back(code);
      positive = disparity_after(code, positive);
    end
    return codes;
  endfunction

  // Append the end pair; the ignored second symbol ends on a 0 so that no sample spills over.
  function automatic void append_end(ref code_queue_t codes, input bit positive);
    logic [9:0] code;
    codes.push_back(encode_symbol(8'hFD, 1'b1, positive));
    positive = disparity_after(codes[$], positive);
    do code = encode_symbol(8'(random.next()), 1'b0, positive);
    while (code[0] != 1'b0);
    codes.push_back(code);
  endfunction

  // Write a burst's 1 samples into the ring and keep its extent.
  function automatic void place_runs(int ch, int node, int start, int_queue_t runs, int grant_expected,
                                     int intended_error, bit clean);
    scheduled_burst_t entry;
    int first_cycle;
    first_cycle = (start + runs[0]) / 80;
    if (first_cycle <= edge_count + 2) begin
      stimulus_error($sformatf("channel %0d burst of node %0d starts at edge %0d, too late", ch, node, first_cycle));
      return;
    end
    if (first_cycle + (runs[$] - runs[0]) / 80 + 2 >= edge_count + RING) begin
      stimulus_error($sformatf("channel %0d burst of node %0d beyond the sample ring", ch, node));
      return;
    end
    for (int index = 0; index < runs.size(); index += 2)
      for (int sample = start + runs[index]; sample < start + runs[index + 1]; sample++)
        sample_ring[ch][(sample / 80) % RING][sample % 80] = 1'b1;
    burst_end_sample[ch] = start + runs[$];
    entry.node = node;
    entry.start_sample = start + runs[0];
    entry.end_sample = start + runs[$];
    entry.grant_expected = grant_expected;
    entry.intended_error = intended_error;
    entry.clean = clean;
    schedule[ch].push_back(entry);
    while (schedule[ch].size() > 64) void'(schedule[ch].pop_front());
  endfunction

  // Answer a grant with a burst whose delimiter arrives at E plus the node's error.
  function automatic void schedule_burst(int ch, int node, int tau);
    int expected;
    int error_value;
    int fault;
    int preamble_bits;
    int pairs;
    int delimiter_sample;
    int start;
    int last_sample;
    bit positive;
    bit with_delimiter;
    code_queue_t codes;
    bit_queue_t bits;
    int_queue_t runs;
    int_queue_t ideal;
    int jitter;
    int draws;
    int early;
    int late;

    expected = tau + model_rtt;
    error_value = node_error[ch][node] + random.between(-node_spread[ch][node], node_spread[ch][node]);
    node_error[ch][node] += random.between(node_step_low[ch][node], node_step_high[ch][node]);
    fault = node_fault[ch][node];
    preamble_bits = 20 * node_preamble[ch][node];
    pairs = node_pairs[ch][node] < 0 ? random.between(1, -node_pairs[ch][node]) : node_pairs[ch][node];

    // keep a pair before any zero cycle, since a burst with no payload has no specified readout
    if (fault == FAULT_NO_END && pairs < 2) pairs = 2;
    delimiter_sample = 80 * (line_zero + expected) + error_value - 2;
    start = delimiter_sample - 4 * preamble_bits;

    // shorten the preamble to keep the guard
    if (start < burst_end_sample[ch] + 320) begin
      preamble_bits -= (burst_end_sample[ch] + 320 - start + 3) / 4;
      start = delimiter_sample - 4 * preamble_bits;
      if (preamble_bits < 160) begin
        stimulus_error($sformatf("channel %0d node %0d burst overlaps the guard of the last burst", ch, node));
        return;
      end
    end

    // put the delimiter's last bit into preamble cycle 16, or 17 where it is missed
    if (fault == FAULT_LATE_DELIMITER) begin
      late_toggle[ch] = !late_toggle[ch];
      last_sample = 80 * (start / 80 + (late_toggle[ch] ? 15 : 16)) + 40;
      preamble_bits = (last_sample - start) / 4 - 19;
    end

    with_delimiter = 1'b1;
    codes.delete();
    case (fault)
      FAULT_NO_DELIMITER: with_delimiter = 1'b0;
      FAULT_LONG_PREAMBLE: begin
        // alternate up to the end of preamble cycle 16, then stop
        with_delimiter = 1'b0;
        last_sample = 80 * (start / 80 + 16);
        preamble_bits = (last_sample - start) / 4;
      end
      FAULT_SLOW_PREAMBLE, FAULT_SHORT: with_delimiter = 1'b0;
      FAULT_BAD_DELIMITER: begin
        codes = payload_codes(pairs, FAULT_NONE, positive);
        append_end(codes, positive);
      end
      default: begin
        codes = payload_codes(pairs, fault, positive, node_zero_end[ch][node]);
        if (fault != FAULT_NO_END) append_end(codes, positive);
        payload_cycles_in[ch] += pairs;
      end
    endcase

    if (fault == FAULT_SLOW_PREAMBLE || fault == FAULT_SHORT) begin
      // few transitions within 8 cycles, or 2 cycles and then zeros
      last_sample = 80 * (start / 80 + (fault == FAULT_SHORT ? 2 : 8));
      bits.delete();
      for (int index = 0; index < (last_sample - start) / 4; index++) bits.push_back((index / 4) % 2 == 0);
    end else begin
      bits = burst_bits(preamble_bits, codes, with_delimiter);
    end

    // corrupt the delimiter's last bit
    if (fault == FAULT_BAD_DELIMITER) bits[preamble_bits + 19] = !bits[preamble_bits + 19];

    // draw the jitter again until every vote stays inside the bound, except for the deliberate tie
    ideal = burst_runs(bits, 0, random);
    runs = ideal;
    jitter = node_jitter[ch][node];
    if (jitter > 0 && jitter < 100) begin
      draws = 0;
      do begin
        runs = burst_runs(bits, jitter, random);
        draws++;
      end while (!jitter_within_bound(ideal, runs, start) && draws < 20);
      if (!jitter_within_bound(ideal, runs, start)) runs = ideal;
      jittered_bursts++;
    end else if (jitter >= 100) begin
      runs = burst_runs(bits, jitter, random);
    end

    // a skewed preamble leaves the phase to the vote rule, and the payload stays clean
    if (node_skew[ch][node] > 0) begin
      early = random.below(node_skew[ch][node] + 1);
      late = random.below(node_skew[ch][node] - early + 1);
      runs = skew_runs(ideal, preamble_bits, early, late, random);
      skewed_bursts++;
    end

    // note short payloads, late delimiters and arrivals more than 3 cycles off E
    if (fault inside {FAULT_LONG_PREAMBLE, FAULT_LATE_DELIMITER} || error_value > 240 || error_value < -240 ||
        fault inside {FAULT_NONE, FAULT_CODES, FAULT_NO_END, FAULT_ALL_CODES} && pairs < 8) begin
      while (irregular_to[ch].size() > 0 && irregular_to[ch][0] < tau - 2000) begin
        void'(irregular_from[ch].pop_front());
        void'(irregular_to[ch].pop_front());
      end
      irregular_from[ch].push_back(start / 80 - line_zero);
      irregular_to[ch].push_back((start + runs[$]) / 80 - line_zero + 40);
    end

    // the vote picks the ideal phase inside the bound, so the arrival error is the one sent
    place_runs(ch, node, start, runs, expected, error_value,
               jitter < 100 && node_skew[ch][node] == 0 && fault inside {FAULT_NONE, FAULT_NO_END} &&
               4 * preamble_bits == delimiter_sample - start);
  endfunction

  // Send a burst with no grant behind it, starting at the given edge.
  function automatic void inject_burst(int ch, int start_edge, int pairs);
    code_queue_t codes;
    bit_queue_t bits;
    int_queue_t runs;
    bit positive;
    codes = payload_codes(pairs, FAULT_NONE, positive);
    append_end(codes, positive);
    bits = burst_bits(240, codes, 1'b1);
    runs = burst_runs(bits, 0, random);
    place_runs(ch, 0, 80 * start_edge + random.below(80), runs, -1, 0, 1'b0);
  endfunction

  // Silence bursts that start at or after the given edge.
  function automatic void cancel_bursts_from(int first_edge);
    for (int ch = 0; ch < CHANNELS; ch++) begin
      for (int index = 0; index < schedule[ch].size(); index++) begin
        if (schedule[ch][index].start_sample >= 80 * first_edge) begin
          for (int cycle = schedule[ch][index].start_sample / 80; cycle <= schedule[ch][index].end_sample / 80; cycle++)
            sample_ring[ch][cycle % RING] = '0;
        end
      end
    end
  endfunction

  // upstream model

  function automatic void step_samples(int ch, int tau);
    logic [79:0] samples;
    aligner_event_t result;
    decoded_t first;
    decoded_t second;
    samples = sample_history[ch][tau % SAMPLE_HISTORY];
    if (samples == '0) begin
      if (zero_run_start[ch] < 0) zero_run_start[ch] = tau;
      nonzero_run_start[ch] = -1;
    end else begin
      if (nonzero_run_start[ch] < 0) nonzero_run_start[ch] = tau;
      zero_run_start[ch] = -1;
    end

    result = aligners[ch].step(samples, model_lock_count);
    if (result.ambiguous) stimulus_error($sformatf("channel %0d burst goes on after its end or failure", ch));

    if (result.detect) detect_burst(ch, tau);

    if (result.lock_valid) begin
      if (result.lock_ok) begin
        lock_last[ch] = result.lock_cycle;
        if (result.lock_cycle > lock_worst[ch]) lock_worst[ch] = result.lock_cycle;
        lock_failed[ch] = 1'b0;
      end else begin
        lock_failed[ch] = 1'b1;
        status_add(ch, LOCK_FAILS, 1);
        close_update(ch);
      end
    end

    if (result.delimiter_found) found_delimiter(ch, tau, result.position, result.phase);

    if (result.delimiter_miss) begin
      status_add(ch, DELIM_MISSES, 1);
      close_update(ch);
    end

    if (result.pair_valid && burst_decoding[ch]) begin
      first = decode_symbol(result.pair[19:10], decoder_positive[ch]);
      second = decode_symbol(result.pair[9:0], first.positive);
      decoder_positive[ch] = second.positive;
      status_add(ch, CODE_ERRORS, int'(first.error) + int'(second.error));
      if (burst_readout[ch] != null) burst_readout[ch].add_pair(first.value, second.value);
    end

    if (result.burst_end && burst_decoding[ch]) begin
      if (burst_readout[ch] != null) begin
        if (burst_readout[ch].payload_bytes == 0) stimulus_error("burst without payload");
        burst_readout[ch].finish();
      end
      burst_readout[ch] = null;
      burst_decoding[ch] = 1'b0;
    end
  endfunction

  function automatic void detect_burst(int ch, int tau);
    int node;
    int kind;
    int expected;
    last_detect_time[ch] = tau;
    detections[ch]++;
    if (records[ch].count() > 0 && records[ch].sent[0] >= tau - 4)
      stimulus_error($sformatf("channel %0d detection at %0d right after a grant", ch, tau));
    burst_granted[ch] = records[ch].take(node, kind, expected);
    if (burst_granted[ch]) begin
      burst_node[ch] = node;
      burst_kind[ch] = kind;
      burst_expected[ch] = expected;
      burst_detect[ch] = tau;
      node_open[ch][node] = 1'b1;
      node_detect_time[ch][node] = tau;
    end else begin
      status_add(ch, UNSOLICITED, 1);
    end
  endfunction

  function automatic void close_update(int ch);
    if (burst_granted[ch]) begin
      node_open[ch][burst_node[ch]] = 1'b0;
      node_close_time[ch][burst_node[ch]] = model_now;
      release_held(ch, burst_node[ch]);
    end
    burst_granted[ch] = 1'b0;
  endfunction

  function automatic void set_node_word(int ch, int node, int word, int time_value, logic [31:0] value, bit known);
    node_value[ch][node][word] = value;
    node_known[ch][node][word] = known;
    histories[ch][node].add(word, time_value, value, known);
  endfunction

  function automatic void found_delimiter(int ch, int tau, int position, int phase);
    int node;
    logic [31:0] error_value;
    logic [31:0] offset;
    logic [31:0] drift;
    logic [31:0] phase_word;
    bit offset_known;
    bit drift_known;
    bit phase_known;
    status_add(ch, BURSTS, 1);
    delimiters[ch]++;
    burst_decoding[ch] = 1'b1;
    decoder_positive[ch] = 1'b0;
    burst_readout[ch] = null;
    check_intended_error(ch, tau, position, phase);
    if (!burst_granted[ch]) return;

    // update node state, effective from detection
    node = burst_node[ch];
    error_value = arrival_error(tau, burst_expected[ch], position, phase);
    offset = node_value[ch][node][OFFSET];
    drift = node_value[ch][node][DRIFT];
    phase_word = node_value[ch][node][PHASE];
    offset_known = node_known[ch][node][OFFSET];
    drift_known = node_known[ch][node][DRIFT];
    phase_known = node_known[ch][node][PHASE];
    if (burst_kind[ch] == 1) begin
      set_node_word(ch, node, OFFSET, burst_detect[ch], error_value, 1'b1);
      set_node_word(ch, node, PHASE, burst_detect[ch], phase_update(phase_word, position, phase, 1'b1), 1'b1);
      set_node_word(ch, node, DRIFT, burst_detect[ch], 32'h0, 1'b1);
    end else begin
      set_node_word(ch, node, OFFSET, burst_detect[ch], error_value, 1'b1);
      set_node_word(ch, node, PHASE, burst_detect[ch], phase_update(phase_word, position, phase, 1'b0), phase_known);
      set_node_word(ch, node, DRIFT, burst_detect[ch], drift_update(drift, offset, error_value),
                    drift_known && offset_known);
    end
    updates_checked++;
    close_update(ch);

    burst_readout[ch] = new(node, tau);
    expected_bursts[ch].push_back(burst_readout[ch]);
  endfunction

  // Check the model against the arrival error that the bench meant to send.
  function automatic void check_intended_error(int ch, int tau, int position, int phase);
    logic [31:0] error_value;
    for (int index = schedule[ch].size() - 1; index >= 0; index--) begin
      if (schedule[ch][index].start_sample / 80 - line_zero > tau) continue;
      // a burst that comes after its grant was dropped takes a later grant
      if (schedule[ch][index].clean && burst_granted[ch] && burst_expected[ch] == schedule[ch][index].grant_expected) begin
        error_value = arrival_error(tau, burst_expected[ch], position, phase);
        if ($signed(error_value) != schedule[ch][index].intended_error)
          stimulus_error($sformatf("channel %0d model error %0d, bench sent %0d", ch, $signed(error_value),
                                   schedule[ch][index].intended_error));
        intended_checked++;
      end
      break;
    end
  endfunction

  // node state accesses through the register port

  function automatic void release_held(int ch, int node);
    for (int index = 0; index < held_writes.size(); index++) begin
      if (held_writes[index].channel == ch && held_writes[index].node == node) begin
        apply_node_write(held_writes[index], node_detect_time[ch][node]);
        held_writes.delete(index);
        index--;
      end
    end
  endfunction

  function automatic void apply_node_write(node_write_t write, int time_value);
    int ch;
    int node;
    ch = write.channel;
    node = write.node;
    if (write.uncertain) begin
      histories[ch][node].add_either(write.word, time_value, node_value[ch][node][write.word],
                                     node_known[ch][node][write.word], write.value);
      node_known[ch][node][write.word] = 1'b0;
      node_value[ch][node][write.word] = write.value;
    end else begin
      set_node_word(ch, node, write.word, time_value, write.value, 1'b1);
    end
  endfunction

  // Order each write after every update detected before it arrived.
  function automatic void process_node_writes(int tau);
    node_write_t write;
    int detect_time;
    while (pending_writes.size() > 0 && pending_writes[0].request_time + ACCESS_WINDOW <= tau) begin
      write = pending_writes.pop_front();
      detect_time = node_detect_time[write.channel][write.node];
      if (detect_time > write.request_time && detect_time <= write.request_time + ACCESS_WINDOW)
        stimulus_error($sformatf("write to channel %0d node %0d meets the detection at %0d", write.channel, write.node,
                                 detect_time));
      if (node_open[write.channel][write.node]) held_writes.push_back(write);
      else apply_node_write(write, write.request_time + 1);
    end
  endfunction

  function automatic void process_node_reads(int tau);
    node_read_t read;
    int index;
    int ch;
    int node;
    index = 0;
    while (index < pending_reads.size()) begin
      read = pending_reads[index];
      ch = read.channel;
      node = read.node;
      if (read.request_time + ACCESS_WINDOW > tau ||
          (node_open[ch][node] && node_detect_time[ch][node] <= read.request_time + ACCESS_WINDOW)) begin
        index++;
        continue;
      end
      reads_checked++;
      if (!histories[ch][node].accepts(read.word, read.request_time + 1, read.request_time + ACCESS_WINDOW, read.value))
        fail($sformatf("channel %0d node %0d word %0d read %h, expected %h", ch, node, read.word, read.value,
                       node_value[ch][node][read.word]));
      else if (!node_known[ch][node][read.word] && node_detect_time[ch][node] < read.request_time &&
               !node_open[ch][node])
        set_node_word(ch, node, read.word, read.request_time + 1, read.value, 1'b1);
      pending_reads.delete(index);
    end
  endfunction

  // configuration effects

  function automatic void register_requested(logic [11:0] address, logic [31:0] data, int time_value, bit uncertain);
    int kind;
    int ch;
    int index;
    config_event_t entry;
    node_write_t write;
    logic [63:0] map;
    kind = register_kind(address, ch, index);
    if (kind == KIND_NODE) begin
      write.channel = ch;
      write.node = index / 4;
      write.word = index % 4;
      write.value = data;
      write.request_time = time_value;
      write.uncertain = uncertain;
      pending_writes.push_back(write);
      return;
    end
    if (kind == KIND_CHANNEL && index != NODE_MAP_LO && index != NODE_MAP_HI) return;
    if (!(kind inside {KIND_CONTROL, KIND_RTT, KIND_LOCK_COUNT, KIND_RANGE, KIND_STATUS_CLEAR, KIND_CHANNEL})) return;
    if (uncertain) stimulus_error("configuration write cut by a register reset");
    entry.address = address;
    entry.data = data;
    entry.request_time = time_value;
    entry.apply_time = NEVER;
    config_events.push_back(entry);

    // open the scheduling transitions
    if (kind == KIND_CONTROL) begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        if (data[8 + channel] != shadow_control[8 + channel]) begin
          transition_open[channel]++;
          pending_sched[channel] = data[8 + channel];
          pending_map[channel] = shadow_map[channel];
        end
      end
    end else if (kind == KIND_CHANNEL) begin
      map = shadow_map[ch];
      if (index == NODE_MAP_LO) map[31:0] = data;
      else map[63:32] = data;
      transition_open[ch]++;
      pending_map[ch] = map;
      pending_sched[ch] = shadow_control[8 + ch];
    end else if (kind == KIND_RANGE) begin
      range_transition = 1'b1;
      range_transition_node = int'(data[5:0]);
      range_transition_channel = int'(data[10:8]);
    end
  endfunction

  function automatic void register_acknowledged(logic [11:0] address, logic [31:0] data, int time_value);
    int kind;
    int ch;
    int index;
    kind = register_kind(address, ch, index);
    if (kind == KIND_NODE) return;
    if (kind == KIND_CHANNEL && index != NODE_MAP_LO && index != NODE_MAP_HI) return;
    if (!(kind inside {KIND_CONTROL, KIND_RTT, KIND_LOCK_COUNT, KIND_RANGE, KIND_STATUS_CLEAR, KIND_CHANNEL})) return;
    config_events[$].apply_time = time_value;
    case (kind)
      KIND_CONTROL: shadow_control = data & write_mask(kind);
      KIND_RTT: shadow_rtt = data & write_mask(kind);
      KIND_LOCK_COUNT: shadow_lock_count = data & write_mask(kind);
      KIND_RANGE: shadow_range = data & write_mask(kind);
      KIND_CHANNEL: begin
        if (index == NODE_MAP_LO) shadow_map[ch][31:0] = data;
        else shadow_map[ch][63:32] = data;
      end
      default: ;
    endcase
  endfunction

  function automatic void apply_config(int tau);
    config_event_t entry;
    while (config_events.size() > 0 && config_events[0].apply_time <= tau) begin
      entry = config_events.pop_front();
      apply_event(entry);
    end
  endfunction

  // Open the scheduler change: one more grant may follow the old setting, a start gets a deadline.
  function automatic void scheduling_changed(int ch, bit sched_before, logic [63:0] map_before, int apply_time);
    bit could_before;
    bit could_after;
    if (transition_open[ch] > 0) transition_open[ch]--;
    could_before = may_grant(ch, map_before, sched_before);
    could_after = may_grant(ch, model_map[ch], model_sched_enable[ch]);
    mailbox_left[ch] = 1;
    old_sched[ch] = sched_before;
    old_map[ch] = map_before;
    if (!could_before && could_after) begin
      grant_deadline[ch] = apply_time + 40;
      if (grant_previous[ch] && next_grant_word(grant_previous_time[ch] + grant_previous_slot[ch]) > grant_deadline[ch])
        grant_deadline[ch] = next_grant_word(grant_previous_time[ch] + grant_previous_slot[ch]);
    end
    if (!could_after) grant_deadline[ch] = -1;
  endfunction

  function automatic void apply_event(config_event_t entry);
    int kind;
    int ch;
    int index;
    logic [CHANNELS-1:0] enable;
    logic [CHANNELS-1:0] sched;
    logic [63:0] map_before;
    bit sched_before;
    kind = register_kind(entry.address, ch, index);
    case (kind)
      KIND_CONTROL: begin
        enable = entry.data[CHANNELS-1:0];
        sched = entry.data[8 +: CHANNELS];
        for (int channel = 0; channel < CHANNELS; channel++) begin
          if (enable[channel] != model_channel_enable[channel]) begin
            if (last_detect_time[channel] >= entry.request_time)
              stimulus_error($sformatf("channel %0d enable change meets a detection", channel));
            if (enable[channel] && !(nonzero_run_start[channel] >= 0 && nonzero_run_start[channel] <= entry.request_time) &&
                !(zero_run_start[channel] >= 0 && zero_run_start[channel] <= entry.request_time))
              stimulus_error($sformatf("channel %0d enable lands at a burst edge", channel));
            if (aligners[channel].set_enable(enable[channel]))
              stimulus_error($sformatf("channel %0d enabled again inside the burst it was disabled in", channel));
          end
        end
        model_channel_enable = enable;
        for (int channel = 0; channel < CHANNELS; channel++) begin
          if (sched[channel] != model_sched_enable[channel]) begin
            sched_before = model_sched_enable[channel];
            model_sched_enable[channel] = sched[channel];
            scheduling_changed(channel, sched_before, model_map[channel], entry.apply_time);
          end
        end
      end
      KIND_RTT: begin
        for (int channel = 0; channel < CHANNELS; channel++)
          if (last_grant_time[channel] >= entry.request_time) stimulus_error("RTT write meets a grant");
        model_rtt = int'(entry.data[9:0]);
      end
      KIND_LOCK_COUNT: begin
        for (int channel = 0; channel < CHANNELS; channel++)
          if (last_detect_time[channel] >= entry.request_time) stimulus_error("LOCK_COUNT write meets a detection");
        model_lock_count = int'(entry.data[6:0]);
      end
      KIND_RANGE: begin
        range_transition = 1'b0;
        range_node = int'(entry.data[5:0]);
        range_channel = int'(entry.data[10:8]);
        if (range_served) begin
          range_served = 1'b0;
          range_pending = 1'b0;
        end else if (range_channel < CHANNELS) begin
          map_before = model_map[range_channel];
          sched_before = model_sched_enable[range_channel];
          if (!may_grant(range_channel, map_before, sched_before)) begin
            range_pending = 1'b1;
            if (model_sched_enable[range_channel]) grant_deadline[range_channel] = entry.apply_time + 40;
          end else begin
            range_pending = 1'b1;
            range_grants_left[range_channel] = 2;
          end
        end
      end
      KIND_STATUS_CLEAR: begin
        for (int channel = 0; channel < CHANNELS; channel++) begin
          if (entry.data[channel]) begin
            for (int counter = 0; counter < 8; counter++) status_count[channel][counter] = 0;
            lock_last[channel] = 0;
            lock_worst[channel] = 0;
            lock_failed[channel] = 1'b0;
          end
        end
      end
      KIND_CHANNEL: begin
        map_before = model_map[ch];
        if (index == NODE_MAP_LO) model_map[ch][31:0] = entry.data;
        else model_map[ch][63:32] = entry.data;
        scheduling_changed(ch, model_sched_enable[ch], map_before, entry.apply_time);
      end
      default: ;
    endcase
  endfunction

  // readout link

  function automatic bit choose_ready(int ch);
    case (ready_mode[ch])
      READY_LOW: return 1'b0;
      READY_RANDOM: return random.below(2) == 1;
      default: return 1'b1;
    endcase
  endfunction

  function automatic void readout_cycle(int ch);
    logic valid;
    logic [31:0] data;
    logic [5:0] tag;
    logic last;
    logic half;
    bit ready;
    valid = ro_valid[ch];
    data = ro_data[32*ch +: 32];
    tag = ro_tag[6*ch +: 6];
    last = ro_last[ch];
    half = ro_half[ch];
    ready = choose_ready(ch);
    ro_ready[ch] = ready;
    if (!ready) ready_low_time[ch] = now;
    if (now < 0) begin
      if (valid !== 1'b0) fail($sformatf("channel %0d ro_valid %b before line time 0", ch, valid));
      return;
    end
    if (valid !== 1'b0 && valid !== 1'b1) begin
      fail($sformatf("channel %0d ro_valid unknown", ch));
      return;
    end
    if (holding[ch] && (valid !== 1'b1 || data !== held_data[ch] || tag !== held_tag[ch] || last !== held_last[ch] ||
                        half !== held_half[ch]))
      fail($sformatf("channel %0d readout word changed before it was taken", ch));
    holding[ch] = 1'b0;
    if (valid === 1'b1) begin
      if (!visible[ch]) word_appeared(ch);
      visible[ch] = 1'b1;
      if (ready) begin
        transfer(ch, data, tag, last, half);
        visible[ch] = 1'b0;
      end else begin
        holding[ch] = 1'b1;
        held_data[ch] = data;
        held_tag[ch] = tag;
        held_last[ch] = last;
        held_half[ch] = half;
      end
    end else begin
      visible[ch] = 1'b0;
    end
  endfunction

  // Time the first word of a burst against its delimiter.
  function automatic void word_appeared(int ch);
    readout_burst burst;
    int delimiter_time;
    if (expected_bursts[ch].size() == 0 || word_index[ch] != 0) return;
    burst = expected_bursts[ch][0];
    delimiter_time = burst.delimiter_time;
    if (overflow_mode[ch]) return;
    if (now < delimiter_time + UPSTREAM_LATENCY)
      fail($sformatf("channel %0d first word after %0d cycles, before the fixed latency", ch, now - delimiter_time));
    if (previous_done_time[ch] <= delimiter_time && ready_low_time[ch] < delimiter_time) begin
      if (now != delimiter_time + UPSTREAM_LATENCY)
        fail($sformatf("channel %0d upstream latency %0d cycles (delimiter at %0d)", ch, now - delimiter_time,
                       delimiter_time));
      latency_checked[ch]++;
      if (now - delimiter_time > latency_worst) latency_worst = now - delimiter_time;
    end
  endfunction

  function automatic bit droppable(int ch);
    readout_burst burst;
    if (!overflow_mode[ch] || expected_bursts[ch].size() == 0 || word_index[ch] != 0) return 1'b0;
    burst = expected_bursts[ch][0];
    return burst.delimiter_time < drop_before[ch] && (cut_bursts[ch] > 0 || fill_words[ch] >= BUFFER_WORDS);
  endfunction

  function automatic void transfer(int ch, logic [31:0] data, logic [5:0] tag, logic last, logic half);
    readout_burst burst;
    bit expected_last;
    bit fill;
    bit cut;
    while (droppable(ch)) begin
      void'(expected_bursts[ch].pop_front());
      dropped_bursts[ch]++;
    end
    if (expected_bursts[ch].size() == 0) begin
      fail($sformatf("channel %0d unexpected readout word %h tag %0d", ch, data, tag));
      return;
    end
    burst = expected_bursts[ch][0];
    if (word_index[ch] >= burst.words.size()) begin
      fail($sformatf("channel %0d word %0d of node %0d offered before it was decoded", ch, word_index[ch], burst.tag));
      return;
    end
    expected_last = burst.ended && word_index[ch] == burst.words.size() - 1;
    if (!burst.ended && word_index[ch] == burst.words.size() - 1)
      fail($sformatf("channel %0d word %0d of node %0d offered before the next word or the end", ch, word_index[ch],
                     burst.tag));

    // A full buffer may end a burst early, always on a whole word of two pairs.
    fill = overflow_mode[ch] && burst.delimiter_time < drop_before[ch];
    cut = fill && last === 1'b1 && !expected_last;
    if (data !== burst.words[word_index[ch]] || tag !== 6'(burst.tag))
      fail($sformatf("channel %0d word %0d: data %h tag %0d, expected %h tag %0d", ch, word_index[ch], data, tag,
                     burst.words[word_index[ch]], burst.tag));
    if (half !== burst.halves[word_index[ch]])
      fail($sformatf("channel %0d word %0d of node %0d (%0d words, last %b): ro_half %b, expected %b", ch,
                     word_index[ch], burst.tag, burst.words.size(), last, half, burst.halves[word_index[ch]]));
    burst_bits_seen[ch] += half === 1'b1 ? 16 : 32;
    if (fill) fill_words[ch]++;

    if (cut) begin
      cut_bursts[ch]++;
      cut_tag[ch] = burst.tag;
      cut_words[ch] = word_index[ch] + 1;
      cut_size[ch] = burst.words.size();
      expected_last = 1'b1;
      $display("overflow: channel %0d node %0d cut after word %0d of %0d, %0d words held, ro_half %b", ch, burst.tag,
               word_index[ch] + 1, burst.words.size(), fill_words[ch], half);
      if (cut_bursts[ch] > 1) fail($sformatf("channel %0d cut a second burst while its buffer stayed full", ch));
      if (fill_words[ch] < BUFFER_WORDS || fill_words[ch] > BUFFER_WORDS + READ_STAGE_WORDS)
        fail($sformatf("channel %0d burst cut after %0d words were held", ch, fill_words[ch]));
    end else if (last !== expected_last) begin
      fail($sformatf("channel %0d word %0d of node %0d: ro_last %b, expected %b", ch, word_index[ch], burst.tag, last,
                     expected_last));
    end
    word_index[ch]++;
    if (expected_last) begin
      void'(expected_bursts[ch].pop_front());
      word_index[ch] = 0;
      previous_done_time[ch] = now;
      bursts_delivered[ch]++;

      // check delivered payload bits against the pairs sent
      if (!cut && burst_bits_seen[ch] != 8 * burst.payload_bytes)
        fail($sformatf("channel %0d node %0d delivered %0d payload bits, sent %0d", ch, burst.tag, burst_bits_seen[ch],
                       8 * burst.payload_bytes));
      payload_bits_out[ch] += burst_bits_seen[ch];
      burst_bits_seen[ch] = 0;
    end
  endfunction

  // register port

  function automatic void register_cycle();
    if ($time == 0) return;
    if (!rst_reg_n) reg_reset_acted = 1'b1;
    if (!rst_reg_n && reg_reset_acted && reg_ack !== 1'b0) fail("reg_ack high during register reset");
    if (access_state == 0 && rst_reg_n && reg_reset_acted && reg_ack !== 1'b0) fail("reg_ack without a request");
    if (!rst_line_n && reg_edges_in_line_reset >= 3 && reg_ack === 1'b1 && !ack_seen_high)
      fail($sformatf("reg_ack rose %0d clk_reg edges into a line reset", reg_edges_in_line_reset));
    if (!rst_line_n && reg_edges_in_line_reset >= 4 && reg_ack !== 1'b0)
      fail($sformatf("reg_ack still high %0d clk_reg edges into a line reset", reg_edges_in_line_reset));
    ack_seen_high = reg_ack === 1'b1;
    check_wait_bound();
  endfunction

  // Hold every acknowledge outside a line reset to its bound in clk_reg cycles from the request's first edge.
  function automatic void check_wait_bound();
    int cycles;
    if (!rst_reg_n) wait_state = WAIT_IDLE;
    if (wait_state != WAIT_OPEN) return;
    cycles = reg_edge - wait_start;
    if (reg_ack === 1'b1) begin
      wait_state = WAIT_DONE;
      if (wait_exempt || wait_unbounded()) return;
      waits_checked++;
      if (cycles > wait_worst) wait_worst = cycles;
      if (cycles > wait_bound)
        fail($sformatf("reg_ack for address %h rose %0d clk_reg cycles after the request, bound %0d", reg_addr, cycles,
                       wait_bound));
    end else if (cycles >= wait_bound && !wait_exempt && !wait_unbounded()) begin
      fail($sformatf("no reg_ack for address %h %0d clk_reg cycles after the request", reg_addr, cycles));
      wait_exempt = 1'b1;
    end
  endfunction

  // The bound holds only while bursts keep their timing, so a node state access on a channel with an irregular
  // burst near the wait goes unchecked. The first access after a register reset may wait on any channel.
  function automatic bit wait_unbounded();
    int kind;
    int channel;
    int index;
    kind = register_kind(reg_addr, channel, index);
    for (int ch = 0; ch < CHANNELS; ch++) begin
      if (!(wait_bound == ACK_BOUND_AFTER_RESET || kind == KIND_NODE && ch == channel)) continue;
      foreach (irregular_from[ch][entry])
        if (irregular_from[ch][entry] <= line_time_now() && irregular_to[ch][entry] >= wait_start_time) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic int line_time_now();
    return line_active && now > LONG_AGO ? now : -1000;
  endfunction

  // Judge a transfer that rst_reg_n cuts now. The clk_reg edge that took the request loads it, and the line side's
  // two-stage synchronizer samples it at the clk_line edges that follow.
  function automatic int cut_outcome();
    int passed;
    int reached;
    real edge_time;
    if (take_time <= request_rise_time) return CUT_DROPPED;
    if (take_after_reset || take_edge - ack_fall_edge < 3)
      stimulus_error("cut request taken too soon after the last handshake or a register reset");
    passed = 0;
    reached = 0;
    cut_gap = REG_PERIOD;
    for (int index = 0; index < LINE_EDGES_KEPT; index++) begin
      edge_time = line_edge_time[index];
      if (edge_time > take_time && edge_time - take_time < cut_gap) cut_gap = edge_time - take_time;
      if (edge_time > take_time && edge_time < $realtime) passed++;
      if (edge_time > take_time && edge_time <= $realtime) reached++;
    end
    if (reached == 0) return CUT_DROPPED;
    if (passed >= 2) return CUT_COMPLETED;
    return CUT_EITHER;
  endfunction

  function automatic string outcome_name(int outcome);
    case (outcome)
      CUT_DROPPED: return "dropped";
      CUT_COMPLETED: return "completed";
      default: return "either";
    endcase
  endfunction

  // Cut the node state write in flight with rst_reg_n and settle it in the model as the timing decides.
  function automatic int cut_by_register_reset();
    int outcome;
    int index;
    outcome = cut_outcome();
    rst_reg_n = 1'b0;
    reg_req = 1'b0;
    access_state = 0;
    cut_outcomes[outcome]++;
    index = -1;
    foreach (pending_writes[entry]) if (pending_writes[entry].uncertain) index = entry;
    if (index < 0) stimulus_error("the cut write is no longer pending in the model");
    else if (outcome == CUT_DROPPED) pending_writes.delete(index);
    else if (outcome == CUT_COMPLETED) pending_writes[index].uncertain = 1'b0;
    return outcome;
  endfunction

  // Wait for a falling clk_reg edge whose next rising edge comes the given time before a clk_line edge.
  task automatic wait_reg_phase(real shortest, real longest, output real gap);
    real rising;
    real last;
    real period;
    do begin
      @(negedge clk_reg);
      rising = $realtime + REG_PERIOD / 2.0;
      last = line_edge_time[(line_edges - 1) % LINE_EDGES_KEPT];
      period = last - line_edge_time[(line_edges - 2) % LINE_EDGES_KEPT];
      gap = last + period * $ceil((rising - last) / period) - rising;
      if (gap < 0.001) gap += period;
    end while (gap < shortest || gap > longest);
  endtask

  // Run one four-phase transfer; the request goes up at the next negative clk_reg edge.
  initial begin : register_master
    int waited;
    master_start = 1'b0;
    forever begin
      wait (master_start);
      if (!master_at_once) @(negedge clk_reg);
      reg_write = master_write;
      reg_addr = master_address;
      reg_wdata = master_data;
      reg_req = 1'b1;
      access_state = 1;
      request_time = line_time_now();
      if (master_write) register_requested(master_address, master_data, request_time, 1'b0);
      waited = 0;
      do begin
        @(negedge clk_reg);
        waited++;
        if (waited > ACCESS_LIMIT) begin
          fail($sformatf("no acknowledge for address %h", master_address));
          finish_run();
        end
      end while (reg_ack !== 1'b1);
      ack_time = line_time_now();
      ack_realtime = $realtime;
      master_read = reg_rdata;
      access_cycles = waited;
      if (master_write) register_acknowledged(master_address, master_data, ack_time);
      reg_req = 1'b0;
      access_state = 2;
      waited = 0;
      do begin
        @(negedge clk_reg);
        waited++;
        if (waited > ACCESS_LIMIT) begin
          fail("reg_ack stays high");
          finish_run();
        end
      end while (reg_ack !== 1'b0);
      access_state = 0;
      master_start = 1'b0;
    end
  end

  task automatic register_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data, input bit at_once = 1'b0);
    master_write = write;
    master_address = address;
    master_data = data;
    master_at_once = at_once;
    master_start = 1'b1;
    wait (!master_start);
    read_data = master_read;
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    register_access(1'b1, address, data, unused);
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] data);
    register_access(1'b0, address, '0, data);
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] expected, string name);
    logic [31:0] data;
    read_register(address, data);
    if (data !== expected) fail($sformatf("%s (%h) read %h, expected %h", name, address, data, expected));
  endtask

  // Read a node state word; the check waits for the model to pass the access window.
  task automatic read_node(int ch, int node, int word, bit at_once = 1'b0);
    logic [31:0] data;
    node_read_t read;
    register_access(1'b0, node_address(ch, node, word), '0, data, at_once);
    last_node_read = data;
    read.channel = ch;
    read.node = node;
    read.word = word;
    read.value = data;
    read.request_time = request_time;
    pending_reads.push_back(read);
  endtask

  task automatic write_node(int ch, int node, int word, logic [31:0] value);
    write_register(node_address(ch, node, word), value);
  endtask

  // test helpers

  task automatic wait_line(int cycles);
    repeat (cycles) @(negedge clk_line);
  endtask

  task automatic set_control(logic [CHANNELS-1:0] enable, logic [CHANNELS-1:0] sched);
    write_register(REG_CONTROL, 32'(enable) | (32'(sched) << 8));
  endtask

  task automatic set_map(int ch, logic [63:0] map);
    write_register(channel_address(ch, NODE_MAP_LO), map[31:0]);
    write_register(channel_address(ch, NODE_MAP_HI), map[63:32]);
  endtask

  // Give a node its state and how the bench plays it.
  task automatic configure_node(int ch, int node, int slot, int mode);
    write_node(ch, node, OFFSET, 32'(random.between(-400, 400)));
    write_node(ch, node, PHASE, {16'(random.below(1000)), 16'(random.next())});
    write_node(ch, node, DRIFT, 32'(random.between(-2000, 2000)));
    write_node(ch, node, SLOT, {24'(random.next()), 8'(slot)});
    node_mode[ch][node] = mode;
  endtask

  task automatic check_node(int ch, int node);
    for (int word = 0; word < 4; word++) read_node(ch, node, word);
  endtask

  function automatic logic [31:0] lock_word(int ch);
    return {15'b0, lock_failed[ch], 4'b0, 4'(lock_worst[ch]), 4'b0, 4'(lock_last[ch])};
  endfunction

  task automatic check_status(int ch);
    expect_register(channel_address(ch, LOCK), lock_word(ch), $sformatf("channel %0d LOCK", ch));
    expect_register(channel_address(ch, BURSTS), status_count[ch][BURSTS], $sformatf("channel %0d BURSTS", ch));
    expect_register(channel_address(ch, CODE_ERRORS), status_count[ch][CODE_ERRORS],
                    $sformatf("channel %0d CODE_ERRORS", ch));
    expect_register(channel_address(ch, DELIM_MISSES), status_count[ch][DELIM_MISSES],
                    $sformatf("channel %0d DELIM_MISSES", ch));
    expect_register(channel_address(ch, LOCK_FAILS), status_count[ch][LOCK_FAILS],
                    $sformatf("channel %0d LOCK_FAILS", ch));
    expect_register(channel_address(ch, OVERFLOWS), status_count[ch][OVERFLOWS], $sformatf("channel %0d OVERFLOWS", ch));
    expect_register(channel_address(ch, MISSED_GRANTS), status_count[ch][MISSED_GRANTS],
                    $sformatf("channel %0d MISSED_GRANTS", ch));
    expect_register(channel_address(ch, UNSOLICITED), status_count[ch][UNSOLICITED],
                    $sformatf("channel %0d UNSOLICITED", ch));
  endtask

  task automatic check_all_status();
    for (int ch = 0; ch < CHANNELS; ch++) check_status(ch);
  endtask

  function automatic logic [31:0] range_word();
    return {15'b0, range_pending, 5'b0, 3'(shadow_range[10:8]), 2'b0, 6'(shadow_range[5:0])};
  endfunction

  task automatic check_config();
    expect_register(REG_ID, ID_VALUE, "ID");
    expect_register(REG_CONTROL, shadow_control, "CONTROL");
    expect_register(REG_RTT, shadow_rtt, "RTT");
    expect_register(REG_LOCK_COUNT, shadow_lock_count, "LOCK_COUNT");
    expect_register(REG_RANGE, range_word(), "RANGE");
    for (int ch = 0; ch < CHANNELS; ch++) begin
      expect_register(channel_address(ch, NODE_MAP_LO), shadow_map[ch][31:0], $sformatf("channel %0d NODE_MAP_LO", ch));
      expect_register(channel_address(ch, NODE_MAP_HI), shadow_map[ch][63:32], $sformatf("channel %0d NODE_MAP_HI", ch));
    end
  endtask

  function automatic bit channel_idle(int ch);
    return records[ch].count() == 0 && !aligners[ch].busy() && expected_bursts[ch].size() == 0 &&
           burst_end_sample[ch] < 80 * (edge_count - 8) && config_events.size() == 0;
  endfunction

  // Stop the schedulers and wait until every grant is answered or dropped and every word is read.
  task automatic drain(logic [CHANNELS-1:0] channels = '1);
    int waited;
    bit idle;
    set_control(shadow_control[CHANNELS-1:0], shadow_control[8 +: CHANNELS] & ~channels);
    waited = 0;
    do begin
      wait_line(16);
      waited += 16;
      idle = 1'b1;
      for (int ch = 0; ch < CHANNELS; ch++) if (channels[ch] && !channel_idle(ch)) idle = 1'b0;
      if (waited > 6000) begin
        fail("traffic does not drain");
        for (int ch = 0; ch < CHANNELS; ch++)
          $display("channel %0d: record %0d busy %0d bursts %0d", ch, records[ch].count(), aligners[ch].busy(),
                   expected_bursts[ch].size());
        finish_run();
      end
    end while (!idle);
    wait_line(24);
  endtask

  task automatic wait_reads();
    int waited;
    waited = 0;
    while (pending_reads.size() > 0 || pending_writes.size() > 0) begin
      wait_line(4);
      waited += 4;
      if (waited > 2000) begin
        fail("node state checks do not settle");
        finish_run();
      end
    end
  endtask

  // Wait until the line logic has left reset and line time 0 has passed.
  task automatic release_line_reset(bit bypass = 1'b0);
    @(negedge clk_line);
    test_mode = bypass;
    line_reset_request = 2;
    do @(negedge clk_line); while (!(line_active && now >= 1));
  endtask

  task automatic assert_line_reset();
    line_reset_request = 1;
    do @(negedge clk_line); while (line_active);
  endtask

  // Start every run from both resets.
  task automatic start_run();
    wait_line(8);
    release_line_reset();
    @(negedge clk_reg);
    #3.1;
    rst_reg_n = 1'b1;
    wait_line(6);
  endtask

  // Set the usual burst shape for a node.
  function automatic void play_node(int ch, int node, int preamble, int pairs, int error_value, int jitter);
    node_mode[ch][node] = NODE_ANSWER;
    node_preamble[ch][node] = preamble;
    node_pairs[ch][node] = pairs;
    node_error[ch][node] = error_value;
    node_jitter[ch][node] = jitter;
    node_step_low[ch][node] = 0;
    node_step_high[ch][node] = 0;
    node_spread[ch][node] = 0;
  endfunction

  task automatic check_nodes(int ch, logic [63:0] nodes);
    for (int node = 0; node < NODES; node++) if (nodes[node]) check_node(ch, node);
  endtask

  // final checks of every run

  task automatic end_run();
    wait_reads();
    for (int ch = 0; ch < CHANNELS; ch++) begin
      if (expected_bursts[ch].size() > 0 && !overflow_mode[ch])
        fail($sformatf("channel %0d: %0d bursts never read out", ch, expected_bursts[ch].size()));
      while (droppable(ch)) begin
        void'(expected_bursts[ch].pop_front());
        dropped_bursts[ch]++;
      end
    end
    $display("line cycles %0d, words checked %0d, node updates %0d, node reads %0d", now, words_checked,
             updates_checked, reads_checked);
    $display("jittered bursts %0d, skewed preambles %0d, arrival errors matched to the stimulus %0d", jittered_bursts,
             skewed_bursts, intended_checked);
    for (int ch = 0; ch < CHANNELS; ch++)
      $display("channel %0d: grants %0d, detections %0d, delimiters %0d, bursts read %0d, latency checked %0d", ch,
               grants_seen[ch], detections[ch], delimiters[ch], bursts_delivered[ch], latency_checked[ch]);
    $display("register accesses timed %0d, longest wait %0d clk_reg cycles", waits_checked, wait_worst);
    $display("FIGURE cycles %0d", edge_count);
    finish_run();
  endtask

  // runs

  // Back-to-back bursts with 4-cycle guards on every channel, ro_ready high.
  task automatic test_workload();
    logic [63:0] nodes [CHANNELS];
    int worst_lock;
    logic [31:0] data;
    real lowest;
    real rate;
    nodes[0] = 64'h0000_0000_0000_000E;
    nodes[1] = 64'h0000_0100_0000_0400;
    nodes[2] = 64'h8000_0000_0000_0001;
    nodes[3] = 64'h0000_0000_0000_01E0;
    write_register(REG_RTT, 160);
    for (int ch = 0; ch < CHANNELS; ch++) begin
      for (int node = 0; node < NODES; node++) begin
        if (!nodes[ch][node]) continue;
        configure_node(ch, node, 32, NODE_ANSWER);

        // Odd bursts on channels 1 and 3 get an 11-cycle preamble to keep the 4-cycle guard.
        play_node(ch, node, ch % 2 == 1 ? 11 : 12, ch % 2 == 1 ? 15 : 14, ch == 1 ? 37 : (ch == 2 ? -53 : ch * 3),
                  ch % 2 == 1 ? 8 : 0);
      end
      set_map(ch, nodes[ch]);
    end

    // zero last pairs
    node_zero_end[0][2] = 1'b1;
    node_zero_end[3][6] = 1'b1;
    $display("workload: traffic on all channels, odd bursts on channels 1 and 3");
    set_control('1, '1);
    wait_line(1800);
    drain();
    $display("workload: drained, checking status and node state");
    worst_lock = 0;
    for (int ch = 0; ch < CHANNELS; ch++) begin
      read_register(channel_address(ch, LOCK), data);
      if (int'(data[11:8]) > worst_lock) worst_lock = int'(data[11:8]);
    end
    check_all_status();
    for (int ch = 0; ch < CHANNELS; ch++) check_nodes(ch, nodes[ch]);
    wait_reads();

    // throughput of the slowest channel
    lowest = 1.0e9;
    for (int ch = 0; ch < CHANNELS; ch++) begin
      rate = payload_cycles_in[ch] == 0 ? 0.0 : real'(payload_bits_out[ch]) / real'(payload_cycles_in[ch]);
      if (rate < lowest) lowest = rate;
      if (payload_bits_out[ch] != 16 * payload_cycles_in[ch])
        fail($sformatf("channel %0d delivered %0d payload bits for %0d payload cycles", ch, payload_bits_out[ch],
                       payload_cycles_in[ch]));
      if (latency_checked[ch] != bursts_delivered[ch] || bursts_delivered[ch] < 40)
        fail($sformatf("channel %0d: %0d bursts read, %0d timed", ch, bursts_delivered[ch], latency_checked[ch]));
    end
    $display("FIGURE payload_bits_per_cycle %0.3f", lowest);
    $display("FIGURE trigger_latency_cycles %0d", measured_trigger_latency());
    $display("FIGURE lock_cycles %0d", worst_lock);
    $display("FIGURE upstream_latency_cycles %0d", latency_worst);
    if (measured_trigger_latency() != TRIGGER_LATENCY) fail("trigger latency differs from the fixed value");
    end_run();
  endtask

  // Line reset alone in mid-traffic, with a register request held across it.
  task automatic test_line_reset();
    logic [63:0] nodes [CHANNELS];
    int release_edge;
    nodes[0] = 64'h0000_0000_0000_0210;
    nodes[1] = 64'h0000_0000_0000_1000;
    nodes[2] = 64'h0000_0000_00C0_0000;
    nodes[3] = 64'h0000_0000_0000_0006;
    write_register(REG_RTT, 100);
    for (int ch = 0; ch < CHANNELS; ch++) begin
      for (int node = 0; node < NODES; node++) begin
        if (!nodes[ch][node]) continue;
        configure_node(ch, node, ch == 0 ? 32 : 48, NODE_ANSWER);
        play_node(ch, node, 12, ch == 0 ? 14 : 25 - 3 * ch, 11 * ch - 5, 0);
      end
      set_map(ch, nodes[ch]);
    end
    configure_node(3, 40, 32, NODE_SILENT);
    configure_node(3, 41, 32, NODE_SILENT);
    set_control('1, '1);
    wait_line(420);

    // reset in mid-burst; bursts already under way at the release must be ignored
    $display("line_reset: asserting rst_line_n in mid-traffic");
    assert_line_reset();
    release_edge = edge_count + 30;
    cancel_bursts_from(release_edge + 2);
    fork
      begin
        wait_line(6);
        write_register(channel_address(0, NODE_MAP_LO), nodes[0][31:0]);
        if (ack_realtime < line_reset_rise) fail("register write raised inside a line reset acknowledged before its end");
      end
      begin
        wait_line(28);
        release_line_reset();
      end
    join
    $display("line_reset: released, request held across the reset done at line time %0d", ack_time);

    // configuration is back at reset values and nothing was seen
    wait_line(60);
    check_config();
    check_all_status();
    check_node(3, 40);

    // traffic again, with two more resets landing at other points of the bursts
    for (int round = 0; round < 2; round++) begin
      restart_traffic(nodes, 100 + 7 * round);
      wait_line(260 + 37 * round);
      $display("line_reset: asserting rst_line_n in mid-traffic again");
      wait_reads();
      assert_line_reset();
      cancel_bursts_from(edge_count + 22);
      wait_line(20);
      release_line_reset();
      wait_line(40);
      check_config();
      check_all_status();
    end
    restart_traffic(nodes, 114);
    wait_line(400);
    drain();
    check_all_status();
    for (int ch = 0; ch < CHANNELS; ch++) check_nodes(ch, nodes[ch]);

    // a reset released in test mode passes straight through
    $display("line_reset: reset in test mode");
    wait_reads();
    assert_line_reset();
    wait_line(5);
    release_line_reset(1'b1);
    wait_line(80);
    test_mode = 1'b0;
    check_config();

    // an access raised in the first clk_reg cycle after a line reset ends
    $display("line_reset: access in the first clk_reg cycle after the release");
    assert_line_reset();
    wait_line(12);
    fork
      release_line_reset();
      begin
        wait (rst_line_n === 1'b1);
        write_register(REG_LOCK_COUNT, 50);
      end
    join
    expect_register(REG_LOCK_COUNT, 50, "LOCK_COUNT written right after a line reset");

    // accesses cut by a line reset at steps across their handshake
    $display("line_reset: accesses cut by a line reset");
    for (int step = 0; step < 42; step++) cut_access_by_line_reset(step);
    $display("line_reset: %0d accesses finished before the reset, %0d acknowledged inside it, %0d carried out after it",
             cut_before, cut_inside, cut_after);
    if (cut_before == 0 || cut_after == 0) stimulus_error("the line reset steps do not straddle the handshake");
    check_config();
    check_node(3, 41);
    end_run();
  endtask

  // Rewrite the node state that a cut update may have left, then start the schedulers.
  task automatic restart_traffic(logic [63:0] nodes [CHANNELS], int rtt);
    write_register(REG_RTT, rtt);
    for (int ch = 0; ch < CHANNELS; ch++) begin
      for (int node = 0; node < NODES; node++)
        if (nodes[ch][node]) configure_node(ch, node, ch == 0 ? 32 : 40, NODE_ANSWER);
      set_map(ch, nodes[ch]);
    end
    set_control('1, '1);
  endtask

  // Cut one access with a line reset. A write acknowledged before the release is undone, a later one holds.
  task automatic cut_access_by_line_reset(int step);
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] old_rtt;
    real fall_delay;
    int kind;
    bit late;
    kind = step % 3;
    old_rtt = 32'(300 + step);
    value = 32'(600 + step);
    write_register(REG_RTT, old_rtt);
    fall_delay = 2.9 + 17.3 * (step / 3) + 5.9 * (step % 3);
    fork
      begin
        case (kind)
          0: register_access(1'b1, REG_RTT, value, data);
          1: register_access(1'b0, REG_RTT, '0, data);
          default: register_access(1'b1, node_address(3, 41, OFFSET), value, data);
        endcase
      end
      begin
        @(negedge clk_reg);
        #(fall_delay);
        rst_line_n = 1'b0;
        wait_line(20);
        release_line_reset();
      end
    join
    late = ack_realtime > line_reset_rise;
    if (late) cut_after++;
    else if (ack_realtime >= line_reset_fall) cut_inside++;
    else cut_before++;
    wait_line(4);

    // check the outcome
    case (kind)
      0: expect_register(REG_RTT, late ? value : RTT_RESET, $sformatf("RTT after a write cut at %0.1f ns", fall_delay));
      1: if (data !== (late ? RTT_RESET : old_rtt))
        fail($sformatf("RTT read cut at %0.1f ns gave %h, expected %h", fall_delay, data, late ? RTT_RESET : old_rtt));
      default: expect_register(node_address(3, 41, OFFSET), value,
                               $sformatf("node state written, cut at %0.1f ns", fall_delay));
    endcase
  endtask

  // Register reset alone in mid-access, with traffic running on.
  task automatic test_register_reset();
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] new_value;
    int target;
    int old_request;
    int node;
    int outcome;
    int expected;
    int rises;
    bit read_after;
    real gap;
    real delay;
    string source;
    write_register(REG_RTT, 80);
    configure_node(0, 2, 32, NODE_ANSWER);
    play_node(0, 2, 12, 14, 5, 0);
    configure_node(2, 30, 40, NODE_ANSWER);
    configure_node(2, 31, 40, NODE_ANSWER);
    play_node(2, 30, 10, 18, -20, 0);
    play_node(2, 31, 11, 18, 20, 8);
    for (int index = 50; index < 54; index++) configure_node(3, index, 32, NODE_SILENT);
    configure_node(3, 60, 32, NODE_SILENT);
    set_map(0, 64'h4);
    set_map(2, 64'hC000_0000);
    set_control('1, 4'b0101);
    wait_line(200);

    // Rounds 0 to 3 cut a write clearly before or clearly after the synchronizer window, the rest step across it.
    for (int round = 0; round < 12; round++) begin
      node = 50 + round % 4;
      old_value = 32'(random.next());
      new_value = ~old_value;
      write_node(3, node, DRIFT, old_value);

      // raise the write at least three clk_reg edges after the last handshake
      repeat (2) @(negedge clk_reg);
      gap = 0.0;
      if (round == 1) wait_reg_phase(7.0, 13.0, gap);
      else if (round == 2) wait_reg_phase(0.0, 13.0, gap);
      reg_write = 1'b1;
      reg_addr = node_address(3, node, DRIFT);
      reg_wdata = new_value;
      reg_req = 1'b1;
      access_state = 1;
      request_time = line_time_now();
      register_requested(reg_addr, new_value, request_time, 1'b1);

      // cut it with the register reset
      case (round)
        0: delay = 3.0 - REG_PERIOD / 2.0;
        1: delay = 2.0;
        2: delay = gap + line_period + 5.0;
        3: delay = 60.0;
        default: delay = 1.0 + 3.3 * (round - 4);
      endcase
      #(REG_PERIOD / 2.0 + delay);
      outcome = cut_by_register_reset();
      if (round < 4) begin
        expected = round < 2 ? CUT_DROPPED : CUT_COMPLETED;
        if (outcome != expected)
          stimulus_error($sformatf("round %0d cut lands %0s, meant %0s", round, outcome_name(outcome),
                                   outcome_name(expected)));
      end
      if (delay < 0.0)
        $display("reg_reset: round %0d, rst_reg_n falls %0.1f ns before the clk_reg edge that would take the write",
                 round, -delay);
      else if (cut_gap > delay)
        $display("reg_reset: round %0d, rst_reg_n falls %0.1f ns after the write's clk_reg edge, before any clk_line edge",
                 round, delay);
      else
        $display("reg_reset: round %0d, clk_line edge %0.1f ns and rst_reg_n %0.1f ns after the write's clk_reg edge, %0s",
                 round, cut_gap, delay, outcome == CUT_EITHER ? "either outcome" :
                 (outcome == CUT_DROPPED ? "write dropped" : "write completes"));

      // a request during the reset is ignored
      repeat (2) @(negedge clk_reg);
      reg_addr = node_address(3, 60, SLOT);
      reg_wdata = 32'h0000_0077;
      reg_req = 1'b1;
      repeat (2) @(negedge clk_reg);
      reg_req = 1'b0;
      repeat (2) @(negedge clk_reg);

      // release and raise a read in the same cycle
      rst_reg_n = 1'b1;
      register_access(1'b0, REG_ID, '0, data, 1'b1);
      if (data !== ID_VALUE) fail($sformatf("first read after the register reset gave %h", data));
      read_node(3, node, DRIFT);
      $display("reg_reset: the cut write %0s", last_node_read == new_value ? "took effect" :
               (last_node_read == old_value ? "was dropped" : "left neither value"));
      if (outcome == CUT_DROPPED && last_node_read !== old_value)
        fail($sformatf("node write cut %0.1f ns after its clk_reg edge, before the first clk_line edge, took effect",
                       delay));
      if (outcome == CUT_COMPLETED && last_node_read !== new_value)
        fail($sformatf("node write cut %0.1f ns after its clk_reg edge, past the second clk_line edge, was dropped",
                       delay));
      read_node(3, 60, SLOT);
      write_node(3, node, OFFSET, 32'(round));
      read_node(3, node, OFFSET);
      wait_line(40);
    end
    $display("reg_reset: cut writes dropped %0d, completed %0d, either outcome allowed %0d", cut_outcomes[CUT_DROPPED],
             cut_outcomes[CUT_COMPLETED], cut_outcomes[CUT_EITHER]);

    // Give node 20 a late delimiter and a long slot. Its update then stays open for most of the handshake, and no
    // later update comes before the reads.
    configure_node(1, 20, 96, NODE_ANSWER);
    play_node(1, 20, 12, 14, 0, 0);
    node_fault[1][20] = FAULT_LATE_DELIMITER;
    configure_node(1, 21, 32, NODE_SILENT);
    set_map(1, 64'h10_0000);
    set_control('1, 4'b0111);

    // Rounds 4 to 6 raise a read after the release, which must return node 21's data and not the cut write's.
    for (int round = 0; round < 7; round++) begin
      read_after = round >= 4;
      old_value = 32'(random.next());
      new_value = ~old_value ^ 32'h00FF_0000;
      $display("reg_reset: round %0d, register reset while a write waits for node 20's update, then a %0s", round,
               read_after ? "read" : "write");

      // cut a write that waits for the update
      wait_into_burst(1, 20, 1, target);
      reg_write = 1'b1;
      reg_addr = node_address(1, 20, DRIFT);
      reg_wdata = old_value;
      reg_req = 1'b1;
      access_state = 1;
      old_request = line_time_now();
      register_requested(reg_addr, old_value, old_request, 1'b1);
      @(posedge clk_reg);
      #(26.0 + 3.0 * (round % 4));
      if (cut_by_register_reset() != CUT_COMPLETED) stimulus_error("the held write is cut before the line side has it");

      // access node 21 in the first cycle after release
      @(negedge clk_reg);
      rst_reg_n = 1'b1;
      rises = ack_rises;
      if (read_after) read_node(1, 21, DRIFT, 1'b1);
      else register_access(1'b1, node_address(1, 21, DRIFT), new_value, data, 1'b1);
      wait_line(MODEL_LAG + 4);
      $display("reg_reset: old write at %0d, update from %0d to %0d, new access at %0d, acknowledged at %0d",
               old_request, target, node_close_time[1][20], request_time, ack_time);
      if (ack_rises != rises + 1)
        fail($sformatf("%0d acknowledges for the first access after the register reset", ack_rises - rises));
      if (node_close_time[1][20] < target)
        fail($sformatf("access to node 21 acknowledged at %0d while node 20's update is open", ack_time));
      else if (ack_time <= node_close_time[1][20])
        fail($sformatf("access to node 21 acknowledged at %0d, before node 20's update closed at %0d", ack_time,
                       node_close_time[1][20]));
      if (read_after && last_node_read === old_value)
        fail($sformatf("read of node 21 returned %h, the data of the cut write to node 20", last_node_read));

      // read both nodes back
      if (!read_after) read_node(1, 21, DRIFT);
      read_node(1, 20, DRIFT);
      source = "the value of its update";
      if (last_node_read == old_value) source = "the cut write's data";
      if (last_node_read == new_value) source = "the new write's data";
      $display("reg_reset: node 20 read %s", source);
      wait_reads();
    end
    drain();
    check_all_status();
    check_nodes(0, 64'h4);
    check_nodes(1, 64'h30_0000);
    check_nodes(2, 64'hC000_0000);
    end_run();
  endtask

  // Back-pressure on the readout links, up to a full buffer.
  task automatic test_overflow();
    int first_grant [CHANNELS];
    int stored;
    int capacity;
    int pairs;
    logic [CHANNELS-1:0] running;
    logic [CHANNELS-1:0] still;
    write_register(REG_RTT, 64);
    configure_node(0, 1, 200, NODE_ANSWER);
    play_node(0, 1, 12, 180, 7, 0);
    configure_node(1, 2, 200, NODE_ANSWER);
    play_node(1, 2, 12, 181, -9, 8);
    configure_node(2, 3, 120, NODE_ANSWER);
    play_node(2, 3, 12, 100, 0, 0);
    configure_node(3, 4, 64, NODE_ANSWER);
    play_node(3, 4, 11, 33, 3, 0);
    for (int ch = 0; ch < CHANNELS; ch++) set_map(ch, 64'h1 << (ch + 1));
    ready_mode[0] = READY_LOW;
    ready_mode[1] = READY_RANDOM;
    ready_mode[2] = READY_LOW;
    $display("overflow: filling channel 0's buffer");
    set_control('1, '1);
    wait_line(300);
    ready_mode[2] = READY_HIGH;
    while (grants_seen[0] < 8) wait_line(8);
    set_control('1, 4'b1110);
    while (!channel_idle_but_words(0)) wait_line(8);
    wait_line(40);
    $display("overflow: draining channel 0");
    overflow_mode[0] = 1'b1;
    drop_before[0] = now;
    ready_mode[0] = READY_HIGH;
    while (fill_phase_open(0)) wait_line(8);
    if (cut_bursts[0] + dropped_bursts[0] == 0) fail("channel 0 never overflowed");
    if (fill_words[0] < BUFFER_WORDS || fill_words[0] > BUFFER_WORDS + READ_STAGE_WORDS)
      fail($sformatf("channel 0 held %0d words when full", fill_words[0]));
    status_add(0, OVERFLOWS, cut_bursts[0] + dropped_bursts[0]);
    overflow_mode[0] = 1'b0;
    $display("overflow: %0d words held, %0d bursts cut, %0d dropped", fill_words[0], cut_bursts[0], dropped_bursts[0]);
    capacity = fill_words[0];
    set_control('1, '1);
    wait_line(500);
    drain();
    check_all_status();

    // short bursts run out of burst places long before words
    $display("overflow: more bursts than the buffer holds on every channel");
    for (int ch = 0; ch < CHANNELS; ch++) begin
      write_node(ch, ch + 1, SLOT, 64);
      play_node(ch, ch + 1, 12, 33 - 4 * ch, 5 * ch - 7, 0);
      ready_mode[ch] = READY_LOW;
      first_grant[ch] = grants_seen[ch];
    end
    set_control('1, '1);
    for (int ch = 0; ch < CHANNELS; ch++) while (grants_seen[ch] < first_grant[ch] + BUFFER_BURSTS + 4) wait_line(8);
    set_control('1, '0);
    for (int ch = 0; ch < CHANNELS; ch++) while (!channel_idle_but_words(ch)) wait_line(8);
    wait_line(40);
    for (int ch = 0; ch < CHANNELS; ch++) begin
      stored = expected_bursts[ch].size();
      if (stored < BUFFER_BURSTS + 3) stimulus_error($sformatf("channel %0d sent only %0d bursts", ch, stored));
      while (expected_bursts[ch].size() > BUFFER_BURSTS) void'(expected_bursts[ch].pop_back());
      status_add(ch, OVERFLOWS, stored - BUFFER_BURSTS);
      $display("overflow: channel %0d, %0d bursts arrived, the first %0d kept", ch, stored, BUFFER_BURSTS);
      ready_mode[ch] = READY_HIGH;
    end
    wait_line(200);
    set_control('1, '1);
    wait_line(300);
    drain();
    check_all_status();
    for (int ch = 0; ch < CHANNELS; ch++) check_node(ch, ch + 1);

    // size bursts from the first fill
    $display("overflow: odd bursts around a full buffer of %0d words", capacity);
    for (int ch = 1; ch < 3; ch++) begin
      for (int index = 0; index < 6; index++) begin
        pairs = fill_pairs(ch, index, capacity);
        write_node(ch, 8 + index, SLOT, pairs + 18);
        play_node(ch, 8 + index, 12, pairs, 5 * index - 9, 0);
      end
      set_map(ch, 64'h3F00);
    end

    // one long node on channel 3
    write_node(3, 8, SLOT, 219);
    play_node(3, 8, 12, 201, 6, 0);
    set_map(3, 64'h100);
    for (int ch = 1; ch < CHANNELS; ch++) begin
      ready_mode[ch] = READY_LOW;
      first_grant[ch] = grants_seen[ch];
    end
    running = 4'b1110;
    set_control('1, running);
    while (running != '0) begin
      wait_line(8);
      still = running;
      for (int ch = 1; ch < CHANNELS; ch++)
        if (grants_seen[ch] >= first_grant[ch] + (ch == 3 ? 7 : 6)) still[ch] = 1'b0;
      if (still != running) begin
        running = still;
        set_control('1, running);
      end

      // Resume channel 3's readout inside its cut burst. Space then frees while the rest of that burst arrives.
      if (ready_mode[3] == READY_LOW && expected_bursts[3].size() >= 6 &&
          now >= expected_bursts[3][5].delimiter_time + 60) begin
        $display("overflow: channel 3 readout resumed inside the burst of node %0d", expected_bursts[3][5].tag);
        overflow_mode[3] = 1'b1;
        drop_before[3] = now;
        ready_mode[3] = READY_HIGH;
      end
    end
    for (int ch = 1; ch < CHANNELS; ch++) while (!channel_idle_but_words(ch)) wait_line(8);
    wait_line(40);
    for (int ch = 1; ch < 3; ch++) begin
      overflow_mode[ch] = 1'b1;
      drop_before[ch] = now;
      ready_mode[ch] = READY_HIGH;
    end
    for (int ch = 1; ch < CHANNELS; ch++) while (fill_phase_open(ch)) wait_line(8);

    // check each channel's outcome
    for (int ch = 1; ch < CHANNELS; ch++) begin
      $display("overflow: channel %0d, %0d words held, %0d bursts cut, %0d dropped", ch, fill_words[ch], cut_bursts[ch],
               dropped_bursts[ch]);
      status_add(ch, OVERFLOWS, cut_bursts[ch] + dropped_bursts[ch]);
      overflow_mode[ch] = 1'b0;
    end
    if (cut_bursts[1] != 1 || cut_tag[1] != 12 || cut_words[1] != cut_size[1] - 1 || dropped_bursts[1] == 0)
      fail($sformatf("channel 1 cut node %0d after %0d of %0d words, %0d bursts dropped", cut_tag[1], cut_words[1],
                     cut_size[1], dropped_bursts[1]));
    if (cut_bursts[2] != 0 || fill_words[2] != capacity || dropped_bursts[2] == 0)
      fail($sformatf("channel 2 held %0d words with %0d cut and %0d dropped", fill_words[2], cut_bursts[2],
                     dropped_bursts[2]));
    if (cut_bursts[3] != 1 || cut_tag[3] != 8 || dropped_bursts[3] != 0)
      fail($sformatf("channel 3 cut node %0d with %0d cut and %0d dropped", cut_tag[3], cut_bursts[3],
                     dropped_bursts[3]));
    drain();
    for (int ch = 1; ch < CHANNELS; ch++) check_status(ch);
    end_run();
  endtask

  // Size the bursts of the last overflow phase in pairs. Four even bursts come first. On channel 1 they leave
  // room for all but the lone last pair of the fifth, and on channel 2 for exactly all of it.
  function automatic int fill_pairs(int ch, int index, int capacity);
    int filler;
    if (index == 4) return 201;
    if (index == 5) return 37;
    filler = ch == 1 ? capacity + 1 - 101 : capacity - 101;
    return 2 * (filler / 4 + (index < filler % 4 ? 1 : 0));
  endfunction

  // Drop what a full buffer dropped, and say whether words of the fill phase are still to come.
  function automatic bit fill_phase_open(int ch);
    readout_burst burst;
    while (droppable(ch)) begin
      void'(expected_bursts[ch].pop_front());
      dropped_bursts[ch]++;
    end
    if (expected_bursts[ch].size() == 0) return 1'b0;
    burst = expected_bursts[ch][0];
    return burst.delimiter_time < drop_before[ch];
  endfunction

  function automatic bit channel_idle_but_words(int ch);
    return records[ch].count() == 0 && !aligners[ch].busy() && burst_end_sample[ch] < 80 * (edge_count - 8) &&
           config_events.size() == 0;
  endfunction

  // Code errors, missing delimiters, failed locks, missed grants and unsolicited bursts, each on every channel.
  task automatic test_errors();
    int target;
    int silent;
    int missed_before [2];
    int silent_before [2];
    logic [63:0] nodes [CHANNELS];
    write_register(REG_RTT, 96);
    for (int ch = 0; ch < CHANNELS; ch++) begin
      for (int index = 0; index < 9; index++) configure_node(ch, error_node(ch, index), 64, NODE_ANSWER);
      play_node(ch, error_node(ch, 0), 12, 20, 9 + ch, 0);
      node_fault[ch][error_node(ch, 0)] = FAULT_CODES;
      play_node(ch, error_node(ch, 1), 12, -3, -9 - ch, 0);
      node_spread[ch][error_node(ch, 1)] = 60;
      play_node(ch, error_node(ch, 2), 10, 14, ch, 0);
      node_fault[ch][error_node(ch, 2)] = FAULT_NO_DELIMITER;
      play_node(ch, error_node(ch, 3), 12, 14, 30 + ch, 0);
      node_fault[ch][error_node(ch, 3)] = FAULT_LONG_PREAMBLE;
      play_node(ch, error_node(ch, 4), 12, 14, 1 + ch, 0);
      node_fault[ch][error_node(ch, 4)] = FAULT_LATE_DELIMITER;
      play_node(ch, error_node(ch, 5), 12, 14, 2 * ch, 0);
      node_fault[ch][error_node(ch, 5)] = FAULT_SLOW_PREAMBLE;
      play_node(ch, error_node(ch, 6), 12, 14, 5 - ch, 0);
      node_fault[ch][error_node(ch, 6)] = FAULT_SHORT;
      play_node(ch, error_node(ch, 7), 12, -4, -3 + ch, 0);
      node_fault[ch][error_node(ch, 7)] = FAULT_NO_END;
      node_spread[ch][error_node(ch, 7)] = 60;
      node_mode[ch][error_node(ch, 8)] = NODE_SILENT;
      nodes[ch] = '0;
      for (int index = 0; index < 9; index++) nodes[ch][error_node(ch, index)] = 1'b1;
      set_map(ch, nodes[ch]);
    end
    ready_mode[2] = READY_RANDOM;
    $display("errors: faulty bursts on every channel");
    set_control('1, '1);
    wait_line(300);

    // node state accesses while an update is open and then fails
    for (int ch = 0; ch < CHANNELS; ch++) begin
      wait_into_burst(ch, error_node(ch, 5), 1, target);
      write_node(ch, error_node(ch, 5), OFFSET, 32'h0BAD_0FF5 + ch);
      read_node(ch, error_node(ch, 5), PHASE);
      wait_into_burst(ch, error_node(ch, 3), 2, target);
      read_node(ch, error_node(ch, 3), DRIFT);
      write_node(ch, error_node(ch, 3), DRIFT, 32'hFFFF_0123 - ch);
      read_node(ch, error_node(ch, 3), DRIFT);
      wait_into_burst(ch, error_node(ch, 2), 1, target);
      write_node(ch, error_node(ch, 2), PHASE, 32'h0001_0000 + ch);
    end
    wait_line(300);
    drain();
    check_all_status();

    // chain of three on channels 0 and 1, the first silent
    $display("errors: silent node in a chain of 32-cycle slots");
    for (int ch = 0; ch < 2; ch++) begin
      silent = chain_node(ch);
      write_node(ch, silent, SLOT, 32);
      node_mode[ch][silent] = NODE_SILENT;
      configure_node(ch, silent + 1, 32, NODE_ANSWER);
      configure_node(ch, silent + 2, 32, NODE_ANSWER);
      missed_before[ch] = status_count[ch][MISSED_GRANTS];
      silent_before[ch] = node_grants[ch][silent];
      set_map(ch, 64'h7 << silent);
    end

    // Node 45 comes just under 3 cycles early, the earliest arrival that still finds the silent grant dropped.
    play_node(0, chain_node(0) + 1, 12, 14, -236, 0);
    play_node(0, chain_node(0) + 2, 12, 14, 150, 0);
    play_node(1, chain_node(1) + 1, 12, 13, -120, 0);
    node_spread[1][chain_node(1) + 1] = 110;
    play_node(1, chain_node(1) + 2, 9, 14, -200, 0);

    // Bursts without a delimiter on channels 2 and 3 get long slots, so that no later detection ends a wait early.
    for (int ch = 2; ch < CHANNELS; ch++) begin
      write_node(ch, chain_node(ch), SLOT, 72);
      play_node(ch, chain_node(ch), 12, 14, 30 * ch, 0);
      node_fault[ch][chain_node(ch)] = FAULT_NO_DELIMITER;
      write_node(ch, chain_node(ch) + 1, SLOT, 72);
      play_node(ch, chain_node(ch) + 1, 12, 14, -30 * ch, 0);
      node_fault[ch][chain_node(ch) + 1] = FAULT_BAD_DELIMITER;
      set_map(ch, 64'h3 << chain_node(ch));
    end
    set_control('1, '1);

    // write each failing node's state inside its update
    $display("errors: node state writes inside updates that find no delimiter");
    for (int ch = 2; ch < CHANNELS; ch++) begin
      wait_into_burst(ch, chain_node(ch), 3 * ch - 5, target);
      write_node(ch, chain_node(ch), DRIFT, 32'h0D0E_0000 + ch);
      wait_into_burst(ch, chain_node(ch) + 1, 4 * ch - 7, target);
      write_node(ch, chain_node(ch) + 1, DRIFT, 32'h0BAD_0000 + ch);
    end
    for (int round = 0; round < 4; round++) begin
      wait_line(40);
      read_node(round % 2, chain_node(round % 2) + 1 + round / 2, OFFSET);
    end
    drain();
    for (int ch = 0; ch < 2; ch++) begin
      silent = chain_node(ch);
      $display("errors: channel %0d, %0d grants to the silent node, %0d missed", ch,
               node_grants[ch][silent] - silent_before[ch], status_count[ch][MISSED_GRANTS] - missed_before[ch]);
      if (status_count[ch][MISSED_GRANTS] - missed_before[ch] != node_grants[ch][silent] - silent_before[ch])
        stimulus_error($sformatf("channel %0d model misses grants other than the silent node's", ch));
      for (int node = silent + 1; node <= silent + 2; node++)
        for (int word = OFFSET; word <= DRIFT; word++) read_node(ch, node, word);
    end
    for (int ch = 2; ch < CHANNELS; ch++) begin
      read_node(ch, chain_node(ch), DRIFT);
      read_node(ch, chain_node(ch) + 1, DRIFT);
    end

    // unsolicited bursts with no grant outstanding
    $display("errors: unsolicited bursts");
    for (int ch = 0; ch < CHANNELS; ch++) begin
      inject_burst(ch, edge_count + 20 + 7 * ch, 12);
      inject_burst(ch, edge_count + 80 + 5 * ch, 9);
    end
    wait_line(160);
    check_all_status();

    // clear two channels' status; bits above the channels do nothing
    write_register(REG_STATUS_CLEAR, 32'hFFFF_FFF5);
    wait_line(4);
    check_all_status();
    expect_register(REG_STATUS_CLEAR, '0, "STATUS_CLEAR");
    for (int ch = 0; ch < CHANNELS; ch++) check_nodes(ch, nodes[ch]);
    end_run();
  endtask

  // Number the nodes of the error run so that each channel uses its own.
  function automatic int error_node(int ch, int index);
    return 10 * ch + index + 1;
  endfunction

  function automatic int chain_node(int ch);
    return 44 + 4 * ch;
  endfunction

  // The shortest preamble on every channel at four lock thresholds.
  task automatic test_short_preamble();
    int thresholds [4];
    logic [63:0] vote_nodes [CHANNELS];
    thresholds[0] = 40;
    thresholds[1] = 100;
    thresholds[2] = 127;
    thresholds[3] = 10;
    write_register(REG_RTT, 64);
    for (int ch = 0; ch < CHANNELS; ch++) begin
      configure_node(ch, 10 + ch, 32, NODE_ANSWER);
      play_node(ch, 10 + ch, 8, 14, 13 * ch - 20, ch == 1 ? 24 : 0);
      configure_node(ch, 20 + ch, 32, NODE_ANSWER);
      play_node(ch, 20 + ch, 8, 14, 13 * ch - 19, ch == 2 ? 100 : 0);
      node_spread[ch][10 + ch] = 40;
      set_map(ch, (64'h1 << (10 + ch)) | (64'h1 << (20 + ch)));
    end
    for (int phase = 0; phase < 4; phase++) begin
      $display("short_preamble: LOCK_COUNT %0d", thresholds[phase]);
      write_register(REG_LOCK_COUNT, thresholds[phase]);
      set_control('1, '1);
      wait_line(320);
      drain();
      check_all_status();
      write_register(REG_STATUS_CLEAR, phase == 1 ? 32'h5 : 32'hF);
    end
    for (int ch = 0; ch < CHANNELS; ch++) check_nodes(ch, (64'h1 << (10 + ch)) | (64'h1 << (20 + ch)));

    // skewed and tied preambles at thresholds near the sums they reach, each arrival read back
    for (int ch = 0; ch < CHANNELS; ch++) begin
      vote_nodes[ch] = '0;
      for (int node = 28 + ch; node < 64; node += 12) begin
        configure_node(ch, node, 48, NODE_ANSWER);
        play_node(ch, node, 8, 14, 7 * ch - 11, 0);
        vote_nodes[ch][node] = 1'b1;
      end

      // a tie late and a tie early, one sample further along at each burst
      node_jitter[ch][28 + ch] = 100;
      node_step_low[ch][28 + ch] = 1;
      node_step_high[ch][28 + ch] = 1;
      node_jitter[ch][40 + ch] = 101;
      node_step_low[ch][40 + ch] = 1;
      node_step_high[ch][40 + ch] = 1;
      node_skew[ch][52 + ch] = 90;
      node_spread[ch][52 + ch] = 160;
      set_map(ch, vote_nodes[ch]);
    end
    for (int phase = 0; phase < 4; phase++) begin
      $display("short_preamble: skewed and tied preambles at LOCK_COUNT %0d", 40 + 14 * phase);
      write_register(REG_LOCK_COUNT, 40 + 14 * phase);
      set_control('1, '1);
      for (int round = 0; round < 3; round++)
        for (int ch = 0; ch < CHANNELS; ch++)
          for (int node = 28 + ch; node < 64; node += 12) read_node(ch, node, OFFSET);
      drain();
      check_all_status();
      write_register(REG_STATUS_CLEAR, 32'hF);
    end
    for (int ch = 0; ch < CHANNELS; ch++) check_nodes(ch, vote_nodes[ch]);
    end_run();
  endtask

  // One node back-to-back at the longest round trip, every update read back.
  task automatic test_long_rtt();
    int burst_count;
    int target;
    int rotation;
    int first_delimiter [CHANNELS];
    int waited;
    int missed_before;
    int silent_before;
    int silent_grants;
    logic [31:0] data;
    write_register(REG_RTT, 512);
    configure_node(2, 5, 32, NODE_ANSWER);
    play_node(2, 5, 12, 14, 40, 4);
    node_step_low[2][5] = -30;
    node_step_high[2][5] = 30;
    configure_node(0, 9, 100, NODE_ANSWER);
    play_node(0, 9, 12, 60, -15, 0);
    set_map(2, 64'h20);
    set_map(0, 64'h200);
    $display("one_node: 16 grants outstanding on channel 2");
    set_control('1, 4'b0101);
    rotation = 0;
    burst_count = 0;
    while (delimiters[2] < 44) begin
      // land register writes inside open updates
      if (delimiters[2] >= 8 && burst_count == 0 || delimiters[2] >= 20 && burst_count == 1) begin
        wait_into_burst(2, 5, 1, target);
        if (burst_count == 0) write_node(2, 5, DRIFT, 32'h0000_4000);
        else write_node(2, 5, PHASE, {16'd1000, 16'h5555});
        $display("one_node: node write raised at %0d, burst detected at %0d", request_time, target);
        burst_count++;
      end
      read_node(2, 5, rotation % 3);
      rotation++;
    end
    drain();
    check_node(2, 5);
    check_node(0, 9);
    check_all_status();

    // bursts within 5 cycles of E on channels 1 to 3
    $display("one_node: late and early bursts at RTT 512, no grant held back");
    configure_node(1, 13, 32, NODE_ANSWER);
    play_node(1, 13, 12, 12, 396, 0);

    // shortest bursts, so that a late burst and an early one meet at the 4-cycle guard
    configure_node(2, 14, 32, NODE_ANSWER);
    play_node(2, 14, 8, 8, 0, 0);
    node_spread[2][14] = 390;
    configure_node(2, 15, 32, NODE_ANSWER);
    play_node(2, 15, 12, 8, 0, 0);
    node_spread[2][15] = 390;
    configure_node(3, 16, 32, NODE_ANSWER);
    play_node(3, 16, 8, 14, 396, 0);
    set_map(1, 64'h1 << 13);
    set_map(2, 64'h3 << 14);
    set_map(3, 64'h1 << 16);

    // Silence the middle node of a chain on channel 0. Each of its grants keeps a place until E + 16, and at RTT 512
    // the record must still take every grant at the slot length.
    configure_node(0, 20, 32, NODE_ANSWER);
    play_node(0, 20, 12, 14, 0, 0);
    configure_node(0, 21, 32, NODE_SILENT);
    configure_node(0, 22, 32, NODE_ANSWER);
    play_node(0, 22, 12, 14, 30, 0);
    set_map(0, 64'h7 << 20);
    read_register(channel_address(0, MISSED_GRANTS), data);
    missed_before = int'(data[11:0]);
    silent_before = node_grants[0][21];
    $display("one_node: silent node in a chain at RTT 512, every grant at the slot length");
    for (int ch = 0; ch < CHANNELS; ch++) begin
      never_hold[ch] = 1'b1;
      held_grants[ch] = 0;
      longest_hold[ch] = 0;
      first_delimiter[ch] = delimiters[ch];
    end
    set_control('1, '1);
    waited = 0;
    while ((delimiters[0] < first_delimiter[0] + 24 || delimiters[1] < first_delimiter[1] + 20 ||
            delimiters[2] < first_delimiter[2] + 20 || delimiters[3] < first_delimiter[3] + 20) && waited < 2400) begin
      wait_line(16);
      waited += 16;
    end
    silent_grants = node_grants[0][21] - silent_before;
    if (silent_grants < 10) stimulus_error($sformatf("only %0d grants to the silent node", silent_grants));
    drain();
    for (int ch = 0; ch < CHANNELS; ch++) begin
      $display("one_node: channel %0d, %0d grants held back, longest %0d cycles past the slot", ch, held_grants[ch],
               longest_hold[ch]);
      never_hold[ch] = 1'b0;
    end

    // every grant of the silent node is missed
    silent_grants = node_grants[0][21] - silent_before;
    read_register(channel_address(0, MISSED_GRANTS), data);
    $display("one_node: %0d grants to the silent node, MISSED_GRANTS up by %0d", silent_grants,
             int'(data[11:0]) - missed_before);
    if (int'(data[11:0]) - missed_before != silent_grants)
      fail($sformatf("channel 0 MISSED_GRANTS rose by %0d for %0d grants to the silent node",
                     int'(data[11:0]) - missed_before, silent_grants));
    check_all_status();
    check_nodes(0, 64'h5 << 20);
    check_node(1, 13);
    check_nodes(2, 64'h3 << 14);
    check_node(3, 16);
    set_map(2, 64'h20);

    // a round trip of 31 slots fills the grant record, and each detection then frees a place
    $display("one_node: full grant record at RTT 1000");
    write_register(REG_RTT, 1000);
    first_delimiter[2] = delimiters[2];
    set_control('1, 4'b0100);
    while (delimiters[2] < first_delimiter[2] + 24) wait_line(16);
    drain();
    check_node(2, 5);
    check_all_status();

    // detections one cycle later each time, across the miss limit E + 16 of their grant
    $display("one_node: detections across the miss limit");
    write_register(REG_RTT, 100);
    for (int ch = 0; ch < CHANNELS; ch++) begin
      configure_node(ch, 33 + ch, 64 + 16 * ch, NODE_ANSWER);
      play_node(ch, 33 + ch, 12, 14, 80 * (12 + 12) + 2 + 10 + 17 * ch, 0);
      node_step_low[ch][33 + ch] = 80;
      node_step_high[ch][33 + ch] = 80;
      set_map(ch, 64'h1 << (33 + ch));
    end
    set_control('1, '1);
    wait_line(1400);
    drain();
    check_all_status();
    for (int ch = 0; ch < CHANNELS; ch++) check_node(ch, 33 + ch);
    end_run();
  endtask

  // Find the line time of the next burst of a node that has not yet started.
  function automatic int next_burst_start(int ch, int node);
    int start_time;
    for (int index = 0; index < schedule[ch].size(); index++) begin
      start_time = schedule[ch][index].start_sample / 80 - line_zero;
      if (schedule[ch][index].node == node && start_time > now + 2) return start_time;
    end
    return -1;
  endfunction

  // Wait until the given number of cycles into the next burst of a node, once the bench has placed it.
  task automatic wait_into_burst(int ch, int node, int cycles, output int start_time);
    int waited;
    waited = 0;
    start_time = next_burst_start(ch, node);
    while (start_time < 0) begin
      wait_line(4);
      waited += 4;
      if (waited > 4000) begin
        fail($sformatf("channel %0d node %0d sends no burst", ch, node));
        finish_run();
      end
      start_time = next_burst_start(ch, node);
    end
    while (now < start_time + cycles) @(negedge clk_line);
  endtask

  // Channel disable and enable in the middle of bursts, on each channel in turn.
  task automatic test_enable();
    int target;
    logic [CHANNELS-1:0] others;
    write_register(REG_RTT, 96);
    for (int ch = 0; ch < CHANNELS; ch++) begin
      configure_node(ch, 14, 80, NODE_ANSWER);
      play_node(ch, 14, 12, 50 - 7 * ch, 6 + ch, 0);
      configure_node(ch, 15, 80, NODE_ANSWER);
      play_node(ch, 15, 12, 50, -6 - 3 * ch, 0);
      set_map(ch, 64'hC000);
    end
    set_control('1, '1);
    wait_line(300);

    for (int ch = 0; ch < CHANNELS; ch++) begin
      others = ~(CHANNELS'(1) << ch);

      // disable inside a burst's payload
      wait_into_burst(ch, 14, 16, target);
      $display("disable: clearing channel %0d enable inside a burst", ch);
      set_control(others, '1);
      wait_line(300);

      // enable again inside a burst that must be ignored
      wait_into_burst(ch, 15, 4, target);
      $display("disable: setting channel %0d enable inside a burst", ch);
      set_control('1, '1);
      wait_line(400);

      // disable again just after a detection, before its delimiter
      wait_into_burst(ch, 14, 1, target);
      $display("disable: clearing channel %0d enable inside a preamble", ch);
      set_control(others, '1);
      wait_line(200);
      wait_into_burst(ch, 14, 6, target);
      set_control('1, '1);
      wait_line(300);
    end
    drain();
    check_all_status();
    for (int ch = 0; ch < CHANNELS; ch++) check_nodes(ch, 64'hC000);
    end_run();
  endtask

  // Ranging requests: beside data grants, on an empty map, and replaced while pending.
  task automatic test_ranging();
    write_register(REG_RTT, 128);
    configure_node(0, 3, 40, NODE_ANSWER);
    play_node(0, 3, 12, 14, 10, 0);
    configure_node(0, 9, 48, NODE_ANSWER);
    play_node(0, 9, 12, 14, -77, 0);
    configure_node(2, 17, 32, NODE_ANSWER);
    play_node(2, 17, 12, 14, 150, 0);
    configure_node(3, 20, 32, NODE_ANSWER);
    play_node(3, 20, 12, 14, 0, 0);
    configure_node(3, 21, 36, NODE_ANSWER);
    play_node(3, 21, 11, 14, -200, 0);
    set_map(0, 64'h8);

    // stall every readout link at random, so that words wait beside the next one fetched
    for (int ch = 0; ch < CHANNELS; ch++) ready_mode[ch] = READY_RANDOM;
    set_control('1, 4'b0101);
    wait_line(200);

    $display("ranging: request beside data grants");
    write_register(REG_RANGE, {21'b0, 3'd0, 2'b0, 6'd9});
    wait_line(300);
    $display("ranging: request on a channel with no registered node");
    write_register(REG_RANGE, {21'b0, 3'd2, 2'b0, 6'd17});
    wait_line(300);

    $display("ranging: request replaced while the scheduler is off");
    write_register(REG_RANGE, {21'b0, 3'd3, 2'b0, 6'd20});
    wait_line(8);
    expect_register(REG_RANGE, range_word(), "RANGE pending");
    write_register(REG_RANGE, {21'b0, 3'd3, 2'b0, 6'd21});
    wait_line(8);
    expect_register(REG_RANGE, range_word(), "RANGE replaced");
    set_control('1, 4'b1101);
    wait_line(300);
    expect_register(REG_RANGE, range_word(), "RANGE after its grant");

    $display("ranging: a registered node ranged again");
    write_register(REG_RANGE, {21'b0, 3'd0, 2'b0, 6'd3});
    wait_line(300);
    drain();
    check_all_status();
    check_nodes(0, 64'h208);
    check_node(2, 17);
    check_nodes(3, 64'h30_0000);
    check_config();
    end_run();
  endtask

  // Register map, round robin with map changes, and node state access beside open updates.
  task automatic test_round_robin();
    int quiet_cycles;
    int busy_cycles;
    logic [63:0] nodes [CHANNELS];

    // reset values and field widths
    $display("round_robin: register map");
    check_config();
    check_all_status();
    write_register(REG_CONTROL, 32'hFFFF_FFFF);
    write_register(REG_RTT, 32'hFFFF_FFFF);
    write_register(REG_LOCK_COUNT, 32'hFFFF_FFFF);
    write_register(REG_ID, 32'h1234_5678);
    write_register(channel_address(1, BURSTS), 32'hFFFF);
    for (int index = 0; index < 6; index++) begin
      logic [11:0] unmapped [6];
      unmapped = '{12'h006, 12'h00F, 12'h01A, 12'h3FF, 12'h800, 12'hFFF};
      write_register(unmapped[index], 32'hFFFF_FFFF);
      expect_register(unmapped[index], '0, "unmapped address");
    end
    check_config();
    write_register(REG_CONTROL, CONTROL_RESET);
    write_register(REG_LOCK_COUNT, 40);
    check_all_status();

    nodes[0] = 64'h8000_0002_0000_0021;
    nodes[1] = 64'h0000_8001_0000_0000;
    nodes[2] = 64'h0000_0000_0000_00C0;
    nodes[3] = 64'h0000_0000_0000_0006;
    write_register(REG_RTT, 200);
    for (int ch = 0; ch < CHANNELS; ch++) begin
      for (int node = 0; node < NODES; node++) begin
        if (!nodes[ch][node]) continue;
        configure_node(ch, node, ch == 2 ? 64 : (ch == 3 ? 31 * node - 31 : (node == 47 ? 255 : 32 + 2 * (node % 5))),
                       NODE_ANSWER);
        play_node(ch, node, 12, ch == 2 ? 20 : 14, node - 30, node % 3 == 0 ? 5 : 0);
      end
      set_map(ch, nodes[ch]);
    end
    configure_node(0, 40, 36, NODE_ANSWER);
    play_node(0, 40, 12, 14, 12, 0);
    node_mode[2][7] = NODE_SILENT;
    node_pairs[2][6] = -4;
    node_spread[2][6] = 200;
    node_spread[1][32] = 30;
    node_spread[1][47] = 30;
    ready_mode[1] = READY_RANDOM;

    // node state reads with no traffic give the base access time
    quiet_cycles = 0;
    for (int round = 0; round < 4; round++) begin
      read_node(0, 63, SLOT);
      if (access_cycles > quiet_cycles) quiet_cycles = access_cycles;
    end

    $display("round_robin: traffic");
    set_control('1, '1);
    wait_line(500);

    // change the map while grants flow
    $display("round_robin: map change under traffic");
    write_register(channel_address(0, NODE_MAP_LO), 32'h0000_0020);
    write_register(channel_address(0, NODE_MAP_HI), 32'h8000_0100);
    nodes[0] = 64'h8000_0100_0000_0020;

    // reads of another node are not held by an open update
    busy_cycles = 0;
    for (int round = 0; round < 6; round++) begin
      int target;
      wait_into_burst(0, 5, 2, target);
      read_node(0, 63, OFFSET);
      if (access_cycles > busy_cycles) busy_cycles = access_cycles;
    end
    if (busy_cycles > quiet_cycles + 2)
      fail($sformatf("access to another node took %0d register cycles beside an open update, %0d when quiet",
                     busy_cycles, quiet_cycles));

    // unsolicited bursts on a quiet channel
    drain(4'b1000);
    inject_burst(3, edge_count + 30, 10);
    wait_line(120);
    set_control('1, '1);
    wait_line(300);
    drain();
    check_all_status();
    for (int ch = 0; ch < CHANNELS; ch++) check_nodes(ch, nodes[ch]);
    check_node(0, 63);
    check_node(0, 33);
    check_config();
    end_run();
  endtask

  // Status counters stop at 0xFFF and count again from 0 after a clear.
  task automatic test_saturation();
    int repeats [CHANNELS];
    write_register(REG_RTT, 64);
    for (int ch = 0; ch < CHANNELS; ch++) begin
      configure_node(ch, 2 * ch + 1, 255, NODE_ANSWER);
      play_node(ch, 2 * ch + 1, 12, 236, 4 * ch, 0);
      node_fault[ch][2 * ch + 1] = FAULT_ALL_CODES;
      set_map(ch, 64'h1 << (2 * ch + 1));
    end
    $display("saturation: invalid payload on every channel");
    set_control('1, '1);
    while (status_count[0][CODE_ERRORS] < COUNTER_MAX || status_count[3][CODE_ERRORS] < COUNTER_MAX) begin
      wait_line(500);
      $display("saturation: %0d code errors on channel 0", status_count[0][CODE_ERRORS]);
    end
    wait_line(600);
    drain();
    check_all_status();

    // short bursts with no grant, for failed locks, missed delimiters and found delimiters
    $display("saturation: short unsolicited bursts");
    repeats[0] = COUNTER_MAX + 40;
    repeats[1] = COUNTER_MAX + 40;
    repeats[2] = COUNTER_MAX + 40;
    repeats[3] = COUNTER_MAX + 40;
    play_patterns(repeats);
    check_all_status();

    // a clear after saturation starts the counters from 0
    write_register(REG_STATUS_CLEAR, 32'hF);
    wait_line(4);
    check_all_status();
    repeats[0] = 5;
    repeats[1] = 7;
    repeats[2] = 3;
    repeats[3] = 9;
    play_patterns(repeats);
    check_all_status();
    end_run();
  endtask

  // Give one sample cycle of a channel's short pattern of preamble, delimiter and zero cycles.
  function automatic logic [79:0] pattern_cycle(int ch, int index);
    logic [79:0] preamble;
    logic [79:0] delimiter;
    for (int bit_index = 0; bit_index < 20; bit_index++) begin
      preamble[4 * bit_index +: 4] = bit_index % 2 == 0 ? 4'hF : 4'h0;
      delimiter[4 * bit_index +: 4] = DELIMITER[19 - bit_index] ? 4'hF : 4'h0;
    end
    case (ch)
      // lock fails at a zero preamble cycle 2
      0: return index % 2 == 0 ? preamble : '0;
      // lock at cycle 3 and a zero cycle before the delimiter
      1: return index % 4 < 3 ? preamble : '0;
      // lock at cycle 3, delimiter in cycle 4 and a zero cycle with no payload
      2: return index % 5 < 3 ? preamble : (index % 5 == 3 ? delimiter : '0);
      // lock fails at a zero preamble cycle 3
      default: return index % 3 < 2 ? preamble : '0;
    endcase
  endfunction

  function automatic int pattern_period(int ch);
    case (ch)
      0: return 2;
      1: return 4;
      2: return 5;
      default: return 3;
    endcase
  endfunction

  // Play each channel's pattern the given number of times into the sample ring, a block at a time.
  task automatic play_patterns(int repeats [CHANNELS]);
    int first_edge;
    int filled [CHANNELS];
    int total [CHANNELS];
    int edge_index;
    bit busy;
    for (int ch = 0; ch < CHANNELS; ch++) begin
      filled[ch] = 0;
      total[ch] = repeats[ch] * pattern_period(ch);
    end
    first_edge = edge_count + 16;
    do begin
      busy = 1'b0;
      for (int ch = 0; ch < CHANNELS; ch++) begin
        while (filled[ch] < total[ch] && first_edge + filled[ch] < edge_count + RING / 2) begin
          edge_index = first_edge + filled[ch];
          sample_ring[ch][edge_index % RING] = pattern_cycle(ch, filled[ch]);
          filled[ch]++;
        end
        if (filled[ch] < total[ch]) busy = 1'b1;
      end
      wait_line(RING / 4);
    end while (busy);
    for (int ch = 0; ch < CHANNELS; ch++) burst_end_sample[ch] = 80 * (first_edge + total[ch]);
    while (edge_count < first_edge + total[0] + 40 || edge_count < first_edge + total[1] + 40 ||
           edge_count < first_edge + total[2] + 40 || edge_count < first_edge + total[3] + 40)
      wait_line(16);
  endtask

  // main

  initial begin
    random = new(1);
    initialize_bench();
    test_name = "workload";
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random = new(seed * 32'h9E37_79B9 + 32'h7F4A_7C15);
    watchdog_cycles = test_name == "saturation" ? 40000 : 20000;
    $display("run %s, seed %0d, line period %0.3f ns", test_name, seed, line_period);
    start_run();
    case (test_name)
      "workload": test_workload();
      "line_reset": test_line_reset();
      "reg_reset": test_register_reset();
      "overflow": test_overflow();
      "errors": test_errors();
      "short_preamble": test_short_preamble();
      "one_node": test_long_rtt();
      "disable": test_enable();
      "ranging": test_ranging();
      "round_robin": test_round_robin();
      "saturation": test_saturation();
      default: begin
        fail($sformatf("unknown run %s", test_name));
        finish_run();
      end
    endcase
  end

endmodule
