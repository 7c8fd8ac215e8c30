// Line channel

module olt_channel (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_ram_n,
  input  logic        scan_en,
  input  logic        channel_enable,
  input  logic [9:0]  rtt,
  input  logic [6:0]  lock_count,
  input  logic [79:0] phy_rx_samples,
  output logic [31:0] phy_tx_word,
  input  logic [15:0] trig_cmd,
  input  logic        trig_valid,
  input  logic        grant_valid,
  input  logic        grant_kind,
  input  logic [5:0]  grant_node,
  input  logic [7:0]  grant_slot,
  output logic        grant_taken,
  input  logic        slot_req,
  input  logic [7:0]  slot_addr,
  output logic        slot_gnt,
  input  logic        node_req,
  input  logic        node_write,
  input  logic [7:0]  node_addr,
  input  logic [31:0] node_wdata,
  output logic        node_gnt,
  output logic [31:0] node_rdata,
  output logic [31:0] ro_data,
  output logic [5:0]  ro_tag,
  output logic        ro_last,
  output logic        ro_half,
  output logic        ro_valid,
  input  logic        ro_ready,
  output logic        lock_valid,
  output logic        lock_ok,
  output logic [3:0]  lock_cycle,
  output logic        burst_found,
  output logic [1:0]  code_errors,
  output logic        delim_miss,
  output logic        overflow,
  output logic        missed_grant,
  output logic        unsolicited
);

  logic        clk_upstream;
  logic        clk_arith;
  logic        upstream_enable;
  logic        arith_enable;

  logic        aligner_busy;
  logic [4:0]  delim_position;
  logic [1:0]  delim_phase;
  logic        pair_valid;
  logic        pair_first;
  logic [19:0] pair;
  logic        burst_end;

  logic        decoder_busy;
  logic        decoded_valid;
  logic        decoded_first;
  logic [15:0] decoded_data;
  logic        decoded_end;

  logic        payload_busy;

  logic        detect;
  logic        burst_fail;
  logic        delim_found;
  logic        record_full;
  logic        push_valid;
  logic        push_kind;
  logic [5:0]  push_node;
  logic [15:0] push_time;
  logic        tag_valid;
  logic [5:0]  tag_node;
  logic        delim_tag_valid;
  logic [5:0]  delim_tag_node;

  // Gate the upstream path
  // The gate also opens while rst_n is asserted, so that the payload pointer gates behind it see
  // clock edges in reset whatever the register unit drives on channel_enable.
  assign upstream_enable = channel_enable | aligner_busy | decoder_busy | payload_busy | ~rst_n;

  olt_clock_gate u_upstream_gate (
    .clk         (clk),
    .enable      (upstream_enable),
    .test_enable (scan_en),
    .gclk        (clk_upstream)
  );

  // Gate the ranging arithmetic
  olt_clock_gate u_ranging_gate (
    .clk         (clk),
    .enable      (arith_enable),
    .test_enable (scan_en),
    .gclk        (clk_arith)
  );

  // Aligner
  olt_aligner u_aligner (
    .clk            (clk_upstream),
    .rst_n          (rst_n),
    .enable         (channel_enable),
    .samples        (phy_rx_samples),
    .lock_count     (lock_count),
    .tag_valid      (tag_valid),
    .tag_node       (tag_node),
    .busy           (aligner_busy),
    .detect         (detect),
    .lock_valid     (lock_valid),
    .lock_ok        (lock_ok),
    .lock_cycle     (lock_cycle),
    .delim_found    (delim_found),
    .delim_miss     (delim_miss),
    .delim_position (delim_position),
    .delim_phase    (delim_phase),
    .delim_tag_valid (delim_tag_valid),
    .delim_tag_node  (delim_tag_node),
    .pair_valid     (pair_valid),
    .pair_first     (pair_first),
    .pair           (pair),
    .burst_end      (burst_end)
  );

  // Decoder
  olt_decoder u_decoder (
    .clk        (clk_upstream),
    .rst_n      (rst_n),
    .pair_valid (pair_valid),
    .pair_first (pair_first),
    .pair       (pair),
    .burst_end  (burst_end),
    .busy       (decoder_busy),
    .out_valid  (decoded_valid),
    .out_first  (decoded_first),
    .out_data   (decoded_data),
    .out_end    (decoded_end),
    .out_errors (code_errors)
  );

  // Pass status up
  // Every upstream unit keeps busy high while one of its output pulses is high, so a pulse always ends at the next edge even while the channel is disabled.
  assign burst_fail = (lock_valid & ~lock_ok) | delim_miss;
  assign burst_found = delim_found;

  // Ranging and node state
  olt_ranging u_ranging (
    .clk            (clk),
    .clk_arith      (clk_arith),
    .rst_n          (rst_n),
    .rst_ram_n      (rst_ram_n),
    .scan_en        (scan_en),
    .arith_enable   (arith_enable),
    .rtt            (rtt),
    .push_valid     (push_valid),
    .push_kind      (push_kind),
    .push_node      (push_node),
    .push_time      (push_time),
    .record_full    (record_full),
    .detect         (detect),
    .burst_fail     (burst_fail),
    .delim_found    (delim_found),
    .delim_position (delim_position),
    .delim_phase    (delim_phase),
    .tag_valid      (tag_valid),
    .tag_node       (tag_node),
    .missed_grant   (missed_grant),
    .unsolicited    (unsolicited),
    .slot_req       (slot_req),
    .slot_addr      (slot_addr),
    .slot_gnt       (slot_gnt),
    .reg_req        (node_req),
    .reg_write      (node_write),
    .reg_addr       (node_addr),
    .reg_wdata      (node_wdata),
    .reg_gnt        (node_gnt),
    .ram_rdata      (node_rdata)
  );

  // Payload buffer and readout link
  olt_payload u_payload (
    .clk          (clk),
    .clk_upstream (clk_upstream),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .busy         (payload_busy),
    .in_valid     (decoded_valid),
    .in_first     (decoded_first),
    .in_data      (decoded_data),
    .in_end       (decoded_end),
    .tag_valid    (delim_tag_valid),
    .tag_node     (delim_tag_node),
    .overflow     (overflow),
    .ro_data      (ro_data),
    .ro_tag       (ro_tag),
    .ro_last      (ro_last),
    .ro_half      (ro_half),
    .ro_valid     (ro_valid),
    .ro_ready     (ro_ready)
  );

  // Framer
  olt_framer u_framer (
    .clk         (clk),
    .rst_n       (rst_n),
    .trig_cmd    (trig_cmd),
    .trig_valid  (trig_valid),
    .grant_valid (grant_valid),
    .grant_kind  (grant_kind),
    .grant_node  (grant_node),
    .grant_slot  (grant_slot),
    .grant_taken (grant_taken),
    .record_full (record_full),
    .push_valid  (push_valid),
    .push_kind   (push_kind),
    .push_node   (push_node),
    .push_time   (push_time),
    .phy_tx_word (phy_tx_word)
  );

endmodule
