// Four-state reset check of sfe_chip, with a frame in and out of every port after the soft resets are released
`timescale 1ns/1ps
module reset_sim_tb;

  localparam realtime RESET_LENGTH = 200.0;
  localparam realtime RESET_TO_SPI = 50.0;
  localparam realtime SPI_HALF = 50.0;
  localparam realtime SPI_GAP = 200.0;
  localparam realtime DRIVE_DELAY = 4.0;
  localparam realtime IDLE_TIME = 2000.0;
  localparam realtime TRAFFIC_LIMIT = 60000.0;
  localparam int HOST = 3;
  localparam int FRAMES = 6;
  localparam int FRAME_BYTES = 128;
  localparam int SHOWN = 10;
  localparam logic [31:0] CHIP_ID = 32'h5346_4531;
  localparam logic [7:0] WRITE_TAKEN = 8'hA5;

  // Clocks and pads
  logic core_clk = 1'b0;
  logic ref_clk = 1'b0;
  logic rst_n = 1'b1;
  logic spi_sck = 1'b0;
  logic spi_cs_n = 1'b0;
  logic spi_mosi = 1'b0;
  wire  spi_miso;
  logic [1:0] rxd [4];
  logic crs_dv [4];
  logic rx_er [4];
  wire  [3:0][1:0] txd;
  wire  [3:0] tx_en;
  wire  [3:0] scan_out;

  always #4.1665 core_clk = ~core_clk;
  always #10.0 ref_clk = ~ref_clk;

  sfe_chip dut (
    .rmii0_rxd (rxd[0]), .rmii0_crs_dv (crs_dv[0]), .rmii0_rx_er (rx_er[0]),
    .rmii0_txd (txd[0]), .rmii0_tx_en (tx_en[0]),
    .rmii1_rxd (rxd[1]), .rmii1_crs_dv (crs_dv[1]), .rmii1_rx_er (rx_er[1]),
    .rmii1_txd (txd[1]), .rmii1_tx_en (tx_en[1]),
    .rmii2_rxd (rxd[2]), .rmii2_crs_dv (crs_dv[2]), .rmii2_rx_er (rx_er[2]),
    .rmii2_txd (txd[2]), .rmii2_tx_en (tx_en[2]),
    .rmii3_rxd (rxd[3]), .rmii3_crs_dv (crs_dv[3]), .rmii3_rx_er (rx_er[3]),
    .rmii3_txd (txd[3]), .rmii3_tx_en (tx_en[3]),
    .ref_clk (ref_clk), .core_clk (core_clk),
    .spi_sck (spi_sck), .spi_cs_n (spi_cs_n), .spi_mosi (spi_mosi), .spi_miso (spi_miso),
    .rst_n (rst_n), .test_mode (1'b0), .scan_en (1'b0), .scan_in (4'b0000), .scan_out (scan_out)
  );

  integer errors = 0;
  integer unknown = 0;
  realtime first_unknown = 0.0;
  realtime last_unknown = 0.0;
  integer samples = 0;
  integer frames_seen = 0;
  logic checking = 1'b0;
  logic traffic_start = 1'b0;

  task automatic error(input string message);
    if (errors < SHOWN)
      $display("ERROR at %0.3f ns: %s", $realtime, message);
    errors = errors + 1;
  endtask

  // Frames
  // Frame f < 3 goes from PHY port f to the host, and frame f >= 3 from the host to PHY port f - 3 by its VLAN.
  // The last byte of the source MAC names the frame, and every frame ends on a part word.
  logic [7:0] frame_data [FRAMES * FRAME_BYTES];
  integer frame_length [FRAMES];
  logic frame_seen [FRAMES];

  function automatic integer source_port(input integer frame);
    return frame < 3 ? frame : HOST;
  endfunction

  function automatic integer output_port(input integer frame);
    return frame < 3 ? HOST : frame - 3;
  endfunction

  function automatic logic [11:0] vlan_id(input integer port);
    return 12'h10A + 12'(port);
  endfunction

  initial begin
    for (integer frame = 0; frame < FRAMES; frame++) begin
      integer base;
      integer header;
      logic [15:0] tag;
      base = frame * FRAME_BYTES;
      frame_length[frame] = (frame < 3) ? 61 + frame : 66 + frame;
      frame_seen[frame] = 1'b0;
      for (integer index = 0; index < 6; index++)
        frame_data[base + index] = 8'h02 + ((index == 5) ? 8'(output_port(frame)) : 8'h00);
      for (integer index = 0; index < 5; index++)
        frame_data[base + 6 + index] = 8'h02 + ((index == 0) ? 8'h00 : 8'h10);
      frame_data[base + 11] = 8'hA0 + 8'(frame);
      header = 12;
      if (frame >= 3) begin
        tag = {4'h6, vlan_id(frame - 3)};
        frame_data[base + 12] = 8'h81;
        frame_data[base + 13] = 8'h00;
        frame_data[base + 14] = tag[15:8];
        frame_data[base + 15] = tag[7:0];
        header = 16;
      end
      frame_data[base + header] = 8'h88;
      frame_data[base + header + 1] = 8'hB5;
      for (integer index = header + 2; index < frame_length[frame]; index++)
        frame_data[base + index] = (index[0] ? 8'hA5 : 8'h5A) ^ 8'(index * 7 + frame);
    end
  end

  function automatic logic [31:0] frame_fcs(input integer frame);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (integer index = 0; index < frame_length[frame]; index++) begin
      crc = crc ^ {24'h0, frame_data[frame * FRAME_BYTES + index]};
      for (integer bit_index = 0; bit_index < 8; bit_index++)
        crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
    end
    return ~crc;
  endfunction

  // RMII receive drivers
  task automatic drive_dibit(input integer port, input logic [1:0] value, input logic valid);
    @(posedge ref_clk);
    #(DRIVE_DELAY);
    rxd[port] = value;
    crs_dv[port] = valid;
  endtask

  task automatic send_frame(input integer frame);
    integer port;
    logic [31:0] fcs;
    logic [7:0] wire_byte;
    port = source_port(frame);
    fcs = frame_fcs(frame);
    for (integer index = 0; index < 8 + frame_length[frame] + 4; index++) begin
      if (index < 7)
        wire_byte = 8'h55;
      else if (index == 7)
        wire_byte = 8'hD5;
      else if (index < 8 + frame_length[frame])
        wire_byte = frame_data[frame * FRAME_BYTES + index - 8];
      else
        wire_byte = fcs[8 * (index - 8 - frame_length[frame]) +: 8];
      for (integer pair = 0; pair < 4; pair++)
        drive_dibit(port, wire_byte[2 * pair +: 2], 1'b1);
    end
    drive_dibit(port, 2'b00, 1'b0);
  endtask

  for (genvar port = 0; port < 4; port++) begin : g_port
    initial begin
      rxd[port] = 2'b00;
      crs_dv[port] = 1'b0;
      rx_er[port] = 1'b0;
      wait (traffic_start);
      for (integer frame = 0; frame < FRAMES; frame++) begin
        if (source_port(frame) == port) begin
          send_frame(frame);
          repeat (48) @(posedge ref_clk);
        end
      end
    end

    // Transmit monitor, sampling half a ref_clk period after the launching edge
    logic [7:0] received [FRAME_BYTES + 16];
    integer dibit_count = 0;
    logic [7:0] byte_shift;

    always @(negedge ref_clk) begin
      if (checking && tx_en[port] === 1'b1) begin
        byte_shift = {txd[port], byte_shift[7:2]};
        if (dibit_count % 4 == 3 && dibit_count / 4 < FRAME_BYTES + 16)
          received[dibit_count / 4] = byte_shift;
        dibit_count = dibit_count + 1;
      end else if (dibit_count != 0) begin
        close_frame();
        dibit_count = 0;
      end
    end

    task automatic close_frame();
      integer length;
      integer frame;
      logic [31:0] fcs;
      length = dibit_count / 4 - 12;
      frame = received[19] - 8'hA0;
      if (dibit_count % 4 != 0 || length < 60 || length > FRAME_BYTES || $isunknown(received[19])) begin
        error($sformatf("port %0d sent %0d dibits", port, dibit_count));
        return;
      end
      for (integer index = 0; index < 8; index++)
        if (received[index] !== ((index == 7) ? 8'hD5 : 8'h55))
          error($sformatf("port %0d preamble byte %0d is %h", port, index, received[index]));
      if (frame < 0 || frame >= FRAMES || output_port(frame) != port) begin
        error($sformatf("port %0d sent a frame from source %h", port, received[19]));
        return;
      end
      if (frame_seen[frame])
        error($sformatf("port %0d sent frame %0d again", port, frame));
      if (length != frame_length[frame])
        error($sformatf("port %0d sent frame %0d with %0d bytes, expected %0d", port, frame, length,
                        frame_length[frame]));
      for (integer index = 0; index < length && index < frame_length[frame]; index++)
        if (received[8 + index] !== frame_data[frame * FRAME_BYTES + index])
          error($sformatf("port %0d frame %0d byte %0d is %h, expected %h", port, frame, index, received[8 + index],
                          frame_data[frame * FRAME_BYTES + index]));
      fcs = frame_fcs(frame);
      for (integer index = 0; index < 4; index++)
        if (received[8 + length + index] !== fcs[8 * index +: 8])
          error($sformatf("port %0d frame %0d FCS byte %0d is %h", port, frame, index, received[8 + length + index]));
      frame_seen[frame] = 1'b1;
      frames_seen = frames_seen + 1;
    endtask
  end

  // Unknown outputs
  // Every output is sampled at each clock edge and also judged at every change, so a short unknown is seen too.
  wire [14:0] outputs = {txd, tx_en, spi_miso, scan_out};

  always @(posedge core_clk or negedge ref_clk or posedge spi_sck or outputs) begin
    if (checking) begin
      samples = samples + 1;
      if ((^outputs) === 1'bx) begin
        if (unknown < SHOWN)
          $display("UNKNOWN at %0.3f ns: txd=%b tx_en=%b spi_miso=%b scan_out=%b", $realtime, txd, tx_en, spi_miso,
                   scan_out);
        if (unknown == 0)
          first_unknown = $realtime;
        last_unknown = $realtime;
        unknown = unknown + 1;
      end
    end
  end

  // SPI master, mode 0, 64 bits a transaction
  task automatic spi_transfer(input logic [63:0] mosi_bits, output logic [63:0] miso_bits);
    spi_cs_n = 1'b0;
    for (integer index = 63; index >= 0; index--) begin
      spi_mosi = mosi_bits[index];
      #(SPI_HALF);
      spi_sck = 1'b1;
      miso_bits[index] = spi_miso;
      #(SPI_HALF);
      spi_sck = 1'b0;
    end
    #(SPI_HALF);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(SPI_GAP);
  endtask

  task automatic spi_write(input logic [15:0] address, input logic [31:0] data);
    logic [63:0] miso_bits;
    spi_transfer({8'h02, address, data, 8'h00}, miso_bits);
    if (miso_bits[7:0] !== WRITE_TAKEN)
      error($sformatf("SPI write to 0x%04h: status %h", address, miso_bits[7:0]));
  endtask

  task automatic spi_read(input logic [15:0] address, input logic [31:0] expected);
    logic [63:0] miso_bits;
    spi_transfer({8'h03, address, 8'h00, 32'h0}, miso_bits);
    if (miso_bits[31:0] !== expected)
      error($sformatf("SPI read of 0x%04h: %h, expected %h", address, miso_bits[31:0], expected));
  endtask

  // Reset, registers, traffic
  // A simulated flop clears only on an edge of its asynchronous reset, so rst_n starts high and falls at 1 ns. The SPI
  // flops clear on rst_n or spi_cs_n high, so spi_cs_n starts low and rises only after rst_n has fallen.
  realtime limit;

  initial begin
    #1 rst_n = 1'b0;
    #1 spi_cs_n = 1'b1;
    #(RESET_LENGTH - 1.0);
    rst_n = 1'b1;
    checking = 1'b1;
    #(RESET_TO_SPI);

    spi_read(16'h0000, CHIP_ID);
    for (integer port = 0; port < 3; port++)
      spi_write(16'h0009 + 16'(port), {1'b1, 19'h0, vlan_id(port)});
    spi_write(16'h0001, 32'h0);
    traffic_start = 1'b1;
    spi_read(16'h0002, 32'h0);

    limit = $realtime + TRAFFIC_LIMIT;
    while (frames_seen < FRAMES && $realtime < limit)
      #(100.0);
    #(IDLE_TIME);
    while (tx_en !== 4'b0000 && $realtime < limit)
      #(IDLE_TIME);

    for (integer frame = 0; frame < FRAMES; frame++)
      if (!frame_seen[frame])
        error($sformatf("frame %0d from port %0d never left port %0d", frame, source_port(frame), output_port(frame)));

    if (samples != 0 && frames_seen == FRAMES && unknown == 0 && errors == 0)
      $display("RESET SIM PASS: %0d samples to %0.1f us, %0d frames, every output known", samples, $realtime / 1000.0,
               frames_seen);
    else
      $display("RESET SIM FAIL: %0d of %0d samples unknown (%0.1f to %0.1f us), %0d of %0d frames, %0d errors", unknown,
               samples, first_unknown / 1000.0, last_unknown / 1000.0, frames_seen, FRAMES, errors);
    $finish;
  end

endmodule
