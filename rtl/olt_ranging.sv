// Ranging and node state update

module olt_ranging (
  input  logic        clk,
  input  logic        clk_arith,
  input  logic        rst_n,
  input  logic        rst_ram_n,
  input  logic        scan_en,
  output logic        arith_enable,
  input  logic [9:0]  rtt,
  input  logic        push_valid,
  input  logic        push_kind,
  input  logic [5:0]  push_node,
  input  logic [15:0] push_time,
  output logic        record_full,
  input  logic        detect,
  input  logic        burst_fail,
  input  logic        delim_found,
  input  logic [4:0]  delim_position,
  input  logic [1:0]  delim_phase,
  output logic        tag_valid,
  output logic [5:0]  tag_node,
  output logic        missed_grant,
  output logic        unsolicited,
  input  logic        slot_req,
  input  logic [7:0]  slot_addr,
  output logic        slot_gnt,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_gnt,
  output logic [31:0] ram_rdata
);

  // An older burst's outcome can only arrive this many cycles after a detection.
  localparam logic [4:0] SKIP_WINDOW = 5'd6;
  // A burst's own outcome always arrives before its detection is this old.
  localparam logic [4:0] AGE_LIMIT = 5'd31;

  logic [11:0] line_time;

  localparam int RECORD_DEPTH = 17;
  localparam logic [4:0] LAST_PLACE = 5'(RECORD_DEPTH - 1);

  logic [RECORD_DEPTH-1:0][5:0]  record_node;
  logic [RECORD_DEPTH-1:0]       record_kind;
  logic [RECORD_DEPTH-1:0][11:0] record_expected;
  logic [11:0] push_expected;
  logic [4:0]  write_pointer;
  logic [4:0]  read_pointer;
  logic [4:0]  write_next;
  logic [4:0]  read_next;
  logic        record_empty;
  logic [5:0]  head_node;
  logic        head_kind;
  logic [11:0] head_expected;
  logic signed [11:0] head_lateness;
  logic        head_expired;
  logic        push;
  logic        take;
  logic        drop;

  logic        outcome;
  logic        own_outcome;
  logic        outcome_pending;
  logic        outcome_skip;
  logic [4:0]  detect_age;

  logic        update_open;
  logic        update_load;
  logic        update_clk;
  logic [5:0]  update_node;
  logic        update_kind;
  logic [11:0] update_expected;
  logic        open_update;
  logic        close_update;
  logic [5:0]  read_step;
  logic [3:0]  write_step;
  logic        writing;
  logic        write_start;

  logic        reference_clk;
  logic        phase_count_clk;
  logic        drift_clk;
  logic [29:0] reference_quarter;
  logic [15:0] phase_count;
  logic [31:0] drift;

  logic [11:0] cycle_difference;
  logic [6:0]  position_phase;
  logic [22:0] difference_wide;
  logic [22:0] arrival_error;
  logic [29:0] filter_sum;
  logic [31:0] drift_next;

  logic        ranging_read;
  logic        ranging_write;
  logic        ranging_access;
  logic [1:0]  ranging_word;
  logic [15:0] count_next;
  logic [31:0] ranging_wdata;
  logic        reg_blocked;
  logic        ram_select;
  logic        ram_write;
  logic [7:0]  ram_address;
  logic [31:0] ram_wdata;

  // Count line time
  // The count starts one below zero, so it reads t in the cycle after edge t. Twelve bits
  // cover every expected arrival, which lies between 17 cycles past and 1,023 ahead.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_time <= 12'hFFF;
    end else begin
      line_time <= line_time + 12'd1;
    end
  end

  // Read the oldest grant
  assign record_empty = (write_pointer == read_pointer) && !record_full;

  // Select the head entry
  // The pointers never pass the last place, and the unused pointer values select place 0,
  // so the read is defined for every pointer value.
  always_comb begin
    head_node = record_node[0];
    head_kind = record_kind[0];
    head_expected = record_expected[0];
    for (int place = 1; place < RECORD_DEPTH; place++) begin
      if (read_pointer == 5'(place)) begin
        head_node = record_node[place];
        head_kind = record_kind[place];
        head_expected = record_expected[place];
      end
    end
  end

  // Check the oldest grant against its last cycle
  // A burst detected in the cycle after its first cycle x may take a grant with E + 16 >= x.
  assign head_lateness = line_time - head_expected - 12'd17;
  assign head_expired = head_lateness >= 0;

  assign push = push_valid && !record_full;
  assign take = detect && !record_empty;
  assign drop = head_expired && !record_empty && !detect;

  // Store a grant
  assign push_expected = push_time[11:0] + {2'd0, rtt};

  for (genvar place = 0; place < RECORD_DEPTH; place++) begin : g_record
    logic record_clk;

    olt_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && (write_pointer == 5'(place))),
      .test_enable (scan_en),
      .gclk        (record_clk)
    );

    always_ff @(posedge record_clk) begin
      record_node[place] <= push_node;
      record_kind[place] <= push_kind;
      record_expected[place] <= push_expected;
    end
  end

  // Move the record pointers
  assign write_next = (write_pointer == LAST_PLACE) ? 5'd0 : write_pointer + 5'd1;
  assign read_next = (read_pointer == LAST_PLACE) ? 5'd0 : read_pointer + 5'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 5'd0;
      read_pointer <= 5'd0;
      record_full <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_next;
      end
      if (take || drop) begin
        read_pointer <= read_next;
        record_full <= 1'b0;
      end else if (push) begin
        record_full <= write_next == read_pointer;
      end
    end
  end

  // Pulse status and tag the burst
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      missed_grant <= 1'b0;
      unsolicited <= 1'b0;
      tag_valid <= 1'b0;
    end else begin
      missed_grant <= drop;
      unsolicited <= detect && record_empty;
      if (detect) begin
        tag_valid <= !record_empty;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      tag_node <= head_node;
    end
  end

  // Match outcomes to bursts
  // A missed delimiter can be reported just after the next burst is detected, so one outcome
  // still owed by the burst before is skipped. Such an outcome comes within SKIP_WINDOW cycles,
  // after which the skip is dropped, so a lost outcome cannot shift the matching for good.
  assign outcome = delim_found || burst_fail;
  assign own_outcome = outcome && !detect && outcome_pending && !outcome_skip;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outcome_pending <= 1'b0;
      outcome_skip <= 1'b0;
      detect_age <= AGE_LIMIT;
    end else if (detect) begin
      outcome_pending <= 1'b1;
      outcome_skip <= (outcome_skip && outcome_pending) || ((outcome_skip || outcome_pending) && !outcome);
      detect_age <= 5'd0;
    end else begin
      if (outcome && outcome_skip) begin
        outcome_skip <= 1'b0;
      end else if (outcome) begin
        outcome_pending <= 1'b0;
      end else if (detect_age == SKIP_WINDOW) begin
        outcome_skip <= 1'b0;
      end
      if (detect_age != AGE_LIMIT) begin
        detect_age <= detect_age + 5'd1;
      end
    end
  end

  // Open and close the update
  // A burst detected during a write-back gets no update. Only a burst shorter than the
  // format allows can start that early, and its write-back would collide with the reads.
  assign writing = |write_step;
  assign open_update = detect && !writing;
  assign write_start = own_outcome && delim_found && update_open && !writing;
  assign close_update = write_step[3] || (!writing && ((own_outcome && !delim_found) || (detect_age == AGE_LIMIT)));

  // Step the update on the RAM's own reset
  // These flops drive the RAM's select, write and address, and the arithmetic clock, so they
  // take the reset that asserts at an edge. For its two edges of delay a started write-back
  // goes on with results that are already held, and nothing new starts, because detections
  // and outcomes are in reset.
  always_ff @(posedge clk or negedge rst_ram_n) begin
    if (!rst_ram_n) begin
      update_open <= 1'b0;
      read_step <= 6'd0;
      write_step <= 4'd0;
    end else begin
      if (open_update) begin
        update_open <= !record_empty;
        read_step <= {5'd0, !record_empty};
      end else begin
        if (close_update) begin
          update_open <= 1'b0;
        end
        read_step <= {read_step[4:0], 1'b0};
      end
      write_step <= {write_step[2:0], write_start};
    end
  end

  // Keep the grant of the open update
  assign update_load = open_update && take;

  olt_clock_gate u_update_gate (
    .clk         (clk),
    .enable      (update_load),
    .test_enable (scan_en),
    .gclk        (update_clk)
  );

  always_ff @(posedge update_clk) begin
    update_node <= head_node;
    update_kind <= head_kind;
    update_expected <= head_expected;
  end

  // Clock the arithmetic while the update is open
  assign arith_enable = update_open;

  // Capture node state
  // The filter's shift drops two bits, so only the quarter of 16 * OFFSET + DRIFT is kept,
  // rounded up: 4 * OFFSET + ceil(DRIFT / 4). DRIFT is added a cycle after its capture to
  // keep the adder off the RAM's read register, which also drives the other clients.
  olt_clock_gate u_reference_gate (
    .clk         (clk),
    .enable      (read_step[2] || read_step[5]),
    .test_enable (scan_en),
    .gclk        (reference_clk)
  );

  always_ff @(posedge reference_clk) begin
    if (read_step[2]) begin
      reference_quarter <= {ram_rdata[27:0], 2'd0};
    end else begin
      reference_quarter <= reference_quarter + drift[31:2] + {29'd0, |drift[1:0]};
    end
  end

  // Capture the phase count
  olt_clock_gate u_phase_count_gate (
    .clk         (clk),
    .enable      (read_step[3]),
    .test_enable (scan_en),
    .gclk        (phase_count_clk)
  );

  always_ff @(posedge phase_count_clk) begin
    phase_count <= ram_rdata[31:16];
  end

  // Capture the drift
  olt_clock_gate u_drift_gate (
    .clk         (clk),
    .enable      (read_step[4]),
    .test_enable (scan_en),
    .gclk        (drift_clk)
  );

  always_ff @(posedge drift_clk) begin
    drift <= ram_rdata;
  end

  // Compute error and drift
  // These registers run on every passed edge and hold the result of one burst at fixed
  // cycles after its delimiter, where the write-back picks each word up.
  assign difference_wide = {{11{cycle_difference[11]}}, cycle_difference};

  always_ff @(posedge clk_arith) begin
    cycle_difference <= line_time - 12'd7 - update_expected;
    position_phase <= {delim_position, delim_phase};
    arrival_error <= (difference_wide << 6) + (difference_wide << 4) + {16'd0, position_phase};
    filter_sum <= {{5{arrival_error[22]}}, arrival_error, 2'd0} - reference_quarter;
    drift_next <= drift + {{2{filter_sum[29]}}, filter_sum};
  end

  // Sequence the ranging accesses
  // Reads of OFFSET, PHASE and DRIFT follow the detection; PHASE, OFFSET and DRIFT are
  // written one, two and four cycles after the delimiter is reported.
  assign ranging_read = |read_step[2:0];
  assign ranging_write = write_step[0] || write_step[1] || write_step[3];
  assign ranging_access = ranging_read || ranging_write;
  assign ranging_word = {read_step[2] || write_step[3], read_step[1] || write_step[0]};
  assign count_next = update_kind ? 16'd1 : phase_count + 16'd1;

  always_comb begin
    if (write_step[0]) begin
      ranging_wdata = {count_next, 9'd0, position_phase};
    end else if (write_step[1]) begin
      ranging_wdata = {{9{arrival_error[22]}}, arrival_error};
    end else if (update_kind) begin
      ranging_wdata = 32'd0;
    end else begin
      ranging_wdata = drift_next;
    end
  end

  // Arbitrate the node state port
  assign reg_blocked = update_open && (reg_addr[7:2] == update_node);
  assign slot_gnt = slot_req && !ranging_access;
  assign reg_gnt = reg_req && !ranging_access && !slot_req && !reg_blocked;

  assign ram_select = ranging_access || slot_req || reg_gnt;
  assign ram_write = ranging_write || (reg_gnt && reg_write);
  assign ram_wdata = ranging_write ? ranging_wdata : reg_wdata;

  always_comb begin
    if (ranging_access) begin
      ram_address = {update_node, ranging_word};
    end else if (slot_req) begin
      ram_address = slot_addr;
    end else begin
      ram_address = reg_addr;
    end
  end

  olt_sram_256x32 u_node_ram (
    .clk     (clk),
    .scan_en (scan_en),
    .cs      (ram_select),
    .we      (ram_write),
    .addr    (ram_address),
    .wdata   (ram_wdata),
    .rdata   (ram_rdata)
  );

endmodule
