// Four-state reset check of sfe_chip
`timescale 1ns/1ps
module reset_sim_tb;

  logic core_clk = 1'b0;
  logic ref_clk = 1'b0;
  logic rst_n = 1'b0;
  logic [3:0][1:0] rxd = '0;
  logic [3:0] crs_dv = '0;
  logic [3:0] rx_er = '0;
  wire  [3:0][1:0] txd;
  wire  [3:0] tx_en;
  wire  spi_miso;
  wire  [3:0] scan_out;
  integer unknown = 0;
  integer checked = 0;

  always #4.1665 core_clk = ~core_clk;
  always #10.0 ref_clk = ~ref_clk;

  sfe_chip dut (
    .rmii0_rxd (rxd[0]), .rmii0_crs_dv (crs_dv[0]), .rmii0_rx_er (rx_er[0]), .rmii0_txd (txd[0]), .rmii0_tx_en (tx_en[0]),
    .rmii1_rxd (rxd[1]), .rmii1_crs_dv (crs_dv[1]), .rmii1_rx_er (rx_er[1]), .rmii1_txd (txd[1]), .rmii1_tx_en (tx_en[1]),
    .rmii2_rxd (rxd[2]), .rmii2_crs_dv (crs_dv[2]), .rmii2_rx_er (rx_er[2]), .rmii2_txd (txd[2]), .rmii2_tx_en (tx_en[2]),
    .rmii3_rxd (rxd[3]), .rmii3_crs_dv (crs_dv[3]), .rmii3_rx_er (rx_er[3]), .rmii3_txd (txd[3]), .rmii3_tx_en (tx_en[3]),
    .ref_clk (ref_clk), .core_clk (core_clk),
    .spi_sck (1'b0), .spi_cs_n (1'b1), .spi_mosi (1'b0), .spi_miso (spi_miso),
    .rst_n (rst_n), .test_mode (1'b0), .scan_en (1'b0), .scan_in (4'b0000), .scan_out (scan_out)
  );

  // Outputs after reset
  always @(posedge core_clk) begin
    if ($time > 1000) begin
      checked = checked + 1;
      if ($isunknown({txd, tx_en, spi_miso, scan_out})) begin
        if (unknown < 10) begin
          $display("UNKNOWN at %0t: txd=%b tx_en=%b spi_miso=%b scan_out=%b", $time, txd, tx_en, spi_miso, scan_out);
        end
        unknown = unknown + 1;
      end
    end
  end

  initial begin
    #200 rst_n = 1'b1;
    #3000;
    if (checked == 0) begin
      $display("RESET SIM FAIL: nothing checked");
    end else if (unknown != 0) begin
      $display("RESET SIM FAIL: %0d cycles with an unknown output", unknown);
    end else begin
      $display("RESET SIM PASS: %0d cycles, every output known", checked);
    end
    $finish;
  end

endmodule
