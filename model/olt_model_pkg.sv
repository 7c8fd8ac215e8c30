// euraquilo-olt reference model

package olt_model_pkg;

  // Take the channel count from the build
`ifndef OLT_CHANNELS
`define OLT_CHANNELS 4
`endif
  localparam int CHANNELS = `OLT_CHANNELS;

  // sizes and fixed latencies
  localparam int NODES = 64;
  localparam int RECORD_DEPTH = 17;
  localparam int BUFFER_WORDS = 512;
  localparam int BUFFER_BURSTS = 8;
  localparam int READ_STAGE_WORDS = 2;
  localparam int FRAME_WORDS = 32;
  localparam int SAMPLES = 80;
  localparam int TRIGGER_LATENCY = 5;
  localparam int UPSTREAM_LATENCY = 16;
  localparam int MISS_MARGIN = 16;
  localparam int COUNTER_MAX = 12'hFFF;
  localparam int TIME_BITS = 12;

  // register addresses
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h001;
  localparam logic [11:0] REG_RTT = 12'h002;
  localparam logic [11:0] REG_LOCK_COUNT = 12'h003;
  localparam logic [11:0] REG_RANGE = 12'h004;
  localparam logic [11:0] REG_STATUS_CLEAR = 12'h005;

  // per-channel register offsets
  localparam int LOCK = 0;
  localparam int BURSTS = 1;
  localparam int CODE_ERRORS = 2;
  localparam int DELIM_MISSES = 3;
  localparam int LOCK_FAILS = 4;
  localparam int OVERFLOWS = 5;
  localparam int MISSED_GRANTS = 6;
  localparam int UNSOLICITED = 7;
  localparam int NODE_MAP_LO = 8;
  localparam int NODE_MAP_HI = 9;

  // node state words
  localparam int OFFSET = 0;
  localparam int PHASE = 1;
  localparam int DRIFT = 2;
  localparam int SLOT = 3;

  // CONTROL field of the trigger mask, and the key that a write must carry in bits [31:24] to load it
  localparam int MASK_SHIFT = 16;
  localparam logic [7:0] MASK_KEY = 8'h5A;

  // reset values
  localparam logic [31:0] ID_VALUE = 32'h4F4C_5400 + CHANNELS;
  localparam logic [31:0] CONTROL_RESET = (32'd1 << CHANNELS) - 1;
  localparam logic [31:0] RTT_RESET = 32'd256;
  localparam logic [31:0] LOCK_COUNT_RESET = 32'd40;

  // register kinds
  localparam int KIND_UNMAPPED = 0;
  localparam int KIND_ID = 1;
  localparam int KIND_CONTROL = 2;
  localparam int KIND_RTT = 3;
  localparam int KIND_LOCK_COUNT = 4;
  localparam int KIND_RANGE = 5;
  localparam int KIND_STATUS_CLEAR = 6;
  localparam int KIND_CHANNEL = 7;
  localparam int KIND_NODE = 8;

  // line codes
  localparam logic [19:0] DELIMITER = 20'b0011111010_1100000101;
  localparam logic [9:0] END_NEGATIVE = 10'b1011101000;
  localparam logic [9:0] END_POSITIVE = 10'b0100010111;
  localparam logic [7:0] CONTROL_SYMBOLS [12] = '{
    8'h1C, 8'h3C, 8'h5C, 8'h7C, 8'h9C, 8'hBC, 8'hDC, 8'hFC, 8'hF7, 8'hFB, 8'hFD, 8'hFE};

  typedef bit bit_queue_t[$];
  typedef int int_queue_t[$];
  typedef logic [9:0] code_queue_t[$];

  function automatic logic [11:0] channel_address(int channel, int index);
    return 12'(12'h010 + 16 * channel + index);
  endfunction

  function automatic logic [11:0] node_address(int channel, int node, int word);
    return 12'(12'h400 + 256 * channel + 4 * node + word);
  endfunction

  // Classify an address; channel, node and word come back where they apply.
  function automatic int register_kind(logic [11:0] address, output int channel, output int index);
    channel = 0;
    index = 0;
    if (address >= 12'h400 && address < 12'h400 + 256 * CHANNELS) begin
      channel = int'(address - 12'h400) / 256;
      index = int'(address - 12'h400) % 256;
      return KIND_NODE;
    end
    if (address >= 12'h010 && address < 12'h010 + 16 * CHANNELS) begin
      channel = int'(address - 12'h010) / 16;
      index = int'(address - 12'h010) % 16;
      return index <= NODE_MAP_HI ? KIND_CHANNEL : KIND_UNMAPPED;
    end
    case (address)
      REG_ID: return KIND_ID;
      REG_CONTROL: return KIND_CONTROL;
      REG_RTT: return KIND_RTT;
      REG_LOCK_COUNT: return KIND_LOCK_COUNT;
      REG_RANGE: return KIND_RANGE;
      REG_STATUS_CLEAR: return KIND_STATUS_CLEAR;
      default: return KIND_UNMAPPED;
    endcase
  endfunction

  // Keep the bits that each register stores; status and node words are full width.
  function automatic logic [31:0] write_mask(int kind);
    case (kind)
      KIND_CONTROL: return ((32'd1 << CHANNELS) - 1) | (((32'd1 << CHANNELS) - 1) << 8) |
                           (((32'd1 << CHANNELS) - 1) << MASK_SHIFT);
      KIND_RTT: return 32'h0000_03FF;
      KIND_LOCK_COUNT: return 32'h0000_007F;
      KIND_RANGE: return 32'h0000_073F;
      default: return 32'hFFFF_FFFF;
    endcase
  endfunction

  // Give CONTROL after a write over the stored word; without the key the mask stays as stored.
  function automatic logic [31:0] control_written(logic [31:0] stored, logic [31:0] data);
    logic [31:0] loaded;
    loaded = write_mask(KIND_CONTROL);
    if (data[31:24] != MASK_KEY) loaded[MASK_SHIFT +: CHANNELS] = '0;
    return (data & loaded) | (stored & write_mask(KIND_CONTROL) & ~loaded);
  endfunction

  // scrambler
  function automatic logic [31:0] scramble_mask(int word);
    logic [14:0] state;
    logic [31:0] mask;
    logic feedback;
    state = '1;
    mask = '0;
    for (int step = 0; step < 32 * (word + 1); step++) begin
      feedback = state[14] ^ state[13];
      state = {state[13:0], feedback};
      if (step >= 32 * word) mask[31 - (step - 32 * word)] = feedback;
    end
    return mask;
  endfunction

  // CRC-16, most significant of the given bits first
  function automatic logic [15:0] crc16(logic [15:0] crc, logic [31:0] data, int bits);
    logic feedback;
    for (int index = bits - 1; index >= 0; index--) begin
      feedback = crc[15] ^ data[index];
      crc = {crc[14:0], 1'b0};
      if (feedback) crc = crc ^ 16'h1021;
    end
    return crc;
  endfunction

  function automatic logic [15:0] header_field(int frame);
    return {4'b0101, 12'(frame)};
  endfunction

  // Take the slot length from a SLOT word; shorter slots count as 32.
  function automatic int slot_length(logic [31:0] slot_word);
    return slot_word[7:0] < 8'd32 ? 32 : int'(slot_word[7:0]);
  endfunction

  // 8b10b sub-block tables, abcdei and fghj with a and f in the top bit
  localparam logic [5:0] SIX_NEGATIVE [32] = '{
    6'b100111, 6'b011101, 6'b101101, 6'b110001, 6'b110101, 6'b101001, 6'b011001, 6'b111000,
    6'b111001, 6'b100101, 6'b010101, 6'b110100, 6'b001101, 6'b101100, 6'b011100, 6'b010111,
    6'b011011, 6'b100011, 6'b010011, 6'b110010, 6'b001011, 6'b101010, 6'b011010, 6'b111010,
    6'b110011, 6'b100110, 6'b010110, 6'b110110, 6'b001110, 6'b101110, 6'b011110, 6'b101011};
  localparam logic [3:0] FOUR_DATA_NEGATIVE [8] = '{
    4'b1011, 4'b1001, 4'b0101, 4'b1100, 4'b1101, 4'b1010, 4'b0110, 4'b1110};
  localparam logic [3:0] FOUR_DATA_POSITIVE [8] = '{
    4'b0100, 4'b1001, 4'b0101, 4'b0011, 4'b0010, 4'b1010, 4'b0110, 4'b0001};
  localparam logic [3:0] FOUR_CONTROL_NEGATIVE [8] = '{
    4'b1011, 4'b0110, 4'b1010, 4'b1100, 4'b1101, 4'b0101, 4'b1001, 4'b0111};
  localparam logic [3:0] FOUR_CONTROL_POSITIVE [8] = '{
    4'b0100, 4'b1001, 4'b0101, 4'b0011, 4'b0010, 4'b1010, 4'b0110, 4'b1000};

  function automatic int ones(logic [9:0] code);
    int count = 0;
    for (int index = 0; index < 10; index++) count += int'(code[index]);
    return count;
  endfunction

  // Follow the symbol's own disparity, whether or not it is a valid code.
  function automatic bit disparity_after(logic [9:0] code, bit positive);
    int count = ones(code);
    if (count > 5) return 1'b1;
    if (count < 5) return 1'b0;
    return positive;
  endfunction

  function automatic bit control_allowed(logic [7:0] value);
    return value[4:0] == 5'd28 || value inside {8'hF7, 8'hFB, 8'hFD, 8'hFE};
  endfunction

  // Encode one symbol; the caller moves its running disparity with disparity_after.
  function automatic logic [9:0] encode_symbol(logic [7:0] value, bit control, bit positive);
    logic [5:0] six;
    logic [3:0] four;
    int low = int'(value[4:0]);
    int high = int'(value[7:5]);
    bit middle;
    int six_ones;
    six = control && low == 28 ? 6'b001111 : SIX_NEGATIVE[low];
    six_ones = int'(six[0]) + int'(six[1]) + int'(six[2]) + int'(six[3]) + int'(six[4]) + int'(six[5]);
    if (positive && (six_ones != 3 || six == 6'b111000)) six = ~six;
    six_ones = int'(six[0]) + int'(six[1]) + int'(six[2]) + int'(six[3]) + int'(six[4]) + int'(six[5]);
    middle = six_ones == 3 ? positive : six_ones > 3;
    if (control) begin
      four = middle ? FOUR_CONTROL_POSITIVE[high] : FOUR_CONTROL_NEGATIVE[high];
    end else begin
      four = middle ? FOUR_DATA_POSITIVE[high] : FOUR_DATA_NEGATIVE[high];
      if (high == 7 && !middle && low inside {17, 18, 20}) four = 4'b0111;
      if (high == 7 && middle && low inside {11, 13, 14}) four = 4'b1000;
    end
    return {six, four};
  endfunction

  // decode table: bit 9 valid, bit 8 control, bits 7:0 value
  logic [9:0] decode_table [2][1024];
  bit decode_built;

  function automatic void build_decode_table();
    logic [9:0] code;
    for (int disparity = 0; disparity < 2; disparity++) begin
      for (int code_index = 0; code_index < 1024; code_index++) decode_table[disparity][code_index] = '0;
      for (int value = 0; value < 256; value++) begin
        code = encode_symbol(8'(value), 1'b0, disparity == 1);
        decode_table[disparity][code] = {2'b10, 8'(value)};
        if (control_allowed(8'(value))) begin
          code = encode_symbol(8'(value), 1'b1, disparity == 1);
          decode_table[disparity][code] = {2'b11, 8'(value)};
        end
      end
    end
    decode_built = 1'b1;
  endfunction

  function automatic bit is_end_symbol(logic [9:0] code);
    return code == END_NEGATIVE || code == END_POSITIVE;
  endfunction

  typedef struct packed {
    logic [7:0] value;
    logic error;
    logic positive;
  } decoded_t;

  // Decode a payload symbol: invalid codes give 0x00, wrong disparity and control symbols count.
  function automatic decoded_t decode_symbol(logic [9:0] code, bit positive);
    decoded_t result;
    logic [9:0] entry;
    if (!decode_built) build_decode_table();
    entry = decode_table[positive][code];
    result.value = 8'h00;
    result.error = 1'b1;
    if (entry[9]) begin
      result.value = entry[7:0];
      result.error = entry[8];
    end else if (decode_table[!positive][code][9]) begin
      result.value = decode_table[!positive][code][7:0];
    end
    result.positive = disparity_after(code, positive);
    return result;
  endfunction

  // Say whether a code is valid for the given disparity.
  function automatic bit code_valid(logic [9:0] code, bit positive);
    if (!decode_built) build_decode_table();
    return decode_table[positive][code][9];
  endfunction

  // seeded random source, independent of the simulator's generator
  class random_source;
    int unsigned state;

    function new(int unsigned seed);
      state = seed == 0 ? 32'h1234_5678 : seed;
    endfunction

    function int unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

    function int below(int limit);
      int unsigned bound = limit;
      return int'(next() % bound);
    endfunction

    function int between(int low, int high);
      return low + below(high - low + 1);
    endfunction
  endclass

  // burst bits

  // Lay out a burst in order of transmission: preamble, delimiter, the given symbols.
  function automatic bit_queue_t burst_bits(int preamble_bits, code_queue_t codes, bit with_delimiter);
    bit_queue_t bits;
    for (int index = 0; index < preamble_bits; index++) bits.push_back(index % 2 == 0);
    if (with_delimiter) for (int index = 19; index >= 0; index--) bits.push_back(DELIMITER[index]);
    foreach (codes[symbol]) for (int index = 9; index >= 0; index--) bits.push_back(codes[symbol][index]);
    return bits;
  endfunction

  // Place the 1 samples of a burst as runs of [start, end) pairs relative to its first sample.
  // Each transition moves by one sample at the given rate; the last falling edge stays in place.
  // A rate of 100 moves every second transition one sample late, and 101 one sample early, which ties the phase vote.
  function automatic int_queue_t burst_runs(bit_queue_t bits, int jitter_percent, random_source random);
    int_queue_t runs;
    int edge_position;
    int last_edge;
    bit level = 1'b0;
    last_edge = 0;
    for (int index = bits.size() - 1; index >= 0; index--) begin
      if (bits[index]) begin
        last_edge = index + 1;
        break;
      end
    end
    for (int index = 0; index <= bits.size(); index++) begin
      bit value = index < bits.size() ? bits[index] : 1'b0;
      if (value != level) begin
        edge_position = 4 * index;
        if (jitter_percent >= 100 && index != last_edge && runs.size() % 2 == 1)
          edge_position += jitter_percent == 101 ? -1 : 1;
        else if (jitter_percent > 0 && jitter_percent < 100 && index != last_edge && random.below(100) < jitter_percent)
          edge_position += random.below(2) == 0 ? -1 : 1;
        runs.push_back(edge_position);
        level = value;
      end
    end
    return runs;
  endfunction

  // Move preamble transitions one sample early or late at the given rates, well past the jitter bound,
  // so that neighbouring positions compete in the phase vote.
  function automatic int_queue_t skew_runs(int_queue_t ideal, int preamble_bits, int early_percent, int late_percent,
                                           random_source random);
    int_queue_t runs;
    int roll;
    runs = ideal;
    foreach (runs[index]) begin
      if (ideal[index] >= 4 * preamble_bits) break;
      roll = random.below(100);
      if (roll < early_percent) runs[index] -= 1;
      else if (roll < early_percent + late_percent) runs[index] += 1;
    end
    return runs;
  endfunction

  // Say whether every vote the aligner may take, over preamble cycles 2 to k for k from 3 to 8, sees fewer
  // than a quarter of its transitions displaced. Beyond that bound the ideal phase is not promised.
  function automatic bit jitter_within_bound(int_queue_t ideal, int_queue_t runs, int start);
    int first_cycle;
    int cycle;
    int total;
    int moved;
    int cycle_total [9];
    int cycle_moved [9];
    for (int index = 0; index < 9; index++) begin
      cycle_total[index] = 0;
      cycle_moved[index] = 0;
    end
    first_cycle = (start + runs[0]) / SAMPLES;
    foreach (runs[index]) begin
      cycle = (start + runs[index]) / SAMPLES - first_cycle + 1;
      if (cycle < 2 || cycle > 8) continue;
      cycle_total[cycle]++;
      if (runs[index] != ideal[index]) cycle_moved[cycle]++;
    end
    total = cycle_total[2];
    moved = cycle_moved[2];
    for (int last = 3; last <= 8; last++) begin
      total += cycle_total[last];
      moved += cycle_moved[last];
      if (total > 0 && 4 * moved >= total) return 1'b0;
    end
    return 1'b1;
  endfunction

  // ranging arithmetic

  // Take the cycle difference modulo 2^12 as a signed number, as the ranging unit keeps time.
  function automatic logic [31:0] arrival_error(int delimiter_time, int expected_time, int position, int phase);
    logic [TIME_BITS-1:0] cycles;
    logic signed [31:0] wide;
    cycles = TIME_BITS'(delimiter_time - 1 - expected_time);
    wide = 32'($signed(cycles));
    return 32'(80 * wide + 4 * position + phase);
  endfunction

  function automatic logic [31:0] drift_update(logic [31:0] drift, logic [31:0] offset, logic [31:0] error);
    logic [31:0] scaled;
    logic signed [31:0] step;
    logic signed [31:0] quarter;
    scaled = 32'(16 * (error - offset));
    step = $signed(scaled - drift);
    quarter = step >>> 2;
    return drift + quarter;
  endfunction

  function automatic logic [31:0] phase_update(logic [31:0] phase_word, int position, int phase, bit ranging);
    logic [15:0] count;
    count = ranging ? 16'd1 : 16'(phase_word[31:16] + 16'd1);
    return {count, 9'b0, 5'(position), 2'(phase)};
  endfunction

  // round robin

  // Find the lowest registered node above the last data grant's node, wrapping; -1 after reset.
  function automatic int next_data_node(logic [63:0] map, int last);
    int node;
    for (int step = 1; step <= NODES; step++) begin
      node = (last + step) % NODES;
      if (map[node]) return node;
    end
    return -1;
  endfunction

  // Find the first word at or after a line time that may carry a grant.
  function automatic int next_grant_word(int time_value);
    while (time_value % FRAME_WORDS == 0 || time_value % FRAME_WORDS == FRAME_WORDS - 1) time_value++;
    return time_value;
  endfunction

  // aligner

  typedef struct {
    bit detect;
    bit lock_valid;
    bit lock_ok;
    int lock_cycle;
    bit delimiter_found;
    int position;
    int phase;
    bit delimiter_miss;
    bit pair_valid;
    bit pair_first;
    logic [19:0] pair;
    bit burst_end;
    bit ambiguous;
  } aligner_event_t;

  localparam int ALIGN_WAIT_ZERO = 0;
  localparam int ALIGN_IDLE = 1;
  localparam int ALIGN_PREAMBLE = 2;
  localparam int ALIGN_SEARCH = 3;
  localparam int ALIGN_PAYLOAD = 4;

  class aligner_model;
    int state;
    bit enabled;
    bit expect_zero;
    int preamble_cycle;
    int burst_lock_count;
    int sums [4];
    int phase;
    int position;
    bit first_pair;
    logic last_sample;
    logic [19:0] previous_bits;

    function new();
      reset();
    endfunction

    function void reset();
      state = ALIGN_WAIT_ZERO;
      enabled = 1'b1;
      expect_zero = 1'b0;
      preamble_cycle = 0;
      burst_lock_count = 0;
      phase = 0;
      position = 0;
      first_pair = 1'b0;
      last_sample = 1'b0;
      previous_bits = '0;
      for (int q = 0; q < 4; q++) sums[q] = 0;
    endfunction

    // Report whether a burst is open, so that an enable change cannot land at a boundary.
    function bit busy();
      return state inside {ALIGN_PREAMBLE, ALIGN_SEARCH, ALIGN_PAYLOAD};
    endfunction

    // Return 1 if the change leaves the outcome open (inside a detected burst).
    function bit set_enable(bit value);
      bit open = 1'b0;
      if (value && !enabled) begin
        if (busy()) open = 1'b1;
        else state = ALIGN_WAIT_ZERO;
      end
      enabled = value;
      return open;
    endfunction

    function logic [19:0] bits_at(logic [79:0] samples, int sample_phase);
      logic [19:0] bits;
      for (int index = 0; index < 20; index++) bits[index] = samples[4 * index + sample_phase];
      return bits;
    endfunction

    function aligner_event_t step(logic [79:0] samples, int lock_count);
      aligner_event_t result;
      int counts [4];
      logic previous;
      bit zero;
      logic [19:0] current_bits;
      logic [39:0] window;
      int best;

      result = '{default: 0};
      zero = samples == '0;
      for (int q = 0; q < 4; q++) counts[q] = 0;
      previous = last_sample;
      for (int sample = 0; sample < SAMPLES; sample++) begin
        if (samples[sample] != previous) counts[sample % 4]++;
        previous = samples[sample];
      end
      last_sample = samples[SAMPLES - 1];

      // flag a burst that goes on past its end pair
      if (expect_zero && !zero) result.ambiguous = 1'b1;
      expect_zero = 1'b0;

      case (state)
        ALIGN_WAIT_ZERO: begin
          if (zero) state = ALIGN_IDLE;
        end
        ALIGN_IDLE: begin
          if (!zero && enabled) begin
            result.detect = 1'b1;
            preamble_cycle = 1;
            burst_lock_count = lock_count;
            for (int q = 0; q < 4; q++) sums[q] = 0;
            state = ALIGN_PREAMBLE;
          end
        end
        ALIGN_PREAMBLE: begin
          preamble_cycle++;
          if (zero) begin
            result.lock_valid = 1'b1;
            state = ALIGN_IDLE;
          end else begin
            for (int q = 0; q < 4; q++) sums[q] += counts[q];
            best = 0;
            for (int q = 1; q < 4; q++) if (sums[q] > sums[best]) best = q;
            if (preamble_cycle >= 3 && sums[best] >= burst_lock_count) begin
              result.lock_valid = 1'b1;
              result.lock_ok = 1'b1;
              result.lock_cycle = preamble_cycle;
              phase = (best + 2) % 4;
              previous_bits = bits_at(samples, phase);
              state = ALIGN_SEARCH;
            end else if (preamble_cycle == 8) begin
              // The rest of a failed burst is not a new burst; wait for its zero cycle.
              result.lock_valid = 1'b1;
              state = ALIGN_WAIT_ZERO;
            end
          end
        end
        ALIGN_SEARCH: begin
          preamble_cycle++;
          if (zero) begin
            result.delimiter_miss = 1'b1;
            state = ALIGN_IDLE;
          end else begin
            current_bits = bits_at(samples, phase);
            window = {current_bits, previous_bits};
            for (int candidate = 1; candidate <= 20; candidate++) begin
              bit match = 1'b1;
              for (int index = 0; index < 20; index++)
                if (window[candidate + index] != DELIMITER[19 - index]) match = 1'b0;
              if (match) begin
                result.delimiter_found = 1'b1;
                result.position = candidate;
                result.phase = phase;
                position = candidate;
                first_pair = 1'b1;
                state = ALIGN_PAYLOAD;
                break;
              end
            end
            if (!result.delimiter_found && preamble_cycle == 16) begin
              result.delimiter_miss = 1'b1;
              state = ALIGN_WAIT_ZERO;
            end
            previous_bits = current_bits;
          end
        end
        ALIGN_PAYLOAD: begin
          if (zero) begin
            result.burst_end = 1'b1;
            state = ALIGN_IDLE;
          end else begin
            current_bits = bits_at(samples, phase);
            window = {current_bits, previous_bits};
            for (int index = 0; index < 20; index++) result.pair[19 - index] = window[position + index];
            if (is_end_symbol(result.pair[19:10])) begin
              result.burst_end = 1'b1;
              state = ALIGN_WAIT_ZERO;
              expect_zero = 1'b1;
            end else begin
              result.pair_valid = 1'b1;
              result.pair_first = first_pair;
              first_pair = 1'b0;
            end
            previous_bits = current_bits;
          end
        end
        default: state = ALIGN_WAIT_ZERO;
      endcase
      return result;
    endfunction
  endclass

  // outstanding grant record

  class grant_record;
    int nodes[$];
    int kinds[$];
    int expected[$];
    int sent[$];

    function new();
      clear();
    endfunction

    function void clear();
      nodes.delete();
      kinds.delete();
      expected.delete();
      sent.delete();
    endfunction

    function int count();
      return nodes.size();
    endfunction

    function void push(int node, int kind, int expected_time, int sent_time);
      nodes.push_back(node);
      kinds.push_back(kind);
      expected.push_back(expected_time);
      sent.push_back(sent_time);
    endfunction

    // Drop every grant whose E + 16 lies before now; returns how many.
    function int drop(int now);
      int dropped = 0;
      while (expected.size() > 0 && expected[0] + MISS_MARGIN < now) begin
        void'(nodes.pop_front());
        void'(kinds.pop_front());
        void'(expected.pop_front());
        void'(sent.pop_front());
        dropped++;
      end
      return dropped;
    endfunction

    // Take the oldest grant for a detected burst; returns 0 when there is none.
    function bit take(output int node, output int kind, output int expected_time);
      node = -1;
      kind = 0;
      expected_time = 0;
      if (count() == 0) return 1'b0;
      node = nodes.pop_front();
      kind = kinds.pop_front();
      expected_time = expected.pop_front();
      void'(sent.pop_front());
      return 1'b1;
    endfunction
  endclass

  // expected readout of one burst

  class readout_burst;
    int tag;
    int delimiter_time;
    int payload_bytes;
    bit ended;
    bit half_pending;
    logic [15:0] half;
    logic [31:0] words[$];
    bit halves[$];

    function new(int node, int time_value);
      tag = node;
      delimiter_time = time_value;
      payload_bytes = 0;
      ended = 1'b0;
      half_pending = 1'b0;
      half = '0;
    endfunction

    // Pack a pair's two bytes; the first byte goes lowest.
    function void add_pair(logic [7:0] first, logic [7:0] second);
      payload_bytes += 2;
      if (half_pending) begin
        words.push_back({second, first, half});
        halves.push_back(1'b0);
      end else begin
        half = {second, first};
      end
      half_pending = !half_pending;
    endfunction

    // Close the burst, padding a lone last pair to a half word.
    function void finish();
      if (half_pending) begin
        words.push_back({16'h0, half});
        halves.push_back(1'b1);
      end
      half_pending = 1'b0;
      ended = 1'b1;
    endfunction
  endclass

  // node state history for checking register reads

  class node_history;
    int times [4][$];
    logic [31:0] values [4][$];
    logic [31:0] alternates [4][$];
    bit alternate [4][$];
    bit known [4][$];

    function new();
      for (int word = 0; word < 4; word++) add(word, -1000000, '0, 1'b0);
    endfunction

    function void add(int word, int time_value, logic [31:0] value, bit is_known);
      times[word].push_back(time_value);
      values[word].push_back(value);
      alternates[word].push_back(value);
      alternate[word].push_back(1'b0);
      known[word].push_back(is_known);
    endfunction

    // Record a write that may or may not have taken effect.
    function void add_either(int word, int time_value, logic [31:0] old_value, bit old_known, logic [31:0] value);
      add(word, time_value, value, old_known);
      alternates[word][$] = old_value;
      alternate[word][$] = 1'b1;
    endfunction

    // Say whether a read seen in the window [first, last] may return the value.
    function bit accepts(int word, int first, int last, logic [31:0] value);
      int start = 0;
      for (int index = 0; index < times[word].size(); index++) if (times[word][index] <= first) start = index;
      for (int index = start; index < times[word].size(); index++) begin
        if (index > start && times[word][index] > last) break;
        if (!known[word][index]) return 1'b1;
        if (values[word][index] == value) return 1'b1;
        if (alternate[word][index] && alternates[word][index] == value) return 1'b1;
      end
      return 1'b0;
    endfunction

    // Drop entries that no later read can reach.
    function void trim(int oldest);
      for (int word = 0; word < 4; word++)
        while (times[word].size() > 1 && times[word][1] <= oldest) begin
          void'(times[word].pop_front());
          void'(values[word].pop_front());
          void'(alternates[word].pop_front());
          void'(alternate[word].pop_front());
          void'(known[word].pop_front());
        end
    endfunction
  endclass

  // trigger mask

  // Give the trigger field of a line word before scrambling.
  function automatic logic [15:0] trigger_field(logic [15:0] command, bit masked);
    return masked ? 16'h0000 : command;
  endfunction

  localparam int WINDOW_OPEN = 32'h7FFF_FFFF;

  typedef struct {
    logic [CHANNELS-1:0] value;
    logic [CHANNELS-1:0] previous;
    int first;
    int last;
    logic [CHANNELS-1:0] switched;
    int switch_edge [CHANNELS];
    bit keyed;
  } mask_write_t;

  // Follow the mask by the clk_line edge number of each trigger. A CONTROL write loads the mask at a line edge X
  // between the clk_reg edge that takes the request and the rise of reg_ack, and X is not seen at the ports. The
  // first trigger under the new value therefore lies between the edge count at the take and the edge count at the
  // acknowledge less one, and it is the same trigger on every channel.
  class trigger_mask_model;
    logic [CHANNELS-1:0] settled;
    mask_write_t writes[$];
    mask_write_t retired[$];

    function new();
      settled = '0;
    endfunction

    // Drop the writes that a line reset undid; a request still open is carried out after the reset, and without the
    // key it keeps the cleared mask.
    function void clear();
      mask_write_t kept[$];
      foreach (writes[index]) begin
        if (writes[index].last != WINDOW_OPEN) continue;
        kept.push_back(writes[index]);
        kept[$].switched = '0;
        if (!kept[$].keyed) kept[$].value = '0;
      end
      writes = kept;
      settled = '0;
    endfunction

    // A write without the key keeps the mask that the write before it left.
    function void request(int taken, logic [31:0] data);
      mask_write_t entry;
      entry.keyed = data[31:24] == MASK_KEY;
      entry.value = data[MASK_SHIFT +: CHANNELS];
      if (!entry.keyed) entry.value = writes.size() > 0 ? writes[$].value : settled;
      entry.previous = '0;
      entry.first = taken;
      entry.last = WINDOW_OPEN;
      entry.switched = '0;
      for (int ch = 0; ch < CHANNELS; ch++) entry.switch_edge[ch] = -1;
      writes.push_back(entry);
    endfunction

    // Close the window of the write that is open.
    function void acknowledge(int acknowledged);
      for (int index = writes.size() - 1; index >= 0; index--) begin
        if (writes[index].last != WINDOW_OPEN) continue;
        writes[index].last = acknowledged - 1 < writes[index].first ? writes[index].first : acknowledged - 1;
        break;
      end
    endfunction

    // Take back the open write, which a register reset dropped; returns 0 if a channel already switched to it.
    function bit cancel();
      for (int index = writes.size() - 1; index >= 0; index--) begin
        if (writes[index].last != WINDOW_OPEN) continue;
        cancel = writes[index].switched == '0;
        writes.delete(index);
        return cancel;
      end
      return 1'b1;
    endfunction

    // Mark a channel's switch to a write
    // The entry is copied, changed and written back. At a channel count that is not a power of two, a bit of a
    // queue entry's field written in place does not compile in the sign-off bench's simulator.
    function void note_switch(int index, int ch, int trigger_edge);
      mask_write_t entry;
      entry = writes[index];
      entry.switched[ch] = 1'b1;
      entry.switch_edge[ch] = trigger_edge;
      writes[index] = entry;
    endfunction

    function void note_edge(int index, int ch, int trigger_edge);
      mask_write_t entry;
      entry = writes[index];
      entry.switch_edge[ch] = trigger_edge;
      writes[index] = entry;
    endfunction

    // Say whether the trigger field seen for the trigger of an edge may stand, and give the field predicted.
    // Inside a window a channel whose bit changes may switch once, from the old kind of word to the new one.
    function bit judge(int ch, int trigger_edge, logic [15:0] command, logic [15:0] seen, output logic [15:0] expected);
      logic [CHANNELS-1:0] previous;
      logic [15:0] old_field;
      logic [15:0] new_field;
      previous = settled;
      foreach (writes[index]) begin
        if (trigger_edge < writes[index].first) break;
        if (trigger_edge >= writes[index].last) begin
          previous = writes[index].value;
          continue;
        end
        old_field = trigger_field(command, previous[ch]);
        new_field = trigger_field(command, writes[index].value[ch]);
        expected = writes[index].switched[ch] ? new_field : old_field;
        if (!writes[index].switched[ch] && seen === new_field && new_field !== old_field) begin
          note_switch(index, ch, trigger_edge);
          expected = new_field;
        end
        return seen === expected;
      end
      expected = trigger_field(command, previous[ch]);
      return seen === expected;
    endfunction

    // Retire the writes that every later trigger follows, keeping them for the report.
    function void retire(int trigger_edge);
      while (writes.size() > 0 && writes[0].last != WINDOW_OPEN && trigger_edge >= writes[0].last) begin
        writes[0].previous = settled;
        for (int ch = 0; ch < CHANNELS; ch++)
          if (settled[ch] != writes[0].value[ch] && !writes[0].switched[ch]) note_edge(0, ch, writes[0].last);
        settled = writes[0].value;
        retired.push_back(writes.pop_front());
      end
    endfunction
  endclass

endpackage
