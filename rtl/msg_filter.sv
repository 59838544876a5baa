// Message filter
//
// Keys from the parser and the tracker are hashed into one read of the filter SRAM, while the same key is compared with the
// 16 overflow entries in the two cycles after, so a result is registered four cycles after its key. Parser keys go first, a tracker key waits for
// a cycle without one, and SPI table accesses take the cycles that are left. Verdicts, subscription writes, fan-out queries
// and response descriptors are made from the parser results in verdict_unit.

module msg_filter
  import sfe_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       table_rst_n,
  input  logic [3:0]                 port_reset,
  input  logic                       test_enable,
  // Only the VLAN registers of the configuration are read here
  /* verilator lint_off UNUSEDSIGNAL */
  input  config_t                    cfg,
  /* verilator lint_on UNUSEDSIGNAL */

  // Parser
  input  logic                       key_valid,
  input  logic [1:0]                 key_port,
  input  lookup_req_t                key,
  input  logic                       class_valid,
  input  logic [1:0]                 class_port,
  input  logic                       end_valid,
  input  logic [1:0]                 end_port,
  input  logic                       end_good,
  input  logic                       word_valid,
  input  logic [1:0]                 word_port,
  input  logic [5:0]                 word_index,
  input  frame_ctx_t [3:0]           ctx,

  // Tracker
  input  logic                       trk_key_valid,
  input  lookup_req_t                trk_key,
  output logic                       trk_result_valid,
  output lookup_res_t                trk_result,
  input  logic                       trk_done_valid,
  input  logic [1:0]                 trk_done_port,
  input  tcp_decision_t              trk_decision,

  // Subscription table
  output logic                       fan_query_valid,
  output logic [5:0]                 fan_slot,
  output logic [15:0]                fan_service,
  input  logic                       fan_result_valid,
  input  logic [2:0]                 fan_mask,
  output logic                       sd_write_valid,
  output logic [7:0]                 sd_write_address,
  output logic [47:0]                sd_write_data,

  // Response builder
  output logic                       desc_valid,
  output descriptor_t                desc,
  input  logic [3:0]                 desc_full,

  // Head buffers
  output logic [3:0]                 verdict_valid,
  output verdict_t [3:0]             verdict,
  input  logic [3:0]                 hb_open_limit,
  output logic [3:0]                 frame_done,

  output logic [3:0][COUNTERS-1:0]   count_event,

  // Table access
  input  logic                       tbl_valid,
  input  table_req_t                 tbl_req,
  output logic                       tbl_ack,
  output logic [31:0]                tbl_rdata,

  // Memory BIST
  input  bist_req_t                  bist_filter,
  output logic [63:0]                bist_rdata_filter
);

  localparam int OVERFLOW_ENTRIES = 16;

  // Lookup sources
  typedef enum logic [1:0] {
    SOURCE_PARSER  = 2'd0,
    SOURCE_TRACKER = 2'd1,
    SOURCE_TABLE   = 2'd2
  } source_t;

  // Table address decode
  // The decode is registered, so the request's long wires end in a flop. It is read together with tbl_valid, which is
  // still high in the cycle after, so an access starts one cycle after the request.
  logic tbl_overflow;
  logic tbl_row;

  always_ff @(posedge clk or negedge table_rst_n) begin
    if (!table_rst_n) begin
      tbl_overflow <= 1'b0;
      tbl_row <= 1'b0;
    end else begin
      tbl_overflow <= tbl_valid && tbl_req.address[15:5] == 11'h010;
      tbl_row <= tbl_valid && tbl_req.address[15:10] == 6'b000010;
    end
  end

  // Overflow entries
  logic [OVERFLOW_ENTRIES-1:0][63:0] overflow;

  // Table access of an overflow entry
  logic                        overflow_pending;
  logic                        overflow_reply;
  logic                        overflow_write;
  logic                        overflow_high;
  logic [31:0]                 overflow_data;

  // Tracker key waiting for a free cycle
  logic        tracker_waiting;
  lookup_req_t tracker_request;

  // Table access in progress, and an overflow entry access starting
  logic tbl_busy;
  logic overflow_access;

  // Request of this cycle
  logic        issue_parser;
  logic        issue_tracker;
  logic        issue_table;
  lookup_req_t request;
  logic [8:0]  hash;

  assign issue_parser = key_valid;
  assign issue_tracker = !key_valid && (tracker_waiting || trk_key_valid);
  assign issue_table = !key_valid && !issue_tracker && tbl_valid && tbl_row && !tbl_busy;
  assign request = key_valid ? key : (tracker_waiting ? tracker_request : trk_key);

  assign hash = request.key[8:0] ^ request.key[17:9] ^ request.key[26:18] ^ {request.key[31:27], request.kind, 2'b00};

  // Lookup pipeline state
  logic [3:1]        stage_valid;
  source_t [3:1]     stage_source;
  logic [3:1][1:0]   stage_port;
  lookup_req_t [3:1] stage_request;
  logic [OVERFLOW_ENTRIES-1:0] stage_overflow_match;
  logic                        stage_overflow_hit;
  lookup_res_t                 stage_overflow_result;
  logic [3:1]        stage_half;

  // Overflow compare of the registered key, one cycle after the hash, and the read of the matching entry in the next.
  // The lowest matching entry is kept, so the read needs a one-hot select. A table access of an overflow entry puts
  // its own one-hot select into the same register, in a cycle in which no lookup is being compared, so the read
  // select comes straight from a register.
  logic [OVERFLOW_ENTRIES-1:0] overflow_match;
  logic [OVERFLOW_ENTRIES-1:0] overflow_below;
  logic [OVERFLOW_ENTRIES-1:0] overflow_first;
  logic [63:0]                 overflow_row;
  logic                        overflow_hit;
  lookup_res_t                 overflow_result;

  always_comb begin
    for (int entry = 0; entry < OVERFLOW_ENTRIES; entry++) begin
      overflow_match[entry] = overflow[entry][63] && overflow[entry][62:61] == stage_request[1].kind
                              && overflow[entry][60:29] == stage_request[1].key;
    end
  end

  // Lowest match, from a prefix OR rather than a carry chain
  always_comb begin
    for (int entry = 0; entry < OVERFLOW_ENTRIES; entry++) begin
      overflow_below[entry] = 1'b0;
      for (int lower = 0; lower < entry; lower++) begin
        overflow_below[entry] = overflow_below[entry] | overflow_match[lower];
      end
    end
  end

  assign overflow_first = overflow_match & ~overflow_below;

  always_comb begin
    overflow_row = '0;
    for (int entry = 0; entry < OVERFLOW_ENTRIES; entry++) begin
      if (stage_overflow_match[entry]) begin
        overflow_row = overflow_row | overflow[entry];
      end
    end
  end

  assign overflow_hit = stage_overflow_match != '0;

  always_comb begin
    overflow_result = '0;
    overflow_result.hit = 1'b1;
    overflow_result.action = (overflow_row[28:26] <= 3'd4) ? action_t'(overflow_row[28:26]) : ACTION_HOST;
    overflow_result.template_number = overflow_row[25:21];
    overflow_result.sd_slot = overflow_row[20:15];
    overflow_result.response_length = overflow_row[14:7];
  end

  // Filter SRAM inputs
  // These registers take no asynchronous reset, because the macro's inputs may move only at a clock edge. The reset
  // turns the enable and write off at the next edge, and address, data and mask keep their last values.
  logic        memory_enable;
  logic        memory_write;
  logic [8:0]  memory_address;
  logic [63:0] memory_wdata;
  logic [63:0] memory_wmask;
  logic [63:0] memory_rdata;
  logic [63:0] row;
  logic        enable_next;
  logic        write_next;
  logic [8:0]  address_next;
  logic [63:0] wdata_next;
  logic [63:0] wmask_next;

  assign enable_next = table_rst_n && (issue_parser || issue_tracker || issue_table);
  assign write_next = table_rst_n && issue_table && tbl_req.write;
  assign address_next = issue_table ? tbl_req.address[9:1] : hash;
  assign wdata_next = {tbl_req.data, tbl_req.data};
  assign wmask_next = tbl_req.address[0] ? {32'hFFFF_FFFF, 32'h0} : {32'h0, 32'hFFFF_FFFF};

  always_ff @(posedge clk) begin
    memory_enable <= enable_next;
    memory_write <= write_next;
    memory_address <= address_next;
    memory_wdata <= wdata_next;
    memory_wmask <= wmask_next;
  end

  // Register inputs change only at a clock edge
  // A reset that cleared the issue state between edges could let the enable register take a write while the address
  // or data register took a value from the cleared state. As in the SRAM wrapper, a change is accepted only in the
  // time step of a rising edge of clk.
  time rise;

  always @(posedge clk) begin
    assert (clk) rise = time'($realtime * 1000);
  end

  always @(enable_next, write_next, address_next, wdata_next, wmask_next) begin
    assert ($realtime == 0 || (clk && time'($realtime * 1000) == rise))
      else $error("SRAM register inputs changed between rising edges of clk");
  end

  sram_1p #(
    .DEPTH (512),
    .WIDTH (64)
  ) u_filter (
    .clk         (clk),
    .enable      (memory_enable),
    .write       (memory_write),
    .addr        (memory_address),
    .wdata       (memory_wdata),
    .wmask       (memory_wmask),
    .rdata       (memory_rdata),
    .bist_en     (bist_filter.en),
    .bist_enable (bist_filter.enable),
    .bist_write  (bist_filter.write),
    .bist_addr   (bist_filter.address),
    .bist_wdata  (bist_filter.data),
    .bist_mask   ({64{1'b1}})
  );

  // SRAM output register, also the BIST read data
  always_ff @(posedge clk) begin
    row <= memory_rdata;
  end

  assign bist_rdata_filter = row;

  // Lookup pipeline: issue, SRAM access, output register, compare

  always_ff @(posedge clk or negedge table_rst_n) begin
    if (!table_rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[2:1], issue_parser || issue_tracker || (issue_table && !tbl_req.write)};
    end
  end

  always_ff @(posedge clk) begin
    stage_source[1] <= issue_parser ? SOURCE_PARSER : (issue_tracker ? SOURCE_TRACKER : SOURCE_TABLE);
    stage_port[1] <= key_port;
    stage_request[1] <= request;
    stage_overflow_match <= overflow_access ? OVERFLOW_ENTRIES'(1) << tbl_req.address[4:1] : overflow_first;
    stage_overflow_hit <= overflow_hit;
    stage_overflow_result <= overflow_result;
    stage_half[1] <= tbl_req.address[0];
    stage_source[3:2] <= stage_source[2:1];
    stage_port[3:2] <= stage_port[2:1];
    stage_request[3:2] <= stage_request[2:1];
    stage_half[3:2] <= stage_half[2:1];
  end

  // Key compare and action decode
  logic        row_hit;
  lookup_res_t result;

  assign row_hit = row[63] && row[62:61] == stage_request[3].kind && row[60:29] == stage_request[3].key;

  always_comb begin
    result = '0;
    if (stage_overflow_hit) begin
      result = stage_overflow_result;
    end else if (row_hit) begin
      result.hit = 1'b1;
      result.action = (row[28:26] <= 3'd4) ? action_t'(row[28:26]) : ACTION_HOST;
      result.template_number = row[25:21];
      result.sd_slot = row[20:15];
      result.response_length = row[14:7];
    end
  end

  // Results
  logic        parser_result_valid;
  logic [1:0]  parser_result_port;
  lookup_res_t parser_result;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parser_result_valid <= 1'b0;
      trk_result_valid <= 1'b0;
    end else begin
      parser_result_valid <= stage_valid[3] && stage_source[3] == SOURCE_PARSER;
      trk_result_valid <= stage_valid[3] && stage_source[3] == SOURCE_TRACKER;
    end
  end

  always_ff @(posedge clk) begin
    parser_result_port <= stage_port[3];
    parser_result <= result;
    trk_result <= result;
  end

  // Tracker key holding
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tracker_waiting <= 1'b0;
      tracker_request <= '0;
    end else begin
      if (trk_key_valid && !tracker_waiting) begin
        tracker_request <= trk_key;
      end
      if (issue_tracker) begin
        tracker_waiting <= 1'b0;
      end else if (trk_key_valid) begin
        tracker_waiting <= 1'b1;
      end
    end
  end

  // Table access: overflow entries decoded in one cycle and written or read in the next, filter rows through the
  // pipeline. The data register takes the write data at the decode and the read half in the next cycle, after the
  // entry has already taken the write data, so a read is answered one cycle after the entry is read.
  logic row_write_done;
  logic row_read_done;

  assign overflow_access = tbl_valid && tbl_overflow && !tbl_busy && !stage_valid[1];

  always_ff @(posedge clk or negedge table_rst_n) begin
    if (!table_rst_n) begin
      overflow_pending <= 1'b0;
      overflow_reply <= 1'b0;
      overflow_write <= 1'b0;
      overflow_high <= 1'b0;
      overflow_data <= '0;
    end else begin
      overflow_pending <= overflow_access;
      overflow_reply <= overflow_pending;
      if (overflow_access) begin
        overflow_write <= tbl_req.write;
        overflow_high <= tbl_req.address[0];
      end
      overflow_data <= overflow_access ? tbl_req.data : (overflow_high ? overflow_row[63:32] : overflow_row[31:0]);
    end
  end

  // Overflow entry storage, one clock gate for each half of each entry
  logic [31:0] overflow_upper [OVERFLOW_ENTRIES];
  logic [31:0] overflow_lower [OVERFLOW_ENTRIES];

  for (genvar entry = 0; entry < OVERFLOW_ENTRIES; entry++) begin : g_overflow
    logic upper_load;
    logic lower_load;
    logic upper_clk;
    logic lower_clk;

    assign upper_load = overflow_pending && overflow_write && stage_overflow_match[entry] && overflow_high;
    assign lower_load = overflow_pending && overflow_write && stage_overflow_match[entry] && !overflow_high;

    clk_gate u_upper_gate (
      .clk         (clk),
      .enable      (upper_load),
      .test_enable (test_enable),
      .gated_clk   (upper_clk)
    );

    clk_gate u_lower_gate (
      .clk         (clk),
      .enable      (lower_load),
      .test_enable (test_enable),
      .gated_clk   (lower_clk)
    );

    always_ff @(posedge upper_clk or negedge table_rst_n) begin
      if (!table_rst_n) begin
        overflow_upper[entry] <= '0;
      end else begin
        overflow_upper[entry] <= overflow_data;
      end
    end

    always_ff @(posedge lower_clk or negedge table_rst_n) begin
      if (!table_rst_n) begin
        overflow_lower[entry] <= '0;
      end else begin
        overflow_lower[entry] <= overflow_data;
      end
    end
  end

  always_comb begin
    for (int entry = 0; entry < OVERFLOW_ENTRIES; entry++) begin
      overflow[entry] = {overflow_upper[entry], overflow_lower[entry]};
    end
  end

  assign row_write_done = issue_table && tbl_req.write;
  assign row_read_done = stage_valid[3] && stage_source[3] == SOURCE_TABLE;

  always_ff @(posedge clk or negedge table_rst_n) begin
    if (!table_rst_n) begin
      tbl_busy <= 1'b0;
      tbl_ack <= 1'b0;
      tbl_rdata <= '0;
    end else begin
      tbl_ack <= 1'b0;
      tbl_rdata <= '0;
      if (tbl_ack) begin
        tbl_busy <= 1'b0;
      end else if (overflow_access || issue_table) begin
        tbl_busy <= 1'b1;
      end

      if (overflow_reply) begin
        tbl_ack <= 1'b1;
        tbl_rdata <= overflow_data;
      end

      if (row_write_done) begin
        tbl_ack <= 1'b1;
      end

      if (row_read_done) begin
        tbl_ack <= 1'b1;
        tbl_rdata <= stage_half[3] ? row[63:32] : row[31:0];
      end
    end
  end

  // Verdicts and actions
  verdict_unit u_verdict (
    .clk                 (clk),
    .rst_n               (rst_n),
    .port_reset          (port_reset),
    .test_enable         (test_enable),
    .vlan                (cfg.vlan),
    .key_valid           (key_valid),
    .key_port            (key_port),
    .result_valid        (parser_result_valid),
    .result_port         (parser_result_port),
    .result              (parser_result),
    .class_valid         (class_valid),
    .class_port          (class_port),
    .end_valid           (end_valid),
    .end_port            (end_port),
    .end_good            (end_good),
    .word_valid          (word_valid),
    .word_port           (word_port),
    .word_index          (word_index),
    .ctx                 (ctx),
    .trk_done_valid      (trk_done_valid),
    .trk_done_port       (trk_done_port),
    .trk_decision        (trk_decision),
    .fan_query_valid     (fan_query_valid),
    .fan_slot            (fan_slot),
    .fan_service         (fan_service),
    .fan_result_valid    (fan_result_valid),
    .fan_mask            (fan_mask),
    .sd_write_valid      (sd_write_valid),
    .sd_write_address    (sd_write_address),
    .sd_write_data       (sd_write_data),
    .desc_valid          (desc_valid),
    .desc                (desc),
    .desc_full           (desc_full),
    .verdict_valid       (verdict_valid),
    .verdict             (verdict),
    .hb_open_limit       (hb_open_limit),
    .frame_done          (frame_done),
    .count_event         (count_event)
  );

endmodule
