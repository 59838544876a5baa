// Self-checking top-level testbench of sfe_chip, driven by the case images in tests/cases
`timescale 1ns/1ps

module sfe_tb;

  import sfe_tb_pkg::*;

  localparam realtime REF_PERIOD = 20.0;
  localparam realtime SPI_PERIOD = 100.0;
  localparam realtime SPI_GAP = 200.0;
  localparam realtime RESET_LENGTH = 400.0;
  localparam realtime RESET_MINIMUM = 200.0;
  localparam realtime RESET_TO_SPI = 50.0;

  // Clocks and pads
  logic core_clk;
  logic ref_clk;
  logic rst_n;
  logic spi_sck;
  logic spi_cs_n;
  logic spi_mosi;
  wire  spi_miso;
  logic test_mode;
  logic scan_en;
  logic [3:0] scan_in;
  wire  [3:0] scan_out;

  logic [1:0] rxd [PORTS];
  logic       crs_dv [PORTS];
  logic       rx_er [PORTS];
  logic [1:0] txd [PORTS];
  logic       tx_en [PORTS];

  // Scalar nets at the pads, because Verilator takes the pad cells' inout pins as tristate
  wire [1:0] rmii0_rxd = rxd[0];
  wire [1:0] rmii1_rxd = rxd[1];
  wire [1:0] rmii2_rxd = rxd[2];
  wire [1:0] rmii3_rxd = rxd[3];
  wire rmii0_crs_dv = crs_dv[0];
  wire rmii1_crs_dv = crs_dv[1];
  wire rmii2_crs_dv = crs_dv[2];
  wire rmii3_crs_dv = crs_dv[3];
  wire rmii0_rx_er = rx_er[0];
  wire rmii1_rx_er = rx_er[1];
  wire rmii2_rx_er = rx_er[2];
  wire rmii3_rx_er = rx_er[3];
  wire [1:0] rmii0_txd;
  wire [1:0] rmii1_txd;
  wire [1:0] rmii2_txd;
  wire [1:0] rmii3_txd;
  wire rmii0_tx_en;
  wire rmii1_tx_en;
  wire rmii2_tx_en;
  wire rmii3_tx_en;

  assign txd[0] = rmii0_txd;
  assign txd[1] = rmii1_txd;
  assign txd[2] = rmii2_txd;
  assign txd[3] = rmii3_txd;
  assign tx_en[0] = rmii0_tx_en;
  assign tx_en[1] = rmii1_tx_en;
  assign tx_en[2] = rmii2_tx_en;
  assign tx_en[3] = rmii3_tx_en;

  bit sources_start = 1'b0;
  bit source_done [PORTS];

  // core_clk stops low while held, so that the RX FIFOs fill
  bit core_clk_held = 1'b0;

  string test_name;
  int seed = 1;
  realtime period_ns;
  int spi_transactions = 0;

  sfe_chip dut (
    .rmii0_rxd (rmii0_rxd),
    .rmii0_crs_dv (rmii0_crs_dv),
    .rmii0_rx_er (rmii0_rx_er),
    .rmii0_txd (rmii0_txd),
    .rmii0_tx_en (rmii0_tx_en),
    .rmii1_rxd (rmii1_rxd),
    .rmii1_crs_dv (rmii1_crs_dv),
    .rmii1_rx_er (rmii1_rx_er),
    .rmii1_txd (rmii1_txd),
    .rmii1_tx_en (rmii1_tx_en),
    .rmii2_rxd (rmii2_rxd),
    .rmii2_crs_dv (rmii2_crs_dv),
    .rmii2_rx_er (rmii2_rx_er),
    .rmii2_txd (rmii2_txd),
    .rmii2_tx_en (rmii2_tx_en),
    .rmii3_rxd (rmii3_rxd),
    .rmii3_crs_dv (rmii3_crs_dv),
    .rmii3_rx_er (rmii3_rx_er),
    .rmii3_txd (rmii3_txd),
    .rmii3_tx_en (rmii3_tx_en),
    .ref_clk      (ref_clk),
    .core_clk     (core_clk),
    .spi_sck      (spi_sck),
    .spi_cs_n     (spi_cs_n),
    .spi_mosi     (spi_mosi),
    .spi_miso     (spi_miso),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // RMII agents. In test mode the chip clocks its RMII ports from core_clk, and so do the agents.
  wire rmii_clk = test_mode ? core_clk : ref_clk;

  for (genvar port = 0; port < PORTS; port++) begin : g_port
    rmii_source u_source (
      .ref_clk (rmii_clk),
      .port    (port),
      .start   (sources_start),
      .rxd     (rxd[port]),
      .crs_dv  (crs_dv[port]),
      .rx_er   (rx_er[port]),
      .done    (source_done[port])
    );

    rmii_sink u_sink (
      .ref_clk (rmii_clk),
      .port    (port),
      .txd     (txd[port]),
      .tx_en   (tx_en[port])
    );
  end

  // Clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.333;
    core_period = period_ns;
    core_clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      if (core_clk || !core_clk_held)
        core_clk = ~core_clk;
    end
  end

  initial begin
    ref_clk = 1'b0;
    #(REF_FIRST_RISE - REF_PERIOD / 2.0);
    forever #(REF_PERIOD / 2.0) ref_clk = ~ref_clk;
  end

  always @(posedge core_clk)
    note_core_edge($realtime);

  // spi_miso may change only on a falling edge of spi_sck, or when spi_cs_n rises or rst_n falls and clear the
  // SPI flops
  realtime miso_edge_time = 0.0;

  always @(negedge spi_sck or posedge spi_cs_n or negedge rst_n)
    miso_edge_time = $realtime;

  always @(spi_miso) begin
    if (monitors_on && rst_n && $realtime != miso_edge_time)
      fail($sformatf("spi_miso changed %0.3f ns after the last falling edge of spi_sck", $realtime - miso_edge_time));
  end

  // SPI master, mode 0, 64 bits a transaction
  // A transfer of fewer than 64 bits raises spi_cs_n early, and one of more than 64 continues with extra_bits
  task automatic spi_transfer(input logic [63:0] mosi_bits, output logic [63:0] miso_bits, input int bits = 64,
                              input logic [63:0] extra_bits = 64'h0);
    logic [127:0] long_mosi;
    logic [127:0] long_miso;
    long_mosi = {mosi_bits, extra_bits};
    long_miso = 128'h0;
    spi_cs_n = 1'b0;
    for (int index = 127; index >= 128 - bits; index--) begin
      spi_mosi = long_mosi[index];
      #(SPI_PERIOD / 2.0);
      spi_sck = 1'b1;
      long_miso[index] = spi_miso;
      #(SPI_PERIOD / 2.0);
      spi_sck = 1'b0;
    end
    miso_bits = long_miso[127:64];
    if (long_miso[63:0] !== 64'h0)
      fail($sformatf("SPI: MISO 0x%016h after bit 64, expected 0", long_miso[63:0]));
    #(SPI_PERIOD / 2.0);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    spi_transactions++;
    #(SPI_GAP);
  endtask

  task automatic spi_write(logic [15:0] address, logic [31:0] data, logic [7:0] expected_status);
    logic [63:0] miso_bits;
    spi_transfer({8'h02, address, data, 8'h00}, miso_bits);
    if (miso_bits[7:0] !== expected_status)
      fail($sformatf("SPI write of 0x%08h to %s: status 0x%02h, expected 0x%02h", data, counter_name(int'(address)),
                     miso_bits[7:0], expected_status));
  endtask

  task automatic spi_read(logic [15:0] address, output logic [31:0] data);
    logic [63:0] miso_bits;
    spi_transfer({8'h03, address, 8'h00, 32'h0}, miso_bits);
    data = miso_bits[31:0];
  endtask

  task automatic pulse_reset(realtime length);
    wait (spi_cs_n);
    rst_n = 1'b0;
    #(length);
    rst_n = 1'b1;
    #(RESET_TO_SPI);
  endtask

  // An SPI write that rst_n meets: rst_n falls delay ns after the rising edge of spi_sck that samples the last data
  // bit, and rises once the transaction is over and rst_n has been low for its minimum length. The status is not read.
  // The transaction starts at a rising edge of core_clk, so that rst_n falls at the same phase of core_clk in every run.
  task automatic spi_write_reset(logic [15:0] address, logic [31:0] data, realtime delay);
    logic [63:0] miso_bits;
    realtime fall;
    @(posedge core_clk);
    fork
      spi_transfer({8'h02, address, data, 8'h00}, miso_bits);
      begin
        #(55.5 * SPI_PERIOD + delay);
        rst_n = 1'b0;
        fall = $realtime;
      end
    join
    if ($realtime < fall + RESET_MINIMUM)
      #(fall + RESET_MINIMUM - $realtime);
    rst_n = 1'b1;
    #(RESET_TO_SPI);
  endtask

  task automatic drain(realtime idle_time, realtime timeout);
    realtime limit;
    limit = $realtime + timeout;
    while ($realtime - last_activity < idle_time) begin
      if ($realtime > limit) begin
        fail($sformatf("outputs still busy after %0.0f ns", timeout));
        break;
      end
      #(100.0);
    end
    close_expectations();
  endtask

  task automatic run_control();
    int pc;
    bit running;
    pc = image[HEADER_CONTROL];
    running = 1;
    while (running) begin
      logic [7:0] opcode;
      logic [23:0] argument;
      logic [31:0] data;
      opcode = image[pc][31:24];
      argument = image[pc][23:0];
      case (opcode)
        OP_END: begin
          running = 0;
        end
        OP_WAIT_NS: begin
          #(argument * 1.0);
          pc += 1;
        end
        OP_WAIT_UNTIL: begin
          if (epoch + image[pc + 1] > $realtime)
            #(epoch + image[pc + 1] - $realtime);
          pc += 2;
        end
        OP_SET_FLAG: begin
          flags[argument[7:0]] = 1;
          pc += 1;
        end
        OP_CLEAR_FLAG: begin
          flags[argument[7:0]] = 0;
          pc += 1;
        end
        OP_WAIT_FLAG: begin
          wait (flags[argument[7:0]]);
          pc += 1;
        end
        OP_EPOCH: begin
          // With an argument A other than 0 the epoch waits for a ref_clk edge that comes A / 10 ns to A / 10 ns plus a
          // quarter of a core cycle after a core_clk edge, so that the phase meets core_clk at one phase in every run
          begin
            realtime after_core;
            do begin
              @(posedge ref_clk);
              after_core = $realtime - core_edges[(core_edge_count - 1) % CORE_EDGES];
            end while (argument != 0
                       && (after_core < argument / 10.0 || after_core >= argument / 10.0 + core_period / 4.0));
          end
          epoch = $realtime + 1.0;
          epoch_valid = 1;
          pc += 1;
        end
        OP_RANDOM_WAIT: begin
          #(($urandom % (argument + 1)) * 1.0);
          pc += 1;
        end
        OP_NOTE: begin
          $display("step %0d at %0t", argument, $realtime);
          pc += 1;
        end
        OP_SPI_WRITE: begin
          spi_write(argument[15:0], image[pc + 1], 8'hA5);
          pc += 2;
        end
        OP_SPI_WRITE_STATUS: begin
          spi_write(argument[15:0], image[pc + 1], image[pc + 2][7:0]);
          pc += 3;
        end
        OP_SPI_READ: begin
          spi_read(argument[15:0], data);
          if ((data & image[pc + 2]) !== (image[pc + 1] & image[pc + 2]))
            fail($sformatf("SPI read of %s: got 0x%08h, expected 0x%08h under mask 0x%08h",
                           counter_name(int'(argument[15:0])), data, image[pc + 1], image[pc + 2]));
          pc += 3;
        end
        OP_SPI_POLL: begin
          int tries;
          tries = 0;
          do begin
            spi_read(argument[15:0], data);
            tries++;
          end while ((data & image[pc + 1]) !== image[pc + 2] && tries < image[pc + 3]);
          if ((data & image[pc + 1]) !== image[pc + 2])
            fail($sformatf("SPI poll of %s: 0x%08h after %0d reads, waiting for 0x%08h under mask 0x%08h",
                           counter_name(int'(argument[15:0])), data, tries, image[pc + 2], image[pc + 1]));
          pc += 4;
        end
        OP_SPI_READ_LATENCY: begin
          spi_read(argument[15:0], data);
          check_latency_register(data);
          pc += 1;
        end
        OP_SPI_READ_SKIPS: begin
          int port;
          int stream;
          int expected;
          port = int'(image[pc + 1][15:8]);
          stream = int'(image[pc + 1][7:0]);
          expected = image[pc + 3][0] ? image[pc + 2] - skipped[port][stream] : image[pc + 2] + skipped[port][stream];
          spi_read(argument[15:0], data);
          if (data !== expected)
            fail($sformatf("SPI read of %s: got %0d, expected %0d with %0d frames of port %0d %s missing",
                           counter_name(int'(argument[15:0])), data, expected, skipped[port][stream], port,
                           stream_name(stream)));
          if (image[pc + 3][1] && skipped[port][stream] == 0)
            fail($sformatf("SPI read of %s: the overload dropped no frame of port %0d %s",
                           counter_name(int'(argument[15:0])), port, stream_name(stream)));
          pc += 4;
        end
        OP_SPI_CUT: begin
          logic [63:0] miso_bits;
          spi_transfer({image[pc + 1], image[pc + 2]}, miso_bits, int'(argument[7:0]));
          pc += 3;
        end
        OP_SPI_LONG: begin
          logic [63:0] miso_bits;
          spi_transfer({image[pc + 1], image[pc + 2]}, miso_bits, 64 + int'(argument[7:0]),
                       {image[pc + 3], image[pc + 4]});
          if (miso_bits[7:0] !== image[pc + 5][7:0])
            fail($sformatf("SPI transaction of %0d bits: status 0x%02h, expected 0x%02h", 64 + argument[7:0],
                           miso_bits[7:0], image[pc + 5][7:0]));
          pc += 6;
        end
        OP_SPI_RAW: begin
          logic [63:0] miso_bits;
          spi_transfer({image[pc + 1], image[pc + 2]}, miso_bits);
          if (miso_bits !== {image[pc + 3], image[pc + 4]})
            fail($sformatf("SPI transaction 0x%08h%08h: MISO 0x%016h, expected 0x%08h%08h", image[pc + 1],
                           image[pc + 2], miso_bits, image[pc + 3], image[pc + 4]));
          pc += 5;
        end
        OP_RESET_PIN: begin
          pulse_reset(argument * 1.0);
          pc += 1;
        end
        OP_SPI_WRITE_RESET: begin
          spi_write_reset(argument[15:0], image[pc + 1], image[pc + 2] * 1.0);
          pc += 3;
        end
        OP_RANDOM_RESET_PIN: begin
          #(($urandom % (image[pc + 1] + 1)) * 1.0);
          pulse_reset(argument * 1.0);
          pc += 2;
        end
        OP_HOLD_CORE_CLK: begin
          core_clk_held = 1'b1;
          #(argument * 1.0);
          core_clk_held = 1'b0;
          pc += 1;
        end
        OP_TEST_MODE: begin
          test_mode = argument[0];
          pc += 1;
        end
        OP_LOAD_EXPECT: begin
          load_expectations(image[pc + 1]);
          pc += 2;
        end
        OP_DRAIN: begin
          drain(argument * 1.0, image[pc + 1] * 1.0);
          pc += 2;
        end
        default: begin
          fail($sformatf("control program: unknown opcode 0x%02h at word %0d", opcode, pc));
          running = 0;
        end
      endcase
    end
  endtask

  // Run
  initial begin
    string path;
    logic [31:0] options;

    // Simulated flops clear only on an edge of their asynchronous reset, so rst_n and spi_cs_n start inactive
    // and fall here, which clears every flop from any start state as the level would in silicon
    rst_n = 1'b1;
    spi_sck = 1'b0;
    spi_cs_n = 1'b0;
    spi_mosi = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 4'h0;
    #(1.0);
    rst_n = 1'b0;
    #(1.0);
    spi_cs_n = 1'b1;

    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL no +test given");
      $finish;
    end
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));

    path = {"tests/cases/", test_name, ".hex"};
    foreach (image[index])
      image[index] = 32'h0;
    $readmemh(path, image);
    if (image[HEADER_MAGIC] != IMAGE_MAGIC) begin
      $display("BENCH FAIL case image %s missing or not a case image", path);
      $finish;
    end
    options = image[HEADER_OPTIONS];
    rx_ref_cycles = int'(options[31:28]);
    rx_core_cycles = int'(options[27:24]);
    tx_core_cycles = int'(options[23:20]);
    tx_ref_cycles = int'(options[19:16]);
    load_mac_map(image[HEADER_MAC_MAP]);
    $display("run %s, core_clk period %0.3f ns, seed %0d", test_name, period_ns, seed);

    fork
      begin
        #(image[HEADER_WATCHDOG_US] * 1000.0);
        fail($sformatf("watchdog: run %s not finished after %0d us", test_name, image[HEADER_WATCHDOG_US]));
        $finish;
      end
    join_none

    // Flops start in any state, so the outputs are judged only from the reset's minimum length on
    #(RESET_MINIMUM);
    monitors_on = 1'b1;
    #(RESET_LENGTH - RESET_MINIMUM);
    rst_n = 1'b1;
    #(RESET_TO_SPI);
    sources_start = 1;
    run_control();
    close_expectations();
    finish_run(options);
  end

  task automatic finish_run(logic [31:0] options);
    $display("frames checked %0d, SPI transactions %0d", frames_checked, spi_transactions);
    for (int port = 0; port < PORTS; port++)
      for (int stream = 0; stream < STREAMS; stream++)
        if (skipped[port][stream] > 0)
          $display("port %0d %s: %0d optional frames not seen", port, stream_name(stream), skipped[port][stream]);
    for (int port = 0; port < PORTS; port++)
      if (corrupted_frames[port] > 0)
        $display("port %0d: %0d corrupted frames where allowed", port, corrupted_frames[port]);

    if (options[0]) begin
      if (response_probes == 0)
        fail("no uncontended response was measured");
      if (frame_probes == 0)
        fail("no frame cost probe was measured");
      if (udp_checks == 0)
        fail("no UDP response latency was read from RESP_LATENCY");
      if (tcp_checks == 0)
        fail("no TCP response latency was read from RESP_LATENCY");
      // Four requests that end together wait for each other only where the core serializes frames, so the
      // last one's extra latency over an uncontended request is three frames' worth of that work
      $display("FIGURE frame_cycles %0d",
               15 + $rtoi((frame_pin_max - response_pin_min) / (3.0 * core_period) + 0.999));
      $display("response latency from the pins at most %0d core cycles", response_latency_max);
      $display("latency udp %0d", udp_latency_max);
      $display("latency tcp %0d", tcp_latency_max);
      $display("FIGURE response_cycles %0d", (tcp_latency_max > udp_latency_max) ? tcp_latency_max : udp_latency_max);
    end

    if (frames_checked < image[HEADER_MIN_FRAMES])
      fail($sformatf("only %0d frames checked, at least %0d needed", frames_checked, image[HEADER_MIN_FRAMES]));

    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", error_count);
    $finish;
  endtask

endmodule
