// Trigger input and fan-out

module olt_trigger #(
  parameter int CHANNELS = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [15:0]            trig_cmd,
  input  logic [CHANNELS-1:0]    trigger_mask,
  output logic [16*CHANNELS-1:0] fan_cmd,
  output logic [CHANNELS-1:0]    fan_valid
);

  logic [15:0]            input_cmd;
  logic                   input_valid;
  logic [16*CHANNELS-1:0] first_cmd;
  logic [CHANNELS-1:0]    first_valid;

  // Register the command at the pins
  always_ff @(posedge clk) begin
    input_cmd <= trig_cmd;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= 1'b1;
    end
  end

  // Fan out through two stages per channel
  // A masked channel loads zero into its second stage, so the word keeps its place.
  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_fan
    always_ff @(posedge clk) begin
      first_cmd[16*channel +: 16] <= input_cmd;
      fan_cmd[16*channel +: 16] <= first_cmd[16*channel +: 16] & {16{~trigger_mask[channel]}};
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        first_valid[channel] <= 1'b0;
        fan_valid[channel] <= 1'b0;
      end else begin
        first_valid[channel] <= input_valid;
        fan_valid[channel] <= first_valid[channel];
      end
    end
  end

endmodule
