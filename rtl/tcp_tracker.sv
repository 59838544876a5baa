// TCP tracker: the chip's end of up to 256 connections on its served ports.
// A served segment reads its connection's two rows when the parser classifies
// it, decides at its first payload word, appends its payload into the slot of
// the message in progress, and writes both rows back after its last word. An
// entry is held by one segment from the row read until its write-back is
// registered; a segment that finds its entry held is forwarded to the host.
// The end of a segment is taken from its last word in the input stage, whose
// error bit is the end_good of the parser a known number of cycles earlier.

module tcp_tracker
  import sfe_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      table_rst_n,
  input  logic [3:0]                port_reset,
  input  logic                      test_enable,
  /* verilator lint_off UNUSEDSIGNAL */
  input  config_t                   cfg,

  input  logic                      word_valid,
  input  logic [1:0]                word_port,
  input  word_t                     word,
  input  logic [5:0]                word_index,
  input  frame_ctx_t [3:0]          ctx,
  input  logic                      class_valid,
  input  logic [1:0]                class_port,
  input  logic                      end_valid,
  input  logic [1:0]                end_port,
  input  logic                      end_good,

  output logic                      trk_key_valid,
  output lookup_req_t               trk_key,
  input  logic                      trk_result_valid,
  input  lookup_res_t               trk_result,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [7:0]                trk_result_length,

  output logic                      trk_done_valid,
  output logic [1:0]                trk_done_port,
  output tcp_decision_t             trk_decision,
  output logic [31:0]               trk_message_id,
  output logic [31:0]               trk_request_id,

  output logic [3:0][COUNTERS-1:0]  count_event,

  input  logic                      tbl_valid,
  input  table_req_t                tbl_req,
  output logic                      tbl_ack,
  output logic [31:0]               tbl_rdata,

  input  bist_req_t                 bist_conn_key,
  input  bist_req_t                 bist_conn_state,
  input  bist_req_t                 bist_reasm0,
  input  bist_req_t                 bist_reasm1,
  input  bist_req_t                 bist_reasm2,
  input  bist_req_t                 bist_reasm3,
  output logic [63:0]               bist_rdata_conn_key,
  output logic [63:0]               bist_rdata_conn_state,
  output logic [63:0]               bist_rdata_reasm0,
  output logic [63:0]               bist_rdata_reasm1,
  output logic [63:0]               bist_rdata_reasm2,
  output logic [63:0]               bist_rdata_reasm3
);

  // TCP states and message phases of the conn_key row
  localparam logic [1:0] TCP_FREE = 2'd0;
  localparam logic [1:0] TCP_SYN_RCVD = 2'd1;
  localparam logic [1:0] TCP_ESTABLISHED = 2'd2;
  localparam logic [1:0] TCP_LAST_ACK = 2'd3;

  localparam logic [1:0] PHASE_NONE = 2'd0;
  localparam logic [1:0] PHASE_HEADER = 2'd1;
  localparam logic [1:0] PHASE_ANSWER = 2'd2;
  localparam logic [1:0] PHASE_COPY = 2'd3;

  // The SOME/IP error response carries its 16-byte header alone
  localparam logic [31:0] ERROR_LENGTH = 32'd16;

  typedef enum logic [3:0] {
    CONTEXT_IDLE,
    CONTEXT_READ,
    CONTEXT_READY,
    CONTEXT_RUN,
    CONTEXT_CHECK,
    CONTEXT_HEADER,
    CONTEXT_HEADER_WAIT,
    CONTEXT_LOOKUP,
    CONTEXT_LOOKUP_WAIT,
    CONTEXT_DECIDE,
    CONTEXT_WRITE,
    CONTEXT_DONE
  } context_state_t;

  typedef enum logic [3:0] {
    RULE_HOST,
    RULE_NONE,
    RULE_NOCONN,
    RULE_COLLIDE,
    RULE_BUSY,
    RULE_SYN_TAKE,
    RULE_SYN_RESEND,
    RULE_FINACK_RESEND,
    RULE_CHALLENGE,
    RULE_ESTABLISH,
    RULE_DATA,
    RULE_FIN,
    RULE_RST,
    RULE_FREE,
    RULE_NOSLOT
  } rule_t;

  typedef struct packed {
    context_state_t state;
    rule_t          rule;
    logic [7:0]     index;
    logic [31:0]    remote_ip;
    logic [15:0]    remote_port;
    logic [1:0]     served;
    logic           doip;
    logic [63:0]    key_row;
    logic [31:0]    next_expected;
    logic [31:0]    chip_sequence;
    logic           vlan_tagged;
    logic           fin;
    logic [15:0]    length;
    logic [15:0]    count;
    logic [1:0]     tcp_state;
    logic [1:0]     phase;
    logic [4:0]     slot;
    logic           slot_new;
    logic [9:0]     fill_start;
    logic [9:0]     total_start;
    logic           header_now;
    logic           header_bad;
    logic [9:0]     total;
    logic [31:0]    message_id;
    logic [31:0]    request_id;
    logic           answer;
    logic [4:0]     answer_template;
    logic [7:0]     answer_length;
    logic           good;
    logic           write;
    logic           forward;
    logic           respond;
    logic [4:0]     template_number;
    logic [31:0]    response_sequence;
  } context_t;

  // Input stage
  logic        stage0_valid;
  logic [1:0]  stage0_port;
  word_t       stage0_word;
  logic [5:0]  stage0_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage0_valid <= 1'b0;
      stage0_port <= 2'd0;
      stage0_word <= '0;
      stage0_index <= 6'd0;
    end else begin
      stage0_valid <= word_valid;
      stage0_port <= word_port;
      stage0_word <= word;
      stage0_index <= word_index;
    end
  end

  context_t [3:0] context_q;
  logic [3:0]     skip_q;
  logic [3:0]     skip_d;
  logic [3:0]     skip_ended_q;
  logic [3:0]     skip_ended_d;
  logic [3:0]     skip_good_q;
  logic [3:0]     skip_good_d;

  logic [3:0]     holds_entry;
  logic [3:0][63:0] decide_key_row;

  always_comb begin
    for (int port = 0; port < 4; port++) begin
      holds_entry[port] = context_q[port].state != CONTEXT_IDLE && context_q[port].state != CONTEXT_DONE;
    end
  end

  // Class event: hash, collision check and row read
  logic        class_served;
  logic [7:0]  class_index;
  logic        class_collide;
  logic        class_read;

  assign class_served = class_valid && ctx[class_port].frame_class == CLASS_TCP_SERVED && !port_reset[class_port];
  assign class_index = ctx[class_port].src_ip[7:0] ^ ctx[class_port].src_ip[15:8] ^ ctx[class_port].src_ip[23:16]
                     ^ ctx[class_port].src_ip[31:24] ^ ctx[class_port].src_port[7:0] ^ ctx[class_port].src_port[15:8];

  always_comb begin
    class_collide = context_q[class_port].state != CONTEXT_IDLE;
    for (int port = 0; port < 4; port++) begin
      if (port[1:0] != class_port && holds_entry[port] && context_q[port].index == class_index) begin
        class_collide = 1'b1;
      end
    end
  end

  assign class_read = class_served && !class_collide;

  // Connection tables
  logic        conn_key_enable;
  logic        conn_state_enable;
  logic        conn_write;
  logic [7:0]  conn_address;
  logic [63:0] conn_key_wdata;
  logic [63:0] conn_state_wdata;
  logic [63:0] conn_key_mask;
  logic [63:0] conn_state_mask;
  logic [63:0] conn_key_rdata;
  logic [63:0] conn_state_rdata;

  sram_1p #(.DEPTH(256), .WIDTH(64)) u_conn_key (
    .clk         (clk),
    .enable      (conn_key_enable),
    .write       (conn_write),
    .addr        (conn_address),
    .wdata       (conn_key_wdata),
    .wmask       (conn_key_mask),
    .rdata       (conn_key_rdata),
    .bist_en     (bist_conn_key.en),
    .bist_enable (bist_conn_key.enable),
    .bist_write  (bist_conn_key.write),
    .bist_addr   (bist_conn_key.address[7:0]),
    .bist_wdata  (bist_conn_key.data),
    .bist_mask   ({64{1'b1}})
  );

  sram_1p #(.DEPTH(256), .WIDTH(64)) u_conn_state (
    .clk         (clk),
    .enable      (conn_state_enable),
    .write       (conn_write),
    .addr        (conn_address),
    .wdata       (conn_state_wdata),
    .wmask       (conn_state_mask),
    .rdata       (conn_state_rdata),
    .bist_en     (bist_conn_state.en),
    .bist_enable (bist_conn_state.enable),
    .bist_write  (bist_conn_state.write),
    .bist_addr   (bist_conn_state.address[7:0]),
    .bist_wdata  (bist_conn_state.data),
    .bist_mask   ({64{1'b1}})
  );

  assign bist_rdata_conn_key = conn_key_rdata;
  assign bist_rdata_conn_state = conn_state_rdata;

  // Read tags: a read is registered, performed, then its data registered
  logic        conn_read_tag;
  logic        conn_read_spi;
  logic [1:0]  conn_read_port;
  logic        conn_data_tag;
  logic        conn_data_spi;
  logic [1:0]  conn_data_port;
  logic        conn_copy_tag;
  logic [1:0]  conn_copy_port;
  logic [63:0] key_read_q;
  logic [63:0] state_read_q;
  logic        conn_output_clock;

  clk_gate u_conn_output_gate (
    .clk         (clk),
    .enable      (conn_data_tag),
    .test_enable (test_enable),
    .gated_clk   (conn_output_clock)
  );

  always_ff @(posedge conn_output_clock) begin
    key_read_q <= conn_key_rdata;
    state_read_q <= conn_state_rdata;
  end

  // Write-back grant: reads first, then one write-back, then SPI
  logic [3:0]  write_grant;
  logic        write_granted;
  logic [1:0]  write_port;

  always_comb begin
    write_grant = 4'd0;
    write_granted = 1'b0;
    write_port = 2'd0;
    for (int port = 0; port < 4; port++) begin
      if (!class_read && !write_granted && context_q[port].state == CONTEXT_WRITE) begin
        write_grant[port] = 1'b1;
        write_granted = 1'b1;
        write_port = port[1:0];
      end
    end
  end

  // SPI access to the tables
  typedef enum logic [2:0] {
    TABLE_IDLE,
    TABLE_ISSUE,
    TABLE_PERFORM,
    TABLE_WAIT,
    TABLE_CAPTURE,
    TABLE_ACK,
    TABLE_RELEASE
  } table_state_t;

  table_state_t table_state;
  logic         table_conn;
  logic         table_key;
  logic         table_reasm;
  logic         table_other;
  logic [1:0]   table_bank;
  logic [8:0]   table_row;
  logic         table_high;
  logic         table_conn_issue;
  logic [3:0]   table_bank_issue;
  logic [31:0]  table_read_data;

  assign table_key = tbl_req.address[15:9] == 7'b0010_000;
  assign table_conn = table_key || tbl_req.address[15:9] == 7'b0010_010;
  assign table_reasm = tbl_req.address[15:12] == 4'h4;
  assign table_other = !table_conn && !table_reasm;
  assign table_bank = tbl_req.address[2:1];
  assign table_row = table_reasm ? tbl_req.address[11:3] : {1'b0, tbl_req.address[8:1]};
  assign table_high = tbl_req.address[0];

  assign table_conn_issue = table_state == TABLE_ISSUE && table_conn && !class_read && !write_granted;

  always_ff @(posedge clk or negedge table_rst_n) begin
    if (!table_rst_n) begin
      conn_key_enable <= 1'b0;
      conn_state_enable <= 1'b0;
      conn_write <= 1'b0;
      conn_address <= 8'd0;
      conn_key_wdata <= 64'd0;
      conn_state_wdata <= 64'd0;
      conn_key_mask <= 64'd0;
      conn_state_mask <= 64'd0;
      conn_read_tag <= 1'b0;
      conn_read_spi <= 1'b0;
      conn_read_port <= 2'd0;
    end else begin
      conn_key_enable <= 1'b0;
      conn_state_enable <= 1'b0;
      conn_write <= 1'b0;
      conn_read_tag <= 1'b0;
      conn_read_spi <= 1'b0;
      if (class_read) begin
        conn_key_enable <= 1'b1;
        conn_state_enable <= 1'b1;
        conn_address <= class_index;
        conn_read_tag <= 1'b1;
        conn_read_port <= class_port;
      end else if (write_granted) begin
        conn_key_enable <= 1'b1;
        conn_state_enable <= 1'b1;
        conn_write <= 1'b1;
        conn_address <= context_q[write_port].index;
        conn_key_mask <= {64{1'b1}};
        conn_state_mask <= {64{1'b1}};
        conn_key_wdata <= decide_key_row[write_port];
        conn_state_wdata <= {context_q[write_port].next_expected, context_q[write_port].chip_sequence};
      end else if (table_conn_issue) begin
        conn_key_enable <= table_key;
        conn_state_enable <= !table_key;
        conn_write <= tbl_req.write;
        conn_address <= table_row[7:0];
        conn_key_mask <= table_high ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
        conn_state_mask <= table_high ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
        conn_key_wdata <= {tbl_req.data, tbl_req.data};
        conn_state_wdata <= {tbl_req.data, tbl_req.data};
        conn_read_tag <= !tbl_req.write;
        conn_read_spi <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge table_rst_n) begin
    if (!table_rst_n) begin
      conn_data_tag <= 1'b0;
      conn_data_spi <= 1'b0;
      conn_data_port <= 2'd0;
      conn_copy_tag <= 1'b0;
      conn_copy_port <= 2'd0;
    end else begin
      conn_data_tag <= conn_read_tag;
      conn_data_spi <= conn_read_spi;
      conn_data_port <= conn_read_port;
      conn_copy_tag <= conn_data_tag && !conn_data_spi;
      conn_copy_port <= conn_data_port;
    end
  end

  // Reassembly banks
  logic [3:0]       bank_enable;
  logic [3:0]       bank_write;
  logic [3:0][8:0]  bank_address;
  logic [3:0][63:0] bank_wdata;
  logic [3:0][63:0] bank_mask;
  logic [3:0][63:0] bank_rdata;
  logic [3:0][63:0] bank_read_q;
  logic [3:0]       bank_read_tag;
  logic [3:0]       bank_data_tag;
  logic [3:0]       bank_output_clock;
  bist_req_t [3:0]  bist_reasm;

  assign bist_reasm[0] = bist_reasm0;
  assign bist_reasm[1] = bist_reasm1;
  assign bist_reasm[2] = bist_reasm2;
  assign bist_reasm[3] = bist_reasm3;
  assign bist_rdata_reasm0 = bank_rdata[0];
  assign bist_rdata_reasm1 = bank_rdata[1];
  assign bist_rdata_reasm2 = bank_rdata[2];
  assign bist_rdata_reasm3 = bank_rdata[3];

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    sram_1p #(.DEPTH(512), .WIDTH(64)) u_reasm (
      .clk         (clk),
      .enable      (bank_enable[bank]),
      .write       (bank_write[bank]),
      .addr        (bank_address[bank]),
      .wdata       (bank_wdata[bank]),
      .wmask       (bank_mask[bank]),
      .rdata       (bank_rdata[bank]),
      .bist_en     (bist_reasm[bank].en),
      .bist_enable (bist_reasm[bank].enable),
      .bist_write  (bist_reasm[bank].write),
      .bist_addr   (bist_reasm[bank].address),
      .bist_wdata  (bist_reasm[bank].data),
      .bist_mask   ({64{1'b1}})
    );

    clk_gate u_output_gate (
      .clk         (clk),
      .enable      (bank_data_tag[bank]),
      .test_enable (test_enable),
      .gated_clk   (bank_output_clock[bank])
    );

    always_ff @(posedge bank_output_clock[bank]) begin
      bank_read_q[bank] <= bank_rdata[bank];
    end
  end

  // Stage 1: the word being appended
  // The byte count of a last word is not used: the IP length bounds the payload
  logic        stage1_valid;
  logic [1:0]  stage1_port;
  /* verilator lint_off UNUSEDSIGNAL */
  word_t       stage1_word;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [5:0]  stage1_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage1_port <= 2'd0;
      stage1_word <= '0;
      stage1_index <= 6'd0;
    end else begin
      stage1_valid <= stage0_valid;
      stage1_port <= stage0_port;
      stage1_word <= stage0_word;
      stage1_index <= stage0_index;
    end
  end

  logic [5:0]  append_first_index;
  logic        append_active;
  logic [1:0]  append_lane_start;
  logic [2:0]  append_lane_bytes;
  logic [15:0] append_remaining;
  logic [2:0]  append_byte_count;
  logic [15:0] append_offset;
  logic [9:0]  append_offset_limited;
  logic [3:0]  append_bank_write;
  logic [3:0][8:0]  append_bank_address;
  logic [3:0][63:0] append_bank_data;
  logic [3:0][63:0] append_bank_mask;

  assign append_first_index = context_q[stage1_port].vlan_tagged ? 6'd14 : 6'd13;
  assign append_active = stage1_valid && context_q[stage1_port].state == CONTEXT_RUN
                      && context_q[stage1_port].rule == RULE_DATA && stage1_index >= append_first_index;
  assign append_lane_start = stage1_index == append_first_index ? 2'd2 : 2'd0;
  assign append_lane_bytes = 3'd4 - {1'b0, append_lane_start};
  assign append_remaining = context_q[stage1_port].length - context_q[stage1_port].count;
  assign append_offset = {6'd0, context_q[stage1_port].fill_start} + context_q[stage1_port].count;
  assign append_offset_limited = append_offset[15:10] != 6'd0 ? 10'h3FF : append_offset[9:0];

  always_comb begin
    append_byte_count = append_lane_bytes;
    if (append_remaining < {13'd0, append_lane_bytes}) begin
      append_byte_count = append_remaining[2:0];
    end
    if (!append_active) begin
      append_byte_count = 3'd0;
    end
  end

  tcp_append u_append (
    .data         (stage1_word.data),
    .lane_start   (append_lane_start),
    .byte_count   (append_byte_count),
    .offset       (append_offset_limited),
    .slot         (context_q[stage1_port].slot),
    .bank_write   (append_bank_write),
    .bank_address (append_bank_address),
    .bank_data    (append_bank_data),
    .bank_mask    (append_bank_mask)
  );

  // Header rows of a slot: row 0 in bank 0 and row 1 in bank 1, one address
  logic [3:0]  header_grant;
  logic        header_granted;
  logic [1:0]  header_port;
  logic        header_read_tag;
  logic [1:0]  header_read_port;
  logic        header_data_tag;
  logic [1:0]  header_data_port;
  logic        header_copy_tag;
  logic [1:0]  header_copy_port;

  always_comb begin
    header_grant = 4'd0;
    header_granted = 1'b0;
    header_port = 2'd0;
    for (int port = 0; port < 4; port++) begin
      if (!header_granted && !append_bank_write[0] && !append_bank_write[1]
          && context_q[port].state == CONTEXT_HEADER) begin
        header_grant[port] = 1'b1;
        header_granted = 1'b1;
        header_port = port[1:0];
      end
    end
  end

  // SPI takes a bank in a cycle that neither appends nor header reads use
  logic        table_reasm_issue;

  assign table_reasm_issue = table_state == TABLE_ISSUE && table_reasm && !append_bank_write[table_bank]
                          && !(header_granted && !table_bank[1]);

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      table_bank_issue[bank] = table_reasm_issue && table_bank == bank[1:0];
    end
  end

  logic [1:0] table_bank_data;

  always_ff @(posedge clk or negedge table_rst_n) begin
    if (!table_rst_n) begin
      bank_enable <= 4'd0;
      bank_write <= 4'd0;
      bank_address <= '0;
      bank_wdata <= '0;
      bank_mask <= '0;
      bank_read_tag <= 4'd0;
      header_read_tag <= 1'b0;
      header_read_port <= 2'd0;
    end else begin
      header_read_tag <= header_granted;
      header_read_port <= header_port;
      for (int bank = 0; bank < 4; bank++) begin
        bank_enable[bank] <= 1'b0;
        bank_write[bank] <= 1'b0;
        bank_read_tag[bank] <= 1'b0;
        if (append_bank_write[bank]) begin
          bank_enable[bank] <= 1'b1;
          bank_write[bank] <= 1'b1;
          bank_address[bank] <= append_bank_address[bank];
          bank_wdata[bank] <= append_bank_data[bank];
          bank_mask[bank] <= append_bank_mask[bank];
        end else if (header_granted && bank < 2) begin
          bank_enable[bank] <= 1'b1;
          bank_address[bank] <= {context_q[header_port].slot, 4'd0};
          bank_read_tag[bank] <= 1'b1;
        end else if (table_bank_issue[bank]) begin
          bank_enable[bank] <= 1'b1;
          bank_write[bank] <= tbl_req.write;
          bank_address[bank] <= table_row;
          bank_wdata[bank] <= {tbl_req.data, tbl_req.data};
          bank_mask[bank] <= table_high ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
          bank_read_tag[bank] <= !tbl_req.write;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge table_rst_n) begin
    if (!table_rst_n) begin
      bank_data_tag <= 4'd0;
      header_data_tag <= 1'b0;
      header_data_port <= 2'd0;
      header_copy_tag <= 1'b0;
      header_copy_port <= 2'd0;
      table_bank_data <= 2'd0;
    end else begin
      bank_data_tag <= bank_read_tag;
      header_data_tag <= header_read_tag;
      header_data_port <= header_read_port;
      header_copy_tag <= header_data_tag;
      header_copy_port <= header_data_port;
      table_bank_data <= table_bank;
    end
  end

  // Free slots and the fill of each message in progress
  logic [31:0]      slot_free;
  logic [31:0]      slot_allocate;
  logic [31:0]      slot_release;
  logic [4:0]       slot_lowest;
  logic             slot_available;
  logic [31:0][9:0] slot_fill;
  logic [31:0][9:0] slot_total;
  logic [31:0]      slot_update;
  logic [31:0][9:0] slot_fill_next;
  logic [31:0][9:0] slot_total_next;
  logic [31:0]      slot_clock;

  always_comb begin
    slot_lowest = 5'd0;
    slot_available = 1'b0;
    for (int slot = 31; slot >= 0; slot--) begin
      if (slot_free[slot]) begin
        slot_lowest = slot[4:0];
        slot_available = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_free <= {32{1'b1}};
    end else begin
      slot_free <= (slot_free & ~slot_allocate) | slot_release;
    end
  end

  for (genvar slot = 0; slot < 32; slot++) begin : g_slot
    clk_gate u_slot_gate (
      .clk         (clk),
      .enable      (slot_update[slot]),
      .test_enable (test_enable),
      .gated_clk   (slot_clock[slot])
    );

    always_ff @(posedge slot_clock[slot] or negedge rst_n) begin
      if (!rst_n) begin
        slot_fill[slot] <= 10'd0;
        slot_total[slot] <= 10'd0;
      end else begin
        slot_fill[slot] <= slot_fill_next[slot];
        slot_total[slot] <= slot_total_next[slot];
      end
    end
  end

  // Setup at the first payload word of stage 0
  logic        setup_valid;
  logic [1:0]  setup_port;
  /* verilator lint_off UNUSEDSIGNAL */
  frame_ctx_t  setup_frame;
  context_t    setup_context;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [5:0]  setup_index;
  logic        setup_match;
  logic        setup_syn;
  logic        setup_ack;
  logic        setup_fin;
  logic        setup_rst;
  logic [15:0] setup_length;
  logic        setup_in_order;
  logic [1:0]  setup_key_state;
  logic [4:0]  setup_key_slot;
  logic [1:0]  setup_key_phase;

  assign setup_port = stage0_port;
  assign setup_frame = ctx[stage0_port];
  assign setup_context = context_q[stage0_port];
  assign setup_index = setup_frame.vlan_tagged ? 6'd14 : 6'd13;
  assign setup_valid = stage0_valid && stage0_index == setup_index && !skip_q[stage0_port]
                    && (setup_context.state == CONTEXT_READY || setup_context.state == CONTEXT_READ);

  assign setup_key_state = setup_context.key_row[13:12];
  assign setup_key_slot = setup_context.key_row[11:7];
  assign setup_key_phase = setup_context.key_row[6:5];
  assign setup_match = setup_key_state != TCP_FREE && setup_context.key_row[63:32] == setup_context.remote_ip
                    && setup_context.key_row[31:16] == setup_context.remote_port
                    && setup_context.key_row[15:14] == setup_context.served;
  assign setup_syn = setup_frame.tcp_flags[1];
  assign setup_ack = setup_frame.tcp_flags[4];
  assign setup_fin = setup_frame.tcp_flags[0];
  assign setup_rst = setup_frame.tcp_flags[2];
  assign setup_length = setup_frame.ip_total_length > 16'd40 ? setup_frame.ip_total_length - 16'd40 : 16'd0;
  assign setup_in_order = setup_frame.tcp_seq == setup_context.next_expected;

  rule_t setup_action;
  logic         setup_establish;
  logic         setup_needs_slot;

  always_comb begin
    setup_action = RULE_NOCONN;
    setup_establish = 1'b0;
    if (setup_context.state == CONTEXT_READ) begin
      setup_action = RULE_BUSY;
    end else if (setup_rst) begin
      if (!setup_match) begin
        setup_action = RULE_NOCONN;
      end else if (setup_in_order) begin
        setup_action = RULE_RST;
      end else if (setup_key_state != TCP_SYN_RCVD) begin
        setup_action = RULE_CHALLENGE;
      end else begin
        setup_action = RULE_HOST;
      end
    end else if (setup_syn && !setup_ack) begin
      if (setup_key_state == TCP_FREE) begin
        setup_action = RULE_SYN_TAKE;
      end else if (!setup_match) begin
        setup_action = RULE_COLLIDE;
      end else if (setup_key_state == TCP_SYN_RCVD) begin
        setup_action = RULE_SYN_RESEND;
      end else if (setup_key_state == TCP_LAST_ACK) begin
        setup_action = RULE_FINACK_RESEND;
      end else begin
        setup_action = RULE_CHALLENGE;
      end
    end else if (!setup_match || setup_syn) begin
      setup_action = RULE_NOCONN;
    end else if (setup_key_state == TCP_LAST_ACK) begin
      if (setup_length != 16'd0 || setup_fin) begin
        setup_action = RULE_FINACK_RESEND;
      end else if (setup_frame.tcp_ack == setup_context.chip_sequence) begin
        setup_action = RULE_FREE;
      end else begin
        setup_action = RULE_NONE;
      end
    end else if (setup_key_state == TCP_SYN_RCVD && setup_frame.tcp_ack != setup_context.chip_sequence) begin
      setup_action = RULE_HOST;
    end else begin
      setup_establish = setup_key_state == TCP_SYN_RCVD;
      if (setup_length == 16'd0 && !setup_fin) begin
        setup_action = setup_establish ? RULE_ESTABLISH : RULE_NONE;
      end else if (!setup_in_order) begin
        setup_action = RULE_CHALLENGE;
      end else if (setup_length == 16'd0) begin
        setup_action = RULE_FIN;
      end else if (setup_key_phase == PHASE_NONE && !slot_available) begin
        setup_action = RULE_NOSLOT;
      end else begin
        setup_action = RULE_DATA;
      end
    end
  end

  assign setup_needs_slot = setup_valid && setup_action == RULE_DATA && setup_key_phase == PHASE_NONE;

  // Slot release of a finished message or a freed entry
  logic [3:0]       release_request;
  logic [3:0][4:0]  release_slot;
  logic [3:0]       slot_write_request;
  logic [3:0][4:0]  slot_write_slot;
  logic [3:0][9:0]  slot_write_fill;
  logic [3:0][9:0]  slot_write_total;

  always_comb begin
    slot_allocate = 32'd0;
    slot_release = 32'd0;
    slot_update = 32'd0;
    slot_fill_next = slot_fill;
    slot_total_next = slot_total;
    if (setup_needs_slot) begin
      slot_allocate[slot_lowest] = 1'b1;
      slot_update[slot_lowest] = 1'b1;
      slot_fill_next[slot_lowest] = 10'd0;
      slot_total_next[slot_lowest] = 10'd0;
    end
    for (int port = 0; port < 4; port++) begin
      if (release_request[port]) begin
        slot_release[release_slot[port]] = 1'b1;
      end
      if (slot_write_request[port]) begin
        slot_update[slot_write_slot[port]] = 1'b1;
        slot_fill_next[slot_write_slot[port]] = slot_write_fill[port];
        slot_total_next[slot_write_slot[port]] = slot_write_total[port];
      end
    end
  end

  // Filter lookup, one outstanding
  logic        lookup_busy;
  logic [1:0]  lookup_port;
  logic [3:0]  lookup_grant;
  logic        lookup_granted;
  logic [1:0]  lookup_next_port;

  always_comb begin
    lookup_grant = 4'd0;
    lookup_granted = 1'b0;
    lookup_next_port = 2'd0;
    for (int port = 0; port < 4; port++) begin
      if (!lookup_busy && !lookup_granted && context_q[port].state == CONTEXT_LOOKUP) begin
        lookup_grant[port] = 1'b1;
        lookup_granted = 1'b1;
        lookup_next_port = port[1:0];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_busy <= 1'b0;
      lookup_port <= 2'd0;
      trk_key_valid <= 1'b0;
      trk_key <= '0;
    end else begin
      trk_key_valid <= 1'b0;
      if (lookup_granted) begin
        lookup_busy <= 1'b1;
        lookup_port <= lookup_next_port;
        trk_key_valid <= 1'b1;
        trk_key.kind <= context_q[lookup_next_port].doip ? KIND_DOIP : KIND_METHOD;
        trk_key.key <= context_q[lookup_next_port].doip ? {16'd0, context_q[lookup_next_port].message_id[15:0]}
                                                       : context_q[lookup_next_port].message_id;
      end else if (trk_result_valid) begin
        lookup_busy <= 1'b0;
      end
    end
  end

  // Done output, one a cycle
  logic [3:0]  done_grant;
  logic        done_granted;
  logic [1:0]  done_port;
  logic [3:0]  skip_done_grant;

  always_comb begin
    done_grant = 4'd0;
    skip_done_grant = 4'd0;
    done_granted = 1'b0;
    done_port = 2'd0;
    for (int port = 0; port < 4; port++) begin
      if (!done_granted && context_q[port].state == CONTEXT_DONE) begin
        done_grant[port] = 1'b1;
        done_granted = 1'b1;
        done_port = port[1:0];
      end
    end
    for (int port = 0; port < 4; port++) begin
      if (!done_granted && skip_ended_q[port] && context_q[port].state == CONTEXT_IDLE) begin
        skip_done_grant[port] = 1'b1;
        done_granted = 1'b1;
        done_port = port[1:0];
      end
    end
  end


  // Decision of a drained segment, one port a cycle
  logic [3:0]  decide_grant;
  logic        decide_granted;
  logic [1:0]  decide_port;
  context_t    decide_current;
  context_t    decide_next;
  logic        decide_release;
  logic        decide_slot_write;
  logic [16:0] decide_fill_end;
  logic        decide_complete;
  logic [9:0]  decide_taken;
  logic [1:0]  decide_phase_after;
  logic [31:0] decide_isn;

  always_comb begin
    decide_grant = 4'd0;
    decide_granted = 1'b0;
    decide_port = 2'd0;
    for (int port = 0; port < 4; port++) begin
      if (!decide_granted && context_q[port].state == CONTEXT_DECIDE && !port_reset[port]) begin
        decide_grant[port] = 1'b1;
        decide_granted = 1'b1;
        decide_port = port[1:0];
      end
    end
  end

  assign decide_current = context_q[decide_port];
  assign decide_fill_end = {7'd0, decide_current.fill_start} + {1'b0, decide_current.length};
  assign decide_complete = !decide_current.header_bad && decide_current.total != 10'd0
                        && decide_fill_end >= {7'd0, decide_current.total};
  assign decide_taken = decide_complete ? decide_current.total - decide_current.fill_start : decide_current.length[9:0];
  assign decide_isn = cfg.isn_base ^ {decide_current.index, 24'd0};
  assign decide_phase_after = decide_current.header_now ? (decide_current.answer ? PHASE_ANSWER : PHASE_COPY)
                                                        : decide_current.phase;

  always_comb begin
    decide_next = decide_current;
    decide_release = 1'b0;
    decide_slot_write = 1'b0;
    decide_next.state = decide_current.write ? CONTEXT_WRITE : CONTEXT_DONE;
    decide_next.response_sequence = decide_current.chip_sequence;
    case (decide_current.rule)
      RULE_SYN_TAKE: begin
        decide_next.chip_sequence = decide_isn + 32'd1;
        decide_next.response_sequence = decide_isn;
        decide_next.respond = 1'b1;
        decide_next.template_number = cfg.synack_template;
        decide_next.write = 1'b1;
        decide_next.tcp_state = TCP_SYN_RCVD;
        decide_next.phase = PHASE_NONE;
        decide_next.slot = 5'd0;
        decide_next.state = CONTEXT_WRITE;
      end
      RULE_SYN_RESEND: begin
        decide_next.response_sequence = decide_current.chip_sequence - 32'd1;
        decide_next.respond = 1'b1;
        decide_next.template_number = cfg.synack_template;
      end
      RULE_FINACK_RESEND: begin
        decide_next.response_sequence = decide_current.chip_sequence - 32'd1;
        decide_next.respond = 1'b1;
        decide_next.template_number = cfg.finack_template;
      end
      RULE_CHALLENGE: begin
        decide_next.respond = 1'b1;
        decide_next.forward = 1'b1;
        decide_next.template_number = cfg.ack_template;
      end
      RULE_ESTABLISH: begin
        decide_next.tcp_state = TCP_ESTABLISHED;
        decide_next.write = 1'b1;
        decide_next.state = CONTEXT_WRITE;
      end
      RULE_FIN: begin
        decide_next.next_expected = decide_current.next_expected + 32'd1;
        decide_next.chip_sequence = decide_current.chip_sequence + 32'd1;
        decide_next.respond = 1'b1;
        decide_next.template_number = cfg.finack_template;
        decide_next.tcp_state = TCP_LAST_ACK;
        decide_next.write = 1'b1;
        decide_next.state = CONTEXT_WRITE;
      end
      RULE_RST, RULE_FREE: begin
        decide_release = decide_current.phase != PHASE_NONE;
        decide_next.forward = decide_current.rule == RULE_RST;
        decide_next.tcp_state = TCP_FREE;
        decide_next.phase = PHASE_NONE;
        decide_next.write = 1'b1;
        decide_next.state = CONTEXT_WRITE;
      end
      RULE_DATA: begin
        decide_next.write = 1'b1;
        decide_next.state = CONTEXT_WRITE;
        decide_next.tcp_state = TCP_ESTABLISHED;
        decide_next.respond = 1'b1;
        decide_next.forward = decide_phase_after == PHASE_COPY;
        if (decide_current.header_bad) begin
          decide_release = 1'b1;
          decide_next.forward = 1'b1;
          decide_next.template_number = cfg.rst_template;
          decide_next.tcp_state = TCP_FREE;
          decide_next.phase = PHASE_NONE;
        end else if (decide_complete) begin
          decide_release = 1'b1;
          decide_next.next_expected = decide_current.next_expected + {22'd0, decide_taken};
          decide_next.phase = PHASE_NONE;
          if (decide_phase_after == PHASE_ANSWER && decide_current.answer) begin
            decide_next.template_number = decide_current.answer_template;
            decide_next.chip_sequence = decide_current.chip_sequence + {24'd0, decide_current.answer_length};
          end else begin
            decide_next.forward = 1'b1;
            decide_next.template_number = cfg.error_template;
            decide_next.chip_sequence = decide_current.chip_sequence + ERROR_LENGTH;
          end
        end else begin
          decide_slot_write = 1'b1;
          decide_next.next_expected = decide_current.next_expected + {16'd0, decide_current.length};
          decide_next.phase = decide_phase_after == PHASE_NONE ? PHASE_HEADER : decide_phase_after;
          decide_next.template_number = cfg.ack_template;
          if (decide_current.fin) begin
            decide_next.next_expected = decide_current.next_expected + {16'd0, decide_current.length} + 32'd1;
            decide_next.chip_sequence = decide_current.chip_sequence + 32'd1;
            decide_next.template_number = cfg.finack_template;
            decide_next.tcp_state = TCP_LAST_ACK;
          end
        end
      end
      RULE_NOSLOT, RULE_NOCONN, RULE_COLLIDE, RULE_BUSY, RULE_HOST: begin
        decide_next.forward = 1'b1;
      end
      default: begin
      end
    endcase
  end

  // Per-port context
  for (genvar port = 0; port < 4; port++) begin : g_context
    context_t current;
    context_t next;
    logic     load;
    logic [16:0] fill_end;
    logic [31:0] header_length;
    logic [9:0]  header_total;
    logic [63:0] key_row_new;

    assign current = context_q[port];
    assign fill_end = {7'd0, current.fill_start} + {1'b0, current.length};
    assign header_length = bank_read_q[0][31:0];
    assign header_total = header_length[9:0] + 10'd8;

    always_comb begin
      next = current;
      load = 1'b0;
      release_request[port] = 1'b0;
      release_slot[port] = current.slot;
      slot_write_request[port] = 1'b0;
      slot_write_slot[port] = current.slot;
      slot_write_fill[port] = fill_end[9:0];
      slot_write_total[port] = current.total;
      key_row_new = {current.remote_ip, current.remote_port, current.served, current.tcp_state, current.slot,
                     current.phase, 5'd0};
      case (current.state)
        CONTEXT_IDLE: begin
          if (class_read && class_port == port) begin
            next = '0;
            next.state = CONTEXT_READ;
            next.index = class_index;
            next.remote_ip = ctx[port].src_ip;
            next.remote_port = ctx[port].src_port;
            next.served = ctx[port].served_index;
            next.doip = ctx[port].served_doip;
            load = 1'b1;
          end
        end
        CONTEXT_READ: begin
          if (conn_copy_tag && conn_copy_port == port) begin
            next.state = CONTEXT_READY;
            next.key_row = key_read_q;
            next.next_expected = state_read_q[63:32];
            next.chip_sequence = state_read_q[31:0];
            load = 1'b1;
          end
        end
        CONTEXT_CHECK: begin
          if (!current.good) begin
            release_request[port] = current.slot_new;
            next.state = CONTEXT_DONE;
            next.write = 1'b0;
          end else if (current.rule != RULE_DATA) begin
            next.state = CONTEXT_DECIDE;
          end else if (current.total_start == 10'd0 && fill_end >= 17'd16) begin
            next.header_now = 1'b1;
            next.state = CONTEXT_HEADER;
          end else if (current.total_start != 10'd0 && fill_end >= {7'd0, current.total_start}) begin
            next.state = CONTEXT_HEADER;
          end else begin
            next.state = CONTEXT_DECIDE;
          end
          load = 1'b1;
        end
        CONTEXT_HEADER: begin
          if (header_grant[port]) begin
            next.state = CONTEXT_HEADER_WAIT;
            load = 1'b1;
          end
        end
        CONTEXT_HEADER_WAIT: begin
          if (header_copy_tag && header_copy_port == port) begin
            next.message_id = bank_read_q[0][63:32];
            next.request_id = bank_read_q[1][63:32];
            if (current.header_now) begin
              next.header_bad = header_length > 32'd504 || header_length < 32'd8;
              next.total = header_total;
            end
            if (current.header_now || current.phase == PHASE_ANSWER) begin
              next.state = CONTEXT_LOOKUP;
            end else begin
              next.state = CONTEXT_DECIDE;
            end
            load = 1'b1;
          end
        end
        CONTEXT_LOOKUP: begin
          if (current.header_bad) begin
            next.state = CONTEXT_DECIDE;
            load = 1'b1;
          end else if (lookup_grant[port]) begin
            next.state = CONTEXT_LOOKUP_WAIT;
            load = 1'b1;
          end
        end
        CONTEXT_LOOKUP_WAIT: begin
          if (trk_result_valid && lookup_port == port) begin
            next.answer = trk_result.hit && trk_result.action == ACTION_RESPOND;
            next.answer_template = trk_result.template_number;
            next.answer_length = trk_result_length;
            next.state = CONTEXT_DECIDE;
            load = 1'b1;
          end
        end
        CONTEXT_DECIDE: begin
          if (decide_grant[port]) begin
            next = decide_next;
            release_request[port] = decide_release;
            slot_write_request[port] = decide_slot_write;
            slot_write_fill[port] = decide_fill_end[9:0];
            load = 1'b1;
          end
        end
        CONTEXT_WRITE: begin
          if (write_grant[port]) begin
            next.state = CONTEXT_DONE;
            load = 1'b1;
          end
        end
        CONTEXT_DONE: begin
          if (done_grant[port]) begin
            next = '0;
            load = 1'b1;
          end
        end
        default: begin
        end
      endcase

      // Setup and append of the segment's words
      if (setup_valid && setup_port == port) begin
        next.state = CONTEXT_RUN;
        next.rule = setup_action;
        next.vlan_tagged = setup_frame.vlan_tagged;
        next.fin = setup_fin;
        next.length = setup_length;
        next.count = 16'd0;
        next.tcp_state = setup_key_state;
        next.phase = setup_key_phase;
        next.slot = setup_needs_slot ? slot_lowest : setup_key_slot;
        next.slot_new = setup_needs_slot;
        next.fill_start = setup_key_phase == PHASE_NONE ? 10'd0 : slot_fill[setup_key_slot];
        next.total_start = setup_key_phase == PHASE_NONE ? 10'd0 : slot_total[setup_key_slot];
        next.total = next.total_start;
        if (setup_action == RULE_SYN_TAKE) begin
          next.next_expected = setup_frame.tcp_seq + 32'd1;
        end
        load = 1'b1;
      end
      if (append_active && stage1_port == port) begin
        next.count = current.count + {13'd0, append_byte_count};
        load = 1'b1;
      end
      if (stage1_valid && stage1_port == port && stage1_word.last && !skip_q[port]
          && (current.state == CONTEXT_RUN || current.state == CONTEXT_READY || current.state == CONTEXT_READ)) begin
        next.good = !stage1_word.error;
        next.state = CONTEXT_CHECK;
        if (current.state != CONTEXT_RUN) begin
          next.rule = RULE_BUSY;
        end
        load = 1'b1;
      end

      if (port_reset[port]) begin
        next = '0;
        load = current.state != CONTEXT_IDLE;
        release_request[port] = current.slot_new;
      end
    end

    assign decide_key_row[port] = key_row_new;

    logic context_clock;

    clk_gate u_context_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (test_enable),
      .gated_clk   (context_clock)
    );

    always_ff @(posedge context_clock or negedge rst_n) begin
      if (!rst_n) begin
        context_q[port] <= '0;
      end else begin
        context_q[port] <= next;
      end
    end
  end

  // Segments that are not processed
  always_comb begin
    skip_d = skip_q;
    skip_ended_d = skip_ended_q;
    skip_good_d = skip_good_q;
    if (class_served && class_collide) begin
      skip_d[class_port] = 1'b1;
    end
    if (stage1_valid && stage1_word.last && skip_q[stage1_port]) begin
      skip_d[stage1_port] = 1'b0;
      skip_ended_d[stage1_port] = 1'b1;
      skip_good_d[stage1_port] = !stage1_word.error;
    end
    for (int port = 0; port < 4; port++) begin
      if (skip_done_grant[port] || port_reset[port]) begin
        skip_ended_d[port] = 1'b0;
      end
      if (port_reset[port]) begin
        skip_d[port] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skip_q <= 4'd0;
      skip_ended_q <= 4'd0;
      skip_good_q <= 4'd0;
    end else begin
      skip_q <= skip_d;
      skip_ended_q <= skip_ended_d;
      skip_good_q <= skip_good_d;
    end
  end

  // Done and counter outputs
  /* verilator lint_off UNUSEDSIGNAL */
  context_t done_context;
  /* verilator lint_on UNUSEDSIGNAL */

  assign done_context = context_q[done_port];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trk_done_valid <= 1'b0;
      trk_done_port <= 2'd0;
      trk_decision <= '0;
      trk_message_id <= 32'd0;
      trk_request_id <= 32'd0;
      count_event <= '0;
    end else begin
      trk_done_valid <= done_granted;
      trk_done_port <= done_port;
      count_event <= '0;
      if (|skip_done_grant) begin
        trk_decision.forward_host <= skip_good_q[done_port];
        trk_decision.respond <= 1'b0;
        trk_decision.template_number <= 5'd0;
        trk_decision.seq <= 32'd0;
        trk_decision.ack <= 32'd0;
        count_event[done_port][COUNT_TRK_BUSY] <= skip_good_q[done_port];
      end else if (done_granted) begin
        trk_decision.forward_host <= done_context.good && done_context.forward;
        trk_decision.respond <= done_context.good && done_context.respond;
        trk_decision.template_number <= done_context.template_number;
        trk_decision.seq <= done_context.response_sequence;
        trk_decision.ack <= done_context.next_expected;
        trk_message_id <= done_context.message_id;
        trk_request_id <= done_context.request_id;
        if (done_context.good) begin
          count_event[done_port][COUNT_TRK_OOO] <= done_context.rule == RULE_CHALLENGE;
          count_event[done_port][COUNT_TRK_COLLIDE] <= done_context.rule == RULE_COLLIDE;
          count_event[done_port][COUNT_TRK_NOCONN] <= done_context.rule == RULE_NOCONN;
          count_event[done_port][COUNT_TRK_NOSLOT] <= done_context.rule == RULE_NOSLOT;
          count_event[done_port][COUNT_TRK_BUSY] <= done_context.rule == RULE_BUSY;
        end
      end
    end
  end

  // Table access state
  always_ff @(posedge clk or negedge table_rst_n) begin
    if (!table_rst_n) begin
      table_state <= TABLE_IDLE;
      table_read_data <= 32'd0;
    end else begin
      case (table_state)
        TABLE_IDLE: begin
          if (tbl_valid) begin
            table_state <= table_other ? TABLE_ACK : TABLE_ISSUE;
            table_read_data <= 32'd0;
          end
        end
        TABLE_ISSUE: begin
          if (table_conn_issue || table_reasm_issue) begin
            table_state <= tbl_req.write ? TABLE_ACK : TABLE_PERFORM;
          end
        end
        TABLE_PERFORM: begin
          table_state <= TABLE_WAIT;
        end
        TABLE_WAIT: begin
          table_state <= TABLE_CAPTURE;
        end
        TABLE_CAPTURE: begin
          if (table_reasm) begin
            table_read_data <= table_high ? bank_read_q[table_bank_data][63:32] : bank_read_q[table_bank_data][31:0];
          end else if (table_key) begin
            table_read_data <= table_high ? key_read_q[63:32] : key_read_q[31:0];
          end else begin
            table_read_data <= table_high ? state_read_q[63:32] : state_read_q[31:0];
          end
          table_state <= TABLE_ACK;
        end
        TABLE_ACK: begin
          table_state <= TABLE_RELEASE;
        end
        TABLE_RELEASE: begin
          if (!tbl_valid) begin
            table_state <= TABLE_IDLE;
          end
        end
        default: begin
          table_state <= TABLE_IDLE;
        end
      endcase
    end
  end

  assign tbl_ack = table_state == TABLE_ACK;
  assign tbl_rdata = table_read_data;

endmodule
