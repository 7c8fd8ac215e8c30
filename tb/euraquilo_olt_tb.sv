// euraquilo-olt top-level testbench

`timescale 1ns / 1ps

module euraquilo_olt_tb;
  import olt_model_pkg::*;

  localparam int RING = 4096;
  localparam int TRIGGER_HISTORY = 256;
  localparam int SAMPLE_HISTORY = 64;
  localparam int ERROR_LIMIT = 12;
  localparam int ACCESS_WINDOW = 12;
  localparam int WRITE_BACK_CYCLES = 12;
  localparam int ACCESS_LIMIT = 400;
  localparam int ACK_BOUND = 20;
  localparam int ACK_BOUND_AFTER_RESET = 36;
  localparam int AGE_LIMIT = 31;
  localparam int MODEL_LAG = TRIGGER_LATENCY;
  localparam int NEVER = 32'h3FFF_FFFF;
  localparam int LONG_AGO = -1000000;

  // Size the arrays of queues to a power of two
  // At a channel count that is not a power of two, the sign-off bench's simulator replaces a channel's whole
  // queue by the new entry when it pushes one, so these arrays keep unused places.
  localparam int CHANNEL_PLACES = 1 << $clog2(CHANNELS);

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
  localparam int FAULT_VOTE = 10;

  // preambles whose leading position changes in the lock cycle
  localparam int VOTE_NODE = 40;
  localparam int VOTE_CASES = 19;
  localparam int VOTE_LOCK_COUNT = 24;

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
  // A reset this close before the first clk_line edge after the load may still let the request through.
  localparam real CUT_MARGIN = 2.0;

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

  // Name the design by the build's top
  // A derivative fixes its channel count inside a top module of its own, because a bench may not set the block's
  // parameters, so its design file names that module here beside OLT_CHANNELS.
`ifndef OLT_TOP
`define OLT_TOP euraquilo_olt
`endif

  `OLT_TOP dut (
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
  localparam int RUN_CYCLES = 30000;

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
  bit line_pulse;
  bit ack_seen_high;
  bit request_sampled;
  int access_state_sampled;
  bit reg_reset_acted;
  int line_fall_reg_edge;
  int ack_rise_edge;
  int request_low_edges;

  // trigger and line words
  logic [15:0] trigger_history [TRIGGER_HISTORY];
  logic [31:0] scramble_table [FRAME_WORDS];
  logic [31:0] observed_word [CHANNELS];
  logic [15:0] frame_crc [CHANNELS];
  int lag_mismatches [11];
  int lag_samples;
  int words_checked;

  // trigger mask
  trigger_mask_model masks;
  bit control_open;
  bit mask_report;
  int masked_words [CHANNELS];
  int masked_grants [CHANNELS];
  int masked_bursts [CHANNELS];
  int mask_windows;
  int mask_switches;
  int widest_window;

  // samples
  bit late_toggle [CHANNELS];
  logic [79:0] sample_ring [CHANNELS][RING];
  logic [79:0] sample_history [CHANNELS][SAMPLE_HISTORY];
  int burst_end_sample [CHANNELS];
  scheduled_burst_t schedule [CHANNEL_PLACES][$];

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
  int votes_checked;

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

  // last node update per channel, for a detection that meets its write-back
  int update_delimiter [CHANNELS];
  int update_time [CHANNELS];
  int update_node [CHANNELS];
  logic [31:0] update_before [CHANNELS][3];
  bit update_before_known [CHANNELS][3];
  logic [31:0] update_after [CHANNELS][3];
  bit burst_collided [CHANNELS];
  int collisions [CHANNELS];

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

  // earlier ranging request whose grant was chosen before a RANGE write replaced it
  bit range_previous;
  int range_previous_node;
  int range_previous_channel;

  // grants as sent
  int last_grant_node [CHANNELS];
  bit last_grant_ranging [CHANNELS];
  int ranging_grants [CHANNELS][NODES];

  // readout checker
  readout_burst expected_bursts [CHANNEL_PLACES][$];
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
  int master_hold;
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
  int irregular_from [CHANNEL_PLACES][$];
  int irregular_to [CHANNEL_PLACES][$];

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
  int control_outcomes [3];
  real cut_gap;
  real reg_rise_time;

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
    line_pulse = 1'b0;
    ack_seen_high = 1'b0;
    request_sampled = 1'b0;
    access_state_sampled = 0;
    reg_reset_acted = 1'b0;
    line_fall_reg_edge = 0;
    ack_rise_edge = 0;
    request_low_edges = 0;
    master_hold = 0;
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
    votes_checked = 0;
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
    reg_rise_time = -1.0;
    ack_fall_edge = 0;
    ack_rises = 0;
    for (int outcome = 0; outcome < 3; outcome++) begin
      cut_outcomes[outcome] = 0;
      control_outcomes[outcome] = 0;
    end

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
      last_grant_node[ch] = -1;
      last_grant_ranging[ch] = 1'b0;
      for (int node = 0; node < NODES; node++) begin
        ranging_grants[ch][node] = 0;
        default_play(ch, node);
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
    masks = new();
    control_open = 1'b0;
    mask_report = 1'b0;
    mask_windows = 0;
    mask_switches = 0;
    widest_window = 0;
    for (int ch = 0; ch < CHANNELS; ch++) begin
      masked_words[ch] = 0;
      masked_grants[ch] = 0;
      masked_bursts[ch] = 0;
    end
    pending_writes.delete();
    held_writes.delete();
    pending_reads.delete();
    config_events.delete();
    model_restart();
  endfunction

  // Play a node as a fresh run does, silent and with the usual burst shape
  function automatic void default_play(int ch, int node);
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
  endfunction

  // Return the model to the state that a line reset leaves; node state survives.
  function automatic void model_restart();
    config_event_t kept[$];

    // drop the writes that the reset undid and keep requests still waiting for their acknowledge
    foreach (config_events[index]) if (config_events[index].apply_time == NEVER) kept.push_back(config_events[index]);
    config_events = kept;
    masks.clear();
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
    range_previous = 1'b0;
    range_previous_node = 0;
    range_previous_channel = 0;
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
      update_delimiter[ch] = LONG_AGO;
      burst_collided[ch] = 1'b0;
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

  always @(negedge rst_line_n) begin
    line_reset_fall = $realtime;
    line_fall_reg_edge = reg_edge;
  end

  // Pulse rst_line_n from 1 ns to 3 ns after a falling clk_line edge, so that no rising edge meets it.
  always @(negedge clk_line) begin
    if (line_pulse) begin
      #1.0;
      rst_line_n = 1'b0;
      #2.0;
      rst_line_n = 1'b1;
      line_pulse = 1'b0;
    end
  end

  always @(posedge clk_reg) begin
    if (rst_line_n) reg_edges_in_line_reset = 0;
    else reg_edges_in_line_reset++;
  end

  // Note the first clk_reg edge that samples each request. The bench changes reg_req only between edges, so the
  // value read here is the one sampled.
  always @(posedge clk_reg) begin
    reg_edge++;
    reg_rise_time = $realtime;
    if (reg_req === 1'b1) request_low_edges = 0;
    else request_low_edges++;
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
      if (reg_write === 1'b1 && reg_addr === REG_CONTROL) begin
        masks.request(edge_count, reg_wdata);
        control_open = 1'b1;
      end
    end else if (wait_state == WAIT_DONE && reg_req !== 1'b1) begin
      wait_state = WAIT_IDLE;
    end
  end

  always @(negedge rst_line_n) if (wait_state == WAIT_OPEN) wait_exempt = 1'b1;

  // keep the request as each clk_reg edge samples it
  always @(posedge clk_reg) begin
    request_sampled = reg_req === 1'b1;
    access_state_sampled = access_state;
  end

  always @(posedge rst_reg_n) reg_reset_released = 1'b1;

  // Keep the recent clk_line edges and the register port's handshake edges, to judge a transfer cut by rst_reg_n.
  always @(posedge clk_line) begin
    line_edge_time[line_edges % LINE_EDGES_KEPT] = $realtime;
    line_edges++;
  end

  always @(posedge reg_req) request_rise_time = $realtime;

  always @(negedge reg_ack) ack_fall_edge = reg_edge;

  // Close the mask window of a CONTROL write where reg_ack rises; the line edges before it may have loaded it. A
  // write acknowledged by a line reset's first two clk_reg edges is undone, and so is its mask.
  always @(posedge reg_ack) begin
    ack_rises++;
    ack_rise_edge = reg_edge;
    if (control_open && masks != null) begin
      if (acknowledge_stale()) void'(masks.cancel());
      else masks.acknowledge(edge_count);
    end
    control_open = 1'b0;
  end

  // Say whether reg_ack rose at one of the first two clk_reg edges after a line reset fell on the request taken
  // before it. Only an access that the line side finished before the reset is acknowledged there.
  function automatic bit acknowledge_stale();
    return line_reset_fall > take_time && ack_rise_edge > line_fall_reg_edge && ack_rise_edge <= line_fall_reg_edge + 2;
  endfunction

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

    // A pulse in test mode resets the line side before the next edge, which is line time 0. The outputs seen now
    // belong to the time before the pulse.
    if (line_pulse) begin
      line_active = 1'b0;
      line_reset_started();
      line_reset_rise = $realtime + 3.0;
      line_zero = next_edge;
      line_active = 1'b1;
      model_restart();
      now = 0;
      trig_cmd = 16'(random.next());
      trigger_history[0] = trig_cmd;
      drive_samples(next_edge, 1'b1);
      return;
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
    masks.retire(tau + line_zero);
    report_mask_writes();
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

  // The CRC is predicted over the trigger field that the mask leaves, with the control field as sent.
  function automatic void check_word(int ch, int tau, logic [31:0] word);
    int position;
    int frame;
    logic [31:0] mask;
    logic [15:0] trigger;
    logic [15:0] command;
    logic [15:0] expected_trigger;
    logic [31:0] predicted;
    logic [15:0] expected_crc;
    position = tau % FRAME_WORDS;
    frame = (tau / FRAME_WORDS) % 4096;
    mask = scramble_table[position];
    trigger = word[31:16] ^ mask[31:16];
    command = trigger_history[tau % TRIGGER_HISTORY];
    words_checked++;
    if (!masks.judge(ch, tau + line_zero, command, trigger, expected_trigger))
      fail($sformatf("channel %0d word %0d of frame %0d: trigger %h, expected %h (sent %h)", ch, position, frame,
                     trigger, expected_trigger, word));
    predicted = {expected_trigger ^ mask[31:16], word[15:0]};

    // count what the mask hides
    if (expected_trigger !== command) begin
      masked_words[ch]++;
      if (position != 0 && position != FRAME_WORDS - 1 && predicted[15] ^ mask[15]) masked_grants[ch]++;
    end

    if (position == 0) begin
      if (word[15:0] !== header_field(frame))
        fail($sformatf("channel %0d frame %0d header %h, expected %h", ch, frame, word[15:0], header_field(frame)));
      frame_crc[ch] = crc16(16'hFFFF, predicted, 32);
    end else if (position == FRAME_WORDS - 1) begin
      expected_crc = crc16(frame_crc[ch], {16'h0, predicted[31:16]}, 16);
      if (word[15:0] !== expected_crc)
        fail($sformatf("channel %0d frame %0d CRC %h, expected %h", ch, frame, word[15:0], expected_crc));
    end else begin
      frame_crc[ch] = crc16(frame_crc[ch], predicted, 32);
      check_control(ch, tau, word[15:0] ^ mask[15:0]);
    end
  endfunction

  // Check that every channel a write changes switches at the same trigger, and report each write.
  function automatic void report_mask_writes();
    mask_write_t entry;
    int switch_edge;
    string offsets;
    while (masks.retired.size() > 0) begin
      entry = masks.retired.pop_front();
      mask_windows++;
      if (entry.last - entry.first + 1 > widest_window) widest_window = entry.last - entry.first + 1;
      switch_edge = -1;
      offsets = "";
      for (int ch = 0; ch < CHANNELS; ch++) begin
        if (entry.previous[ch] == entry.value[ch]) continue;
        mask_switches++;
        offsets = {offsets, $sformatf(" %0d+%0d", ch, entry.switch_edge[ch] - entry.first)};
        if (switch_edge < 0) switch_edge = entry.switch_edge[ch];
        else if (entry.switch_edge[ch] != switch_edge)
          fail($sformatf("mask %b to %b: channels switch at different triggers (line times %0d and %0d)", entry.previous,
                         entry.value, switch_edge - line_zero, entry.switch_edge[ch] - line_zero));
      end
      if (mask_report)
        $display("trigger_mask: mask %b to %b, window of %0d triggers from line time %0d, channel+switch%s",
                 entry.previous, entry.value, entry.last - entry.first + 1, entry.first - line_zero,
                 offsets == "" ? " none" : offsets);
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
    bit coming_ok;
    bit previous_ok;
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
    last_grant_node[ch] = node;
    last_grant_ranging[ch] = ranging;
    grants_seen[ch]++;
    node_grants[ch][node]++;
    if (ranging) ranging_grants[ch][node]++;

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
    // The grant chosen for a request that a later RANGE write replaced may still go out, and leaves the later
    // request pending.
    if (ranging) begin
      node_ok = range_pending && range_channel == ch && range_node == node;
      coming_ok = range_transition && range_transition_channel == ch && range_transition_node == node;
      previous_ok = range_previous && range_previous_channel == ch && range_previous_node == node;
      if (!node_ok && !coming_ok && !previous_ok)
        fail($sformatf("channel %0d ranging grant for node %0d with no such request", ch, node));
      if (node_ok) range_pending = 1'b0;
      else if (coming_ok) range_served = 1'b1;
      if (node_ok || coming_ok) range_grants_left[ch] = 0;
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
    if (range_previous && range_previous_channel == ch) range_previous = 1'b0;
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
    if (fault == FAULT_VOTE) begin
      place_vote_burst(ch, node, expected);
      return;
    end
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

      // A detection inside the last write-back leaves one of the two updates unwritten, either one.
      burst_collided[ch] = tau - update_delimiter[ch] <= WRITE_BACK_CYCLES;
      if (burst_collided[ch]) begin
        collisions[ch]++;
        unsettle_last_update(ch);
      end
    end else begin
      status_add(ch, UNSOLICITED, 1);

      // Allow the last update to go unwritten
      // A detection inside its write-back closes that update even when the burst finds no grant and writes nothing.
      if (tau - update_delimiter[ch] <= WRITE_BACK_CYCLES) unsettle_last_update(ch);
    end
  endfunction

  // Let the last update's words read either before or after it
  function automatic void unsettle_last_update(int ch);
    for (int word = OFFSET; word <= DRIFT; word++) begin
      histories[ch][update_node[ch]].add_either(word, update_time[ch], update_before[ch][word],
                                                update_before_known[ch][word], update_after[ch][word]);
      node_known[ch][update_node[ch]][word] = 1'b0;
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
    check_vote_plan(ch, phase);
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
    for (int word = OFFSET; word <= DRIFT; word++) begin
      update_before[ch][word] = node_value[ch][node][word];
      update_before_known[ch][word] = node_known[ch][node][word];
    end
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
    update_delimiter[ch] = tau;
    update_time[ch] = burst_detect[ch];
    update_node[ch] = node;
    for (int word = OFFSET; word <= DRIFT; word++) begin
      update_after[ch][word] = node_value[ch][node][word];
      if (burst_collided[ch]) begin
        histories[ch][node].add_either(word, burst_detect[ch], update_before[ch][word], update_before_known[ch][word],
                                       update_after[ch][word]);
        node_known[ch][node][word] = 1'b0;
      end
    end
    burst_collided[ch] = 1'b0;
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
      KIND_CONTROL: shadow_control = control_written(shadow_control, data);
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

  // Forget a configuration write that a line reset undid after the line side had acknowledged it.
  function automatic void register_undone(logic [11:0] address);
    int kind;
    int ch;
    int index;
    kind = register_kind(address, ch, index);
    if (kind == KIND_NODE) return;
    if (kind == KIND_CHANNEL && index != NODE_MAP_LO && index != NODE_MAP_HI) return;
    if (!(kind inside {KIND_CONTROL, KIND_RTT, KIND_LOCK_COUNT, KIND_RANGE, KIND_STATUS_CLEAR, KIND_CHANNEL})) return;
    for (int entry = config_events.size() - 1; entry >= 0; entry--) begin
      if (config_events[entry].apply_time != NEVER) continue;
      config_events.delete(entry);
      break;
    end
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
        range_previous = 1'b0;
        if (range_pending && !range_served && range_channel < CHANNELS && model_sched_enable[range_channel]) begin
          range_previous = 1'b1;
          range_previous_node = range_node;
          range_previous_channel = range_channel;
        end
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
        end else begin
          // A channel above the build's is never granted, and its request stays pending.
          range_pending = 1'b1;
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
      if (masks.settled[ch]) masked_bursts[ch]++;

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
    if (!rst_line_n && reg_edges_in_line_reset >= 4 && request_low_edges >= 2 && reg_ack !== 1'b0)
      fail($sformatf("reg_ack still high %0d clk_reg edges into a line reset, %0d after reg_req fell",
                     reg_edges_in_line_reset, request_low_edges));

    // Judge the request as the rising edge that dropped reg_ack sampled it. A new access can raise reg_req at this
    // falling edge before or after this check runs, as the simulator orders the processes.
    if (ack_seen_high && rst_reg_n && reg_ack !== 1'b1 && request_sampled && access_state_sampled == 1)
      fail("reg_ack fell while reg_req was still high");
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
    real last_edge;
    real line_period;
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
    if (reached == 0) begin
      last_edge = line_edge_time[(line_edges - 1) % LINE_EDGES_KEPT];
      line_period = last_edge - line_edge_time[(line_edges - 2) % LINE_EDGES_KEPT];
      if (last_edge + line_period - $realtime < CUT_MARGIN) return CUT_EITHER;
      return CUT_DROPPED;
    end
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

  // Cut the CONTROL write in flight with rst_reg_n. Its mask window stays open until the read-back settles it.
  function automatic int cut_control_by_register_reset();
    int outcome;
    outcome = cut_outcome();
    rst_reg_n = 1'b0;
    reg_req = 1'b0;
    access_state = 0;
    control_open = 1'b0;
    control_outcomes[outcome]++;
    return outcome;
  endfunction

  // Settle a cut CONTROL write from its read-back, which must show the old or the new word whole and agree with the
  // outcome that the cut's timing leaves. A completed write takes effect in the model at the read-back's acknowledge.
  function automatic void settle_cut_control(int outcome, int cut_request, logic [31:0] old_value,
                                             logic [31:0] new_value, logic [31:0] seen);
    config_event_t entry;
    bit taken;
    taken = take_time > request_rise_time;
    if (seen === new_value && outcome != CUT_DROPPED) begin
      if (taken) masks.acknowledge(ack_time + line_zero);
      entry.address = REG_CONTROL;
      entry.data = new_value;
      entry.request_time = cut_request;
      entry.apply_time = ack_time;
      config_events.push_back(entry);
      shadow_control = new_value;
    end else if (seen === old_value && outcome != CUT_COMPLETED) begin
      if (taken && !masks.cancel()) fail("the trigger mask of a dropped CONTROL write took effect");
    end else begin
      fail($sformatf("CONTROL %h after a write of %h over %h cut %0s", seen, new_value, old_value,
                     outcome_name(outcome)));
      if (taken) void'(masks.cancel());
    end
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
      if (master_write && acknowledge_stale()) register_undone(master_address);
      else if (master_write) register_acknowledged(master_address, master_data, ack_time);

      // keep the request up as long as the run asks
      repeat (master_hold) @(negedge clk_reg);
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

  // Runs written for four channels
  // Their channel masks are four-bit literals, of which a three-channel build keeps the low bits. A role of
  // channel 3 goes to the last channel or to a quiet one, as each run says.
  localparam int LAST = CHANNELS - 1;

  task automatic take_nodes(output logic [63:0] nodes [CHANNELS], input logic [63:0] planned [4]);
    for (int ch = 0; ch < CHANNELS; ch++) nodes[ch] = planned[ch];
  endtask

  // Keep the CONTROL bits of the channels that the build has
  function automatic logic [31:0] control_fields(logic [31:0] word);
    return word & write_mask(KIND_CONTROL);
  endfunction

  task automatic set_control(logic [CHANNELS-1:0] enable, logic [CHANNELS-1:0] sched);
    write_register(REG_CONTROL, 32'(enable) | (32'(sched) << 8) |
                                (32'(shadow_control[MASK_SHIFT +: CHANNELS]) << MASK_SHIFT));
  endtask

  task automatic set_mask(logic [CHANNELS-1:0] mask);
    write_register(REG_CONTROL, 32'(shadow_control[CHANNELS-1:0]) | (32'(shadow_control[8 +: CHANNELS]) << 8) |
                                (32'(mask) << MASK_SHIFT) | (32'(MASK_KEY) << 24));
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

  // Settle the node state checks and hold every expected burst to a word read
  task automatic settle_run();
    wait_reads();
    for (int ch = 0; ch < CHANNELS; ch++) begin
      if (expected_bursts[ch].size() > 0 && !overflow_mode[ch])
        fail($sformatf("channel %0d: %0d bursts never read out", ch, expected_bursts[ch].size()));
      while (droppable(ch)) begin
        void'(expected_bursts[ch].pop_front());
        dropped_bursts[ch]++;
      end
    end
  endtask

  task automatic end_run();
    settle_run();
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

  // Close a run's own phases as its end would, then give the phases that follow the state of a fresh start.
  // The line reset clears the configuration, the scheduler and the model, and the bench's own settings go back
  // to their defaults. Each phase group gets the watchdog budget of a whole run.
  task automatic hand_over(string label);
    $display("%s: own phases done, draining traffic and settling checks", label);
    drain();
    settle_run();

    // reset the line side
    assert_line_reset();
    wait_line(12);
    release_line_reset();

    // restore the bench settings
    for (int ch = 0; ch < CHANNELS; ch++) begin
      ready_mode[ch] = READY_HIGH;
      overflow_mode[ch] = 1'b0;
      irregular_from[ch].delete();
      irregular_to[ch].delete();
      for (int node = 0; node < NODES; node++) default_play(ch, node);
    end
    watchdog_cycles = edge_count + RUN_CYCLES;
    wait_line(6);
    check_config();
    $display("%s: line reset done at cycle %0d, configuration at reset values", label, edge_count);
  endtask

  // runs

  // Back-to-back bursts with 4-cycle guards on every channel, ro_ready high.
  task automatic test_workload();
    logic [63:0] nodes [CHANNELS];
    int worst_lock;
    logic [31:0] data;
    real lowest;
    real rate;
    take_nodes(nodes, '{64'h0000_0000_0000_000E, 64'h0000_0100_0000_0400, 64'h8000_0000_0000_0001,
                        64'h0000_0000_0000_01E0});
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
    if (CHANNELS > 3) node_zero_end[LAST][6] = 1'b1;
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
    take_nodes(nodes, '{64'h0000_0000_0000_0210, 64'h0000_0000_0000_1000, 64'h0000_0000_00C0_0000,
                        64'h0000_0000_0000_0006});
    write_register(REG_RTT, 100);
    for (int ch = 0; ch < CHANNELS; ch++) begin
      for (int node = 0; node < NODES; node++) begin
        if (!nodes[ch][node]) continue;
        configure_node(ch, node, ch == 0 ? 32 : 48, NODE_ANSWER);
        play_node(ch, node, 12, ch == 0 ? 14 : 25 - 3 * ch, 11 * ch - 5, 0);
      end
      set_map(ch, nodes[ch]);
    end
    configure_node(LAST, 40, 32, NODE_SILENT);
    configure_node(LAST, 41, 32, NODE_SILENT);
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
    check_node(LAST, 40);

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

    // resets stepped across a channel 1 preamble, after which the cut burst counts nothing
    $display("line_reset: resets stepped across a preamble on channel 1");
    for (int offset = 0; offset < 8; offset++) begin
      int start_time;
      write_register(REG_RTT, 100);
      set_map(1, nodes[1]);
      set_control('1, 4'b0010);
      wait_into_burst(1, 12, offset, start_time);
      assert_line_reset();
      cancel_bursts_from(edge_count + 22);
      wait_line(20);
      release_line_reset();
      wait_line(40);
      check_status(1);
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

    // the register port answers in test mode, its reset driven straight from rst_reg_n
    check_config();

    // line reset pulses that no clk_line edge meets, stepped across the lock of a burst on every channel
    $display("line_reset: rst_line_n pulses between two clk_line edges in test mode");
    for (int offset = 1; offset <= 6; offset++) begin
      int start_edge;
      start_edge = edge_count + 4;
      for (int ch = 0; ch < CHANNELS; ch++) inject_burst(ch, start_edge, 10);
      while (edge_count < start_edge + offset) @(posedge clk_line);
      line_pulse = 1'b1;
      wait (!line_pulse);
      wait_line(12);
      for (int ch = 0; ch < CHANNELS; ch++)
        expect_register(channel_address(ch, DELIM_MISSES), status_count[ch][DELIM_MISSES],
                        $sformatf("channel %0d DELIM_MISSES after a pulse %0d cycles into a burst", ch, offset));
    end
    test_mode = 1'b0;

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
    check_node(LAST, 41);
    hand_over("line_reset");
    register_port_across_line_reset();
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
          default: register_access(1'b1, node_address(LAST, 41, OFFSET), value, data);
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
      default: expect_register(node_address(LAST, 41, OFFSET), value,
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
    int quiet;
    bit read_after;
    real gap;
    real delay;
    string source;
    logic [31:0] fields;
    quiet = CHANNELS > 3 ? 3 : 1;
    write_register(REG_RTT, 80);
    configure_node(0, 2, 32, NODE_ANSWER);
    play_node(0, 2, 12, 14, 5, 0);
    configure_node(2, 30, 40, NODE_ANSWER);
    configure_node(2, 31, 40, NODE_ANSWER);
    play_node(2, 30, 10, 18, -20, 0);
    play_node(2, 31, 11, 18, 20, 8);
    for (int index = 50; index < 54; index++) configure_node(quiet, index, 32, NODE_SILENT);
    configure_node(quiet, 60, 32, NODE_SILENT);
    set_map(0, 64'h4);
    set_map(2, 64'hC000_0000);
    set_control('1, 4'b0101);
    wait_line(200);

    // Rounds 0 to 3 cut a write clearly before or clearly after the synchronizer window, the rest step across it.
    for (int round = 0; round < 12; round++) begin
      node = 50 + round % 4;
      old_value = 32'(random.next());
      new_value = ~old_value;
      write_node(quiet, node, DRIFT, old_value);

      // raise the write at least three clk_reg edges after the last handshake
      repeat (2) @(negedge clk_reg);
      gap = 0.0;
      if (round == 1) wait_reg_phase(7.0, 13.0, gap);
      else if (round == 2) wait_reg_phase(0.0, 13.0, gap);
      reg_write = 1'b1;
      reg_addr = node_address(quiet, node, DRIFT);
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
      reg_addr = node_address(quiet, 60, SLOT);
      reg_wdata = 32'h0000_0077;
      reg_req = 1'b1;
      repeat (2) @(negedge clk_reg);
      reg_req = 1'b0;
      repeat (2) @(negedge clk_reg);

      // release and raise a read in the same cycle
      rst_reg_n = 1'b1;
      register_access(1'b0, REG_ID, '0, data, 1'b1);
      if (data !== ID_VALUE) fail($sformatf("first read after the register reset gave %h", data));
      read_node(quiet, node, DRIFT);
      $display("reg_reset: the cut write %0s", last_node_read == new_value ? "took effect" :
               (last_node_read == old_value ? "was dropped" : "left neither value"));
      if (outcome == CUT_DROPPED && last_node_read !== old_value)
        fail($sformatf("node write cut %0.1f ns after its clk_reg edge, before the first clk_line edge, took effect",
                       delay));
      if (outcome == CUT_COMPLETED && last_node_read !== new_value)
        fail($sformatf("node write cut %0.1f ns after its clk_reg edge, past the second clk_line edge, was dropped",
                       delay));
      read_node(quiet, 60, SLOT);
      write_node(quiet, node, OFFSET, 32'(round));
      read_node(quiet, node, OFFSET);
      wait_line(40);
    end
    $display("reg_reset: cut writes dropped %0d, completed %0d, either outcome allowed %0d", cut_outcomes[CUT_DROPPED],
             cut_outcomes[CUT_COMPLETED], cut_outcomes[CUT_EITHER]);

    // CONTROL writes with the mask key cut the same way, with the trigger mask and the enables of the quiet channels
    // 1 and 3 changed
    $display("reg_reset: CONTROL writes cut by the register reset");
    for (int round = 0; round < 8; round++) begin
      logic [31:0] cut_data;
      int cut_request;
      old_value = {MASK_KEY, 4'h0, 4'(random.next()), 4'h0, 1'(random.below(2)), 1'b1, 1'(random.below(2)), 1'b1,
                   4'h0, 1'(random.below(2)), 1'b1, 1'(random.below(2)), 1'b1};
      do begin
        cut_data = {12'h0, 4'(random.next()), 4'h0, 1'(random.below(2)), 1'b0, 1'(random.below(2)), 1'b0,
                    4'h0, 1'(random.below(2)), 1'b0, 1'(random.below(2)), 1'b0};
        fields = control_fields(cut_data);
      end while (fields[19:16] == 4'h0 || fields[15:0] == 16'h0);
      new_value = old_value ^ cut_data;
      write_register(REG_CONTROL, old_value);

      // raise the write at least three clk_reg edges after the last handshake
      repeat (2) @(negedge clk_reg);
      gap = 0.0;
      if (round == 1) wait_reg_phase(7.0, 13.0, gap);
      else if (round == 2) wait_reg_phase(0.0, 13.0, gap);
      reg_write = 1'b1;
      reg_addr = REG_CONTROL;
      reg_wdata = new_value;
      reg_req = 1'b1;
      access_state = 1;
      request_time = line_time_now();
      cut_request = request_time;

      // cut it with the register reset
      case (round)
        0: delay = 3.0 - REG_PERIOD / 2.0;
        1: delay = 2.0;
        2: delay = gap + line_period + 5.0;
        3: delay = 60.0;
        default: delay = 1.0 + 6.6 * (round - 4);
      endcase
      #(REG_PERIOD / 2.0 + delay);
      outcome = cut_control_by_register_reset();
      if (round < 4) begin
        expected = round < 2 ? CUT_DROPPED : CUT_COMPLETED;
        if (outcome != expected)
          stimulus_error($sformatf("CONTROL round %0d cut lands %0s, meant %0s", round, outcome_name(outcome),
                                   outcome_name(expected)));
      end

      // a request during the reset is ignored
      repeat (2) @(negedge clk_reg);
      reg_wdata = ~new_value;
      reg_req = 1'b1;
      repeat (2) @(negedge clk_reg);
      reg_req = 1'b0;
      repeat (2) @(negedge clk_reg);

      // release and read CONTROL back in the same cycle
      rst_reg_n = 1'b1;
      register_access(1'b0, REG_CONTROL, '0, data, 1'b1);

      // compare with the words as stored, since the key reads back as 0
      new_value = control_written(shadow_control, new_value);
      old_value = shadow_control;
      $display("reg_reset: CONTROL round %0d, cut %0s, read back %0s", round, outcome_name(outcome),
               data == new_value ? "the new value" : (data == old_value ? "the old value" : "a mix"));
      settle_cut_control(outcome, cut_request, old_value, new_value, data);
      wait_line(24);
    end
    $display("reg_reset: cut CONTROL writes dropped %0d, completed %0d, either outcome allowed %0d",
             control_outcomes[CUT_DROPPED], control_outcomes[CUT_COMPLETED], control_outcomes[CUT_EITHER]);
    expect_register(REG_CONTROL, shadow_control, "CONTROL after the cut writes");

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
    for (int ch = 3; ch < CHANNELS; ch++) begin
      configure_node(ch, 4, 64, NODE_ANSWER);
      play_node(ch, 4, 11, 33, 3, 0);
    end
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
    for (int ch = 3; ch < CHANNELS; ch++) begin
      write_node(ch, 8, SLOT, 219);
      play_node(ch, 8, 12, 201, 6, 0);
      set_map(ch, 64'h100);
    end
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
      for (int ch = 3; ch < CHANNELS; ch++) begin
        if (ready_mode[ch] == READY_LOW && expected_bursts[ch].size() >= 6 &&
            now >= expected_bursts[ch][5].delimiter_time + 60) begin
          $display("overflow: channel %0d readout resumed inside the burst of node %0d", ch, expected_bursts[ch][5].tag);
          overflow_mode[ch] = 1'b1;
          drop_before[ch] = now;
          ready_mode[ch] = READY_HIGH;
        end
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
    for (int ch = 3; ch < CHANNELS; ch++)
      if (cut_bursts[ch] != 1 || cut_tag[ch] != 8 || dropped_bursts[ch] != 0)
        fail($sformatf("channel %0d cut node %0d with %0d cut and %0d dropped", ch, cut_tag[ch], cut_bursts[ch],
                       dropped_bursts[ch]));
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

    // a write between a failed burst and the node's next burst, 23 cycles after the first detection
    $display("errors: node state write between a failed lock and the node's next burst");
    for (int ch = 0; ch < CHANNELS; ch++) begin
      int node;
      int grants;
      int start_time;
      node = error_node(ch, 9);
      configure_node(ch, node, 32, NODE_ANSWER);
      play_node(ch, node, 8, 14, 200, 0);
      node_fault[ch][node] = FAULT_SHORT;
      grants = node_grants[ch][node];
      set_map(ch, 64'd1 << node);
      set_control('1, CHANNELS'(1) << ch);

      // answer every later grant on time
      while (node_grants[ch][node] == grants) @(negedge clk_line);
      play_node(ch, node, 12, 14, -200, 0);
      node_fault[ch][node] = FAULT_NONE;
      wait_into_burst(ch, node, 1, start_time);
      write_node(ch, node, OFFSET, 32'h0000_5A00 + ch);
      wait_line(60);
      drain();
      check_node(ch, node);
    end

    // a short burst whose write-back meets the next node's detection
    $display("errors: detection during the write-back of a burst with one pair");
    for (int ch = 0; ch < CHANNELS; ch++) set_map(ch, 64'h6000_0000_0000_0000);
    for (int round = 0; round < 2; round++) begin
      logic [CHANNELS-1:0] armed;
      logic [CHANNELS-1:0] paired;
      int short_grants [CHANNELS];
      int next_grants [CHANNELS];
      int collisions_before;
      int collisions_after;

      // step the next burst's detection across the write-back, from known node state
      collisions_before = 0;
      for (int ch = 0; ch < CHANNELS; ch++) begin
        configure_node(ch, 61, 32, NODE_ANSWER);
        play_node(ch, 61, 8, 1, 600, 0);
        configure_node(ch, 62, 255, NODE_ANSWER);
        play_node(ch, 62, 12, 14, -210 - 80 * round, 0);
        short_grants[ch] = node_grants[ch][61];
        next_grants[ch] = node_grants[ch][62];
        collisions_before += collisions[ch];
      end
      armed = '0;
      paired = '0;
      set_control('1, '1);
      while (paired != '1) begin
        @(negedge clk_line);
        for (int ch = 0; ch < CHANNELS; ch++) begin
          if (node_grants[ch][62] != next_grants[ch] && armed[ch]) paired[ch] = 1'b1;
          if (node_grants[ch][61] != short_grants[ch]) armed[ch] = 1'b1;
          next_grants[ch] = node_grants[ch][62];
        end
      end
      drain();
      collisions_after = 0;
      for (int ch = 0; ch < CHANNELS; ch++) begin
        check_node(ch, 61);
        check_node(ch, 62);
        collisions_after += collisions[ch];
      end
      $display("errors: round %0d, %0d detections inside a write-back", round, collisions_after - collisions_before);
    end
    for (int ch = 0; ch < CHANNELS; ch++)
      if (collisions[ch] == 0) stimulus_error($sformatf("channel %0d: no detection met a write-back", ch));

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
    hand_over("errors");
    burst_tags();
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
    hand_over("short_preamble");
    lead_changes();
    end_run();
  endtask

  // Give a vote case's sums before the lock cycle and its counts in the lock cycle, and return the winning position.
  // Cases 0 to 11 take each ordered pair of positions, the second overtaking the first. Cases 12 to 17 let the lower
  // position of each pair draw level with the higher one, and case 18 lets 2 overtake 1 while 3 is ahead of 1.
  function automatic int vote_case(int index, output int sums [4], output int lock_counts [4]);
    int first;
    int second;
    int rest;
    int pair;
    if (index == 18) begin
      sums = '{8, 15, 13, 18};
      lock_counts = '{1, 1, 13, 4};
      return 2;
    end

    // pick the pair
    if (index < 12) begin
      first = index / 3;
      second = index % 3 < first ? index % 3 : index % 3 + 1;
    end else begin
      pair = 12;
      for (int lower = 0; lower < 4; lower++) begin
        for (int higher = lower + 1; higher < 4; higher++) begin
          if (pair == index) begin
            first = higher;
            second = lower;
          end
          pair++;
        end
      end
    end

    // lead with the first, then let the second pass it or draw level
    sums[first] = 18;
    sums[second] = 15;
    lock_counts[first] = index < 12 ? 4 : 6;
    lock_counts[second] = index < 12 ? 11 : 9;

    // keep the other two well behind
    rest = 10;
    for (int q = 0; q < 4; q++) begin
      if (q == first || q == second) continue;
      sums[q] = rest;
      lock_counts[q] = 1;
      rest -= 2;
    end
    return second;
  endfunction

  // Spread each case's lock cycle over 3 to 8, in another order on each channel
  function automatic int vote_lock_cycle(int ch, int index);
    return 3 + (index + ch) % 6;
  endfunction

  // Build a cycle of samples with the given number of transitions at each position, spread over the cycle.
  function automatic logic [79:0] vote_cycle(logic level, int counts [4]);
    logic [79:0] samples;
    logic [79:0] flips;
    flips = '0;
    for (int q = 0; q < 4; q++)
      for (int index = 0; index < counts[q]; index++) flips[4 * ((20 * index + 10) / counts[q]) + q] = 1'b1;
    for (int sample = 0; sample < 80; sample++) begin
      if (flips[sample]) level = !level;
      samples[sample] = level;
    end
    return samples;
  endfunction

  // Answer a vote node's grant with its case, the delimiter at E
  // The burst keeps the format's lengths, but cycles 2 to k carry the case's transitions, far beyond the jitter
  // bound. The rest has its transitions at the winning position q. Only the samples at phase p carry the payload
  // sent, and the other three phases carry other pairs, so that a wrong phase delivers wrong data.
  function automatic void place_vote_burst(int ch, int node, int expected);
    int index;
    int winner;
    int phase;
    int lock_cycle;
    int start;
    int bit_index;
    int sums [4];
    int lock_counts [4];
    int cycle_counts [4];
    bit_queue_t bits;
    bit_queue_t other_bits;
    logic [79:0] cycles [$];
    logic [79:0] samples;
    int_queue_t runs;
    logic level;
    index = node - VOTE_NODE;
    winner = vote_case(index, sums, lock_counts);
    phase = (winner + 2) % 4;
    lock_cycle = vote_lock_cycle(ch, index);
    bits = burst_bits(160, ended_payload(8), 1'b1);
    other_bits = burst_bits(160, ended_payload(8), 1'b1);

    // lay out the bits from sample q of the first cycle
    for (int cycle = 0; 80 * cycle < 4 * bits.size() + winner; cycle++) begin
      for (int sample = 0; sample < 80; sample++) begin
        bit_index = (80 * cycle + sample - winner) >>> 2;
        if (bit_index < 0 || bit_index >= bits.size()) samples[sample] = 1'b0;
        else samples[sample] = sample % 4 == phase ? bits[bit_index] : other_bits[bit_index];
      end
      cycles.push_back(samples);
    end

    // replace cycles 2 to k by the case's transitions
    for (int cycle = 2; cycle <= lock_cycle; cycle++) begin
      for (int q = 0; q < 4; q++) begin
        if (cycle == lock_cycle) cycle_counts[q] = lock_counts[q];
        else cycle_counts[q] = sums[q] / (lock_cycle - 2) + int'(cycle - 2 < sums[q] % (lock_cycle - 2));
      end
      cycles[cycle - 1] = vote_cycle(cycles[cycle - 2][79], cycle_counts);
    end

    // turn the samples into runs of ones
    level = 1'b0;
    foreach (cycles[cycle]) begin
      for (int sample = 0; sample < 80; sample++) begin
        if (cycles[cycle][sample] != level) begin
          runs.push_back(80 * cycle + sample);
          level = !level;
        end
      end
    end

    start = 80 * (line_zero + expected - 8);
    if (start + runs[0] < burst_end_sample[ch] + 320)
      stimulus_error($sformatf("channel %0d vote burst of node %0d overlaps the guard of the last burst", ch, node));
    else place_runs(ch, node, start, runs, expected, 0, 1'b0);
  endfunction

  // Hold the model's lock cycle and phase on a vote node's burst to its case
  function automatic void check_vote_plan(int ch, int phase);
    int index;
    int winner;
    int sums [4];
    int lock_counts [4];
    if (!burst_granted[ch] || node_fault[ch][burst_node[ch]] != FAULT_VOTE) return;
    index = burst_node[ch] - VOTE_NODE;
    winner = vote_case(index, sums, lock_counts);
    if (lock_last[ch] != vote_lock_cycle(ch, index) || phase != (winner + 2) % 4)
      stimulus_error($sformatf("channel %0d vote case %0d: model locks at cycle %0d with phase %0d, planned %0d and %0d",
                               ch, index, lock_last[ch], phase, vote_lock_cycle(ch, index), (winner + 2) % 4));
    votes_checked++;
  endfunction

  // Preambles whose leading position changes in the lock cycle, phases of test=short_preamble
  task automatic lead_changes();
    logic [63:0] nodes;
    int grants [CHANNELS][VOTE_CASES];
    bit answered;
    nodes = '0;
    for (int index = 0; index < VOTE_CASES; index++) nodes[VOTE_NODE + index] = 1'b1;
    write_register(REG_RTT, 64);
    write_register(REG_LOCK_COUNT, VOTE_LOCK_COUNT);
    for (int ch = 0; ch < CHANNELS; ch++) begin
      for (int index = 0; index < VOTE_CASES; index++) begin
        configure_node(ch, VOTE_NODE + index, 32, NODE_ANSWER);
        node_fault[ch][VOTE_NODE + index] = FAULT_VOTE;
        grants[ch][index] = node_grants[ch][VOTE_NODE + index];
      end
      set_map(ch, nodes);
    end
    $display("lead_change: %0d vote cases on every channel at LOCK_COUNT %0d, nodes %0d to %0d", VOTE_CASES,
             VOTE_LOCK_COUNT, VOTE_NODE, VOTE_NODE + VOTE_CASES - 1);
    set_control('1, '1);

    // answer one grant of every node
    do begin
      wait_line(16);
      answered = 1'b1;
      for (int ch = 0; ch < CHANNELS; ch++)
        for (int index = 0; index < VOTE_CASES; index++)
          if (node_grants[ch][VOTE_NODE + index] == grants[ch][index]) answered = 1'b0;
    end while (!answered);
    drain();
    check_all_status();
    for (int ch = 0; ch < CHANNELS; ch++) check_nodes(ch, nodes);
    $display("lead_change: %0d bursts locked at their planned cycle and phase in the model", votes_checked);
    if (votes_checked < CHANNELS * VOTE_CASES)
      stimulus_error($sformatf("%0d vote bursts found their delimiter in the model, expected at least %0d", votes_checked,
                               CHANNELS * VOTE_CASES));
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
    for (int ch = 3; ch < CHANNELS; ch++) begin
      configure_node(ch, 16, 32, NODE_ANSWER);
      play_node(ch, 16, 8, 14, 396, 0);
    end
    set_map(1, 64'h1 << 13);
    set_map(2, 64'h3 << 14);
    for (int ch = 3; ch < CHANNELS; ch++) set_map(ch, 64'h1 << 16);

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
    while ((delimiters[0] < first_delimiter[0] + 24 || delimiters_below(first_delimiter, 20)) && waited < 2400) begin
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
    for (int ch = 3; ch < CHANNELS; ch++) check_node(ch, 16);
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

  // Say whether a channel from 1 on has found fewer than the given number of delimiters since the counts given.
  function automatic bit delimiters_below(int first [CHANNELS], int count);
    for (int ch = 1; ch < CHANNELS; ch++) if (delimiters[ch] < first[ch] + count) return 1'b1;
    return 1'b0;
  endfunction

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

    // a disable that lands around the first zero cycle after a burst, with the aligners still waiting
    $display("disable: enables cleared around the end of a burst that the aligners wait out");
    for (int ch = 0; ch < CHANNELS; ch++) begin
      write_node(ch, 15, SLOT, 32'd144);
      write_register(channel_address(ch, NODE_MAP_LO), 32'h8000);
      node_mode[ch][15] = NODE_SILENT;
    end
    set_control('0, '1);
    for (int offset = 2; offset <= 6; offset++) disable_at_burst_end(offset, now, offset == 6);

    // the next burst after the last re-enable is detected as usual
    for (int ch = 0; ch < CHANNELS; ch++) node_mode[ch][15] = NODE_ANSWER;
    wait_into_burst(0, 15, 60, target);
    drain();
    check_all_status();
    for (int ch = 0; ch < CHANNELS; ch++) check_nodes(ch, 64'hC000);
    enable_at_burst_end();
    end_run();
  endtask

  // Give the time of a clk_line edge, counted as edge_count counts them.
  function automatic real edge_time(int edge_number);
    return line_edge_time[(line_edges - 1) % LINE_EDGES_KEPT] + (edge_number - line_edges) * line_period;
  endfunction

  // Give the first clk_line edge after a time.
  function automatic int edge_after(real time_value);
    int edge_number;
    edge_number = line_edges;
    while (edge_time(edge_number) <= time_value) edge_number++;
    while (edge_time(edge_number - 1) > time_value) edge_number--;
    return edge_number;
  endfunction

  // Raise a read at the first falling clk_reg edge whose rising edge comes 2 ns or more clear of the clk_line edges
  // and is followed by a clk_line edge at the given line time modulo the channel count.
  task automatic read_in_phase(logic [11:0] address, logic [31:0] ignored, int residue, output logic [31:0] data);
    real rising;
    int after_take;
    forever begin
      @(negedge clk_reg);
      rising = $realtime + REG_PERIOD / 2.0;
      after_take = edge_after(rising);
      if (edge_time(after_take) - rising >= 2.0 && rising - edge_time(after_take - 1) >= 2.0 &&
          (after_take - line_zero) % CHANNELS == residue)
        break;
    end
    register_access(1'b0, address, ignored, data, 1'b1);
  endtask

  // Raise a CONTROL write at the falling clk_reg edge just before the given rising edge.
  task automatic write_control_at(real rising, logic [CHANNELS-1:0] enable, logic [CHANNELS-1:0] sched);
    logic [31:0] unused;
    while ($realtime < rising - REG_PERIOD / 2.0 - 0.5) @(negedge clk_reg);
    if ($realtime > rising - REG_PERIOD / 2.0 + 0.5 || master_start || reg_ack !== 1'b0)
      stimulus_error($sformatf("CONTROL write meant for the clk_reg edge at %0.3f ns raised at %0.3f ns", rising,
                               $realtime));
    register_access(1'b1, REG_CONTROL, 32'(enable) | (32'(sched) << 8) |
                                       (32'(shadow_control[MASK_SHIFT +: CHANNELS]) << MASK_SHIFT), unused, 1'b1);
    if (take_time < rising - 0.5 || take_time > rising + 0.5)
      stimulus_error($sformatf("CONTROL write taken at %0.3f ns, meant for %0.3f ns", take_time, rising));
  endtask

  // Place a burst of the given shape on every channel with its first cycle sampled at first_edge, or, with a
  // negative first_edge, with its first zero cycle sampled at zero_edge. Return the edge after its last cycle.
  function automatic int place_alike(int first_edge, int zero_edge, int node, int pairs);
    code_queue_t codes;
    bit_queue_t bits;
    int_queue_t runs;
    bit positive;
    int start;
    int end_edge;
    end_edge = 0;
    for (int ch = 0; ch < CHANNELS; ch++) begin
      codes = payload_codes(pairs, FAULT_NONE, positive);
      append_end(codes, positive);
      bits = burst_bits(240, codes, 1'b1);
      runs = burst_runs(bits, 0, random);
      if (first_edge >= 0) start = 80 * first_edge + random.below(80);
      else start = 80 * (zero_edge - 1) + random.below(80) - runs[$] + 1;
      place_runs(ch, node, start, runs, -1, 0, 1'b0);
      if ((start + runs[$] - 1) / 80 + 1 > end_edge) end_edge = (start + runs[$] - 1) / 80 + 1;
    end
    return end_edge;
  endfunction

  // Give the first clk_reg edge at or after a time that stays 2 ns clear of every clk_line edge.
  function automatic real clear_reg_edge(real earliest);
    real candidate;
    int after_take;
    candidate = reg_rise_time + REG_PERIOD * $ceil((earliest - reg_rise_time) / REG_PERIOD);
    forever begin
      after_take = edge_after(candidate);
      if (edge_time(after_take) - candidate >= 2.0 && candidate - edge_time(after_take - 1) >= 2.0) return candidate;
      candidate += REG_PERIOD;
    end
  endfunction

  // Set the enables inside a burst that every aligner then waits out, and clear them with a write whose first
  // sampling clk_reg edge comes the given number of clk_line edges before the edge that samples the burst's first
  // zero cycle. The enables are set again inside a later burst, which must pass unseen although a grant is
  // outstanding for it. Every channel runs the same timing.
  task automatic disable_at_burst_end(int offset, int grant_after, bit last);
    int grant_time;
    int latest_grant;
    int lead_edge;
    int zero_edge;
    int burst_edge;
    int end_edge;
    int waited;
    bit granted;
    real disable_take;
    real enable_take;
    real again_take;

    // wait for a round of grants close together on every channel, which the later burst may take
    waited = 0;
    do begin
      wait_line(1);
      waited++;
      granted = 1'b1;
      grant_time = NEVER;
      latest_grant = -NEVER;
      for (int ch = 0; ch < CHANNELS; ch++) begin
        if (last_grant_time[ch] <= grant_after) granted = 1'b0;
        if (last_grant_time[ch] < grant_time) grant_time = last_grant_time[ch];
        if (last_grant_time[ch] > latest_grant) latest_grant = last_grant_time[ch];
      end
      if (latest_grant - grant_time > 8) granted = 1'b0;
      if (waited > 400) begin
        fail("no grant for the disable steps");
        finish_run();
      end
    end while (!granted);
    if (edge_count != line_edges) stimulus_error("clk_line edge counts differ");

    // plan the three writes and both bursts from the clk_reg edges that will take the writes
    lead_edge = edge_count + 5;
    enable_take = clear_reg_edge(edge_time(lead_edge + 2) + REG_PERIOD / 2.0);
    disable_take = clear_reg_edge(enable_take + 9.0 * REG_PERIOD);
    zero_edge = edge_after(disable_take) + offset - 1;
    again_take = clear_reg_edge(disable_take + 7.0 * REG_PERIOD);
    while (edge_after(again_take - REG_PERIOD / 2.0) - 1 < zero_edge + 4)
      again_take = clear_reg_edge(again_take + REG_PERIOD);
    burst_edge = edge_after(again_take - REG_PERIOD / 2.0) - 1;
    if (burst_edge + 12 >= grant_time + model_rtt + MISS_MARGIN + line_zero)
      stimulus_error("the later burst comes after its grant is dropped");

    // the burst that the aligners wait out, then the later one
    void'(place_alike(-1, zero_edge, 0, zero_edge - lead_edge - 14));
    end_edge = place_alike(burst_edge, 0, 15, 20);

    // enable inside the first burst and clear the enables around its end
    write_control_at(enable_take, '1, '1);
    write_control_at(disable_take, '0, '1);
    $display("disable: first zero cycle at clk_line edge %0d after the clk_reg edge that takes the disable, line time %0d",
             offset, zero_edge - line_zero);
    if (ack_time >= burst_edge - line_zero) stimulus_error("disable acknowledged after the later burst started");

    // set the enables again inside the later burst, which must pass unseen
    write_control_at(again_take, '1, '1);
    $display("disable: enables set again inside the next burst, which must pass unseen");
    if (last) return;
    while (now < end_edge - line_zero + 3) @(negedge clk_line);
    set_control('0, '1);
  endtask

  // Node of the enable corner steps on every channel
  localparam int CORNER_NODE = 12;

  // Disable every channel inside the preamble of a burst A and enable it again around A's end, with the next
  // burst B after a single zero cycle. A clear takes effect at A's boundary, where the aligner parks at its first
  // idle cycle with the enable clear, and that cycle holds B's first samples. B is therefore detected and
  // delivered whole if the enable is set again at or before the edge that samples B's first cycle, and ignored
  // if it is set later. The trigger mask changes in the same writes, so each write's edge X is seen at the ports.
  task automatic enable_at_burst_end();
    int base_bursts [CHANNELS];
    int reached [int];
    int x_disable;
    int x_enable;
    int first_edge;
    int burst_edge;
    int end_edge;
    int offset;
    bit detected;
    real disable_take;
    real enable_take;
    logic [CHANNELS-1:0] mask;

    for (int ch = 0; ch < CHANNELS; ch++) begin
      configure_node(ch, CORNER_NODE, 32, NODE_SILENT);
      set_map(ch, 64'd1 << CORNER_NODE);
    end
    set_control('1, '1);
    wait_line(160);
    for (int ch = 0; ch < CHANNELS; ch++) read_register(channel_address(ch, BURSTS), base_bursts[ch]);
    mask = shadow_control[MASK_SHIFT +: CHANNELS];

    $display("disable: enables cleared in a preamble and set again around the burst's end, one zero cycle before the next");
    for (int lead = 0; lead <= 8; lead++) begin
      if (edge_count != line_edges) stimulus_error("clk_line edge counts differ");

      // plan both writes, then A from before the first take to two cycles before B
      disable_take = clear_reg_edge(edge_time(edge_count + 12));
      enable_take = clear_reg_edge(disable_take + 9.0 * REG_PERIOD);
      first_edge = edge_after(disable_take) - 2;
      burst_edge = edge_after(enable_take) + lead;
      for (int ch = 0; ch < CHANNELS; ch++) begin
        place_spanning(ch, first_edge, burst_edge - 2);
        end_edge = place_from(ch, burst_edge, 12, 10);
      end

      // clear the enables inside A and set them again near its end
      write_corner_control(disable_take, '0, ~mask, burst_edge, x_disable);
      if (x_disable <= first_edge || x_disable > first_edge + 7)
        stimulus_error($sformatf("enable cleared at edge %0d, outside the preamble from edge %0d", x_disable, first_edge));
      write_corner_control(enable_take, '1, mask, burst_edge, x_enable);
      offset = x_enable - burst_edge;
      detected = offset <= 0;
      reached[offset] = reached.exists(offset) ? reached[offset] + 1 : 1;
      $display("disable: cleared in cycle %0d of the burst, set again %0d edges from the next burst's first cycle, which %0s",
               x_disable - first_edge + 1, offset, detected ? "must be delivered" : "must pass unseen");

      // count the delimiters found
      while (now < end_edge - line_zero + UPSTREAM_LATENCY + 24) @(negedge clk_line);
      for (int ch = 0; ch < CHANNELS; ch++) begin
        base_bursts[ch] += detected ? 2 : 1;
        expect_register(channel_address(ch, BURSTS), base_bursts[ch], $sformatf("channel %0d BURSTS", ch));
      end
    end
    foreach (reached[step])
      $display("disable: enables set again %0d edges from the next burst's first cycle in %0d trials", step, reached[step]);
    for (int step = -1; step <= 0; step++)
      if (!reached.exists(step))
        stimulus_error($sformatf("no enable set again %0d edges from the next burst's first cycle", step));

    drain();
    check_all_status();
    for (int ch = 0; ch < CHANNELS; ch++) check_node(ch, CORNER_NODE);
  endtask

  // Place a burst with a delimiter whose first 1 sample lies in one cycle and whose last lies in another.
  // Each preamble bit less moves the last sample 4 samples earlier, so the preamble is cut to fit.
  function automatic void place_spanning(int ch, int first_edge, int last_edge);
    code_queue_t codes;
    bit_queue_t bits;
    int_queue_t runs;
    bit positive;
    int start;
    int last_sample;
    int preamble_bits;
    start = 80 * first_edge + random.below(80);
    for (int pairs = 8; pairs < 64; pairs++) begin
      codes = payload_codes(pairs, FAULT_NONE, positive);
      append_end(codes, positive);
      runs = burst_runs(burst_bits(240, codes, 1'b1), 0, random);
      last_sample = start + runs[$] - 1;
      preamble_bits = last_sample <= 80 * last_edge + 79 ? 240 : 240 - (last_sample - 80 * last_edge - 79 + 3) / 4;
      if (preamble_bits < 160) break;
      if (last_sample - 4 * (240 - preamble_bits) < 80 * last_edge) continue;
      bits = burst_bits(preamble_bits, codes, 1'b1);
      runs = burst_runs(bits, 0, random);
      place_runs(ch, CORNER_NODE, start, runs, -1, 0, 1'b0);
      return;
    end
    stimulus_error($sformatf("channel %0d: no burst fits edges %0d to %0d", ch, first_edge, last_edge));
  endfunction

  // Place a burst whose first cycle is sampled at the given edge; return the edge of its last cycle.
  function automatic int place_from(int ch, int first_edge, int preamble, int pairs);
    code_queue_t codes;
    bit_queue_t bits;
    int_queue_t runs;
    bit positive;
    int start;
    codes = payload_codes(pairs, FAULT_NONE, positive);
    append_end(codes, positive);
    bits = burst_bits(20 * preamble, codes, 1'b1);
    runs = burst_runs(bits, 0, random);
    start = 80 * first_edge + random.below(80);
    place_runs(ch, CORNER_NODE, start, runs, -1, 0, 1'b0);
    return (start + runs[$] - 1) / 80;
  endfunction

  // Write CONTROL at the given clk_reg edge, find its edge X from the trigger mask switch and let the aligner
  // models follow the enables at X. The write bypasses the register master, whose model would take the enables
  // at the acknowledge, several edges late for this corner. The aligner sees a cycle sampled at X with the new
  // enable, so an aligner that has not yet parked, as at any edge up to the given burst edge, keeps its state.
  task automatic write_corner_control(real rising, logic [CHANNELS-1:0] enable, logic [CHANNELS-1:0] mask,
                                      int burst_edge, output int x_edge);
    logic [31:0] data;
    int raised_edge;
    int waited;
    data = 32'(enable) | (32'(shadow_control[8 +: CHANNELS]) << 8) | (32'(mask) << MASK_SHIFT) | (32'(MASK_KEY) << 24);

    // raise the request at the falling clk_reg edge before the planned one
    while ($realtime < rising - REG_PERIOD / 2.0 - 0.5) @(negedge clk_reg);
    if ($realtime > rising - REG_PERIOD / 2.0 + 0.5 || master_start || access_state != 0 || reg_ack !== 1'b0)
      stimulus_error($sformatf("CONTROL write meant for the clk_reg edge at %0.3f ns raised at %0.3f ns", rising,
                               $realtime));
    raised_edge = edge_count;
    reg_write = 1'b1;
    reg_addr = REG_CONTROL;
    reg_wdata = data;
    reg_req = 1'b1;
    access_state = 1;
    x_edge = -1;

    fork
      // finish the handshake
      begin
        waited = 0;
        do begin
          @(negedge clk_reg);
          waited++;
          if (waited > ACCESS_LIMIT) begin
            fail("no acknowledge for a CONTROL write");
            finish_run();
          end
        end while (reg_ack !== 1'b1);
        reg_req = 1'b0;
        access_state = 2;
        do @(negedge clk_reg); while (reg_ack !== 1'b0);
        access_state = 0;
      end

      // find X where the trigger sampled at X - 1 takes the new mask
      begin
        while (x_edge < 0) begin
          @(negedge clk_line);
          #0.1;
          foreach (masks.writes[index])
            if (masks.writes[index].first >= raised_edge && masks.writes[index].switched[0])
              x_edge = masks.writes[index].switch_edge[0] + 1;
          if (x_edge < 0 && edge_count > raised_edge + 200) begin
            fail("no trigger mask switch after a CONTROL write");
            finish_run();
          end
        end
        if (trigger_history[(x_edge - 2 - line_zero) % TRIGGER_HISTORY] == '0)
          stimulus_error("zero trigger command before the mask switch, so X is not seen");
        for (int ch = 0; ch < CHANNELS; ch++) begin
          if (!enable[ch]) void'(aligners[ch].set_enable(1'b0));
          else if (x_edge <= burst_edge) aligners[ch].enabled = 1'b1;
          else void'(aligners[ch].set_enable(1'b1));
        end
      end
    join
    if (take_time < rising - 0.5 || take_time > rising + 0.5)
      stimulus_error($sformatf("CONTROL write taken at %0.3f ns, meant for %0.3f ns", take_time, rising));
  endtask

  // Ranging requests: beside data grants, on an empty map, and replaced while pending.
  task automatic test_ranging();
    int spare;
    spare = CHANNELS > 3 ? 3 : 1;
    write_register(REG_RTT, 128);
    configure_node(0, 3, 40, NODE_ANSWER);
    play_node(0, 3, 12, 14, 10, 0);
    configure_node(0, 9, 48, NODE_ANSWER);
    play_node(0, 9, 12, 14, -77, 0);
    configure_node(2, 17, 32, NODE_ANSWER);
    play_node(2, 17, 12, 14, 150, 0);
    configure_node(spare, 20, 32, NODE_ANSWER);
    play_node(spare, 20, 12, 14, 0, 0);
    configure_node(spare, 21, 36, NODE_ANSWER);
    play_node(spare, 21, 11, 14, -200, 0);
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
    write_register(REG_RANGE, {21'b0, 3'(spare), 2'b0, 6'd20});
    wait_line(8);
    expect_register(REG_RANGE, range_word(), "RANGE pending");
    write_register(REG_RANGE, {21'b0, 3'(spare), 2'b0, 6'd21});
    wait_line(8);
    expect_register(REG_RANGE, range_word(), "RANGE replaced");
    set_control('1, 4'b0101 | (CHANNELS'(1) << spare));
    wait_line(300);
    expect_register(REG_RANGE, range_word(), "RANGE after its grant");

    $display("ranging: a registered node ranged again");
    write_register(REG_RANGE, {21'b0, 3'd0, 2'b0, 6'd3});
    wait_line(300);
    drain();
    check_all_status();
    check_nodes(0, 64'h208);
    check_node(2, 17);
    check_nodes(spare, 64'h30_0000);
    check_config();
    lose_outcomes();
    hand_over("ranging");
    ranging_with_scheduler_enable();
    end_run();
  endtask

  // Node of the lost outcome steps on every channel
  localparam int LOST_NODE = 42;

  // Two failing bursts whose outcomes can reach the ranging unit as one, on each channel in turn.
  task automatic lose_outcomes();
    for (int ch = 0; ch < CHANNELS; ch++) begin
      configure_node(ch, LOST_NODE, 32, NODE_SILENT);
      set_map(ch, 64'd1 << LOST_NODE);
    end
    set_control('1, '1);
    wait_line(160);

    $display("ranging: outcomes lost between failing bursts, each update closed by age");
    for (int ch = 0; ch < CHANNELS; ch++)
      for (int gap = 1; gap <= 3; gap++) write_after_lost_outcome(ch, gap);
    drain();
    check_all_status();
    for (int ch = 0; ch < CHANNELS; ch++) check_node(ch, LOST_NODE);
  endtask

  // A burst that locks and ends without a delimiter is followed, after the given number of zero cycles, by a
  // two-cycle burst that fails to lock. Where both failures reach the ranging unit in one cycle, the second
  // burst's update gets no outcome and closes only by age, 31 cycles after its detection. A node state write
  // raised inside it must land once the update closes, and its acknowledge may wait for that close alone.
  task automatic write_after_lost_outcome(int ch, int gap);
    code_queue_t none;
    bit_queue_t bits;
    int_queue_t runs;
    int first_edge;
    int second_edge;
    int detection;
    int rises;
    bit done;
    bit late;
    real raised;
    real deadline;
    logic [31:0] value;

    // wait for two grants that outlive both bursts
    do wait_line(1);
    while (live_grants(ch, now + 30) < 2);

    // place both bursts, marked irregular so that the general acknowledge bound leaves their waits alone
    first_edge = edge_count + 8;
    bits = burst_bits(160, none, 1'b0);
    runs = burst_runs(bits, 0, random);
    place_runs(ch, LOST_NODE, 80 * first_edge, runs, -1, 0, 1'b0);
    second_edge = first_edge + (runs[$] - 1) / 80 + 1 + gap;
    bits = burst_bits(40, none, 1'b0);
    runs = burst_runs(bits, 0, random);
    place_runs(ch, LOST_NODE, 80 * second_edge, runs, -1, 0, 1'b0);
    detection = second_edge - line_zero;
    irregular_from[ch].push_back(first_edge - line_zero);
    irregular_to[ch].push_back(detection + 80);

    // write the node inside the second burst's update
    while (now < detection + 1) @(negedge clk_line);
    value = 32'h0A6E_0000 + 32'(16 * ch + gap);
    raised = $realtime;
    rises = ack_rises;
    done = 1'b0;
    late = 1'b0;
    fork
      begin
        write_node(ch, LOST_NODE, OFFSET, value);
        done = 1'b1;
      end
      while (!done) begin
        @(negedge clk_reg);
        if (take_time > raised && ack_rises == rises && !late) begin
          deadline = edge_time(second_edge + AGE_LIMIT);
          if (take_time > deadline) deadline = take_time;
          deadline += ACK_BOUND * REG_PERIOD;
          if ($realtime > deadline) begin
            fail($sformatf("channel %0d node %0d write not acknowledged %0d clk_reg cycles after the update's age limit",
                           ch, LOST_NODE, ACK_BOUND));
            late = 1'b1;
          end
        end
      end
    join
    $display("ranging: channel %0d, %0d zero cycles between the bursts, write acknowledged %0d cycles after the detection",
             ch, gap, ack_time - detection);
    read_node(ch, LOST_NODE, OFFSET);
    wait_line(20);
  endtask

  // Count the outstanding grants whose bursts may still be detected at a line time.
  function automatic int live_grants(int ch, int time_value);
    live_grants = 0;
    for (int index = 0; index < records[ch].count(); index++)
      if (records[ch].expected[index] + MISS_MARGIN >= time_value) live_grants++;
  endfunction

  // Register map, round robin with map changes, and node state access beside open updates.
  task automatic test_round_robin();
    int quiet_cycles;
    int busy_cycles;
    logic [63:0] nodes [CHANNELS];

    // reset values and field widths
    $display("round_robin: register map");
    check_config();
    check_all_status();
    // all ones carry no mask key, so the mask stays clear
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

    // A read ignores reg_wdata, so empty maps grant nothing with every scheduler on. Each map word is read with the
    // first clk_line edge after its taking clk_reg edge at each line time modulo the channel count, so that the line
    // side's access meets every cycle of the scheduler's turn of one cycle per channel, whatever its fixed delay.
    $display("round_robin: node map reads with ones on reg_wdata");
    set_control('1, '1);
    for (int residue = 0; residue < CHANNELS; residue++) begin
      for (int ch = 0; ch < CHANNELS; ch++) begin
        for (int index = NODE_MAP_LO; index <= NODE_MAP_HI; index++) begin
          logic [31:0] data;
          read_in_phase(channel_address(ch, index), 32'hFFFF_FFFF, residue, data);
          if (data !== '0) fail($sformatf("channel %0d empty node map word %0d read %h", ch, index - NODE_MAP_LO, data));
        end
      end
    end
    wait_line(40);
    set_control(CONTROL_RESET[CHANNELS-1:0], '0);

    take_nodes(nodes, '{64'h8000_0002_0000_0021, 64'h0000_8001_0000_0000, 64'h0000_0000_0000_00C0,
                        64'h0000_0000_0000_0006});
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
    drain(CHANNELS'(1) << LAST);
    inject_burst(LAST, edge_count + 30, 10);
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
    int short_repeats [4];
    short_repeats = '{5, 7, 3, 9};
    write_register(REG_RTT, 64);
    for (int ch = 0; ch < CHANNELS; ch++) begin
      configure_node(ch, 2 * ch + 1, 255, NODE_ANSWER);
      play_node(ch, 2 * ch + 1, 12, 236, 4 * ch, 0);
      node_fault[ch][2 * ch + 1] = FAULT_ALL_CODES;
      set_map(ch, 64'h1 << (2 * ch + 1));
    end
    $display("saturation: invalid payload on every channel");
    set_control('1, '1);
    while (status_count[0][CODE_ERRORS] < COUNTER_MAX || status_count[LAST][CODE_ERRORS] < COUNTER_MAX) begin
      wait_line(500);
      $display("saturation: %0d code errors on channel 0", status_count[0][CODE_ERRORS]);
    end
    wait_line(600);
    drain();
    check_all_status();

    // short bursts with no grant, for failed locks, missed delimiters and found delimiters
    $display("saturation: short unsolicited bursts");
    for (int ch = 0; ch < CHANNELS; ch++) repeats[ch] = COUNTER_MAX + 40;
    play_patterns(repeats);
    check_all_status();

    // a clear after saturation starts the counters from 0
    write_register(REG_STATUS_CLEAR, 32'hF);
    wait_line(4);
    check_all_status();
    for (int ch = 0; ch < CHANNELS; ch++) repeats[ch] = short_repeats[ch];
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
    for (int ch = 0; ch < CHANNELS; ch++) while (edge_count < first_edge + total[ch] + 40) wait_line(16);
  endtask

  // Answering nodes on every channel, schedulers on and the mask left as it is.
  task automatic mask_traffic(logic [63:0] nodes [CHANNELS], int rtt);
    write_register(REG_RTT, rtt);
    for (int ch = 0; ch < CHANNELS; ch++) begin
      for (int node = 0; node < NODES; node++) begin
        if (!nodes[ch][node]) continue;
        configure_node(ch, node, 32 + 16 * ch, NODE_ANSWER);
        play_node(ch, node, 12, 10 + 2 * ch, 9 * ch - 13, ch == 1 ? 8 : 0);
      end
      set_map(ch, nodes[ch]);
      never_hold[ch] = 1'b1;
    end
    set_control('1, '1);
  endtask

  // Trigger masks set and cleared in mid-traffic, kept by a register reset and cleared by a line reset, and CONTROL
  // written without the mask key.
  task automatic test_trigger_mask();
    logic [63:0] nodes [CHANNELS];
    logic [CHANNELS-1:0] back_to_back [5];
    logic [31:0] data;
    mask_report = 1'b1;
    take_nodes(nodes, '{64'h0000_0000_0000_0006, 64'h0000_0000_0001_8000, 64'h0000_0001_0000_0001,
                        64'h0000_0000_0000_0700});
    expect_register(REG_CONTROL, CONTROL_RESET, "CONTROL after reset");
    mask_traffic(nodes, 120);
    $display("trigger_mask: traffic on every channel, no mask");
    wait_line(300);
    check_config();

    // one channel, then each alone
    $display("trigger_mask: channel 2 masked");
    set_mask(4'b0100);
    wait_line(80);
    expect_register(REG_CONTROL, shadow_control, "CONTROL with channel 2 masked");
    for (int ch = 0; ch < CHANNELS; ch++) begin
      $display("trigger_mask: channel %0d masked alone", ch);
      set_mask(CHANNELS'(1) << ch);
      wait_line(70);
    end

    // several, then all
    $display("trigger_mask: channels 0 and 3, then 1 and 2, then all");
    set_mask(4'b1001);
    wait_line(70);
    set_mask(4'b0110);
    wait_line(70);
    set_mask(4'b1111);
    wait_line(100);
    expect_register(REG_CONTROL, shadow_control, "CONTROL with every channel masked");

    // each channel unmasked alone
    for (int ch = 0; ch < CHANNELS; ch++) begin
      $display("trigger_mask: channel %0d unmasked alone", ch);
      set_mask(~(CHANNELS'(1) << ch));
      wait_line(70);
    end
    set_mask('0);
    wait_line(70);

    // back-to-back writes
    $display("trigger_mask: back-to-back writes");
    back_to_back = '{4'b0101, 4'b1010, 4'b1111, 4'b0011, 4'b0000};
    foreach (back_to_back[index]) set_mask(back_to_back[index]);
    wait_line(40);
    expect_register(REG_CONTROL, shadow_control, "CONTROL after back-to-back writes");

    // all three fields in one write
    $display("trigger_mask: channel 1 masked with its scheduler off, then on");
    write_register(REG_CONTROL, 32'h5A02_0D0F);
    wait_line(100);
    expect_register(REG_CONTROL, control_fields(32'h0002_0D0F), "CONTROL with channel 1 masked and its scheduler off");
    write_register(REG_CONTROL, 32'h5A02_0F0F);
    wait_line(100);

    // bits outside the three fields, without and with the key
    $display("trigger_mask: CONTROL written with every bit outside its fields set");
    write_register(REG_CONTROL, 32'hFFF9_FFFF);
    wait_line(70);
    expect_register(REG_CONTROL, control_fields(32'h0002_0F0F), "CONTROL written with every bit outside its fields set");
    write_register(REG_CONTROL, 32'h5AF9_FFFF);
    wait_line(70);
    expect_register(REG_CONTROL, control_fields(32'h0009_0F0F), "CONTROL written with the key and every other bit set");

    // register reset in mid-traffic, then a mask write as the first access
    $display("trigger_mask: register reset with channels 0 and 3 masked");
    @(negedge clk_reg);
    rst_reg_n = 1'b0;
    wait_line(40);
    @(negedge clk_reg);
    rst_reg_n = 1'b1;
    register_access(1'b1, REG_CONTROL, 32'h5A06_0F0F, data, 1'b1);
    $display("trigger_mask: channels 1 and 2 masked by the first access after the register reset");
    wait_line(70);
    expect_register(REG_CONTROL, control_fields(32'h0006_0F0F), "CONTROL written first after the register reset");

    // line reset in mid-traffic, then a mask write as the first access
    set_mask(4'b1111);
    wait_line(70);
    wait_reads();
    $display("trigger_mask: line reset with every channel masked");
    assert_line_reset();
    cancel_bursts_from(edge_count + 22);
    wait_line(20);
    fork
      release_line_reset();
      begin
        wait (rst_line_n === 1'b1);
        write_register(REG_CONTROL, 32'h5A04_000F);
      end
    join
    $display("trigger_mask: channel 2 masked by the first access after the line reset, acknowledged at line time %0d",
             ack_time);
    wait_line(40);
    check_config();

    // mask writes cut by a line reset at steps across their handshake
    $display("trigger_mask: mask writes cut by a line reset");
    for (int step = 0; step < 10; step++) begin
      fork
        set_mask(step % 2 == 0 ? 4'b1011 : 4'b0110);
        begin
          @(negedge clk_reg);
          #(2.9 + 37.1 * step);
          rst_line_n = 1'b0;
          wait_line(20);
          release_line_reset();
        end
      join
      if (ack_realtime > line_reset_rise) cut_after++;
      else if (ack_realtime >= line_reset_fall) cut_inside++;
      else cut_before++;
      wait_line(40);
      expect_register(REG_CONTROL, shadow_control, $sformatf("CONTROL after a mask write cut at step %0d", step));
    end
    $display("trigger_mask: %0d mask writes finished before the reset, %0d acknowledged inside it, %0d carried out after it",
             cut_before, cut_inside, cut_after);
    if (cut_after == 0 || cut_before + cut_inside == 0) stimulus_error("the line reset steps do not straddle the handshake");

    // traffic again under the mask
    mask_traffic(nodes, 130);
    wait_line(200);
    set_mask(4'b1010);
    wait_line(70);
    check_config();
    set_mask('0);
    wait_line(60);

    // a 1.0-style write of all ones over cleared enables
    drain();
    $display("trigger_mask: all ones written without the key over channels 0 and 3 and every scheduler off");
    set_control(4'b0110, '0);
    wait_line(40);
    write_register(REG_CONTROL, 32'hFFFF_FFFF);
    wait_line(70);
    expect_register(REG_CONTROL, control_fields(32'h0000_0F0F), "CONTROL after all ones without the key");

    // enables written without the key under a mask
    $display("trigger_mask: channels 0 and 2 masked, then enables written without the key");
    set_mask(4'b0101);
    wait_line(70);
    write_register(REG_CONTROL, 32'h0000_0B0F);
    wait_line(70);
    expect_register(REG_CONTROL, control_fields(32'h0005_0B0F), "CONTROL after a write of zeros into the mask without the key");
    write_register(REG_CONTROL, 32'h000A_0F0F);
    wait_line(70);
    expect_register(REG_CONTROL, control_fields(32'h0005_0F0F), "CONTROL after a write of another mask without the key");

    // the key sets and clears the mask
    $display("trigger_mask: mask set and cleared with the key");
    write_register(REG_CONTROL, 32'h5A0A_0F0F);
    wait_line(70);
    expect_register(REG_CONTROL, control_fields(32'h000A_0F0F), "CONTROL after a mask set with the key");
    write_register(REG_CONTROL, 32'h5A00_0F0F);
    wait_line(70);
    expect_register(REG_CONTROL, control_fields(32'h0000_0F0F), "CONTROL after a mask cleared with the key");

    // Give each key one bit wrong. Every write turns each mask bit over and scheduler 3 off or on, so the read-back
    // shows that the write was taken while the mask stayed.
    $display("trigger_mask: keys one bit away from %h", MASK_KEY);
    set_mask(4'b0110);
    wait_line(70);
    for (int position = 0; position < 8; position++) begin
      logic [3:0] sched;
      sched = position % 2 == 0 ? 4'(~(CHANNELS'(1) << LAST)) : 4'b1111;
      write_register(REG_CONTROL, {MASK_KEY ^ 8'(1 << position), 4'h0, 4'b1001, 4'h0, sched, 8'h0F});
      wait_line(50);
      expect_register(REG_CONTROL, control_fields({12'h0, 4'b0110, 4'h0, sched, 8'h0F}),
                      $sformatf("CONTROL after key %h", MASK_KEY ^ 8'(1 << position)));
    end
    set_mask('0);
    wait_line(60);
    drain();
    check_all_status();
    for (int ch = 0; ch < CHANNELS; ch++) check_nodes(ch, nodes[ch]);
    check_config();

    // every channel saw grants and bursts under its mask
    $display("trigger_mask: %0d writes retired, %0d channel switches, widest window %0d triggers", mask_windows,
             mask_switches, widest_window);
    for (int ch = 0; ch < CHANNELS; ch++) begin
      $display("trigger_mask: channel %0d, %0d words masked, %0d of them grants, %0d bursts read under the mask", ch,
               masked_words[ch], masked_grants[ch], masked_bursts[ch]);
      if (masked_grants[ch] == 0 || masked_bursts[ch] == 0)
        stimulus_error($sformatf("channel %0d carried no grant or burst under its mask", ch));
    end
    end_run();
  endtask

  // register port across a line reset

  // Give the delay from now to the first instant at or after the given one that lies 0.2 ns or more from every
  // rising clock edge, so that no reset edge shares a time step with a clock edge.
  function automatic real clear_delay(real delay);
    real moment;
    real last;
    real line_phase;
    real reg_phase;
    moment = $realtime + delay;
    last = line_edge_time[(line_edges - 1) % LINE_EDGES_KEPT];
    repeat (16) begin
      line_phase = moment - last - line_period * $floor((moment - last) / line_period);
      reg_phase = moment - reg_rise_time - REG_PERIOD * $floor((moment - reg_rise_time) / REG_PERIOD);
      if (line_phase >= 0.2 && line_period - line_phase >= 0.2 && reg_phase >= 0.2 && REG_PERIOD - reg_phase >= 0.2)
        break;
      moment += 0.4;
    end
    return moment - $realtime;
  endfunction

  // Pulse rst_line_n low from now for about the given time and follow it in the model. A reset that rises before
  // clk_line edge e ends at line time 0 on edge e + 2, and a pulse that meets no edge resets the line side too.
  task automatic pulse_line_reset(real length);
    rst_line_n = 1'b0;
    if (line_active) begin
      line_active = 1'b0;
      reset_cycles = 0;
      line_reset_started();
    end
    #(clear_delay(length));
    rst_line_n = 1'b1;
    line_reset_rise = $realtime;
    line_zero = edge_after($realtime) + 2;
    line_active = 1'b1;
    model_restart();
  endtask

  task automatic wait_line_time(int line_time);
    while (!(line_active && now >= line_time)) @(negedge clk_line);
  endtask

  // Write a register, keep reg_req high for the given clk_reg edges after reg_ack is seen, and pulse rst_line_n
  // from the given delay after reg_ack is seen, before the next clk_reg edge.
  task automatic write_before_line_reset(logic [11:0] address, logic [31:0] value, int hold, real delay, real length);
    logic [31:0] unused;
    master_hold = hold;
    fork
      register_access(1'b1, address, value, unused);
      begin
        do @(negedge clk_reg); while (reg_ack !== 1'b1);
        #(clear_delay(delay));
        pulse_line_reset(length);
      end
    join
    master_hold = 0;
    wait_line_time(1);
  endtask

  // Case A of the acknowledge window: one register written and acknowledged just before a line reset.
  task automatic acknowledged_before_reset(string name, logic [11:0] address, logic [31:0] value, logic [31:0] reset_value,
                                           int hold, real delay, real length);
    write_before_line_reset(address, value, hold, delay, length);
    expect_register(address, reset_value, $sformatf("%s written with %h, acknowledged before a %0.1f ns line reset, reg_req held %0d clk_reg edges after reg_ack",
                                                    name, value, length, hold));
  endtask

  // Pulse rst_line_n while a LOCK_COUNT write's acknowledge crosses to the register side, the given time after
  // the clk_reg edge that takes the request. Return the clk_reg edge of the reset that reg_ack rose at, 0 when
  // reg_ack rose before the pulse.
  task automatic write_cut_by_pulse(real offset, real length, output int ack_edge);
    logic [31:0] unused;
    bit pulsed;
    pulsed = 1'b0;
    fork
      register_access(1'b1, REG_LOCK_COUNT, 32'h0000_0056, unused);
      begin
        @(posedge reg_req);
        @(posedge clk_reg);
        #(clear_delay(offset));
        if (reg_ack === 1'b0) begin
          pulsed = 1'b1;
          pulse_line_reset(length);
        end
      end
    join
    ack_edge = pulsed ? ack_rise_edge - line_fall_reg_edge : 0;
    wait_line_time(1);
  endtask

  // Read LOCK_COUNT with other data on reg_wdata and pulse rst_line_n at a phase of clk_line after the given clk_reg
  // edge of the request. Return the read data and the clk_reg edge of the reset that reg_ack rose at, 0 when the
  // pulse came too late.
  task automatic read_cut_by_pulse(int request_edge, real phase, real length, output logic [31:0] data,
                                   output int ack_edge);
    bit pulsed;
    pulsed = 1'b0;
    fork
      register_access(1'b0, REG_LOCK_COUNT, 32'hDEE2_8C00, data);
      begin
        @(posedge reg_req);
        repeat (request_edge) @(posedge clk_reg);
        @(posedge clk_line);
        #(clear_delay(phase));
        if (reg_ack === 1'b0) begin
          pulsed = 1'b1;
          pulse_line_reset(length);
        end
      end
    join
    ack_edge = pulsed ? ack_rise_edge - line_fall_reg_edge : 0;
    wait_line_time(1);
  endtask

  // Write CONTROL and find the edge X that loaded it from the switch of channel 0's trigger mask.
  task automatic write_control_seen(logic [31:0] data, output int x_edge);
    logic [31:0] unused;
    int raised_edge;
    raised_edge = edge_count;
    x_edge = -1;
    fork
      register_access(1'b1, REG_CONTROL, data, unused);
      while (x_edge < 0) begin
        @(negedge clk_line);
        #0.1;
        foreach (masks.writes[index])
          if (masks.writes[index].first >= raised_edge && masks.writes[index].switched[0])
            x_edge = masks.writes[index].switch_edge[0] + 1;
        if (x_edge < 0 && edge_count > raised_edge + 200) begin
          fail("no trigger mask switch after a CONTROL write");
          finish_run();
        end
      end
    join
    if (trigger_history[(x_edge - 2 - line_zero) % TRIGGER_HISTORY] == '0)
      stimulus_error("zero trigger command before the mask switch, so X is not seen");
  endtask

  // Register accesses whose acknowledge meets a line reset, phases of test=line_reset
  task automatic register_port_across_line_reset();
    real lengths [5];
    real short_lengths [4];
    real read_lengths [8];
    logic [31:0] data;
    int ack_edge;
    int grants;
    int x_edge;
    int hits;
    int early;
    int late;
    int kept;
    int repeated;
    int cut;
    lengths = '{25.0, 60.0, 150.0, 275.0, 400.0};

    // case A, each register written and acknowledged before the reset, reg_req held 11 clk_reg edges
    $display("reg_line_reset: case A, writes acknowledged before a line reset, reg_req held 11 clk_reg edges");
    foreach (lengths[index]) begin
      $display("reg_line_reset: LOCK_COUNT, line reset of %0.1f ns", lengths[index]);
      acknowledged_before_reset("LOCK_COUNT", REG_LOCK_COUNT, 32'h0000_0049, LOCK_COUNT_RESET, 11, 2.0 + 3.0 * index,
                                lengths[index]);
    end
    for (int index = 0; index < 2; index++) begin
      $display("reg_line_reset: RTT and NODE_MAP_LO, line reset of %0.1f ns", lengths[4 * index]);
      acknowledged_before_reset("RTT", REG_RTT, 32'h0000_01A5, RTT_RESET, 11, 4.0 + 5.0 * index, lengths[4 * index]);
      acknowledged_before_reset("channel 0 NODE_MAP_LO", channel_address(0, NODE_MAP_LO), 32'h0000_0420, '0, 11,
                                9.0 - 5.0 * index, lengths[4 * index]);
    end
    set_map(0, '0);

    // the master lowers reg_req one clk_reg edge after reg_ack
    $display("reg_line_reset: case A, reg_req lowered one clk_reg edge after reg_ack, line reset of 10 ns");
    acknowledged_before_reset("LOCK_COUNT", REG_LOCK_COUNT, 32'h0000_0049, LOCK_COUNT_RESET, 1, 3.0, 10.0);
    acknowledged_before_reset("RTT", REG_RTT, 32'h0000_01A5, RTT_RESET, 1, 8.0, 10.0);
    acknowledged_before_reset("channel 0 NODE_MAP_LO", channel_address(0, NODE_MAP_LO), 32'h0000_0420, '0, 1, 13.0,
                              10.0);
    set_map(0, '0);

    // A repeated RANGE write would ask for a ranging grant, which an empty map and scheduler 0 on would send.
    configure_node(0, 61, 64, NODE_SILENT);
    for (int index = 0; index < 2; index++) begin
      $display("reg_line_reset: case A, RANGE for node 61 acknowledged before a %0.1f ns line reset",
               lengths[4 * index]);
      acknowledged_before_reset("RANGE", REG_RANGE, 32'h0000_003D, '0, 11, 5.0 + 6.0 * index, lengths[4 * index]);
      grants = grants_seen[0];
      set_control('1, 4'b0001);
      wait_line(160);
      if (grants_seen[0] != grants)
        fail($sformatf("%0d grants on channel 0 after a line reset undid the RANGE write for node 61",
                       grants_seen[0] - grants));
      set_control('1, '0);
      wait_line(40);
    end

    // Case B: pulses shorter than two clk_reg periods stepped across the acknowledge's crossing
    $display("reg_line_reset: case B, line reset pulses while a LOCK_COUNT write's acknowledge crosses");
    short_lengths = '{4.0, 18.0, 40.0, 75.0};
    hits = 0;
    early = 0;
    late = 0;
    for (int step = 0; step < 13; step++) begin
      foreach (short_lengths[index]) begin
        write_cut_by_pulse(45.0 + 10.0 * step + 2.5 * index, short_lengths[index], ack_edge);
        if (ack_edge == 0) begin
          early++;
          expect_register(REG_LOCK_COUNT, 32'h0000_0056, "LOCK_COUNT written before a line reset pulse");
        end else if (ack_edge <= 2) begin
          hits++;
          expect_register(REG_LOCK_COUNT, LOCK_COUNT_RESET,
                          $sformatf("LOCK_COUNT written with 56, acknowledged at clk_reg edge %0d of a %0.1f ns line reset",
                                    ack_edge, short_lengths[index]));
        end else begin
          late++;
          expect_register(REG_LOCK_COUNT, 32'h0000_0056,
                          $sformatf("LOCK_COUNT written with 56, acknowledged %0d clk_reg edges after a %0.1f ns line reset fell",
                                    ack_edge, short_lengths[index]));
        end
      end
      $display("reg_line_reset: case B, pulses from %0.1f ns after the request's clk_reg edge, %0d in the window so far",
               45.0 + 10.0 * step, hits);
    end
    $display("reg_line_reset: case B, %0d acknowledged in the pulse's first two clk_reg edges, %0d after, %0d before the pulse",
             hits, late, early);
    if (hits == 0) stimulus_error("no line reset pulse met the acknowledge window of a write");

    // Case C: reads cut by pulses from 0.5 ns to 25 ns, two to five clk_reg edges after the request
    $display("reg_line_reset: case C, LOCK_COUNT reads cut by line reset pulses, 0xDEE28C00 on reg_wdata");
    read_lengths = '{0.5, 1.0, 2.0, 4.0, 7.0, 11.0, 16.0, 25.0};
    cut = 0;
    kept = 0;
    repeated = 0;
    late = 0;
    for (int request_edge = 2; request_edge <= 5; request_edge++) begin
      foreach (read_lengths[index]) begin
        for (int phase = 0; phase < 4; phase++) begin
          write_register(REG_LOCK_COUNT, 32'h0000_0058);
          read_cut_by_pulse(request_edge, 0.3 + phase * line_period / 4.0, read_lengths[index], data, ack_edge);
          if (ack_edge == 0) late++;
          else cut++;
          if (data === 32'h0000_0058) kept++;
          else if (data === LOCK_COUNT_RESET) repeated++;
          else
            fail($sformatf("LOCK_COUNT read cut by a %0.1f ns line reset %0d clk_reg edges after the request gave %h, expected 00000058 or 00000028",
                           read_lengths[index], request_edge, data));

          // Only the access finished before the reset is acknowledged in its first two clk_reg edges.
          if (ack_edge >= 1 && ack_edge <= 2 && data === LOCK_COUNT_RESET)
            fail($sformatf("LOCK_COUNT read acknowledged at clk_reg edge %0d of a line reset gave the reset value",
                           ack_edge));
          if (ack_edge > 2 && data === 32'h0000_0058)
            fail($sformatf("LOCK_COUNT read acknowledged %0d clk_reg edges after a line reset fell gave the value from before it",
                           ack_edge));
        end
      end
      $display("reg_line_reset: case C, pulses after clk_reg edge %0d done, %0d reads cut, %0d kept the old value, %0d read again",
               request_edge, cut, kept, repeated);
    end
    $display("reg_line_reset: case C, %0d reads cut, %0d acknowledged before the pulse", cut, late);
    if (cut == 0) stimulus_error("no line reset pulse cut a read");

    // an access raised in the first clk_reg cycle after the line reset ends
    $display("reg_line_reset: CONTROL write raised in the first clk_reg cycle after a line reset");
    assert_line_reset();
    wait_line(12);
    fork
      release_line_reset();
      begin
        wait (rst_line_n === 1'b1);
        write_control_seen({MASK_KEY, 8'h01, 8'h00, 8'h0F}, x_edge);
      end
    join
    $display("reg_line_reset: the write took effect at line time %0d and was acknowledged at line time %0d",
             x_edge - line_zero, ack_time);
    if (x_edge - line_zero < 31)
      fail($sformatf("CONTROL write raised after a line reset took effect at line time %0d, before line time 31",
                     x_edge - line_zero));
    wait_line(40);
    check_config();
    set_mask('0);
    wait_line(40);
    check_config();
  endtask

  // scheduler enable and ranging requests

  // Wait for the next grant to a node and give its line time.
  task automatic wait_grant(int ch, int node, output int grant_time);
    int count;
    int waited;
    count = node_grants[ch][node];
    waited = 0;
    while (node_grants[ch][node] == count) begin
      @(negedge clk_line);
      waited++;
      if (waited > 3000) begin
        fail($sformatf("channel %0d: no grant to node %0d", ch, node));
        finish_run();
      end
    end
    grant_time = last_grant_time[ch];
  endtask

  // Read RANGE and hold its pending bit to the ranging grants that the node had by the request and by the
  // acknowledge. The grant is counted when its word is seen, before any access raised later samples RANGE.
  task automatic check_range(int ch, int node, int served, string label, output bit pending);
    logic [31:0] data;
    int seen;
    seen = ranging_grants[ch][node];
    read_register(REG_RANGE, data);
    pending = data[16] === 1'b1;
    if ({data[31:17], data[15:0]} !== {15'b0, 5'b0, 3'(ch), 2'b0, 6'(node)} || $isunknown(data[16]))
      fail($sformatf("RANGE %s read %h, expected %h", label, data, {15'b0, data[16], 5'b0, 3'(ch), 2'b0, 6'(node)}));
    else if (pending && seen > served)
      fail($sformatf("RANGE %s read %h, pending after the ranging grant for node %0d was sent", label, data, node));
    else if (!pending && ranging_grants[ch][node] == served)
      fail($sformatf("RANGE %s read %h, pending clear before the ranging grant for node %0d was sent", label, data, node));
  endtask

  // Poll RANGE until a read after the node's ranging grant shows pending clear.
  task automatic poll_range(int ch, int node, int served, string label);
    bit pending;
    int set_reads;
    int reads;
    set_reads = 0;
    reads = 0;
    do begin
      check_range(ch, node, served, label, pending);
      if (pending) set_reads++;
      reads++;
      if (reads > 200) begin
        fail($sformatf("RANGE %s never shows pending clear", label));
        finish_run();
      end
    end while (pending || ranging_grants[ch][node] == served);
    $display("range_enable: %s, %0d reads with pending set, ranging grant at line time %0d", label, set_reads,
             last_grant_time[ch]);
    if (set_reads == 0) stimulus_error($sformatf("RANGE %s: no read before the ranging grant", label));
  endtask

  // A ranging grant chosen before scheduler 0's enable is cleared, then requests sent normally and replaced,
  // phases of test=ranging
  task automatic ranging_with_scheduler_enable();
    int grant_time;
    int range_time;
    int grants;
    int served;
    bit pending;
    configure_node(0, 5, 178, NODE_ANSWER);
    play_node(0, 5, 12, 14, 20, 0);
    configure_node(0, 40, 180, NODE_ANSWER);
    play_node(0, 40, 12, 14, -30, 0);
    configure_node(0, 61, 64, NODE_ANSWER);
    play_node(0, 61, 12, 14, 45, 0);
    configure_node(0, 62, 48, NODE_ANSWER);
    play_node(0, 62, 11, 14, -15, 0);
    set_map(0, (64'd1 << 5) | (64'd1 << 40));
    $display("range_enable: nodes 5 and 40 on channel 0, scheduler 0 enabled");
    write_register(REG_CONTROL, 32'h5A00_010F);
    wait_grant(0, 5, grant_time);
    $display("range_enable: data grant to node 5 at line time %0d", grant_time);
    wait_grant(0, 40, grant_time);
    $display("range_enable: data grant to node 40 at line time %0d", grant_time);

    // request ranging once the next grant is chosen
    served = ranging_grants[0][61];
    write_register(REG_RANGE, 32'h0000_003D);
    $display("range_enable: RANGE for node 61 written from line time %0d to %0d", request_time, ack_time);
    grants = grants_seen[0];
    while (grants_seen[0] == grants) @(negedge clk_line);
    range_time = last_grant_time[0];
    $display("range_enable: %0s grant to node %0d at line time %0d", last_grant_ranging[0] ? "ranging" : "data",
             last_grant_node[0], range_time);
    if (last_grant_ranging[0] || last_grant_node[0] != 5)
      stimulus_error("the grant after the RANGE write was not the data grant to node 5 chosen before it");

    // clear scheduler 0's enable once the ranging grant is chosen
    while (now < range_time + 50) @(negedge clk_line);
    write_register(REG_CONTROL, 32'h5A00_000F);
    $display("range_enable: scheduler 0 disabled from line time %0d to %0d, the ranging grant due at %0d", request_time,
             ack_time, next_grant_word(range_time + 178));
    while (now < range_time + 470) @(negedge clk_line);
    check_range(0, 61, served, "with scheduler 0 disabled", pending);
    $display("range_enable: RANGE read at line time %0d, pending %0d, %0d ranging grants to node 61", ack_time, pending,
             ranging_grants[0][61] - served);

    // the request still pending takes the first grant after the enable
    grants = grants_seen[0];
    write_register(REG_CONTROL, 32'h5A00_010F);
    while (grants_seen[0] == grants) @(negedge clk_line);
    $display("range_enable: scheduler 0 enabled again, first grant a %0s grant to node %0d at line time %0d",
             last_grant_ranging[0] ? "ranging" : "data", last_grant_node[0], last_grant_time[0]);
    if (ranging_grants[0][61] == served)
      fail($sformatf("first grant after scheduler 0's enable was set again is a %0s grant to node %0d, with the ranging request for node 61 pending",
                     last_grant_ranging[0] ? "ranging" : "data", last_grant_node[0]));
    check_range(0, 61, served, "after the enable", pending);
    wait_line(200);

    // a request sent normally, pending until its grant
    $display("range_enable: RANGE for node 62 with the scheduler running");
    served = ranging_grants[0][62];
    write_register(REG_RANGE, 32'h0000_003E);
    poll_range(0, 62, served, "for node 62");

    // Replace a request after its grant was chosen. The chosen grant may go out, and the new request stays pending
    // until its own grant.
    $display("range_enable: RANGE for node 61 replaced by node 62 once its grant is chosen");
    wait_grant(0, 5, grant_time);
    while (now < grant_time + 10) @(negedge clk_line);
    served = ranging_grants[0][61];
    write_register(REG_RANGE, 32'h0000_003D);
    grants = grants_seen[0];
    while (grants_seen[0] == grants) @(negedge clk_line);
    range_time = last_grant_time[0];
    if (last_grant_ranging[0])
      stimulus_error("the grant after the RANGE write for node 61 was a ranging grant, chosen after the write");
    while (now < range_time + 15) @(negedge clk_line);
    grants = ranging_grants[0][61];
    served = ranging_grants[0][62];
    write_register(REG_RANGE, 32'h0000_003E);
    poll_range(0, 62, served, "for node 62 replacing node 61");
    $display("range_enable: the chosen grant for node 61 %0s", ranging_grants[0][61] > grants ? "went out" : "was dropped");

    drain();
    check_all_status();
    check_nodes(0, (64'd1 << 5) | (64'd1 << 40) | (64'd3 << 61));
    check_config();
  endtask

  // burst tags

  // Place a burst whose first cycle is sampled at the given edge, its bits aligned to the cycles. Return the edge
  // after its last cycle.
  function automatic int place_aligned(int ch, int node, int first_edge, int preamble, code_queue_t codes,
                                       bit with_delimiter);
    bit_queue_t bits;
    int_queue_t runs;
    bits = burst_bits(20 * preamble, codes, with_delimiter);
    runs = burst_runs(bits, 0, random);
    place_runs(ch, node, 80 * first_edge, runs, -1, 0, 1'b0);
    return first_edge + (runs[$] + 79) / 80;
  endfunction

  function automatic code_queue_t ended_payload(int pairs);
    code_queue_t codes;
    bit positive;
    codes = payload_codes(pairs, FAULT_NONE, positive);
    append_end(codes, positive);
    return codes;
  endfunction

  // Random pairs and no end pair, so that the next zero cycle ends the burst
  function automatic code_queue_t unended_payload(int pairs);
    bit positive;
    return payload_codes(pairs, FAULT_NONE, positive);
  endfunction

  // Pairs of 0x11 bytes and no end pair
  function automatic code_queue_t repeated_payload(int pairs);
    code_queue_t codes;
    bit positive;
    positive = 1'b0;
    for (int index = 0; index < 2 * pairs; index++) begin
      codes.push_back(encode_symbol(8'h11, 1'b0, positive));
      positive = disparity_after(codes[$], positive);
    end
    return codes;
  endfunction

  // Wait until the given line time, then check that the given number of bursts went out since the count given.
  task automatic expect_delivered(int ch, int delivered, int count, int deadline, string label);
    while (now < deadline) @(negedge clk_line);
    if (bursts_delivered[ch] - delivered != count) begin
      fail($sformatf("channel %0d %s: %0d bursts delivered, expected %0d", ch, label, bursts_delivered[ch] - delivered,
                     count));
      expected_bursts[ch].delete();
      word_index[ch] = 0;
      burst_bits_seen[ch] = 0;
    end
  endtask

  // Send node 10 bursts of one and two pairs and no end pair, each ended by one zero cycle and followed at once by
  // a burst of the next node. Node 0 has no grant, so that only node 10's burst goes out.
  // With one pair, the next burst's first cycle comes three cycles after node 10's delimiter, and its tag stands in
  // the aligner's last tag stage when node 10's pair reaches the payload unit. Only a tag loaded with the delimiter
  // then stays node 10's.
  task automatic unended_bursts(int ch, int next_node);
    int grant_time;
    int first_edge;
    int next_edge;
    int end_edge;
    int delivered;
    string next_burst;
    next_burst = next_node == 0 ? "a burst with no grant" : $sformatf("node %0d's burst", next_node);
    for (int short_pairs = 1; short_pairs <= 2; short_pairs++) begin
      wait_grant(ch, 10, grant_time);
      first_edge = line_zero + grant_time + model_rtt - 8;
      next_edge = place_aligned(ch, 10, first_edge, 8, unended_payload(short_pairs), 1'b1) + 1;
      end_edge = place_aligned(ch, next_node, next_edge, 8, ended_payload(next_node == 0 ? 8 : 10), 1'b1);
      delivered = bursts_delivered[ch];
      expect_delivered(ch, delivered, next_node == 0 ? 1 : 2,
                       end_edge - line_zero + UPSTREAM_LATENCY + (next_node == 0 ? 4 : 8),
                       $sformatf("node 10's burst of %0d pairs and no end pair, 1 zero cycle before %s", short_pairs,
                                 next_burst));
      $display("burst_tag: channel %0d, node 10, %0d pairs and no end pair from line time %0d, %s after 1 zero cycle, %0d bursts read",
               ch, short_pairs, first_edge - line_zero, next_burst, bursts_delivered[ch] - delivered);
    end
  endtask

  // Short bursts followed closely by the next burst, which may find a grant or none, phases of test=errors
  task automatic burst_tags();
    code_queue_t none;
    int grant_time;
    int next_grant;
    int first_edge;
    int next_edge;
    int end_edge;
    int delivered;
    int delay;
    int pairs;
    int zeros;
    write_register(REG_RTT, 100);
    configure_node(0, 10, 40, NODE_SILENT);
    configure_node(0, 37, 40, NODE_SILENT);
    set_map(0, (64'd1 << 10) | (64'd1 << 37));
    set_control('1, 4'b0001);

    // case A, node 10's burst at E of its grant, node 37's after the given zero cycles
    $display("burst_tag: case A, nodes 10 and 37 in 40-cycle slots, RTT 100");
    for (int short_pairs = 1; short_pairs <= 5; short_pairs++) begin
      for (int gap = 4; gap >= 1; gap--) begin
        wait_grant(0, 10, grant_time);
        first_edge = line_zero + grant_time + model_rtt - 8;
        next_edge = place_aligned(0, 10, first_edge, 8, ended_payload(short_pairs), 1'b1) + gap;
        end_edge = place_aligned(0, 37, next_edge, 8, ended_payload(10), 1'b1);
        delivered = bursts_delivered[0];
        expect_delivered(0, delivered, 2, end_edge - line_zero + UPSTREAM_LATENCY + 8,
                         $sformatf("node 10's burst of %0d pairs, %0d zero cycles before node 37's", short_pairs, gap));
        $display("burst_tag: node 10, %0d pairs from line time %0d, node 37 after %0d zero cycles, %0d bursts read",
                 short_pairs, first_edge - line_zero, gap, bursts_delivered[0] - delivered);
      end
    end

    // end node 10's burst with a zero cycle, node 37's burst right after it
    unended_bursts(0, 37);

    // case A with no grant for the next burst
    $display("burst_tag: case A, node 10 alone in 128-cycle slots, the next burst finds no grant");
    drain();
    write_node(0, 10, SLOT, 32'd128);
    set_map(0, 64'd1 << 10);
    set_control('1, 4'b0001);
    for (int short_pairs = 1; short_pairs <= 5; short_pairs++) begin
      for (int gap = 4; gap >= 1; gap--) begin
        wait_grant(0, 10, grant_time);
        first_edge = line_zero + grant_time + model_rtt - 8;
        next_edge = place_aligned(0, 10, first_edge, 8, ended_payload(short_pairs), 1'b1) + gap;
        end_edge = place_aligned(0, 0, next_edge, 8, ended_payload(8), 1'b1);
        delivered = bursts_delivered[0];
        expect_delivered(0, delivered, 1, end_edge - line_zero + UPSTREAM_LATENCY + 4,
                         $sformatf("node 10's burst of %0d pairs, %0d zero cycles before a burst with no grant",
                                   short_pairs, gap));
        $display("burst_tag: node 10, %0d pairs from line time %0d, unsolicited burst after %0d zero cycles, %0d bursts read",
                 short_pairs, first_edge - line_zero, gap, bursts_delivered[0] - delivered);
      end
    end

    // end node 10's burst with a zero cycle, a burst with no grant right after it
    unended_bursts(0, 0);

    // Case B: an unsolicited burst cut by zeros, then ones without a delimiter that take the next grant
    $display("burst_tag: case B, node 20 with SLOT 255 and RTT 100");
    drain();
    configure_node(0, 20, 255, NODE_SILENT);
    set_map(0, 64'd1 << 20);
    set_control('1, 4'b0001);
    wait_grant(0, 20, grant_time);
    for (int round = 0; round < 2; round++) begin
      for (int index = 0; index <= 10; index++) begin
        // Round 0 sends the fewest pairs that keep the burst's detection before the grant's line time, and round 1
        // sends more.
        delay = 2 + index;
        zeros = 1 + (index + round) % 3;
        pairs = round == 0 ? 3 : 3 + (3 * index) % 8;
        if (delay - zeros - pairs > 3) pairs = delay - zeros - 3;
        next_grant = next_grant_word(grant_time + 255);
        next_edge = line_zero + next_grant + TRIGGER_LATENCY + delay;
        first_edge = next_edge - zeros - pairs - 9;
        void'(place_aligned(0, 0, first_edge, 8, repeated_payload(pairs), 1'b1));
        end_edge = place_aligned(0, 20, next_edge, 10, none, 1'b0);
        delivered = bursts_delivered[0];
        wait_grant(0, 20, grant_time);
        if (grant_time != next_grant)
          stimulus_error($sformatf("grant to node 20 at line time %0d, planned at %0d", grant_time, next_grant));
        expect_delivered(0, delivered, 0, end_edge - line_zero + UPSTREAM_LATENCY + 4,
                         $sformatf("unsolicited burst of %0d pairs, %0d zero cycles, ones %0d cycles after the grant",
                                   pairs, zeros, delay));
        $display("burst_tag: unsolicited burst of %0d pairs from line time %0d, %0d zero cycles, ones %0d cycles after the grant at %0d",
                 pairs, first_edge - line_zero, zeros, delay, grant_time);
      end
    end
    drain();
    check_all_status();
    check_nodes(0, (64'd1 << 10) | (64'd1 << 37) | (64'd1 << 20));

    // repeat the unended bursts on the other channels
    // Each channel has its own aligner and payload unit, so a tag fault in one channel shows only in its own bursts.
    for (int ch = 1; ch < CHANNELS; ch++) begin
      $display("burst_tag: channel %0d, nodes 10 and 37 in 40-cycle slots", ch);
      configure_node(ch, 10, 40, NODE_SILENT);
      configure_node(ch, 37, 40, NODE_SILENT);
      set_map(ch, (64'd1 << 10) | (64'd1 << 37));
      set_control('1, CHANNELS'(1) << ch);
      unended_bursts(ch, 37);

      $display("burst_tag: channel %0d, node 10 alone in 128-cycle slots", ch);
      drain();
      write_node(ch, 10, SLOT, 32'd128);
      set_map(ch, 64'd1 << 10);
      set_control('1, CHANNELS'(1) << ch);
      unended_bursts(ch, 0);
      drain();
      check_status(ch);
      check_nodes(ch, (64'd1 << 10) | (64'd1 << 37));
    end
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
    watchdog_cycles = test_name == "saturation" ? 40000 : RUN_CYCLES;
    $display("run %s, seed %0d, line period %0.3f ns", test_name, seed, line_period);
    if (CHANNELS < 3 || CHANNELS > 4) begin
      fail($sformatf("the runs are written for three or four channels, not %0d", CHANNELS));
      finish_run();
    end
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
      "trigger_mask": test_trigger_mask();
      default: begin
        fail($sformatf("unknown run %s", test_name));
        finish_run();
      end
    endcase
  end

endmodule
