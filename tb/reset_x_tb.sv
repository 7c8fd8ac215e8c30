// Four-state reset check

`timescale 1ns / 1ps

module reset_x_tb;

  localparam int CHANNELS = 4;
  localparam realtime LINE_HALF = 6.2375;
  localparam realtime REG_HALF = 20.0;
  localparam realtime REG_OFFSET = 3.1;
  localparam int LINE_RESET_EDGES = 16;
  localparam int REG_RESET_EDGES = 6;
  localparam int LINE_RUN_EDGES = 256;
  // The node state port's reset asserts at the second clk_line edge in reset, so its flops,
  // and a scan chain that ends on one, are known from the third.
  localparam int LINE_FIRST_CHECKED_EDGE = 3;
  localparam int REG_FIRST_CHECKED_EDGE = 2;
  localparam int LINE_OUTPUTS = 5;
  localparam int REG_OUTPUTS = 2;
  localparam int NEVER = -1000000;

  logic                    clk_line;
  logic                    rst_line_n;
  logic                    clk_reg;
  logic                    rst_reg_n;
  logic [80*CHANNELS-1:0]  phy_rx_samples;
  logic [32*CHANNELS-1:0]  phy_tx_word;
  logic [15:0]             trig_cmd;
  logic [32*CHANNELS-1:0]  ro_data;
  logic [6*CHANNELS-1:0]   ro_tag;
  logic [CHANNELS-1:0]     ro_last;
  logic [CHANNELS-1:0]     ro_half;
  logic [CHANNELS-1:0]     ro_valid;
  logic [CHANNELS-1:0]     ro_ready;
  logic                    reg_req;
  logic                    reg_write;
  logic [11:0]             reg_addr;
  logic [31:0]             reg_wdata;
  logic                    reg_ack;
  logic [31:0]             reg_rdata;
  logic                    scan_en;
  logic                    test_mode;
  logic [7:0]              scan_in;
  logic [7:0]              scan_out;

  euraquilo_olt dut (
    .clk_line       (clk_line),
    .rst_line_n     (rst_line_n),
    .clk_reg        (clk_reg),
    .rst_reg_n      (rst_reg_n),
    .phy_rx_samples (phy_rx_samples),
    .phy_tx_word    (phy_tx_word),
    .trig_cmd       (trig_cmd),
    .ro_data        (ro_data),
    .ro_tag         (ro_tag),
    .ro_last        (ro_last),
    .ro_half        (ro_half),
    .ro_valid       (ro_valid),
    .ro_ready       (ro_ready),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Run both clocks
  // The register clock is offset, so that no two edges meet.
  initial begin
    clk_line = 1'b0;
    forever #(LINE_HALF) clk_line = ~clk_line;
  end

  initial begin
    clk_reg = 1'b0;
    #(REG_OFFSET);
    forever #(REG_HALF) clk_reg = ~clk_reg;
  end

  // Hold the inputs idle
  initial begin
    phy_rx_samples = '0;
    trig_cmd = '0;
    ro_ready = '1;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
  end

  // Edge counts and release points
  // The samplers below count the edges from the start, and each reset is released between two edges.
  int line_edge = 0;
  int reg_edge = 0;
  int line_release = NEVER;
  int reg_release = NEVER;
  bit check_done = 1'b0;

  // Assert both resets from the start and release each between edges
  initial begin
    rst_line_n = 1'b0;
    rst_reg_n = 1'b0;
  end

  initial begin
    repeat (LINE_RESET_EDGES) @(posedge clk_line);
    #(LINE_HALF / 2);
    rst_line_n = 1'b1;
    line_release = line_edge;
    $display("reset_x: rst_line_n released after clk_line edge %0d", line_release);
  end

  initial begin
    repeat (REG_RESET_EDGES) @(posedge clk_reg);
    #(REG_HALF / 2);
    rst_reg_n = 1'b1;
    reg_release = reg_edge;
    $display("reset_x: rst_reg_n released after clk_reg edge %0d", reg_release);
  end

  // Sample the outputs as a receiver sees them at each rising edge
  clocking line_sample @(posedge clk_line);
    input phy_tx_word, ro_valid, ro_last, ro_half, scan_out, ro_data, ro_tag;
  endclocking

  clocking reg_sample @(posedge clk_reg);
    input reg_ack, scan_out, reg_rdata;
  endclocking

  string line_names [LINE_OUTPUTS] = '{"phy_tx_word", "ro_valid", "ro_last", "ro_half", "scan_out[6:0]"};
  string reg_names [REG_OUTPUTS] = '{"reg_ack", "scan_out[7]"};
  logic [127:0] line_bits [LINE_OUTPUTS];
  logic [127:0] reg_bits [REG_OUTPUTS];
  int line_unknown [LINE_OUTPUTS];
  int line_last_unknown [LINE_OUTPUTS];
  int reg_unknown [REG_OUTPUTS];
  int reg_last_unknown [REG_OUTPUTS];
  int line_checked = 0;
  int reg_checked = 0;
  int line_data_unknown = 0;
  int reg_data_unknown = 0;

  initial begin
    foreach (line_unknown[index]) begin
      line_bits[index] = '0;
      line_unknown[index] = 0;
      line_last_unknown[index] = NEVER;
    end
    foreach (reg_unknown[index]) begin
      reg_bits[index] = '0;
      reg_unknown[index] = 0;
      reg_last_unknown[index] = NEVER;
    end
  end

  // Check the line clock outputs
  // Edges count from the first one after reset assertion. From the checked edge on, every
  // reset flop has been cleared and outputs must be known, in reset and after it.
  always @(line_sample) begin
    automatic logic [127:0] unknown [LINE_OUTPUTS];
    automatic int edge_number = ++line_edge;
    unknown[0] = unknown_bits(line_sample.phy_tx_word);
    unknown[1] = unknown_bits(line_sample.ro_valid);
    unknown[2] = unknown_bits(line_sample.ro_last);
    unknown[3] = unknown_bits(line_sample.ro_half);
    unknown[4] = unknown_bits(line_sample.scan_out[6:0]);
    if (edge_number >= LINE_FIRST_CHECKED_EDGE && !check_done) begin
      line_checked++;
      foreach (unknown[index]) begin
        if (unknown[index] != '0) begin
          line_bits[index] |= unknown[index];
          if (line_unknown[index] < 4) begin
            $display("reset_x: %s unknown at clk_line edge %0d (%s)", line_names[index],
                     edge_number, relative(edge_number, line_release));
          end
          line_unknown[index]++;
          line_last_unknown[index] = edge_number;
        end
      end
      line_data_unknown = $isunknown(line_sample.ro_data) + $isunknown(line_sample.ro_tag);
    end
  end

  // Check the register clock outputs
  always @(reg_sample) begin
    automatic logic [127:0] unknown [REG_OUTPUTS];
    automatic int edge_number = ++reg_edge;
    unknown[0] = unknown_bits(reg_sample.reg_ack);
    unknown[1] = unknown_bits(reg_sample.scan_out[7]);
    if (edge_number >= REG_FIRST_CHECKED_EDGE && !check_done) begin
      reg_checked++;
      foreach (unknown[index]) begin
        if (unknown[index] != '0) begin
          reg_bits[index] |= unknown[index];
          if (reg_unknown[index] < 4) begin
            $display("reset_x: %s unknown at clk_reg edge %0d (%s)", reg_names[index],
                     edge_number, relative(edge_number, reg_release));
          end
          reg_unknown[index]++;
          reg_last_unknown[index] = edge_number;
        end
      end
      reg_data_unknown = $isunknown(reg_sample.reg_rdata);
    end
  end

  // Mark the unknown bits of an output
  function automatic logic [127:0] unknown_bits(logic [127:0] value);
    logic [127:0] bits = '0;
    for (int index = 0; index < 128; index++) begin
      bits[index] = $isunknown(value[index]);
    end
    return bits;
  endfunction

  function automatic string relative(int edge_number, int release_edge);
    if (release_edge == NEVER) begin
      return "in reset";
    end
    if (edge_number <= release_edge) begin
      return $sformatf("%0d before release", release_edge - edge_number + 1);
    end
    return $sformatf("%0d after release", edge_number - release_edge);
  endfunction

  // Run past the release and report every control output
  int failures = 0;

  initial begin
    wait (line_release != NEVER);
    wait (line_edge == line_release + LINE_RUN_EDGES);
    #(LINE_HALF);
    check_done = 1'b1;

    $display("reset_x: checked clk_line edges %0d to %0d (%0d to %0d after release), %0d samples",
             LINE_FIRST_CHECKED_EDGE, line_edge, LINE_FIRST_CHECKED_EDGE - line_release,
             line_edge - line_release, line_checked);
    $display("reset_x: checked clk_reg edges %0d to %0d (%0d to %0d after release), %0d samples",
             REG_FIRST_CHECKED_EDGE, reg_edge, REG_FIRST_CHECKED_EDGE - reg_release,
             reg_edge - reg_release, reg_checked);
    foreach (line_names[index]) begin
      report(line_names[index], "clk_line", line_unknown[index], line_last_unknown[index], line_release,
             line_bits[index]);
    end
    foreach (reg_names[index]) begin
      report(reg_names[index], "clk_reg", reg_unknown[index], reg_last_unknown[index], reg_release,
             reg_bits[index]);
    end

    // Note the data outputs, which may stay unknown until first loaded
    $display("reset_x: data ro_data/ro_tag %s, reg_rdata %s at the last edge (not checked)",
             line_data_unknown ? "unknown" : "known", reg_data_unknown ? "unknown" : "known");

    if (failures == 0 && line_checked > 0 && reg_checked > 0) begin
      $display("reset_x: PASS");
    end else begin
      $error("reset_x: FAIL, %0d control outputs unknown after reset", failures);
    end
    $finish;
  end

  task automatic report(string name, string clock_name, int count, int last_edge, int release_edge,
                        logic [127:0] bits);
    if (count == 0) begin
      $display("reset_x: ok   %s known at every checked %s edge", name, clock_name);
    end else begin
      failures++;
      $display("reset_x: FAIL %s unknown at %0d %s edges, last at edge %0d (%s), bits 0x%0h", name,
               count, clock_name, last_edge, relative(last_edge, release_edge), bits);
    end
  endtask

endmodule
