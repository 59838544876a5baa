// Reset synchronizer with test-mode bypass

module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic rst_n_synced;

  sync_2ff u_sync (
    .clk   (clk),
    .rst_n (rst_n_in),
    .d     (1'b1),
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
