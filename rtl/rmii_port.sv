// RMII MAC, receive and transmit

module rmii_port (
  input  logic        ref_clk,
  input  logic        rst_n,
  input  logic [1:0]  rxd,
  input  logic        crs_dv,
  input  logic        rx_er,
  output logic [1:0]  txd,
  output logic        tx_en,
  output logic        rx_valid,
  output logic [35:0] rx_data,
  input  logic        rx_full,
  input  logic        tx_empty,
  input  logic        tx_frame_ready,
  input  logic [35:0] tx_data,
  output logic        tx_read
);

  rmii_rx u_rx (
    .ref_clk  (ref_clk),
    .rst_n    (rst_n),
    .rxd      (rxd),
    .crs_dv   (crs_dv),
    .rx_er    (rx_er),
    .rx_valid (rx_valid),
    .rx_data  (rx_data),
    .rx_full  (rx_full)
  );

  rmii_tx u_tx (
    .ref_clk        (ref_clk),
    .rst_n          (rst_n),
    .txd            (txd),
    .tx_en          (tx_en),
    .tx_empty       (tx_empty),
    .tx_frame_ready (tx_frame_ready),
    .tx_data        (tx_data),
    .tx_read        (tx_read)
  );

endmodule
