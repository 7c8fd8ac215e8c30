// Register port and status

module olt_regs #(
  parameter int CHANNELS = 4
) (
  input  logic                    clk_reg,
  input  logic                    rst_reg_n,
  input  logic                    clk_line,
  input  logic                    rst_line_n,
  input  logic                    rst_ram_n,
  input  logic                    scan_en,
  input  logic                    reg_req,
  input  logic                    reg_write,
  input  logic [11:0]             reg_addr,
  input  logic [31:0]             reg_wdata,
  output logic                    reg_ack,
  output logic [31:0]             reg_rdata,
  output logic [CHANNELS-1:0]     channel_enable,
  output logic [CHANNELS-1:0]     sched_enable,
  output logic [CHANNELS-1:0]     trigger_mask,
  output logic [9:0]              rtt,
  output logic [6:0]              lock_count,
  output logic                    map_write,
  output logic [2:0]              map_channel,
  output logic                    map_high,
  output logic [31:0]             map_wdata,
  input  logic [64*CHANNELS-1:0]  node_map,
  output logic                    range_request,
  output logic [2:0]              range_channel,
  output logic [5:0]              range_node,
  input  logic                    range_pending,
  output logic [CHANNELS-1:0]     node_req,
  output logic                    node_write,
  output logic [7:0]              node_addr,
  output logic [31:0]             node_wdata,
  input  logic [CHANNELS-1:0]     node_gnt,
  input  logic [32*CHANNELS-1:0]  node_rdata,
  input  logic [CHANNELS-1:0]     lock_valid,
  input  logic [CHANNELS-1:0]     lock_ok,
  input  logic [4*CHANNELS-1:0]   lock_cycle,
  input  logic [CHANNELS-1:0]     burst_found,
  input  logic [2*CHANNELS-1:0]   code_errors,
  input  logic [CHANNELS-1:0]     delim_miss,
  input  logic [CHANNELS-1:0]     overflow,
  input  logic [CHANNELS-1:0]     missed_grant,
  input  logic [CHANNELS-1:0]     unsolicited
);

  localparam int          COUNTERS = 7;
  localparam logic [31:0] IDENTITY = 32'h4F4C_5400 + 32'(CHANNELS);
  // A CONTROL write loads the trigger mask only with this key in bits [31:24]
  localparam logic [7:0]  MASK_KEY = 8'h5A;
  // Line cycles after a line reset before the line side starts an access
  localparam logic [4:0]  RESET_WAIT = 5'd31;

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    NODE_WAIT,
    NODE_READ,
    NODE_DATA
  } access_state_t;

  logic          request;
  logic          line_request;
  logic          request_load;
  logic          held_write;
  logic [11:0]   held_address;
  logic [31:0]   held_data;
  logic          acknowledge_sync;
  logic          read_capture;

  logic          request_sync;
  logic          line_ack;
  logic          withdrawn;
  logic [4:0]    start_wait;
  access_state_t state;
  logic          access_start;
  logic          access_done;
  logic          access_write;
  logic [11:0]   access_address;
  logic [31:0]   access_data;

  logic          global_access;
  logic          channel_access;
  logic          node_access;
  logic [3:0]    channel_index;
  logic [3:0]    node_channel;
  logic          register_write;
  logic          node_granted;
  logic [31:0]   read_value;
  logic [31:0]   node_read_value;
  logic [CHANNELS-1:0] status_clear;

  logic          held_clk;
  logic          read_clk;
  logic          access_clk;
  logic          access_load;
  logic          data_clk;
  logic          control_write;
  logic          control_clk;
  logic          rtt_write;
  logic          rtt_clk;
  logic          range_write;
  logic          range_clk;

  logic [5:0]    range_node_value;
  logic [2:0]    range_channel_value;

  logic [31:0]   channel_word [CHANNELS][10];
  logic [31:0]   node_word [CHANNELS];

  // Register clock side

  // Take a new request only once the last handshake has closed
  assign request_load = reg_req & ~request & ~acknowledge_sync & ~reg_ack;

  always_ff @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      request <= 1'b0;
    end else begin
      request <= request_load | (reg_req & request);
    end
  end

  // Withdraw the request from the line side once acknowledged
  // Only this side knows that the acknowledge has been taken. A line reset clears the line
  // side's record of the access, so a request still shown after reg_ack would be carried out
  // a second time.
  always_ff @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      line_request <= 1'b0;
    end else begin
      line_request <= request_load | (reg_req & line_request & ~acknowledge_sync);
    end
  end

  // Hold direction, address and write data for the line side
  // These flops have no reset and load only with a new request. An access that a register
  // reset leaves in flight therefore keeps its own address and data, whatever the master
  // drives after the reset.
  olt_clock_gate u_held_gate (
    .clk         (clk_reg),
    .enable      (request_load),
    .test_enable (scan_en),
    .gclk        (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_write <= reg_write;
    held_address <= reg_addr;
    held_data <= reg_wdata;
  end

  // Resynchronize the line acknowledge
  // The synchronizer resets to 1, so after a register reset no request is taken until the line side has shown its acknowledge low.
  olt_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk   (clk_reg),
    .rst_n (rst_reg_n),
    .d     (line_ack),
    .q     (acknowledge_sync)
  );

  // Hold the acknowledge until the request falls
  always_ff @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= request & (acknowledge_sync | reg_ack);
    end
  end

  // Capture read data as the acknowledge rises
  // The line side holds access_data stable while its acknowledge is high.
  assign read_capture = request & acknowledge_sync & ~reg_ack & ~held_write;

  // Every gated bank with a reset also opens its gate while its reset is asserted. The flops
  // then load their reset value at a clock edge as well, which a simulation that starts in
  // reset needs because it sees no reset edge.
  olt_clock_gate u_read_gate (
    .clk         (clk_reg),
    .enable      (read_capture | ~rst_reg_n),
    .test_enable (scan_en),
    .gclk        (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      reg_rdata <= '0;
    end else begin
      reg_rdata <= access_data;
    end
  end

  // Line clock side

  // Bring the request into the line domain
  olt_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clk   (clk_line),
    .rst_n (rst_line_n),
    .d     (line_request),
    .q     (request_sync)
  );

  // Hold off accesses after a line reset
  // An acknowledge that was crossing when the reset fell can still reach reg_ack up to three
  // clk_reg edges later, and the register side withdraws that request only then. The wait
  // covers those edges for a clk_reg of 10 MHz or more, and the request synchronizer, so an
  // access that was acknowledged never starts again.
  always_ff @(posedge clk_line or negedge rst_line_n) begin
    if (!rst_line_n) begin
      start_wait <= RESET_WAIT;
    end else if (start_wait != 5'd0) begin
      start_wait <= start_wait - 5'd1;
    end
  end

  // Start a new access once the last acknowledge has dropped
  assign access_start = (state == IDLE) & ~line_ack & request_sync & (start_wait == 5'd0);

  // Capture address, direction and write data
  // The held flops change only when a request is loaded, and that needs the synchronized
  // acknowledge low, so they are stable whenever the synchronized request starts an access.
  // Address and direction drive the node state RAM, so they take the reset that asserts at an edge.
  olt_clock_gate u_access_gate (
    .clk         (clk_line),
    .enable      (access_start | ~rst_ram_n),
    .test_enable (scan_en),
    .gclk        (access_clk)
  );

  always_ff @(posedge access_clk or negedge rst_ram_n) begin
    if (!rst_ram_n) begin
      access_write <= 1'b0;
      access_address <= '0;
    end else begin
      access_write <= held_write;
      access_address <= held_address;
    end
  end

  // Decode the captured address
  assign channel_index = access_address[7:4] - 4'd1;
  assign node_channel = access_address[11:8] - 4'd4;
  assign global_access = (access_address[11:4] == 8'h00);
  assign channel_access = (access_address[11:8] == 4'h0) & (access_address[7:4] != 4'h0) & (32'(channel_index) < CHANNELS);
  assign node_access = (access_address[11:10] != 2'b00) & (32'(node_channel) < CHANNELS);
  assign register_write = (state == DECODE) & access_write;
  assign node_granted = |(node_req & node_gnt);

  // Detect the end of an access
  always_comb begin
    access_done = 1'b0;
    case (state)
      DECODE: access_done = ~node_access;
      NODE_WAIT: access_done = node_granted & access_write;
      NODE_DATA: access_done = 1'b1;
      default: access_done = 1'b0;
    endcase
  end

  // Step the access sequencer
  always_ff @(posedge clk_line or negedge rst_line_n) begin
    if (!rst_line_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (access_start) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          if (node_access) begin
            state <= NODE_WAIT;
          end else begin
            state <= IDLE;
          end
        end
        NODE_WAIT: begin
          if (node_granted & access_write) begin
            state <= IDLE;
          end else if (node_granted) begin
            state <= NODE_READ;
          end
        end
        NODE_READ: begin
          state <= NODE_DATA;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Note a request that fell during its access
  // A register reset can clear the request mid-access. That access still completes without an acknowledge, so it never answers a later request.
  always_ff @(posedge clk_line or negedge rst_line_n) begin
    if (!rst_line_n) begin
      withdrawn <= 1'b0;
    end else if (state == IDLE) begin
      withdrawn <= 1'b0;
    end else if (!request_sync) begin
      withdrawn <= 1'b1;
    end
  end

  // Raise the acknowledge, drop it with the request
  always_ff @(posedge clk_line or negedge rst_line_n) begin
    if (!rst_line_n) begin
      line_ack <= 1'b0;
    end else if (access_done) begin
      line_ack <= request_sync & ~withdrawn;
    end else if (!request_sync) begin
      line_ack <= 1'b0;
    end
  end

  // Request the node state port
  // The request drives the RAM's select, so it takes the reset that asserts at an edge. An
  // access granted in the two edges before that reset lands, as the line reset allows.
  always_ff @(posedge clk_line or negedge rst_ram_n) begin
    if (!rst_ram_n) begin
      node_req <= '0;
    end else if ((state == DECODE) & node_access) begin
      node_req <= CHANNELS'(1) << node_channel;
    end else if (node_granted) begin
      node_req <= '0;
    end
  end

  assign node_write = access_write;
  assign node_addr = access_address[7:0];
  assign node_wdata = access_data;

  // Load write data, then read data
  // access_data has no reset because it is only seen with a strobe or an acknowledge.
  assign access_load = access_start | ((state == DECODE) & ~access_write) | (state == NODE_DATA);

  olt_clock_gate u_data_gate (
    .clk         (clk_line),
    .enable      (access_load),
    .test_enable (scan_en),
    .gclk        (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (access_start) begin
      access_data <= held_data;
    end else if (state == DECODE) begin
      access_data <= read_value;
    end else begin
      access_data <= node_read_value;
    end
  end

  // Decode the configuration writes
  assign control_write = register_write & global_access & (access_address[3:0] == 4'h1);
  assign rtt_write = register_write & global_access & (access_address[3:0] == 4'h2);
  assign range_write = register_write & global_access & (access_address[3:0] == 4'h4);

  // Write CONTROL
  olt_clock_gate u_control_gate (
    .clk         (clk_line),
    .enable      (control_write | ~rst_line_n),
    .test_enable (scan_en),
    .gclk        (control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_line_n) begin
    if (!rst_line_n) begin
      channel_enable <= '1;
      sched_enable <= '0;
      trigger_mask <= '0;
    end else begin
      channel_enable <= access_data[CHANNELS-1:0];
      sched_enable <= access_data[8 +: CHANNELS];
      if (access_data[31:24] == MASK_KEY) begin
        trigger_mask <= access_data[16 +: CHANNELS];
      end
    end
  end

  // Write RTT
  olt_clock_gate u_rtt_gate (
    .clk         (clk_line),
    .enable      (rtt_write | ~rst_line_n),
    .test_enable (scan_en),
    .gclk        (rtt_clk)
  );

  always_ff @(posedge rtt_clk or negedge rst_line_n) begin
    if (!rst_line_n) begin
      rtt <= 10'd256;
    end else begin
      rtt <= access_data[9:0];
    end
  end

  // Write LOCK_COUNT
  // Its seven flops stay on the free clock, below the size of a gated bank.
  always_ff @(posedge clk_line or negedge rst_line_n) begin
    if (!rst_line_n) begin
      lock_count <= 7'd40;
    end else if (register_write & global_access & (access_address[3:0] == 4'h3)) begin
      lock_count <= access_data[6:0];
    end
  end

  // Write RANGE
  olt_clock_gate u_range_gate (
    .clk         (clk_line),
    .enable      (range_write | ~rst_line_n),
    .test_enable (scan_en),
    .gclk        (range_clk)
  );

  always_ff @(posedge range_clk or negedge rst_line_n) begin
    if (!rst_line_n) begin
      range_node_value <= '0;
      range_channel_value <= '0;
    end else begin
      range_node_value <= access_data[5:0];
      range_channel_value <= access_data[10:8];
    end
  end

  // Request a ranging grant
  assign range_request = range_write;
  assign range_channel = access_data[10:8];
  assign range_node = access_data[5:0];

  // Write a node map half
  assign map_write = register_write & channel_access & (access_address[3:1] == 3'b100);
  assign map_channel = channel_index[2:0];
  assign map_high = access_address[0];
  assign map_wdata = access_data;

  // Clear status per channel
  for (genvar ch = 0; ch < CHANNELS; ch++) begin : g_clear
    assign status_clear[ch] = register_write & global_access & (access_address[3:0] == 4'h5) & access_data[ch];
  end

  // Count status events
  for (genvar ch = 0; ch < CHANNELS; ch++) begin : g_status
    logic [1:0]  increment [COUNTERS];
    logic [3:0]  last_lock;
    logic [3:0]  worst_lock;
    logic        lock_failed;
    logic [3:0]  cycle;
    logic        lock_load;
    logic        lock_clk;

    assign increment[0] = {1'b0, burst_found[ch]};
    assign increment[1] = code_errors[2*ch +: 2];
    assign increment[2] = {1'b0, delim_miss[ch]};
    assign increment[3] = {1'b0, lock_valid[ch] & ~lock_ok[ch]};
    assign increment[4] = {1'b0, overflow[ch]};
    assign increment[5] = {1'b0, missed_grant[ch]};
    assign increment[6] = {1'b0, unsolicited[ch]};

    // Saturate each counter, clear first
    // A counter's clock runs only on a clear or an event, the only edges that change it.
    for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
      logic [11:0] count;
      logic [12:0] sum;
      logic        counter_clk;

      assign sum = {1'b0, count} + {11'd0, increment[index]};

      olt_clock_gate u_gate (
        .clk         (clk_line),
        .enable      (status_clear[ch] | (|increment[index]) | ~rst_line_n),
        .test_enable (scan_en),
        .gclk        (counter_clk)
      );

      always_ff @(posedge counter_clk or negedge rst_line_n) begin
        if (!rst_line_n) begin
          count <= '0;
        end else if (status_clear[ch]) begin
          count <= '0;
        end else if (sum[12]) begin
          count <= 12'hFFF;
        end else begin
          count <= sum[11:0];
        end
      end

      assign channel_word[ch][index+1] = {20'd0, count};
    end

    // Track lock cycles
    assign cycle = lock_cycle[4*ch +: 4];
    assign lock_load = status_clear[ch] | (lock_valid[ch] & lock_ok[ch]);

    olt_clock_gate u_lock_gate (
      .clk         (clk_line),
      .enable      (lock_load | ~rst_line_n),
      .test_enable (scan_en),
      .gclk        (lock_clk)
    );

    always_ff @(posedge lock_clk or negedge rst_line_n) begin
      if (!rst_line_n) begin
        last_lock <= '0;
        worst_lock <= '0;
      end else if (status_clear[ch]) begin
        last_lock <= '0;
        worst_lock <= '0;
      end else begin
        last_lock <= cycle;
        if (cycle > worst_lock) begin
          worst_lock <= cycle;
        end
      end
    end

    // Note a failed lock
    always_ff @(posedge clk_line or negedge rst_line_n) begin
      if (!rst_line_n) begin
        lock_failed <= 1'b0;
      end else if (status_clear[ch]) begin
        lock_failed <= 1'b0;
      end else if (lock_valid[ch]) begin
        lock_failed <= ~lock_ok[ch];
      end
    end

    // Collect the channel's words
    assign channel_word[ch][0] = {15'd0, lock_failed, 4'd0, worst_lock, 4'd0, last_lock};
    assign channel_word[ch][8] = node_map[64*ch +: 32];
    assign channel_word[ch][9] = node_map[64*ch+32 +: 32];

    assign node_word[ch] = node_rdata[32*ch +: 32];
  end

  // Select read data
  always_comb begin
    read_value = '0;
    if (global_access) begin
      case (access_address[3:0])
        4'h0: read_value = IDENTITY;
        4'h1: read_value = 32'({trigger_mask, 8'(sched_enable), 8'(channel_enable)});
        4'h2: read_value = {22'd0, rtt};
        4'h3: read_value = {25'd0, lock_count};
        4'h4: read_value = {15'd0, range_pending, 5'd0, range_channel_value, 2'd0, range_node_value};
        default: read_value = '0;
      endcase
    end
    for (int ch = 0; ch < CHANNELS; ch++) begin
      for (int index = 0; index < 10; index++) begin
        if (channel_access & (channel_index == 4'(ch)) & (access_address[3:0] == 4'(index))) begin
          read_value = channel_word[ch][index];
        end
      end
    end
  end

  // Select node read data
  always_comb begin
    node_read_value = '0;
    for (int ch = 0; ch < CHANNELS; ch++) begin
      if (node_channel == 4'(ch)) begin
        node_read_value = node_word[ch];
      end
    end
  end

endmodule
