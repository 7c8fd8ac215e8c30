// Slot grant scheduler

module olt_scheduler #(
  parameter int CHANNELS = 4
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    rst_ram_n,
  input  logic                    scan_en,
  input  logic [CHANNELS-1:0]     sched_enable,
  input  logic                    map_write,
  input  logic [2:0]              map_channel,
  input  logic                    map_high,
  input  logic [31:0]             map_wdata,
  output logic [64*CHANNELS-1:0]  node_map,
  input  logic                    range_request,
  input  logic [2:0]              range_channel,
  input  logic [5:0]              range_node,
  output logic                    range_pending,
  output logic [CHANNELS-1:0]     grant_valid,
  output logic [CHANNELS-1:0]     grant_kind,
  output logic [6*CHANNELS-1:0]   grant_node,
  output logic [8*CHANNELS-1:0]   grant_slot,
  input  logic [CHANNELS-1:0]     grant_taken,
  output logic [CHANNELS-1:0]     slot_req,
  output logic [8*CHANNELS-1:0]   slot_addr,
  input  logic [CHANNELS-1:0]     slot_gnt,
  input  logic [32*CHANNELS-1:0]  slot_rdata
);

  localparam int CHANNEL_BITS = (CHANNELS > 1) ? $clog2(CHANNELS) : 1;

  // Lowest set bit of eight, as its index
  function automatic logic [2:0] lowest_index(input logic [7:0] bits);
    logic [2:0] index;
    index = 3'd0;
    for (int position = 7; position >= 0; position--) begin
      if (bits[position]) begin
        index = 3'(position);
      end
    end
    return index;
  endfunction

  // Lowest set bit of eight, as a one-hot mask
  function automatic logic [7:0] lowest_bit(input logic [7:0] bits);
    logic [7:0] mask;
    logic       seen;
    seen = 1'b0;
    for (int position = 0; position < 8; position++) begin
      mask[position] = bits[position] && !seen;
      seen = seen || bits[position];
    end
    return mask;
  endfunction

  // Index of a one-hot mask of eight
  function automatic logic [2:0] one_hot_index(input logic [7:0] mask);
    logic [2:0] index;
    index = 3'd0;
    for (int position = 0; position < 8; position++) begin
      if (mask[position]) begin
        index = index | 3'(position);
      end
    end
    return index;
  endfunction

  logic [5:0]              round_robin_start [CHANNELS];
  logic [CHANNELS-1:0]     mailbox_valid;
  logic [CHANNELS-1:0]     read_wait;
  logic [CHANNELS-1:0]     data_wait;
  logic [CHANNELS-1:0]     channel_busy;

  logic                    range_valid;
  logic                    range_chosen;
  logic [CHANNELS-1:0]     range_target_select;
  logic                    range_sent;
  logic [2:0]              range_target_channel;
  logic [5:0]              range_target_node;
  logic                    range_clk;

  logic [CHANNEL_BITS-1:0] serve_channel;
  logic [CHANNELS-1:0]     serve_select;
  logic [63:0]             serve_map;
  logic [5:0]              serve_start;
  logic                    serve_ready;
  logic                    range_hit;
  logic                    serve_go;
  logic [7:0]              group_any;
  logic [7:0]              start_group;
  logic [7:0]              above_start;
  logic [7:0]              start_mask;
  logic [7:0]              start_slice;
  logic [7:0]              first_pass;
  logic [7:0]              first_group;
  logic [7:0]              wrap_group;
  logic                    wrapped;
  logic [7:0]              first_slice;
  logic [7:0]              wrap_slice;
  logic [2:0]              chosen_group;
  logic [7:0]              chosen_slice;

  logic                    pick_valid;
  logic [CHANNEL_BITS-1:0] pick_channel;
  logic                    pick_kind;
  logic [2:0]              pick_group;
  logic [7:0]              pick_slice;
  logic [5:0]              pick_node;

  // Write the node maps
  // Each half map has its own gate, enabled by the write strobe of that half. The gate is also
  // open during reset, so that the reset value is loaded at a clock edge too. A simulation that
  // starts in reset sees no reset edge.
  for (genvar half = 0; half < 2*CHANNELS; half++) begin : g_map
    logic map_load;
    logic map_clk;

    assign map_load = map_write && (32'(map_channel) == half / 2) && (32'(map_high) == half % 2);

    olt_clock_gate u_gate (
      .clk         (clk),
      .enable      (map_load | ~rst_n),
      .test_enable (scan_en),
      .gclk        (map_clk)
    );

    always_ff @(posedge map_clk or negedge rst_n) begin
      if (!rst_n) begin
        node_map[32*half +: 32] <= '0;
      end else begin
        node_map[32*half +: 32] <= map_wdata;
      end
    end
  end

  // Hold one ranging request until its grant is sent
  // A new request replaces the pending one, also in the cycle that picks it, and a grant
  // chosen for the old one no longer clears it. A chosen grant that the mailbox drops while
  // the scheduler enable is clear leaves the request pending, and it is chosen again.
  always_comb begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      range_target_select[channel] = 32'(range_target_channel) == channel;
    end
  end

  assign range_sent = range_chosen && (|(grant_taken & grant_kind & range_target_select));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      range_valid <= 1'b0;
      range_chosen <= 1'b0;
    end else if (range_request) begin
      range_valid <= 1'b1;
      range_chosen <= 1'b0;
    end else if (range_sent) begin
      range_valid <= 1'b0;
      range_chosen <= 1'b0;
    end else if (serve_go && range_hit) begin
      range_chosen <= 1'b1;
    end
  end

  olt_clock_gate u_range_gate (
    .clk         (clk),
    .enable      (range_request),
    .test_enable (scan_en),
    .gclk        (range_clk)
  );

  always_ff @(posedge range_clk) begin
    range_target_channel <= range_channel;
    range_target_node <= range_node;
  end

  assign range_pending = range_valid;

  // Serve one channel per cycle in turn
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      serve_channel <= '0;
    end else if (32'(serve_channel) == CHANNELS - 1) begin
      serve_channel <= '0;
    end else begin
      serve_channel <= serve_channel + 1'b1;
    end
  end

  // Select the served channel
  // A channel is picked again only after its previous pick has reached its port request,
  // which the turn of two or more channels guarantees.
  assign channel_busy = mailbox_valid | slot_req | read_wait | data_wait;

  always_comb begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      serve_select[channel] = 32'(serve_channel) == channel;
    end
  end

  always_comb begin
    serve_map = '0;
    serve_start = '0;
    serve_ready = 1'b0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      serve_map = serve_map | (node_map[64*channel +: 64] & {64{serve_select[channel]}});
      serve_start = serve_start | (round_robin_start[channel] & {6{serve_select[channel]}});
      serve_ready = serve_ready | (serve_select[channel] && sched_enable[channel] && !channel_busy[channel]);
    end
  end

  assign range_hit = range_valid && (32'(range_target_channel) == 32'(serve_channel));
  assign serve_go = serve_ready && (range_hit || (|serve_map));

  // Search from the round-robin start, then wrap
  // Both passes pick their group in parallel, and groups are selected by one-hot masks,
  // to keep this stage short.
  always_comb begin
    for (int group = 0; group < 8; group++) begin
      group_any[group] = |serve_map[8*group +: 8];
      start_group[group] = 32'(serve_start[5:3]) == group;
      above_start[group] = 32'(serve_start[5:3]) < group;
      start_mask[group] = 32'(serve_start[2:0]) <= group;
    end
  end

  always_comb begin
    start_slice = '0;
    for (int group = 0; group < 8; group++) begin
      start_slice = start_slice | (serve_map[8*group +: 8] & {8{start_group[group]}});
    end
    start_slice = start_slice & start_mask;
  end

  assign first_pass = (group_any & above_start) | (start_group & {8{|start_slice}});
  assign first_group = lowest_bit(first_pass);
  assign wrap_group = lowest_bit(group_any);
  assign wrapped = !(|first_pass);

  always_comb begin
    first_slice = start_slice & {8{|(first_group & start_group)}};
    wrap_slice = '0;
    for (int group = 0; group < 8; group++) begin
      first_slice = first_slice | (serve_map[8*group +: 8] & {8{first_group[group] && !start_group[group]}});
      wrap_slice = wrap_slice | (serve_map[8*group +: 8] & {8{wrap_group[group]}});
    end
  end

  assign chosen_group = wrapped ? one_hot_index(wrap_group) : one_hot_index(first_group);
  assign chosen_slice = wrapped ? wrap_slice : first_slice;

  // Register the pick
  // A ranging request goes in as a group with one bit set, so both kinds share the encoder.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= serve_go;
    end
  end

  always_ff @(posedge clk) begin
    if (serve_go) begin
      pick_channel <= serve_channel;
      pick_kind <= range_hit;
      if (range_hit) begin
        pick_group <= range_target_node[5:3];
        pick_slice <= 8'd1 << range_target_node[2:0];
      end else begin
        pick_group <= chosen_group;
        pick_slice <= chosen_slice;
      end
    end
  end

  assign pick_node = {pick_group, lowest_index(pick_slice)};

  // Read SLOT and fill the mailbox
  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_mailbox
    logic       picked;
    logic [7:0] slot_word;
    logic       slot_clk;

    assign picked = pick_valid && (32'(pick_channel) == channel);
    assign slot_word = slot_rdata[32*channel +: 8];

    // Request the node state port
    // The request drives the RAM's select, so it takes the reset that asserts at an edge.
    always_ff @(posedge clk or negedge rst_ram_n) begin
      if (!rst_ram_n) begin
        slot_req[channel] <= 1'b0;
      end else if (picked) begin
        slot_req[channel] <= 1'b1;
      end else if (slot_gnt[channel]) begin
        slot_req[channel] <= 1'b0;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_wait[channel] <= 1'b0;
        data_wait[channel] <= 1'b0;
        mailbox_valid[channel] <= 1'b0;
        round_robin_start[channel] <= 6'd0;
      end else begin
        read_wait[channel] <= slot_req[channel] && slot_gnt[channel];
        data_wait[channel] <= read_wait[channel];
        // Drop the mailbox while the channel is disabled, so no grant goes out
        // and the next enable starts from a fresh choice.
        if (data_wait[channel]) begin
          mailbox_valid[channel] <= sched_enable[channel];
        end else if (grant_taken[channel] || !sched_enable[channel]) begin
          mailbox_valid[channel] <= 1'b0;
        end
        if (grant_taken[channel] && !grant_kind[channel]) begin
          round_robin_start[channel] <= grant_node[6*channel +: 6] + 6'd1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (picked) begin
        grant_node[6*channel +: 6] <= pick_node;
        grant_kind[channel] <= pick_kind;
      end
    end

    // Load the slot length once per grant
    olt_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (data_wait[channel]),
      .test_enable (scan_en),
      .gclk        (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      grant_slot[8*channel +: 8] <= (slot_word[7:5] == 3'd0) ? 8'd32 : slot_word;
    end

    assign grant_valid[channel] = mailbox_valid[channel] && sched_enable[channel];
    assign slot_addr[8*channel +: 8] = {grant_node[6*channel +: 6], 2'b11};
  end

endmodule
