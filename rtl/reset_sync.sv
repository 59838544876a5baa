// Reset synchronizer with test-mode bypass

module reset_sync #(
  // 1: the reset asserts at a clock edge as well as releasing at one
  parameter bit SYNC_ASSERT = 1'b0
) (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic rst_n_synced;

  // With SYNC_ASSERT the reset passes through both flops in both directions, so that no flop of the domain is
  // cleared between clock edges. Otherwise it clears both flops at once and is released at an edge.
  sync_2ff u_sync (
    .clk   (clk),
    .rst_n (SYNC_ASSERT ? 1'b1 : rst_n_in),
    .d     (SYNC_ASSERT ? rst_n_in : 1'b1),
    .q     (rst_n_synced)
  );

  // In test mode the pad reset drives the domain directly, so no scan flop
  // can reset another during shift.
  sg13g2_mux2_1 u_bypass (
    .A0 (rst_n_synced),
    .A1 (rst_n_in),
    .S  (test_mode),
    .X  (rst_n_out)
  );

endmodule
