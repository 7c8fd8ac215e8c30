// Reset synchronizer

module olt_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out,
  output logic rst_n_edge_out
);

  logic released;
  logic released_at_edge;

  // Assert at once, release after two edges
  olt_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_sync (
    .clk   (clk),
    .rst_n (rst_n_in),
    .d     (1'b1),
    .q     (released)
  );

  // Assert and release at clock edges
  // Logic that drives a RAM whose contents outlive the reset takes this copy, so that the
  // reset's assertion never changes the RAM's inputs between edges. It follows the released
  // reset two edges late.
  olt_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_edge_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (released),
    .q     (released_at_edge)
  );

  // Bypass in test mode
  // The tester then drives every reset pin of the domain straight from rst_n_in.
  assign rst_n_out = test_mode ? rst_n_in : released;
  assign rst_n_edge_out = test_mode ? rst_n_in : released_at_edge;

endmodule
