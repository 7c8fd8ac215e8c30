// Upstream burst aligner

module olt_aligner (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic [79:0] samples,
  input  logic [6:0]  lock_count,
  input  logic        tag_valid,
  input  logic [5:0]  tag_node,
  output logic        busy,
  output logic        detect,
  output logic        lock_valid,
  output logic        lock_ok,
  output logic [3:0]  lock_cycle,
  output logic        delim_found,
  output logic        delim_miss,
  output logic [4:0]  delim_position,
  output logic [1:0]  delim_phase,
  output logic        delim_tag_valid,
  output logic [5:0]  delim_tag_node,
  output logic        pair_valid,
  output logic        pair_first,
  output logic [19:0] pair,
  output logic        burst_end
);

  // K28.5 negative then K28.5 positive, first bit at the top
  localparam logic [19:0] DELIMITER = 20'b0011111010_1100000101;

  localparam logic [4:0] LAST_SEARCH_CYCLE = 5'd16;
  localparam logic [4:0] LAST_VOTE_CYCLE = 5'd8;

  // Ones in five bits, two full adders deep
  function automatic logic [2:0] count_five(input logic [4:0] bits);
    logic low_sum;
    logic low_carry;
    logic sum;
    logic carry;
    low_sum = bits[0] ^ bits[1] ^ bits[2];
    low_carry = (bits[0] & bits[1]) | (bits[0] & bits[2]) | (bits[1] & bits[2]);
    sum = low_sum ^ bits[3] ^ bits[4];
    carry = (low_sum & bits[3]) | (low_sum & bits[4]) | (bits[3] & bits[4]);
    return {low_carry & carry, low_carry ^ carry, sum};
  endfunction

  function automatic logic [3:0] count_ten(input logic [9:0] bits);
    return {1'b0, count_five(bits[4:0])} + {1'b0, count_five(bits[9:5])};
  endfunction

  // Compare two new margins
  function automatic logic at_least(input logic [8:0] margin, input logic [4:0] count,
                                    input logic [8:0] other_margin, input logic [4:0] other_count);
    logic [8:0] difference;
    difference = margin - other_margin + {4'd0, count} - {4'd0, other_count};
    return $signed(difference) >= 9'sd0;
  endfunction

  logic [79:0] sample_stage [0:2];
  logic [79:0] transitions;
  logic [9:0]  low_group [0:3];
  logic [9:0]  high_group [0:3];
  logic [4:0]  next_cycle_count [0:3];
  logic [4:0]  cycle_count [0:3];
  logic [8:0]  vote_margin [0:3];
  logic [8:0]  next_vote_margin [0:3];
  logic        any_one;
  logic        start;
  logic [4:0]  preamble_cycle;
  logic [4:0]  next_preamble_cycle;
  logic        waiting;
  logic        next_waiting;
  logic        enable_seen;
  logic        voting;
  logic        vote_in_window;
  logic        reach;
  logic        zero_at_least_one;
  logic        zero_at_least_two;
  logic        zero_at_least_three;
  logic        one_at_least_two;
  logic        one_at_least_three;
  logic        two_at_least_three;
  logic [1:0]  best_position;
  logic        vote_lock;
  logic        vote_fail;
  logic [1:0]  phase;
  logic        decided_in_burst;
  logic        decided_last;
  logic [3:0]  bit_samples;
  logic [19:0] extracted_bits;
  logic [19:0] held_bits;
  logic        held_in_burst;
  logic        held_last;
  logic        held_lock;
  logic        held_tag_valid;
  logic [5:0]  held_tag_node;
  logic [19:0] current_bits;
  logic        current_in_burst;
  logic        current_last;
  logic        current_lock;
  logic        current_tag_valid;
  logic [5:0]  current_tag_node;
  logic [19:0] window_high;
  logic [19:0] window_low;
  logic        window_in_burst;
  logic        window_last;
  logic        window_lock;
  logic        window_tag_valid;
  logic [5:0]  window_tag_node;
  logic [39:0] window;
  logic [19:0] pair_select;
  logic [20:1] delimiter_match;
  logic        match_any;
  logic        found;
  logic [4:0]  match_position;
  logic        searching;
  logic        delivering;

  // Register the samples and delay copies
  // Bits are extracted from the copy two cycles behind, so the vote's decision is in place when its cycle arrives.
  always_ff @(posedge clk) begin
    sample_stage[0] <= samples;
    sample_stage[1] <= sample_stage[0];
    sample_stage[2] <= sample_stage[1];
  end

  // Find transitions against the sample before
  assign transitions = sample_stage[0] ^ {sample_stage[0][78:0], sample_stage[1][79]};

  // Count transitions per position
  always_comb begin
    for (int position = 0; position < 4; position++) begin
      for (int bit_index = 0; bit_index < 10; bit_index++) begin
        low_group[position][bit_index] = transitions[4 * bit_index + position];
        high_group[position][bit_index] = transitions[4 * bit_index + 40 + position];
      end
      next_cycle_count[position] = {1'b0, count_ten(low_group[position])} + {1'b0, count_ten(high_group[position])};
    end
  end

  always_ff @(posedge clk) begin
    for (int position = 0; position < 4; position++) begin
      cycle_count[position] <= next_cycle_count[position];
    end
  end

  // Track the burst on the input register
  assign any_one = |sample_stage[0];

  always_comb begin
    next_preamble_cycle = preamble_cycle;
    next_waiting = waiting;
    start = 1'b0;
    if (preamble_cycle != 5'd0) begin
      if (!any_one) begin
        next_preamble_cycle = 5'd0;
      end else if (preamble_cycle != 5'd31) begin
        next_preamble_cycle = preamble_cycle + 5'd1;
      end
    end else if (waiting) begin
      // Count a zero cycle only if the input register was loaded while enabled.
      // After a clock restart it still holds a cycle from before the stop.
      next_waiting = !(enable && enable_seen && !any_one);
    end else if (!enable) begin
      next_waiting = 1'b1;
    end else if (any_one) begin
      next_preamble_cycle = 5'd1;
      start = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      preamble_cycle <= 5'd0;
      waiting <= 1'b1;
      enable_seen <= 1'b0;
      detect <= 1'b0;
    end else begin
      preamble_cycle <= next_preamble_cycle;
      waiting <= next_waiting;
      enable_seen <= enable;
      detect <= start;
    end
  end

  // Accumulate margins over the threshold
  // Each margin starts at minus the threshold latched at detection and takes counts from preamble cycle 2 on.
  // Within the vote window margins and their differences lie within 140 of zero, so nine bits hold every sign used.
  always_comb begin
    for (int position = 0; position < 4; position++) begin
      next_vote_margin[position] = vote_margin[position] + {4'd0, cycle_count[position]};
    end
  end

  always_ff @(posedge clk) begin
    for (int position = 0; position < 4; position++) begin
      if (start) begin
        vote_margin[position] <= 9'd0 - {2'd0, lock_count};
      end else if (preamble_cycle != 5'd1) begin
        vote_margin[position] <= next_vote_margin[position];
      end
    end
  end

  // Check the threshold
  always_comb begin
    reach = 1'b0;
    for (int position = 0; position < 4; position++) begin
      reach = reach | !next_vote_margin[position][8];
    end
  end

  // Compare every pair of positions
  // Each comparison reads the old margins and the counts, so none waits for the new margins.
  assign zero_at_least_one = at_least(vote_margin[0], cycle_count[0], vote_margin[1], cycle_count[1]);
  assign zero_at_least_two = at_least(vote_margin[0], cycle_count[0], vote_margin[2], cycle_count[2]);
  assign zero_at_least_three = at_least(vote_margin[0], cycle_count[0], vote_margin[3], cycle_count[3]);
  assign one_at_least_two = at_least(vote_margin[1], cycle_count[1], vote_margin[2], cycle_count[2]);
  assign one_at_least_three = at_least(vote_margin[1], cycle_count[1], vote_margin[3], cycle_count[3]);
  assign two_at_least_three = at_least(vote_margin[2], cycle_count[2], vote_margin[3], cycle_count[3]);

  // Pick the largest margin, lowest position on a tie
  always_comb begin
    if (zero_at_least_one && zero_at_least_two && zero_at_least_three) begin
      best_position = 2'd0;
    end else if (!zero_at_least_one && one_at_least_two && one_at_least_three) begin
      best_position = 2'd1;
    end else if (!zero_at_least_two && !one_at_least_two && two_at_least_three) begin
      best_position = 2'd2;
    end else begin
      best_position = 2'd3;
    end
  end

  // Decide lock or failure
  assign vote_in_window = (preamble_cycle >= 5'd3) && (preamble_cycle <= LAST_VOTE_CYCLE);
  assign vote_lock = voting && vote_in_window && reach;
  assign vote_fail = voting && !vote_lock && ((preamble_cycle == 5'd0) || (preamble_cycle == LAST_VOTE_CYCLE));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      voting <= 1'b0;
      lock_valid <= 1'b0;
      lock_ok <= 1'b0;
      lock_cycle <= 4'd0;
      phase <= 2'd0;
      decided_in_burst <= 1'b0;
      decided_last <= 1'b0;
    end else begin
      if (preamble_cycle == 5'd1) begin
        voting <= 1'b1;
      end else if (vote_lock || vote_fail) begin
        voting <= 1'b0;
      end
      lock_valid <= vote_lock || vote_fail;
      lock_ok <= vote_lock;
      lock_cycle <= vote_lock ? preamble_cycle[3:0] : 4'd0;
      // Sample at the middle of the bit that the winning position starts
      if (vote_lock) begin
        phase <= best_position + 2'd2;
      end
      decided_in_burst <= preamble_cycle != 5'd0;
      decided_last <= preamble_cycle == LAST_SEARCH_CYCLE;
    end
  end

  // Extract one bit per four samples
  always_comb begin
    for (int bit_index = 0; bit_index < 20; bit_index++) begin
      bit_samples = sample_stage[2][4 * bit_index +: 4];
      extracted_bits[19 - bit_index] = bit_samples[phase];
    end
  end

  // Hold the bits one cycle
  // The vote decides a cycle earlier than the search needs, and this 20-bit stage keeps every later latency in place.
  always_ff @(posedge clk) begin
    held_bits <= extracted_bits;
    current_bits <= held_bits;
    window_high <= current_bits;
    window_low <= window_high;
  end

  // Carry the grant of each burst with its bits
  // The ranging unit shows the grant taken at a detection one edge after it, in step with the
  // burst's first cycle in the decided stage. A later detection then cannot replace the grant
  // of a burst that is still in the pipeline.
  always_ff @(posedge clk) begin
    held_tag_node <= tag_node;
    current_tag_node <= held_tag_node;
    window_tag_node <= current_tag_node;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_in_burst <= 1'b0;
      held_last <= 1'b0;
      held_lock <= 1'b0;
      held_tag_valid <= 1'b0;
      current_in_burst <= 1'b0;
      current_last <= 1'b0;
      current_lock <= 1'b0;
      current_tag_valid <= 1'b0;
      window_in_burst <= 1'b0;
      window_last <= 1'b0;
      window_lock <= 1'b0;
      window_tag_valid <= 1'b0;
    end else begin
      held_in_burst <= decided_in_burst;
      held_last <= decided_last;
      held_lock <= lock_ok;
      held_tag_valid <= tag_valid;
      current_in_burst <= held_in_burst;
      current_last <= held_last;
      current_lock <= held_lock;
      current_tag_valid <= held_tag_valid;
      window_in_burst <= current_in_burst;
      window_last <= current_last;
      window_lock <= current_lock;
      window_tag_valid <= current_tag_valid;
    end
  end

  // Match the delimiter at every position
  // The delimiter overlaps no shifted copy of itself, so at most one position matches.
  assign window = {window_low, window_high};

  always_comb begin
    for (int position = 1; position <= 20; position++) begin
      delimiter_match[position] = window[39 - position -: 20] == DELIMITER;
    end
  end

  assign match_any = |delimiter_match;

  always_comb begin
    match_position = 5'd0;
    for (int position = 1; position <= 20; position++) begin
      if (delimiter_match[position]) begin
        match_position = match_position | 5'(position);
      end
    end
  end

  // Step the search and the delivery
  assign found = searching && window_in_burst && match_any;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      searching <= 1'b0;
      delivering <= 1'b0;
      delim_found <= 1'b0;
      delim_miss <= 1'b0;
      delim_position <= 5'd0;
      delim_phase <= 2'd0;
      delim_tag_valid <= 1'b0;
      delim_tag_node <= 6'd0;
      pair_valid <= 1'b0;
      pair_first <= 1'b0;
      burst_end <= 1'b0;
    end else begin
      if (window_lock) begin
        searching <= 1'b1;
      end else if (!window_in_burst || match_any || window_last) begin
        searching <= 1'b0;
      end
      if (found) begin
        delivering <= 1'b1;
      end else if (!window_in_burst) begin
        delivering <= 1'b0;
      end
      delim_found <= found;
      delim_miss <= searching && (!window_in_burst || (!match_any && window_last));
      // Take the phase with the delimiter, because after a one-cycle guard
      // the next burst's lock can move phase on this edge.
      if (found) begin
        delim_position <= match_position;
        delim_phase <= phase;
        delim_tag_valid <= window_tag_valid;
        delim_tag_node <= window_tag_node;
      end
      pair_valid <= delivering && window_in_burst;
      pair_first <= delivering && window_in_burst && delim_found;
      burst_end <= delivering && !window_in_burst;
    end
  end

  // Select the pair at the delimiter position
  always_comb begin
    pair_select = window[38 -: 20];
    for (int position = 2; position <= 20; position++) begin
      if (delim_position == 5'(position)) begin
        pair_select = window[39 - position -: 20];
      end
    end
  end

  // Take the pair
  always_ff @(posedge clk) begin
    pair <= pair_select;
  end

  // Hold the clock until the pipeline drains
  // enable_seen holds it for one more edge after the enable falls, so that the aligner samples
  // the low enable and a fresh cycle before its clock stops, and never counts a held zero cycle
  // after the enable is set again.
  assign busy = enable_seen
              | !waiting
              | (preamble_cycle != 5'd0)
              | decided_in_burst
              | held_in_burst
              | current_in_burst
              | window_in_burst
              | voting
              | searching
              | delivering
              | detect
              | lock_valid
              | delim_found
              | delim_miss
              | pair_valid
              | burst_end;

endmodule
