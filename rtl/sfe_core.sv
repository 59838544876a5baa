// Chaves-SFE core
//
// Four RMII MACs on ref_clk feed their RX FIFOs; one core_clk pipeline takes a word a cycle from them, parses it, decides each
// frame's actions, and feeds the TX FIFOs from the head buffers and the response builder. The SPI slave reaches the registers,
// counters and tables through csr. In test_mode the ref_clk and spi_sck domains run from the core clock pad and every reset
// comes straight from rst_n.
module sfe_core
  import sfe_pkg::*;
#(
  parameter int FIFO_DEPTH = 8
) (
  input  logic [1:0] rmii0_rxd,
  input  logic       rmii0_crs_dv,
  input  logic       rmii0_rx_er,
  output logic [1:0] rmii0_txd,
  output logic       rmii0_tx_en,
  input  logic [1:0] rmii1_rxd,
  input  logic       rmii1_crs_dv,
  input  logic       rmii1_rx_er,
  output logic [1:0] rmii1_txd,
  output logic       rmii1_tx_en,
  input  logic [1:0] rmii2_rxd,
  input  logic       rmii2_crs_dv,
  input  logic       rmii2_rx_er,
  output logic [1:0] rmii2_txd,
  output logic       rmii2_tx_en,
  input  logic [1:0] rmii3_rxd,
  input  logic       rmii3_crs_dv,
  input  logic       rmii3_rx_er,
  output logic [1:0] rmii3_txd,
  output logic       rmii3_tx_en,
  input  logic       ref_clk,
  input  logic       core_clk,
  input  logic       spi_sck,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output logic       spi_miso,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic [3:0] scan_in,
  output logic [3:0] scan_out
);

  // Clocks
  logic clk;
  logic ref_clk_muxed;
  logic spi_clk_muxed;

  assign clk = core_clk;

  clk_mux_test u_ref_clk_mux (
    .clk_func  (ref_clk),
    .clk_test  (core_clk),
    .test_mode (test_mode),
    .clk_out   (ref_clk_muxed)
  );

  clk_mux_test u_spi_clk_mux (
    .clk_func  (spi_sck),
    .clk_test  (core_clk),
    .test_mode (test_mode),
    .clk_out   (spi_clk_muxed)
  );

  // Scan ports, wired by the flow
  assign scan_out = 4'b0000;

  // Resets
  // Soft resets are held off in test_mode so that no scan flop can reset another during shift. Every core_clk reset
  // asserts at a clock edge, because core_clk flops feed the SRAM input registers, whose inputs may change only at
  // an edge. The ref_clk side of each port is cleared at once, so its RMII outputs go idle as rst_n falls.
  logic       core_rst_n;
  logic       core_soft_reset;
  logic [3:0] port_soft_reset;
  logic       pipe_soft_reset;
  logic [3:0] port_held;
  logic       pipe_rst_n;
  logic [3:0] port_core_rst_n;
  logic [3:0] port_ref_rst_n;
  logic [3:0] port_reset;

  reset_sync #(
    .SYNC_ASSERT (1'b1)
  ) u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  assign pipe_soft_reset = core_soft_reset & ~test_mode;
  assign port_held = (port_soft_reset | {4{core_soft_reset}}) & ~{4{test_mode}};

  reset_sync #(
    .SYNC_ASSERT (1'b1)
  ) u_pipe_reset (
    .clk       (clk),
    .rst_n_in  (rst_n & ~pipe_soft_reset),
    .test_mode (test_mode),
    .rst_n_out (pipe_rst_n)
  );

  for (genvar port = 0; port < 4; port++) begin : g_port_reset
    reset_sync #(
      .SYNC_ASSERT (1'b1)
    ) u_core_side (
      .clk       (clk),
      .rst_n_in  (rst_n & ~port_held[port]),
      .test_mode (test_mode),
      .rst_n_out (port_core_rst_n[port])
    );

    reset_sync u_ref_side (
      .clk       (ref_clk_muxed),
      .rst_n_in  (rst_n & ~port_held[port]),
      .test_mode (test_mode),
      .rst_n_out (port_ref_rst_n[port])
    );

    assign port_reset[port] = !port_core_rst_n[port];
  end

  // Port reset copies, one register per unit
  // Each port reset clears per-port state in every pipeline unit, thousands of flops in all, so each unit gets its own
  // registered copy and the buffer tree behind one flop stays inside that unit.
  localparam int RESET_COPIES = 7;
  localparam int COPY_ARBITER = 0;
  localparam int COPY_PARSER = 1;
  localparam int COPY_FILTER = 2;
  localparam int COPY_TRACKER = 3;
  localparam int COPY_BUILDER = 4;
  localparam int COPY_SCHEDULER = 5;
  localparam int COPY_HEAD = 6;

  logic [RESET_COPIES-1:0][3:0] port_reset_copy;

  // Synthesis merged the identical copies into one register a port, with one
  // buffer tree across all units, so the block is kept.
  (* keep *)
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      port_reset_copy <= '1;
    end else begin
      port_reset_copy <= {RESET_COPIES{port_reset}};
    end
  end

  // RMII MACs and FIFOs
  logic [3:0][1:0]  rxd;
  logic [3:0]       crs_dv;
  logic [3:0]       rx_er;
  logic [3:0][1:0]  txd;
  logic [3:0]       tx_en;
  logic [3:0]       mac_rx_valid;
  logic [3:0][35:0] mac_rx_data;
  logic [3:0]       mac_rx_full;
  logic [3:0]       mac_tx_empty;
  logic [3:0][35:0] mac_tx_data;
  logic [3:0]       mac_tx_read;
  logic [3:0]       mac_tx_frame_ready;
  logic [3:0]       rx_fifo_empty;
  word_t [3:0]      rx_fifo_data;
  logic [3:0]       rx_fifo_read;
  logic [3:0]       tx_fifo_full;
  logic [3:0]       tx_fifo_write;
  word_t [3:0]      tx_fifo_data;

  assign rxd = {rmii3_rxd, rmii2_rxd, rmii1_rxd, rmii0_rxd};
  assign crs_dv = {rmii3_crs_dv, rmii2_crs_dv, rmii1_crs_dv, rmii0_crs_dv};
  assign rx_er = {rmii3_rx_er, rmii2_rx_er, rmii1_rx_er, rmii0_rx_er};
  assign {rmii3_txd, rmii2_txd, rmii1_txd, rmii0_txd} = txd;
  assign {rmii3_tx_en, rmii2_tx_en, rmii1_tx_en, rmii0_tx_en} = tx_en;

  for (genvar port = 0; port < 4; port++) begin : g_mac
    rmii_port u_mac (
      .ref_clk  (ref_clk_muxed),
      .rst_n    (port_ref_rst_n[port]),
      .rxd      (rxd[port]),
      .crs_dv   (crs_dv[port]),
      .rx_er    (rx_er[port]),
      .txd      (txd[port]),
      .tx_en    (tx_en[port]),
      .rx_valid (mac_rx_valid[port]),
      .rx_data  (mac_rx_data[port]),
      .rx_full  (mac_rx_full[port]),
      .tx_empty (mac_tx_empty[port]),
      .tx_frame_ready (mac_tx_frame_ready[port]),
      .tx_data  (mac_tx_data[port]),
      .tx_read  (mac_tx_read[port])
    );

    async_fifo #(
      .WIDTH (36),
      .DEPTH (FIFO_DEPTH)
    ) u_rx_fifo (
      .test_enable (scan_en),
      .write_clk   (ref_clk_muxed),
      .write_rst_n (port_ref_rst_n[port]),
      .write_valid (mac_rx_valid[port]),
      .write_data  (mac_rx_data[port]),
      .write_full  (mac_rx_full[port]),
      .read_clk    (clk),
      .read_rst_n  (port_core_rst_n[port]),
      .read_enable (rx_fifo_read[port]),
      .read_data   (rx_fifo_data[port]),
      .read_empty  (rx_fifo_empty[port]),
      .read_frame_ready ()
    );

    async_fifo #(
      .WIDTH (36),
      .DEPTH (FIFO_DEPTH)
    ) u_tx_fifo (
      .test_enable (scan_en),
      .write_clk   (clk),
      .write_rst_n (port_core_rst_n[port]),
      .write_valid (tx_fifo_write[port]),
      .write_data  (tx_fifo_data[port]),
      .write_full  (tx_fifo_full[port]),
      .read_clk    (ref_clk_muxed),
      .read_rst_n  (port_ref_rst_n[port]),
      .read_enable (mac_tx_read[port]),
      .read_data   (mac_tx_data[port]),
      .read_empty  (mac_tx_empty[port]),
      .read_frame_ready (mac_tx_frame_ready[port])
    );
  end

  // SPI and registers
  logic        spi_request;
  logic        spi_write;
  logic [15:0] spi_address;
  logic [31:0] spi_data;
  logic        spi_acknowledge;
  logic [31:0] spi_acknowledge_data;
  config_t     cfg;
  logic [7:0][31:0] conn_valid;
  logic        conn_idle_write;
  logic        tbl_valid;
  table_req_t  tbl_req;
  logic [15:0] tbl_tracker_address;
  table_req_t  tracker_tbl_req;
  logic        tbl_ack;
  logic [31:0] tbl_rdata;
  logic        filter_tbl_ack;
  logic [31:0] filter_tbl_rdata;
  logic        subscr_tbl_ack;
  logic [31:0] subscr_tbl_rdata;
  logic        template_tbl_ack;
  logic [31:0] template_tbl_rdata;
  logic        tracker_tbl_ack;
  logic [31:0] tracker_tbl_rdata;
  logic        bist_start;
  logic        bist_busy;
  logic        bist_done;
  logic        bist_refused;
  logic        bist_fail;
  logic [9:0]  bist_pass;
  logic [3:0][COUNTERS-1:0] count_event;
  logic [3:0]  frame_end;
  logic [3:0]  response_start;

  spi_slave u_spi (
    .spi_sck          (spi_clk_muxed),
    .spi_cs_n         (spi_cs_n),
    .spi_mosi         (spi_mosi),
    .spi_miso         (spi_miso),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .request          (spi_request),
    .request_write    (spi_write),
    .request_address  (spi_address),
    .request_data     (spi_data),
    .acknowledge      (spi_acknowledge),
    .acknowledge_data (spi_acknowledge_data)
  );

  csr u_csr (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .test_enable          (scan_en),
    .spi_request          (spi_request),
    .spi_write            (spi_write),
    .spi_address          (spi_address),
    .spi_data             (spi_data),
    .spi_acknowledge      (spi_acknowledge),
    .spi_acknowledge_data (spi_acknowledge_data),
    .cfg                  (cfg),
    .core_soft_reset      (core_soft_reset),
    .port_soft_reset      (port_soft_reset),
    .core_in_reset        (!pipe_rst_n),
    .ports_in_reset       (port_reset),
    .count_event          (count_event),
    .frame_end            (frame_end),
    .response_start       (response_start),
    .conn_valid           (conn_valid),
    .conn_idle_write      (conn_idle_write),
    .tbl_valid            (tbl_valid),
    .tbl_req              (tbl_req),
    .tbl_tracker_address  (tbl_tracker_address),
    .tbl_ack              (tbl_ack),
    .tbl_rdata            (tbl_rdata),
    .bist_start           (bist_start),
    .bist_busy            (bist_busy),
    .bist_done            (bist_done),
    .bist_refused         (bist_refused),
    .bist_fail            (bist_fail),
    .bist_pass            (bist_pass)
  );

  assign tracker_tbl_req.write = tbl_req.write;
  assign tracker_tbl_req.address = tbl_tracker_address;
  assign tracker_tbl_req.data = tbl_req.data;

  assign tbl_ack = filter_tbl_ack | subscr_tbl_ack | template_tbl_ack | tracker_tbl_ack;
  assign tbl_rdata = filter_tbl_rdata | subscr_tbl_rdata | template_tbl_rdata | tracker_tbl_rdata;

  // Memory BIST
  bist_req_t [9:0]       bist;
  logic [9:0][63:0]      bist_rdata;

  mbist_ctrl u_mbist (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .start        (bist_start),
    .traffic_held (core_soft_reset && port_soft_reset == 4'hF),
    .bist         (bist),
    .bist_rdata   (bist_rdata),
    .busy         (bist_busy),
    .done         (bist_done),
    .refused      (bist_refused),
    .fail         (bist_fail),
    .pass         (bist_pass)
  );

  // Receive arbitration and parsing
  logic             arb_valid;
  logic [1:0]       arb_port;
  logic [3:0]       arb_select;
  word_t            arb_word;
  logic [31:0]      arb_data_copy;
  logic [3:0]       port_ready;
  logic             word_valid;
  logic [1:0]       word_port;
  word_t            word;
  logic [5:0]       word_index;
  frame_ctx_t [3:0] ctx;
  logic             class_valid;
  logic [1:0]       class_port;
  logic             key_valid;
  logic [1:0]       key_port;
  lookup_req_t      key;
  logic             end_valid;
  logic [1:0]       end_port;
  logic             end_good;

  rx_arbiter u_arbiter (
    .clk           (clk),
    .rst_n         (pipe_rst_n),
    .port_reset    (port_reset_copy[COPY_ARBITER]),
    .fifo_empty    (rx_fifo_empty),
    .fifo_data     (rx_fifo_data),
    .port_ready    (port_ready),
    .fifo_read     (rx_fifo_read),
    .out_valid     (arb_valid),
    .out_port      (arb_port),
    .out_select    (arb_select),
    .out_word      (arb_word),
    .out_data_copy (arb_data_copy),
    .frame_end     (frame_end)
  );

  frame_parser u_parser (
    .clk             (clk),
    .rst_n           (pipe_rst_n),
    .test_enable     (scan_en),
    .port_reset      (port_reset_copy[COPY_PARSER]),
    .cfg             (cfg),
    .in_valid        (arb_valid),
    .in_port         (arb_port),
    .in_select       (arb_select),
    .in_word         (arb_word),
    .in_context_data (arb_data_copy),
    .word_valid      (word_valid),
    .word_port       (word_port),
    .word            (word),
    .word_index      (word_index),
    .ctx             (ctx),
    .class_valid     (class_valid),
    .class_port      (class_port),
    .key_valid       (key_valid),
    .key_port        (key_port),
    .key             (key),
    .end_valid       (end_valid),
    .end_port        (end_port),
    .end_good        (end_good)
  );

  // Filter and verdicts
  logic                   trk_key_valid;
  lookup_req_t            trk_key;
  logic                   trk_result_valid;
  lookup_res_t            trk_result;
  logic                   trk_done_valid;
  logic [1:0]             trk_done_port;
  tcp_decision_t          trk_decision;
  logic                   fan_query_valid;
  logic [5:0]             fan_slot;
  logic [15:0]            fan_service;
  logic                   fan_result_valid;
  logic [2:0]             fan_mask;
  logic                   sd_write_valid;
  logic [7:0]             sd_write_address;
  logic [47:0]            sd_write_data;
  logic                   desc_valid;
  descriptor_t            desc;
  logic [3:0]             desc_full;
  logic [3:0]             verdict_valid;
  verdict_t [3:0]         verdict;
  logic [3:0]             open_limit;
  logic [3:0]             frame_done;
  logic [3:0][COUNTERS-1:0] filter_count;
  logic [3:0][COUNTERS-1:0] tracker_count;
  logic [3:0][COUNTERS-1:0] scheduler_count;
  logic [3:0][3:0][COUNTERS-1:0] head_count;

  msg_filter u_msg_filter (
    .clk               (clk),
    .rst_n             (pipe_rst_n),
    .table_rst_n       (core_rst_n),
    .port_reset        (port_reset_copy[COPY_FILTER]),
    .test_enable       (scan_en),
    .cfg               (cfg),
    .key_valid         (key_valid),
    .key_port          (key_port),
    .key               (key),
    .class_valid       (class_valid),
    .class_port        (class_port),
    .end_valid         (end_valid),
    .end_port          (end_port),
    .end_good          (end_good),
    .word_valid        (word_valid),
    .word_port         (word_port),
    .word_index        (word_index),
    .ctx               (ctx),
    .trk_key_valid     (trk_key_valid),
    .trk_key           (trk_key),
    .trk_result_valid  (trk_result_valid),
    .trk_result        (trk_result),
    .trk_done_valid    (trk_done_valid),
    .trk_done_port     (trk_done_port),
    .trk_decision      (trk_decision),
    .fan_query_valid   (fan_query_valid),
    .fan_slot          (fan_slot),
    .fan_service       (fan_service),
    .fan_result_valid  (fan_result_valid),
    .fan_mask          (fan_mask),
    .sd_write_valid    (sd_write_valid),
    .sd_write_address  (sd_write_address),
    .sd_write_data     (sd_write_data),
    .desc_valid        (desc_valid),
    .desc              (desc),
    .desc_full         (desc_full),
    .verdict_valid     (verdict_valid),
    .verdict           (verdict),
    .hb_open_limit     (open_limit),
    .frame_done        (frame_done),
    .count_event       (filter_count),
    .tbl_valid         (tbl_valid),
    .tbl_req           (tbl_req),
    .tbl_ack           (filter_tbl_ack),
    .tbl_rdata         (filter_tbl_rdata),
    .bist_filter       (bist[6]),
    .bist_rdata_filter (bist_rdata[6])
  );

  // Subscriptions
  logic ttl_tick;

  sd_table u_sd_table (
    .clk               (clk),
    .rst_n             (pipe_rst_n),
    .table_rst_n       (core_rst_n),
    .cfg               (cfg),
    .sd_write_valid    (sd_write_valid),
    .sd_write_address  (sd_write_address),
    .sd_write_data     (sd_write_data),
    .fan_query_valid   (fan_query_valid),
    .fan_slot          (fan_slot),
    .fan_service       (fan_service),
    .fan_result_valid  (fan_result_valid),
    .fan_mask          (fan_mask),
    .tbl_valid         (tbl_valid),
    .tbl_req           (tbl_req),
    .tbl_ack           (subscr_tbl_ack),
    .tbl_rdata         (subscr_tbl_rdata),
    .bist_subscr       (bist[7]),
    .bist_rdata_subscr (bist_rdata[7]),
    .tick              (ttl_tick)
  );

  // TCP tracker
  // A PHY port waits at the arbiter while its segment's candidate rows are read
  logic [3:0] head_ready;
  logic [2:0] tracker_hold;

  assign port_ready = head_ready & ~{1'b0, tracker_hold};

  tcp_tracker u_tracker (
    .clk                   (clk),
    .rst_n                 (pipe_rst_n),
    .table_rst_n           (core_rst_n),
    .port_reset            (port_reset_copy[COPY_TRACKER]),
    .test_enable           (scan_en),
    .cfg                   (cfg),
    .word_valid            (word_valid),
    .word_port             (word_port),
    .word                  (word),
    .word_index            (word_index),
    .ctx                   (ctx),
    .class_valid           (class_valid),
    .class_port            (class_port),
    .end_valid             (end_valid),
    .end_port              (end_port),
    .end_good              (end_good),
    .trk_key_valid         (trk_key_valid),
    .trk_key               (trk_key),
    .trk_result_valid      (trk_result_valid),
    .trk_result            (trk_result),
    .trk_done_valid        (trk_done_valid),
    .trk_done_port         (trk_done_port),
    .trk_decision          (trk_decision),
    .count_event           (tracker_count),
    .ttl_tick              (ttl_tick),
    .conn_idle_write       (conn_idle_write),
    .conn_valid            (conn_valid),
    .rx_hold               (tracker_hold),
    .tbl_valid             (tbl_valid),
    .tbl_req               (tracker_tbl_req),
    .tbl_ack               (tracker_tbl_ack),
    .tbl_rdata             (tracker_tbl_rdata),
    .bist_conn_key         (bist[0]),
    .bist_rdata_conn_key   (bist_rdata[0]),
    .bist_conn_state       (bist[1]),
    .bist_rdata_conn_state (bist_rdata[1]),
    .bist_reasm0           (bist[2]),
    .bist_rdata_reasm0     (bist_rdata[2]),
    .bist_reasm1           (bist[3]),
    .bist_rdata_reasm1     (bist_rdata[3]),
    .bist_reasm2           (bist[4]),
    .bist_rdata_reasm2     (bist_rdata[4]),
    .bist_reasm3           (bist[5]),
    .bist_rdata_reasm3     (bist_rdata[5])
  );

  // Response builder
  logic [3:0] resp_pending;
  logic [3:0] resp_grant;
  logic [3:0] resp_space;
  logic [3:0]  resp_valid;
  word_t [3:0] resp_word;
  logic [3:0]  resp_ready;

  resp_builder u_builder (
    .clk              (clk),
    .rst_n            (pipe_rst_n),
    .table_rst_n      (core_rst_n),
    .port_reset       (port_reset_copy[COPY_BUILDER]),
    .test_enable      (scan_en),
    .cfg              (cfg),
    .desc_valid       (desc_valid),
    .desc             (desc),
    .desc_full        (desc_full),
    .resp_pending     (resp_pending),
    .resp_grant       (resp_grant),
    .resp_valid       (resp_valid),
    .resp_word        (resp_word),
    .resp_ready       (resp_ready),
    .tbl_valid        (tbl_valid),
    .tbl_req          (tbl_req),
    .tbl_ack          (template_tbl_ack),
    .tbl_rdata        (template_tbl_rdata),
    .bist_tmpl0       (bist[8]),
    .bist_tmpl1       (bist[9]),
    .bist_rdata_tmpl0 (bist_rdata[8]),
    .bist_rdata_tmpl1 (bist_rdata[9])
  );

  // Head buffers
  logic [3:0]       fwd_request;
  logic [3:0][3:0]  fwd_mask;
  logic [3:0]       fwd_valid;
  word_t [3:0]      fwd_word;
  logic [3:0]       fwd_ready;
  logic [3:0]       fwd_started;

  for (genvar port = 0; port < 4; port++) begin : g_head
    head_buffer #(
      .PORT  (port),
      .DEPTH (port == 3 ? HOST_HEAD_WORDS : HEAD_WORDS)
    ) u_head (
      .clk           (clk),
      .rst_n         (pipe_rst_n),
      .test_enable   (scan_en),
      .port_reset    (port_reset_copy[COPY_HEAD][port]),
      .word_valid    (word_valid),
      .word_port     (word_port),
      .word          (word),
      .rx_empty      (rx_fifo_empty[port]),
      .rx_read       (rx_fifo_read[port]),
      .rx_last       (rx_fifo_data[port].last),
      .verdict_valid (verdict_valid[port]),
      .verdict       (verdict[port]),
      .port_ready    (head_ready[port]),
      .open_limit    (open_limit[port]),
      .frame_done    (frame_done[port]),
      .fwd_request   (fwd_request[port]),
      .fwd_mask      (fwd_mask[port]),
      .fwd_valid     (fwd_valid[port]),
      .fwd_word      (fwd_word[port]),
      .fwd_ready     (fwd_ready[port]),
      .fwd_started   (fwd_started[port]),
      .count_event   (head_count[port])
    );
  end

  // Transmit scheduling
  tx_scheduler u_scheduler (
    .clk          (clk),
    .rst_n        (pipe_rst_n),
    .port_reset   (port_reset_copy[COPY_SCHEDULER]),
    .fwd_request  (fwd_request),
    .fwd_mask     (fwd_mask),
    .fwd_valid    (fwd_valid),
    .fwd_word     (fwd_word),
    .fwd_ready    (fwd_ready),
    .resp_pending (resp_pending),
    .resp_grant   (resp_grant),
    .resp_space   (resp_space),
    .resp_valid   (resp_valid),
    .resp_word    (resp_word),
    .resp_ready   (resp_ready),
    .tx_full      (tx_fifo_full),
    .tx_write     (tx_fifo_write),
    .tx_data      (tx_fifo_data),
    .response_start (response_start),
    .count_event  (scheduler_count)
  );

  // Counter events
  assign count_event = filter_count | tracker_count | scheduler_count | head_count[0] | head_count[1] | head_count[2] | head_count[3];

endmodule
