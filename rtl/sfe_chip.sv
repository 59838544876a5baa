// Chip top: pad ring around the core

module sfe_chip (
  input  wire [1:0] rmii0_rxd,
  input  wire       rmii0_crs_dv,
  input  wire       rmii0_rx_er,
  output wire [1:0] rmii0_txd,
  output wire       rmii0_tx_en,
  input  wire [1:0] rmii1_rxd,
  input  wire       rmii1_crs_dv,
  input  wire       rmii1_rx_er,
  output wire [1:0] rmii1_txd,
  output wire       rmii1_tx_en,
  input  wire [1:0] rmii2_rxd,
  input  wire       rmii2_crs_dv,
  input  wire       rmii2_rx_er,
  output wire [1:0] rmii2_txd,
  output wire       rmii2_tx_en,
  input  wire [1:0] rmii3_rxd,
  input  wire       rmii3_crs_dv,
  input  wire       rmii3_rx_er,
  output wire [1:0] rmii3_txd,
  output wire       rmii3_tx_en,
  input  wire       ref_clk,
  input  wire       core_clk,
  input  wire       spi_sck,
  input  wire       spi_cs_n,
  input  wire       spi_mosi,
  output wire       spi_miso,
  input  wire       rst_n,
  input  wire       test_mode,
  input  wire       scan_en,
  input  wire [3:0] scan_in,
  output wire [3:0] scan_out
);

  wire [1:0] rmii0_rxd_core;
  wire       rmii0_crs_dv_core;
  wire       rmii0_rx_er_core;
  wire [1:0] rmii0_txd_core;
  wire       rmii0_tx_en_core;
  wire [1:0] rmii1_rxd_core;
  wire       rmii1_crs_dv_core;
  wire       rmii1_rx_er_core;
  wire [1:0] rmii1_txd_core;
  wire       rmii1_tx_en_core;
  wire [1:0] rmii2_rxd_core;
  wire       rmii2_crs_dv_core;
  wire       rmii2_rx_er_core;
  wire [1:0] rmii2_txd_core;
  wire       rmii2_tx_en_core;
  wire [1:0] rmii3_rxd_core;
  wire       rmii3_crs_dv_core;
  wire       rmii3_rx_er_core;
  wire [1:0] rmii3_txd_core;
  wire       rmii3_tx_en_core;
  wire       ref_clk_core;
  wire       core_clk_core;
  wire       spi_sck_core;
  wire       spi_cs_n_core;
  wire       spi_mosi_core;
  wire       spi_miso_core;
  wire       rst_n_core;
  wire       test_mode_core;
  wire       scan_en_core;
  wire [3:0] scan_in_core;
  wire [3:0] scan_out_core;

  // South edge, west to east
  pad_in u_pad_rmii0_rxd0 (
    .pad  (rmii0_rxd[0]),
    .core (rmii0_rxd_core[0])
  );

  pad_in u_pad_rmii0_rxd1 (
    .pad  (rmii0_rxd[1]),
    .core (rmii0_rxd_core[1])
  );

  pad_in u_pad_rmii0_crs_dv (
    .pad  (rmii0_crs_dv),
    .core (rmii0_crs_dv_core)
  );

  pad_in u_pad_rmii0_rx_er (
    .pad  (rmii0_rx_er),
    .core (rmii0_rx_er_core)
  );

  pad_out u_pad_rmii0_txd0 (
    .core (rmii0_txd_core[0]),
    .pad  (rmii0_txd[0])
  );

  pad_out u_pad_rmii0_txd1 (
    .core (rmii0_txd_core[1]),
    .pad  (rmii0_txd[1])
  );

  pad_out u_pad_rmii0_tx_en (
    .core (rmii0_tx_en_core),
    .pad  (rmii0_tx_en)
  );

  pad_in u_pad_rmii1_rxd0 (
    .pad  (rmii1_rxd[0]),
    .core (rmii1_rxd_core[0])
  );

  pad_in u_pad_rmii1_rxd1 (
    .pad  (rmii1_rxd[1]),
    .core (rmii1_rxd_core[1])
  );

  pad_in u_pad_rmii1_crs_dv (
    .pad  (rmii1_crs_dv),
    .core (rmii1_crs_dv_core)
  );

  pad_in u_pad_rmii1_rx_er (
    .pad  (rmii1_rx_er),
    .core (rmii1_rx_er_core)
  );

  pad_out u_pad_rmii1_txd0 (
    .core (rmii1_txd_core[0]),
    .pad  (rmii1_txd[0])
  );

  pad_out u_pad_rmii1_txd1 (
    .core (rmii1_txd_core[1]),
    .pad  (rmii1_txd[1])
  );

  pad_out u_pad_rmii1_tx_en (
    .core (rmii1_tx_en_core),
    .pad  (rmii1_tx_en)
  );

  pad_in u_pad_ref_clk (
    .pad  (ref_clk),
    .core (ref_clk_core)
  );

  pad_in u_pad_rmii2_rxd0 (
    .pad  (rmii2_rxd[0]),
    .core (rmii2_rxd_core[0])
  );

  pad_in u_pad_rmii2_rxd1 (
    .pad  (rmii2_rxd[1]),
    .core (rmii2_rxd_core[1])
  );

  pad_in u_pad_rmii2_crs_dv (
    .pad  (rmii2_crs_dv),
    .core (rmii2_crs_dv_core)
  );

  pad_in u_pad_rmii2_rx_er (
    .pad  (rmii2_rx_er),
    .core (rmii2_rx_er_core)
  );

  pad_out u_pad_rmii2_txd0 (
    .core (rmii2_txd_core[0]),
    .pad  (rmii2_txd[0])
  );

  pad_out u_pad_rmii2_txd1 (
    .core (rmii2_txd_core[1]),
    .pad  (rmii2_txd[1])
  );

  pad_out u_pad_rmii2_tx_en (
    .core (rmii2_tx_en_core),
    .pad  (rmii2_tx_en)
  );

  pad_in u_pad_rmii3_rxd0 (
    .pad  (rmii3_rxd[0]),
    .core (rmii3_rxd_core[0])
  );

  pad_in u_pad_rmii3_rxd1 (
    .pad  (rmii3_rxd[1]),
    .core (rmii3_rxd_core[1])
  );

  pad_in u_pad_rmii3_crs_dv (
    .pad  (rmii3_crs_dv),
    .core (rmii3_crs_dv_core)
  );

  pad_in u_pad_rmii3_rx_er (
    .pad  (rmii3_rx_er),
    .core (rmii3_rx_er_core)
  );

  pad_out u_pad_rmii3_txd0 (
    .core (rmii3_txd_core[0]),
    .pad  (rmii3_txd[0])
  );

  pad_out u_pad_rmii3_txd1 (
    .core (rmii3_txd_core[1]),
    .pad  (rmii3_txd[1])
  );

  pad_out u_pad_rmii3_tx_en (
    .core (rmii3_tx_en_core),
    .pad  (rmii3_tx_en)
  );

  // West edge, south to north
  (* keep *)
  pad_vdd u_pad_vdd_w0 ();

  (* keep *)
  pad_vss u_pad_vss_w0 ();

  (* keep *)
  pad_vdd u_pad_vdd_w1 ();

  (* keep *)
  pad_vss u_pad_vss_w1 ();

  (* keep *)
  pad_iovdd u_pad_iovdd_w0 ();

  (* keep *)
  pad_iovss u_pad_iovss_w0 ();

  pad_in u_pad_core_clk (
    .pad  (core_clk),
    .core (core_clk_core)
  );

  pad_in u_pad_rst_n (
    .pad  (rst_n),
    .core (rst_n_core)
  );

  pad_in u_pad_test_mode (
    .pad  (test_mode),
    .core (test_mode_core)
  );

  pad_in u_pad_scan_en (
    .pad  (scan_en),
    .core (scan_en_core)
  );

  pad_in u_pad_spi_cs_n (
    .pad  (spi_cs_n),
    .core (spi_cs_n_core)
  );

  pad_in u_pad_spi_sck (
    .pad  (spi_sck),
    .core (spi_sck_core)
  );

  pad_out u_pad_spi_miso (
    .core (spi_miso_core),
    .pad  (spi_miso)
  );

  pad_in u_pad_spi_mosi (
    .pad  (spi_mosi),
    .core (spi_mosi_core)
  );

  // East edge, south to north
  (* keep *)
  pad_vdd u_pad_vdd_e0 ();

  (* keep *)
  pad_vss u_pad_vss_e0 ();

  (* keep *)
  pad_vdd u_pad_vdd_e1 ();

  (* keep *)
  pad_vss u_pad_vss_e1 ();

  (* keep *)
  pad_iovdd u_pad_iovdd_e0 ();

  (* keep *)
  pad_iovss u_pad_iovss_e0 ();

  pad_in u_pad_scan_in0 (
    .pad  (scan_in[0]),
    .core (scan_in_core[0])
  );

  pad_in u_pad_scan_in1 (
    .pad  (scan_in[1]),
    .core (scan_in_core[1])
  );

  pad_in u_pad_scan_in2 (
    .pad  (scan_in[2]),
    .core (scan_in_core[2])
  );

  pad_in u_pad_scan_in3 (
    .pad  (scan_in[3]),
    .core (scan_in_core[3])
  );

  pad_out u_pad_scan_out0 (
    .core (scan_out_core[0]),
    .pad  (scan_out[0])
  );

  pad_out u_pad_scan_out1 (
    .core (scan_out_core[1]),
    .pad  (scan_out[1])
  );

  pad_out u_pad_scan_out2 (
    .core (scan_out_core[2]),
    .pad  (scan_out[2])
  );

  pad_out u_pad_scan_out3 (
    .core (scan_out_core[3]),
    .pad  (scan_out[3])
  );

  // North edge
  (* keep *)
  pad_iovdd u_pad_iovdd_n0 ();

  (* keep *)
  pad_iovss u_pad_iovss_n0 ();

  (* keep *)
  pad_vdd u_pad_vdd_n0 ();

  (* keep *)
  pad_vss u_pad_vss_n0 ();

  sfe_core u_core (
    .rmii0_rxd    (rmii0_rxd_core),
    .rmii0_crs_dv (rmii0_crs_dv_core),
    .rmii0_rx_er  (rmii0_rx_er_core),
    .rmii0_txd    (rmii0_txd_core),
    .rmii0_tx_en  (rmii0_tx_en_core),
    .rmii1_rxd    (rmii1_rxd_core),
    .rmii1_crs_dv (rmii1_crs_dv_core),
    .rmii1_rx_er  (rmii1_rx_er_core),
    .rmii1_txd    (rmii1_txd_core),
    .rmii1_tx_en  (rmii1_tx_en_core),
    .rmii2_rxd    (rmii2_rxd_core),
    .rmii2_crs_dv (rmii2_crs_dv_core),
    .rmii2_rx_er  (rmii2_rx_er_core),
    .rmii2_txd    (rmii2_txd_core),
    .rmii2_tx_en  (rmii2_tx_en_core),
    .rmii3_rxd    (rmii3_rxd_core),
    .rmii3_crs_dv (rmii3_crs_dv_core),
    .rmii3_rx_er  (rmii3_rx_er_core),
    .rmii3_txd    (rmii3_txd_core),
    .rmii3_tx_en  (rmii3_tx_en_core),
    .ref_clk      (ref_clk_core),
    .core_clk     (core_clk_core),
    .spi_sck      (spi_sck_core),
    .spi_cs_n     (spi_cs_n_core),
    .spi_mosi     (spi_mosi_core),
    .spi_miso     (spi_miso_core),
    .rst_n        (rst_n_core),
    .test_mode    (test_mode_core),
    .scan_en      (scan_en_core),
    .scan_in      (scan_in_core),
    .scan_out     (scan_out_core)
  );

endmodule
