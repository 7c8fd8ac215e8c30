// Timing-PON line terminal

module euraquilo_olt #(
  parameter int CHANNELS = 4
) (
  input  logic                    clk_line,
  input  logic                    rst_line_n,
  input  logic                    clk_reg,
  input  logic                    rst_reg_n,
  input  logic [80*CHANNELS-1:0]  phy_rx_samples,
  output logic [32*CHANNELS-1:0]  phy_tx_word,
  input  logic [15:0]             trig_cmd,
  output logic [32*CHANNELS-1:0]  ro_data,
  output logic [6*CHANNELS-1:0]   ro_tag,
  output logic [CHANNELS-1:0]     ro_last,
  output logic [CHANNELS-1:0]     ro_half,
  output logic [CHANNELS-1:0]     ro_valid,
  input  logic [CHANNELS-1:0]     ro_ready,
  input  logic                    reg_req,
  input  logic                    reg_write,
  input  logic [11:0]             reg_addr,
  input  logic [31:0]             reg_wdata,
  output logic                    reg_ack,
  output logic [31:0]             reg_rdata,
  input  logic                    scan_en,
  input  logic                    test_mode,
  input  logic [7:0]              scan_in,
  output logic [7:0]              scan_out
);

  logic                    line_reset_n;
  logic                    node_ram_reset_n;
  logic                    reg_reset_n;

  logic [16*CHANNELS-1:0]  fan_cmd;
  logic [CHANNELS-1:0]     fan_valid;

  logic [CHANNELS-1:0]     channel_enable;
  logic [CHANNELS-1:0]     sched_enable;
  logic [CHANNELS-1:0]     trigger_mask;
  logic [9:0]              rtt;
  logic [6:0]              lock_count;
  logic                    map_write;
  logic [2:0]              map_channel;
  logic                    map_high;
  logic [31:0]             map_wdata;
  logic [64*CHANNELS-1:0]  node_map;
  logic                    range_request;
  logic [2:0]              range_channel;
  logic [5:0]              range_node;
  logic                    range_pending;

  logic [CHANNELS-1:0]     grant_valid;
  logic [CHANNELS-1:0]     grant_kind;
  logic [6*CHANNELS-1:0]   grant_node;
  logic [8*CHANNELS-1:0]   grant_slot;
  logic [CHANNELS-1:0]     grant_taken;
  logic [CHANNELS-1:0]     slot_req;
  logic [8*CHANNELS-1:0]   slot_addr;
  logic [CHANNELS-1:0]     slot_gnt;

  logic [CHANNELS-1:0]     node_req;
  logic                    node_write;
  logic [7:0]              node_addr;
  logic [31:0]             node_wdata;
  logic [CHANNELS-1:0]     node_gnt;
  logic [32*CHANNELS-1:0]  node_rdata;

  logic [CHANNELS-1:0]     lock_valid;
  logic [CHANNELS-1:0]     lock_ok;
  logic [4*CHANNELS-1:0]   lock_cycle;
  logic [CHANNELS-1:0]     burst_found;
  logic [2*CHANNELS-1:0]   code_errors;
  logic [CHANNELS-1:0]     delim_miss;
  logic [CHANNELS-1:0]     overflow;
  logic [CHANNELS-1:0]     missed_grant;
  logic [CHANNELS-1:0]     unsolicited;

  // Reset synchronizers
  olt_reset_sync u_line_reset (
    .clk            (clk_line),
    .rst_n_in       (rst_line_n),
    .test_mode      (test_mode),
    .rst_n_out      (line_reset_n),
    .rst_n_edge_out (node_ram_reset_n)
  );

  olt_reset_sync u_reg_reset (
    .clk            (clk_reg),
    .rst_n_in       (rst_reg_n),
    .test_mode      (test_mode),
    .rst_n_out      (reg_reset_n),
    .rst_n_edge_out ()
  );

  // Trigger input and fan-out
  olt_trigger #(
    .CHANNELS (CHANNELS)
  ) u_trigger (
    .clk          (clk_line),
    .rst_n        (line_reset_n),
    .trig_cmd     (trig_cmd),
    .trigger_mask (trigger_mask),
    .fan_cmd      (fan_cmd),
    .fan_valid    (fan_valid)
  );

  // Slot scheduler
  olt_scheduler #(
    .CHANNELS (CHANNELS)
  ) u_scheduler (
    .clk           (clk_line),
    .rst_n         (line_reset_n),
    .rst_ram_n     (node_ram_reset_n),
    .scan_en       (scan_en),
    .sched_enable  (sched_enable),
    .map_write     (map_write),
    .map_channel   (map_channel),
    .map_high      (map_high),
    .map_wdata     (map_wdata),
    .node_map      (node_map),
    .range_request (range_request),
    .range_channel (range_channel),
    .range_node    (range_node),
    .range_pending (range_pending),
    .grant_valid   (grant_valid),
    .grant_kind    (grant_kind),
    .grant_node    (grant_node),
    .grant_slot    (grant_slot),
    .grant_taken   (grant_taken),
    .slot_req      (slot_req),
    .slot_addr     (slot_addr),
    .slot_gnt      (slot_gnt),
    .slot_rdata    (node_rdata)
  );

  // Register port, configuration and status
  olt_regs #(
    .CHANNELS (CHANNELS)
  ) u_regs (
    .clk_reg        (clk_reg),
    .rst_reg_n      (reg_reset_n),
    .clk_line       (clk_line),
    .rst_line_n     (line_reset_n),
    .rst_ram_n      (node_ram_reset_n),
    .scan_en        (scan_en),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .channel_enable (channel_enable),
    .sched_enable   (sched_enable),
    .trigger_mask   (trigger_mask),
    .rtt            (rtt),
    .lock_count     (lock_count),
    .map_write      (map_write),
    .map_channel    (map_channel),
    .map_high       (map_high),
    .map_wdata      (map_wdata),
    .node_map       (node_map),
    .range_request  (range_request),
    .range_channel  (range_channel),
    .range_node     (range_node),
    .range_pending  (range_pending),
    .node_req       (node_req),
    .node_write     (node_write),
    .node_addr      (node_addr),
    .node_wdata     (node_wdata),
    .node_gnt       (node_gnt),
    .node_rdata     (node_rdata),
    .lock_valid     (lock_valid),
    .lock_ok        (lock_ok),
    .lock_cycle     (lock_cycle),
    .burst_found    (burst_found),
    .code_errors    (code_errors),
    .delim_miss     (delim_miss),
    .overflow       (overflow),
    .missed_grant   (missed_grant),
    .unsolicited    (unsolicited)
  );

  // Channels
  for (genvar ch = 0; ch < CHANNELS; ch++) begin : g_channel
    olt_channel u_channel (
      .clk            (clk_line),
      .rst_n          (line_reset_n),
      .rst_ram_n      (node_ram_reset_n),
      .scan_en        (scan_en),
      .channel_enable (channel_enable[ch]),
      .rtt            (rtt),
      .lock_count     (lock_count),
      .phy_rx_samples (phy_rx_samples[80*ch +: 80]),
      .phy_tx_word    (phy_tx_word[32*ch +: 32]),
      .trig_cmd       (fan_cmd[16*ch +: 16]),
      .trig_valid     (fan_valid[ch]),
      .grant_valid    (grant_valid[ch]),
      .grant_kind     (grant_kind[ch]),
      .grant_node     (grant_node[6*ch +: 6]),
      .grant_slot     (grant_slot[8*ch +: 8]),
      .grant_taken    (grant_taken[ch]),
      .slot_req       (slot_req[ch]),
      .slot_addr      (slot_addr[8*ch +: 8]),
      .slot_gnt       (slot_gnt[ch]),
      .node_req       (node_req[ch]),
      .node_write     (node_write),
      .node_addr      (node_addr),
      .node_wdata     (node_wdata),
      .node_gnt       (node_gnt[ch]),
      .node_rdata     (node_rdata[32*ch +: 32]),
      .ro_data        (ro_data[32*ch +: 32]),
      .ro_tag         (ro_tag[6*ch +: 6]),
      .ro_last        (ro_last[ch]),
      .ro_half        (ro_half[ch]),
      .ro_valid       (ro_valid[ch]),
      .ro_ready       (ro_ready[ch]),
      .lock_valid     (lock_valid[ch]),
      .lock_ok        (lock_ok[ch]),
      .lock_cycle     (lock_cycle[4*ch +: 4]),
      .burst_found    (burst_found[ch]),
      .code_errors    (code_errors[2*ch +: 2]),
      .delim_miss     (delim_miss[ch]),
      .overflow       (overflow[ch]),
      .missed_grant   (missed_grant[ch]),
      .unsolicited    (unsolicited[ch])
    );
  end

  // Scan chains are stitched at layout
  assign scan_out = '0;

endmodule
