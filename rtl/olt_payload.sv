// Payload buffer and readout link

module olt_payload (
  input  logic        clk,
  input  logic        clk_upstream,
  input  logic        rst_n,
  input  logic        scan_en,
  output logic        busy,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic [15:0] in_data,
  input  logic        in_end,
  input  logic        tag_valid,
  input  logic [5:0]  tag_node,
  output logic        overflow,
  output logic [31:0] ro_data,
  output logic [5:0]  ro_tag,
  output logic        ro_last,
  output logic        ro_half,
  output logic        ro_valid,
  input  logic        ro_ready
);

  localparam int QUEUE_BITS = 3;
  localparam int QUEUE_DEPTH = 1 << QUEUE_BITS;

  logic [31:0]           pack_word;
  logic                  word_half;
  logic                  burst_open;
  logic                  write_pending;
  logic                  pending_last;
  logic [9:0]            fill_pointer;
  logic [9:0]            commit_pointer;
  logic [QUEUE_BITS:0]   queue_fill;
  logic [QUEUE_BITS:0]   queue_close;
  logic [QUEUE_DEPTH-1:0][5:0] queue_tag;
  logic [QUEUE_DEPTH-1:0][8:0] queue_end;
  logic [QUEUE_DEPTH-1:0]      queue_half;
  logic                  buffer_full;
  logic                  queue_full;
  logic                  burst_start;
  logic                  start_accepted;
  logic                  word_start;
  logic                  word_complete;
  logic                  end_half;
  logic                  burst_cut;
  logic                  allocate;
  logic                  burst_close;
  logic                  commit;
  logic [9:0]            read_pointer;
  logic [QUEUE_BITS:0]   queue_head;
  logic                  fetch;
  logic                  fetch_room;
  logic                  head_last;
  logic                  fetch_valid;
  logic                  fetch_last;
  logic                  fetch_half;
  logic [5:0]            fetch_tag;
  logic                  held_valid;
  logic                  held_last;
  logic                  held_half;
  logic [5:0]            held_tag;
  logic                  transfer;
  logic                  load_output;
  logic [31:0]           buffer_rdata;
  logic                  allocate_clk;
  logic                  pack_high_clk;
  logic                  commit_clk;
  logic                  fetch_clk;
  logic                  held_clk;

  // Check space for a word and a burst
  assign buffer_full = (fill_pointer[8:0] == read_pointer[8:0]) && (fill_pointer[9] != read_pointer[9]);
  assign queue_full = (queue_fill[QUEUE_BITS-1:0] == queue_head[QUEUE_BITS-1:0]) && (queue_fill[QUEUE_BITS] != queue_head[QUEUE_BITS]);

  // Classify the decoded pair
  assign burst_start = in_valid & in_first;
  assign start_accepted = tag_valid & ~buffer_full & ~queue_full;
  assign word_start = in_valid & ~in_first & burst_open & ~word_half;
  assign word_complete = in_valid & ~in_first & burst_open & word_half;
  assign end_half = in_end & burst_open & word_half;
  assign burst_cut = word_start & buffer_full;
  assign allocate = (burst_start & start_accepted) | (word_start & ~buffer_full);

  // Commit words in order
  // A word becomes readable only when the next item of its burst shows whether it carries ro_last.
  assign burst_close = write_pending & (pending_last | (in_end & burst_open) | burst_cut);
  assign commit = burst_close | (write_pending & word_start);

  // Check that a written word commits in the next cycle
  // The decoder follows every written word with a pair or the burst's end in the next cycle, so
  // the buffer keeps no flag for a word that waits. This assertion fails if one ever waits.
  always_ff @(posedge clk_upstream) begin
    if (rst_n) begin
      assert (!(write_pending && !commit))
        else $error("payload: a written word was not committed in the next cycle");
    end
  end

  // Track the burst
  always_ff @(posedge clk_upstream or negedge rst_n) begin
    if (!rst_n) begin
      burst_open <= 1'b0;
      word_half <= 1'b0;
      write_pending <= 1'b0;
      pending_last <= 1'b0;
      overflow <= 1'b0;
    end else begin
      if (burst_start) begin
        burst_open <= start_accepted;
      end else if (in_end | burst_cut) begin
        burst_open <= 1'b0;
      end
      if (allocate) begin
        word_half <= 1'b1;
      end else if (word_complete | end_half) begin
        word_half <= 1'b0;
      end
      write_pending <= word_complete | end_half;
      pending_last <= end_half;
      overflow <= (burst_start & tag_valid & ~start_accepted) | burst_cut;
    end
  end

  // Gate the allocation
  // The pointer gates also open while rst_n is asserted, so that the pointers take their reset
  // value at a clock edge too, which a simulation that starts in reset needs.
  olt_clock_gate u_allocate_gate (
    .clk         (clk_upstream),
    .enable      (allocate | ~rst_n),
    .test_enable (scan_en),
    .gclk        (allocate_clk)
  );

  // Pack pairs into words
  always_ff @(posedge allocate_clk) begin
    pack_word[15:0] <= in_data;
  end

  // Fill or clear the upper half
  olt_clock_gate u_pack_high_gate (
    .clk         (clk_upstream),
    .enable      (word_complete | end_half),
    .test_enable (scan_en),
    .gclk        (pack_high_clk)
  );

  always_ff @(posedge pack_high_clk) begin
    pack_word[31:16] <= word_complete ? in_data : 16'h0000;
  end

  // Advance the write pointers
  always_ff @(posedge allocate_clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_pointer <= '0;
    end else begin
      fill_pointer <= fill_pointer + 10'd1;
    end
  end

  // Count committed words
  olt_clock_gate u_commit_gate (
    .clk         (clk_upstream),
    .enable      (commit | ~rst_n),
    .test_enable (scan_en),
    .gclk        (commit_clk)
  );

  always_ff @(posedge commit_clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_pointer <= '0;
    end else begin
      commit_pointer <= commit_pointer + 10'd1;
    end
  end

  // Count opened and closed bursts
  always_ff @(posedge clk_upstream or negedge rst_n) begin
    if (!rst_n) begin
      queue_fill <= '0;
      queue_close <= '0;
    end else begin
      if (burst_start & start_accepted) begin
        queue_fill <= queue_fill + 1'b1;
      end
      if (burst_close) begin
        queue_close <= queue_close + 1'b1;
      end
    end
  end

  // Queue each burst's tag
  // An entry's tag loads at another edge than its end fields, and at six flops it stays on clk_upstream with its enable.
  always_ff @(posedge clk_upstream) begin
    if (burst_start & start_accepted) begin
      queue_tag[queue_fill[QUEUE_BITS-1:0]] <= tag_node;
    end
  end

  // Queue each burst's last address and last word size
  // Only a burst that ends on a lone pair closes with pending_last set, and its last word holds 16 bits.
  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_queue_end
    logic queue_end_clk;

    olt_clock_gate u_gate (
      .clk         (clk_upstream),
      .enable      (burst_close && (queue_close[QUEUE_BITS-1:0] == QUEUE_BITS'(entry))),
      .test_enable (scan_en),
      .gclk        (queue_end_clk)
    );

    always_ff @(posedge queue_end_clk) begin
      queue_end[entry] <= commit_pointer[8:0];
      queue_half[entry] <= write_pending & pending_last;
    end
  end

  // Hold the gate open until the write side is idle
  // The overflow pulse is included because a pulse frozen by a closed gate would be counted on every line cycle.
  assign busy = burst_open | write_pending | overflow;

  // Write and read the buffer RAM
  // The commit pointer doubles as the write address because every earlier word is committed before a word is written.
  // Clock both RAM ports from clk
  // The RAM gates each port itself, and its write port needs the edge after the last write, which clk_upstream may not give.
  olt_sram_512x32 u_buffer (
    .clk     (clk),
    .scan_en (scan_en),
    .we      (write_pending),
    .waddr   (commit_pointer[8:0]),
    .wdata   (pack_word),
    .re      (fetch),
    .raddr   (read_pointer[8:0]),
    .rdata   (buffer_rdata)
  );

  // Fetch while at most one word is in flight or held
  // The RAM's read register is one of the two holding places, and a fetch never overwrites an unsent word.
  assign fetch_room = ~((fetch_valid & held_valid) | (fetch_valid & ro_valid) | (held_valid & ro_valid));
  assign fetch = (commit_pointer != read_pointer) & fetch_room;
  assign head_last = (queue_head != queue_close) && (read_pointer[8:0] == queue_end[queue_head[QUEUE_BITS-1:0]]);

  // Gate the fetch
  olt_clock_gate u_fetch_gate (
    .clk         (clk),
    .enable      (fetch | ~rst_n),
    .test_enable (scan_en),
    .gclk        (fetch_clk)
  );

  // Advance the read side
  always_ff @(posedge fetch_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
    end else begin
      read_pointer <= read_pointer + 10'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head <= '0;
      fetch_valid <= 1'b0;
    end else begin
      if (fetch & head_last) begin
        queue_head <= queue_head + 1'b1;
      end
      fetch_valid <= fetch;
    end
  end

  // Take the head entry's flags and tag
  always_ff @(posedge fetch_clk) begin
    fetch_last <= head_last;
    fetch_half <= head_last & queue_half[queue_head[QUEUE_BITS-1:0]];
    fetch_tag <= queue_tag[queue_head[QUEUE_BITS-1:0]];
  end

  // Hold the word in the RAM read register
  assign transfer = ro_valid & ro_ready;
  assign load_output = held_valid & (~ro_valid | transfer);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= fetch_valid | (held_valid & ~load_output);
    end
  end

  // Hold the flags and tag with the word
  olt_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (fetch_valid),
    .test_enable (scan_en),
    .gclk        (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_last <= fetch_last;
    held_half <= fetch_half;
    held_tag <= fetch_tag;
  end

  // Load the readout register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ro_valid <= 1'b0;
      ro_last <= 1'b0;
      ro_half <= 1'b0;
    end else begin
      if (load_output) begin
        ro_valid <= 1'b1;
        ro_last <= held_last;
        ro_half <= held_half;
      end else if (transfer) begin
        ro_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_output) begin
      ro_data <= buffer_rdata;
      ro_tag <= held_tag;
    end
  end

endmodule
