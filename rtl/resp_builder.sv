// Response builder
//
// Each port has two descriptor slots. A queued descriptor reads its template map at once, and a fixed pipeline adds the
// substituted fields to the map's checksum bases, so both checksums are in the slot a few cycles later. On a grant the
// port's oldest slot becomes active, its frame rows are read into a two-row buffer, and a shared two-cycle word stage
// picks one active port a cycle and substitutes addresses, IDs, sequence numbers and checksums into its next word.

module resp_builder
  import sfe_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              table_rst_n,
  input  logic [3:0]        port_reset,
  input  logic              test_enable,

  // Only the local MAC and IPv4 address of the configuration are read here
  /* verilator lint_off UNUSEDSIGNAL */
  input  config_t           cfg,
  /* verilator lint_on UNUSEDSIGNAL */

  // Descriptors from the filter
  input  logic              desc_valid,
  input  descriptor_t       desc,
  output logic [3:0]        desc_full,

  // TX scheduler
  output logic [3:0]        resp_pending,
  input  logic [3:0]        resp_grant,
  output logic [3:0]        resp_valid,
  output word_t [3:0]       resp_word,
  input  logic [3:0]        resp_ready,

  // Table access
  input  logic              tbl_valid,
  input  table_req_t        tbl_req,
  output logic              tbl_ack,
  output logic [31:0]       tbl_rdata,

  // Memory BIST
  input  bist_req_t         bist_tmpl0,
  input  bist_req_t         bist_tmpl1,
  output logic [63:0]       bist_rdata_tmpl0,
  output logic [63:0]       bist_rdata_tmpl1
);

  // Two frame rows for each port. A word may be taken from the SRAM output register in the cycle its row arrives,
  // and a row may be read in the cycle in which a word leaves the older row, so two rows keep one word a cycle.
  localparam int ROW_BUFFER = 2;

  // Request fields of a slot
  typedef struct packed {
    logic [4:0]  template_number;
    logic [11:0] vid;
    logic [47:0] dst_mac;
    logic [31:0] dst_ip;
    logic [15:0] src_port;
    logic [15:0] dst_port;
    logic [31:0] message_id;
    logic [31:0] request_id;
    logic [63:0] extra;
  } request_t;

  // Template map fields of a slot
  typedef struct packed {
    template_kind_t kind;
    logic           vlan_tagged;
    logic [8:0]     length;
  } map_t;

  // One's complement fold of a 17-bit sum of two 16-bit values
  function automatic logic [15:0] fold(input logic [16:0] sum);
    return sum[15:0] + {15'h0, sum[16]};
  endfunction

  // Template kind as the flags that the substitution tests
  typedef struct packed {
    logic tcp;
    logic someip;
    logic sd;
    logic tcp_someip;
  } kind_flags_t;

  function automatic kind_flags_t kind_flags(input template_kind_t kind);
    kind_flags_t flags;

    flags.tcp = kind == TMPL_TCP_CTRL || kind == TMPL_TCP_SOMEIP || kind == TMPL_TCP_PLAIN;
    flags.someip = kind == TMPL_UDP_SOMEIP;
    flags.sd = kind == TMPL_UDP_SD_ACK;
    flags.tcp_someip = kind == TMPL_TCP_SOMEIP;
    return flags;
  endfunction

  // Frame word with its substitutions
  // The template number of the request is not part of any word
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [31:0] compose(
    input logic [5:0]     position,
    input logic           vid_word,
    input kind_flags_t    flags,
    input logic [31:0]    template_data,
    input request_t       request,
    /* verilator lint_on UNUSEDSIGNAL */
    input logic [15:0] ident,
    input logic [47:0] local_mac,
    input logic [31:0] local_ip,
    input logic [15:0] ip_checksum,
    input logic [15:0] l4_checksum
  );
    logic [31:0] data;
    logic        tcp;
    logic        someip;
    logic        sd;
    logic        tcp_someip;

    tcp = flags.tcp;
    someip = flags.someip;
    sd = flags.sd;
    tcp_someip = flags.tcp_someip;

    data = template_data;
    if (vid_word) begin
      data = {template_data[31:12], request.vid};
    end else begin
      case (position)
        6'd0: data = request.dst_mac[47:16];
        6'd1: data = {request.dst_mac[15:0], local_mac[47:32]};
        6'd2: data = local_mac[31:0];
        6'd4: data = {template_data[31:16], ident};
        6'd6: data = {ip_checksum, local_ip[31:16]};
        6'd7: data = {local_ip[15:0], request.dst_ip[31:16]};
        6'd8: data = {request.dst_ip[15:0], request.src_port};
        6'd9: data = {request.dst_port, tcp ? request.extra[63:48] : template_data[15:0]};
        6'd10: begin
          if (tcp) begin
            data = request.extra[47:16];
          end else begin
            data = {l4_checksum, someip ? request.message_id[31:16] : template_data[15:0]};
          end
        end
        6'd11: begin
          if (tcp) begin
            data = {request.extra[15:0], template_data[15:0]};
          end else if (someip) begin
            data = {request.message_id[15:0], template_data[15:0]};
          end
        end
        6'd12: begin
          if (tcp) begin
            data = {template_data[31:16], l4_checksum};
          end else if (someip || sd) begin
            data = {template_data[31:16], request.request_id[31:16]};
          end
        end
        6'd13: begin
          if (tcp_someip) begin
            data = {template_data[31:16], request.message_id[31:16]};
          end else if (someip || sd) begin
            data = {request.request_id[15:0], template_data[15:0]};
          end
        end
        6'd14: begin
          if (tcp_someip) begin
            data = {request.message_id[15:0], template_data[15:0]};
          end
        end
        6'd15: begin
          if (tcp_someip) begin
            data = {template_data[31:16], request.request_id[31:16]};
          end
        end
        6'd16: begin
          if (tcp_someip) begin
            data = {request.request_id[15:0], template_data[15:0]};
          end
        end
        6'd17: begin
          if (sd) begin
            data = {template_data[31:16], request.extra[63:48]};
          end
        end
        6'd18: begin
          if (sd) begin
            data = {template_data[31:8], request.extra[23:16]};
          end
        end
        6'd19: begin
          if (sd) begin
            data = {request.extra[15:0], template_data[15:0]};
          end
        end
        6'd20: begin
          if (sd) begin
            data = {request.extra[47:32], template_data[15:0]};
          end
        end
        default: begin
        end
      endcase
    end
    return data;
  endfunction

  // Slot state
  logic [7:0]       slot_valid;
  logic [7:0]       slot_mapped;
  logic [7:0]       slot_summed;
  logic [3:0]       older;
  request_t [7:0]   slot_request;
  map_t [7:0]       slot_map;
  logic [7:0][15:0] slot_ip_checksum;
  logic [7:0][15:0] slot_l4_checksum;

  always_comb begin
    for (int port = 0; port < 4; port++) begin
      desc_full[port] = slot_valid[2 * port] && slot_valid[2 * port + 1];
    end
  end

  // The SD entry fields and the TCP numbers share one field of a slot. The filter sends the group that the request's
  // class does not use as zeros, and a template of the other group's kind is outside the specification.
  logic [63:0] desc_extra;

  assign desc_extra = {desc.tcp_seq, desc.tcp_ack} | {desc.sd_service, desc.sd_eventgroup, 8'h0, desc.sd_ttl};

  // Descriptor accept
  logic       accept;
  logic       accept_second;
  logic [2:0] accept_slot;
  logic       accept_memory;

  assign accept = desc_valid && !desc_full[desc.port] && !port_reset[desc.port];
  assign accept_second = slot_valid[{desc.port, 1'b0}];
  assign accept_slot = {desc.port, accept_second};
  assign accept_memory = desc.template_number[4];

  // IPv4 identification counter of each port, taken at accept. A slot does not keep its value: the served slot is
  // always the oldest of its port, so its value is the counter minus the number of slots the port holds.
  logic [3:0][15:0] ident;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ident <= '0;
    end else if (accept) begin
      ident[desc.port] <= ident[desc.port] + 16'd1;
    end
  end

  // Template SRAMs and their output registers
  logic [1:0]        memory_enable;
  logic [1:0]        memory_write;
  logic [1:0][8:0]   memory_address;
  logic [1:0][63:0]  memory_wdata;
  logic [1:0][63:0]  memory_wmask;
  logic [1:0][63:0]  memory_rdata;
  logic [1:0][63:0]  row;

  sram_1p #(
    .DEPTH (512),
    .WIDTH (64)
  ) u_tmpl0 (
    .clk         (clk),
    .enable      (memory_enable[0]),
    .write       (memory_write[0]),
    .addr        (memory_address[0]),
    .wdata       (memory_wdata[0]),
    .wmask       (memory_wmask[0]),
    .rdata       (memory_rdata[0]),
    .bist_en     (bist_tmpl0.en),
    .bist_enable (bist_tmpl0.enable),
    .bist_write  (bist_tmpl0.write),
    .bist_addr   (bist_tmpl0.address),
    .bist_wdata  (bist_tmpl0.data),
    .bist_mask   ({64{1'b1}})
  );

  sram_1p #(
    .DEPTH (512),
    .WIDTH (64)
  ) u_tmpl1 (
    .clk         (clk),
    .enable      (memory_enable[1]),
    .write       (memory_write[1]),
    .addr        (memory_address[1]),
    .wdata       (memory_wdata[1]),
    .wmask       (memory_wmask[1]),
    .rdata       (memory_rdata[1]),
    .bist_en     (bist_tmpl1.en),
    .bist_enable (bist_tmpl1.enable),
    .bist_write  (bist_tmpl1.write),
    .bist_addr   (bist_tmpl1.address),
    .bist_wdata  (bist_tmpl1.data),
    .bist_mask   ({64{1'b1}})
  );

  assign bist_rdata_tmpl0 = row[0];
  assign bist_rdata_tmpl1 = row[1];

  always_ff @(posedge clk) begin
    row <= memory_rdata;
  end

  // Active responses
  logic [3:0]         active;
  logic [3:0]         active_second;
  logic [3:0][5:0]    word_index;
  logic [3:0][4:0]    row_next;
  logic [3:0][1:0]    buffer_count;
  logic [3:0][1:0]    buffer_pending;
  logic [3:0]         buffer_write;
  logic [3:0]         buffer_read;
  logic [3:0][ROW_BUFFER-1:0][63:0] buffer;
  logic [3:0][2:0]    active_slot;
  logic [3:0][4:0]    active_template;
  logic [3:0]         active_memory;
  logic [3:0]         row_arrive;
  logic [3:0]         row_pop;
  logic [3:0]         word_odd;
  logic [3:0]         word_early;
  logic [3:0]         word_patched;
  logic [3:0]         active_mapped;
  logic [3:0]         active_summed;
  logic [3:0]         active_second_next;
  logic [7:0]         slot_mapped_next;
  logic [7:0]         slot_summed_next;
  logic [3:0]         buffer_empty;
  logic [3:0][1:0]    buffer_count_next;

  always_comb begin
    for (int port = 0; port < 4; port++) begin
      active_slot[port] = {2'(port), active_second[port]};
      active_memory[port] = active_template[port][4];
    end
  end

  // Last frame row and word count of each active response, registered from its map, or from the map being loaded
  // into its slot. They lag the grant by a cycle, which is safe: a frame has at least 15 words and 8 rows, and until
  // the map is loaded no more than rows 2 to 4 and words 0 to 2 are taken.
  logic [3:0][4:0] last_row;
  logic [3:0][6:0] word_count;

  // A port asks for a row while its buffer has room, or when it is full and one of its rows leaves in this cycle.
  // The second kind of request is decided late by the word pick, so it only enables a read that was arbitrated
  // without it, and its row number and pending count advance a cycle later (row_late). A full port cannot pop in two
  // cycles running while it still wants rows, so it asks for nothing in that cycle, and no row it read can arrive
  // before its count has advanced.
  logic [3:0] row_room;
  logic [3:0] row_full;
  logic [3:0] row_late;
  logic [3:0] row_step;

  always_comb begin
    for (int port = 0; port < 4; port++) begin
      logic more;

      more = active[port] && (active_mapped[port] ? row_next[port] <= last_row[port] : row_next[port] <= 5'd4);
      row_room[port] = more && !row_late[port] && 2'(buffer_count[port] + buffer_pending[port]) < 2'(ROW_BUFFER);
      row_full[port] = more && !row_late[port] && 2'(buffer_count[port] + buffer_pending[port]) == 2'(ROW_BUFFER);
    end
  end

  // Port use of each SRAM: map read, then frame rows, then table access
  logic       tbl_range;
  logic       tbl_busy;
  logic [1:0] issue_map;
  logic [1:0] issue_row;
  logic [1:0] issue_table;
  logic [1:0][1:0] row_port;
  logic [3:0] row_issued;
  logic [1:0] room_any;
  logic [1:0] full_any;
  logic [1:0] full_pop;
  logic [1:0] table_wanted;

  assign tbl_range = tbl_req.address[15:11] == 5'b00010;

  // Ports with room go first, then a full port that pops, then table access; a full port yields to the table
  always_comb begin
    row_issued = '0;
    row_step = row_late;
    for (int memory = 0; memory < 2; memory++) begin
      logic [1:0] room_port;
      logic [1:0] full_port;

      issue_map[memory] = accept && accept_memory == 1'(memory);
      room_any[memory] = 1'b0;
      full_any[memory] = 1'b0;
      room_port = '0;
      full_port = '0;
      for (int port = 3; port >= 0; port--) begin
        if (row_room[port] && active_memory[port] == 1'(memory)) begin
          room_any[memory] = 1'b1;
          room_port = 2'(port);
        end
        if (row_full[port] && active_memory[port] == 1'(memory)) begin
          full_any[memory] = 1'b1;
          full_port = 2'(port);
        end
      end
      row_port[memory] = room_any[memory] ? room_port : full_port;
      full_pop[memory] = row_pop[full_port];
      table_wanted[memory] = tbl_valid && tbl_range && !tbl_busy && tbl_req.address[10] == 1'(memory);
      issue_table[memory] = table_wanted[memory] && !issue_map[memory] && !room_any[memory];
      issue_row[memory] = !issue_map[memory]
                          && (room_any[memory] || (full_any[memory] && !table_wanted[memory] && full_pop[memory]));
      if (issue_row[memory]) begin
        row_issued[row_port[memory]] = 1'b1;
      end
      if (!issue_map[memory] && room_any[memory]) begin
        row_step[room_port] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_late <= '0;
    end else begin
      for (int port = 0; port < 4; port++) begin
        row_late[port] <= row_issued[port] && !row_step[port] && !port_reset[port];
      end
    end
  end

  // Template SRAM inputs
  // These registers take no asynchronous reset, because the macros' inputs may move only at a clock edge. The reset
  // turns the enables and writes off at the next edge, and addresses, data and masks keep their last values.
  logic [1:0]       enable_next;
  logic [1:0]       write_next;
  logic [1:0][8:0]  address_next;
  logic [1:0][63:0] wdata_next;
  logic [1:0][63:0] wmask_next;

  always_comb begin
    for (int memory = 0; memory < 2; memory++) begin
      enable_next[memory] = table_rst_n && (issue_map[memory] || issue_row[memory] || issue_table[memory]);
      write_next[memory] = table_rst_n && issue_table[memory] && tbl_req.write;
      wdata_next[memory] = {tbl_req.data, tbl_req.data};
      wmask_next[memory] = tbl_req.address[0] ? {32'hFFFF_FFFF, 32'h0} : {32'h0, 32'hFFFF_FFFF};
      if (issue_map[memory]) begin
        address_next[memory] = {desc.template_number[3:0], 5'd0};
      end else if (!issue_table[memory]) begin
        address_next[memory] = {active_template[row_port[memory]][3:0], row_next[row_port[memory]]};
      end else begin
        address_next[memory] = tbl_req.address[9:1];
      end
    end
  end

  always_ff @(posedge clk) begin
    memory_enable <= enable_next;
    memory_write <= write_next;
    memory_address <= address_next;
    memory_wdata <= wdata_next;
    memory_wmask <= wmask_next;
  end

  // Register inputs change only at a clock edge
  // A reset that cleared the issue state between edges could let an enable register take a write while an address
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

  // Read tags
  logic [1:0][3:1]      tag_row;
  logic [1:0][3:1][1:0] tag_port;
  logic [1:0][3:1]      tag_table;
  logic [3:1]           tag_half;
  logic [1:0][3:1]      tag_keep;

  always_comb begin
    for (int memory = 0; memory < 2; memory++) begin
      for (int stage = 1; stage <= 3; stage++) begin
        tag_keep[memory][stage] = !port_reset[tag_port[memory][stage]];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_row <= '0;
    end else begin
      for (int memory = 0; memory < 2; memory++) begin
        tag_row[memory][1] <= issue_row[memory] && !port_reset[row_port[memory]];
        tag_row[memory][2] <= tag_row[memory][1] && tag_keep[memory][1];
        tag_row[memory][3] <= tag_row[memory][2] && tag_keep[memory][2];
      end
    end
  end

  always_ff @(posedge clk or negedge table_rst_n) begin
    if (!table_rst_n) begin
      tag_table <= '0;
    end else begin
      for (int memory = 0; memory < 2; memory++) begin
        tag_table[memory] <= {tag_table[memory][2:1], issue_table[memory] && !tbl_req.write};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int memory = 0; memory < 2; memory++) begin
      tag_port[memory][1] <= row_port[memory];
      tag_port[memory][3:2] <= tag_port[memory][2:1];
    end
    tag_half[1] <= tbl_req.address[0];
    tag_half[3:2] <= tag_half[2:1];
  end

  // Table access
  logic table_write_done;

  assign table_write_done = |issue_table && tbl_req.write;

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
      end else if (|issue_table) begin
        tbl_busy <= 1'b1;
      end
      if (table_write_done) begin
        tbl_ack <= 1'b1;
      end
      for (int memory = 0; memory < 2; memory++) begin
        if (tag_table[memory][3]) begin
          tbl_ack <= 1'b1;
          tbl_rdata <= tag_half[3] ? row[memory][63:32] : row[memory][31:0];
        end
      end
    end
  end

  // Checksum pipeline, aligned so that the map arrives in its fourth stage. The sums are kept binary and wide
  // enough not to overflow, and they are folded to 16 bits only after the map's bases are added.
  logic [6:1]      sum_valid;
  logic [6:1][2:0] sum_slot;
  logic [2:1]      sum_memory;
  logic [2:0]      map_select;
  logic [6:1]      sum_keep;

  // First stage: request words
  logic [16:0] sum_source_ip;
  logic [17:0] sum_ip_1;
  logic [17:0] sum_common_1;
  logic [16:0] sum_message_1;
  logic [16:0] sum_request_1;
  logic [17:0] sum_extra_1;

  // Second and third stages
  logic [18:0] sum_ip_2;
  logic [18:0] sum_common_2;
  logic [17:0] sum_ids_2;
  logic [16:0] sum_request_2;
  logic [17:0] sum_extra_2;
  logic [18:0] sum_ip_3;
  logic [18:0] sum_common_3;
  logic [17:0] sum_ids_3;
  logic [16:0] sum_request_3;
  logic [17:0] sum_extra_3;

  // Fourth stage, with the map
  logic [19:0] sum_ip_4;
  logic [19:0] sum_common_4;
  logic [17:0] sum_ids_4;
  logic [17:0] sum_extra_4;
  logic        sum_udp_4;

  // Fifth and sixth stages
  logic [16:0] sum_ip_5;
  logic [20:0] sum_l4_5;
  logic        sum_udp_5;
  logic [15:0] checksum_ip_6;
  logic [16:0] sum_l4_6;
  logic        sum_udp_6;

  // Map in the fourth stage; its low bits are reserved
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]    map_row;
  /* verilator lint_on UNUSEDSIGNAL */
  map_t           map_new;
  logic           map_ids;
  logic           map_request;
  logic           map_extra;

  // Copies of the map's SRAM select, one for each field group of the map row
  for (genvar copy = 0; copy < 3; copy++) begin : g_map_select
    (* keep *)
    always_ff @(posedge clk) begin
      map_select[copy] <= sum_memory[2];
    end
  end

  assign map_row = {row[map_select[0]][63:51], row[map_select[1]][50:35], row[map_select[2]][34:19], 19'h0};
  assign map_new.kind = template_kind_t'(map_row[63:61]);
  assign map_new.vlan_tagged = map_row[60];
  // Template length held to 60 to 104 bytes
  // A longer template is cut to the limit, because the host head buffer is sized for the longest response. A
  // shorter one is sent as 60 bytes, since a frame of fewer than 4 words never reaches its last word and would hold
  // its transmitter for good.
  assign map_new.length = (map_row[59:51] > 9'(TEMPLATE_MAX_BYTES)) ? 9'(TEMPLATE_MAX_BYTES)
                          : (map_row[59:51] < 9'(TEMPLATE_MIN_BYTES)) ? 9'(TEMPLATE_MIN_BYTES) : map_row[59:51];
  assign map_ids = map_new.kind == TMPL_UDP_SOMEIP || map_new.kind == TMPL_TCP_SOMEIP;
  assign map_request = map_ids || map_new.kind == TMPL_UDP_SD_ACK;
  assign map_extra = map_new.kind == TMPL_UDP_SD_ACK || map_new.kind == TMPL_TCP_CTRL || map_new.kind == TMPL_TCP_SOMEIP
                     || map_new.kind == TMPL_TCP_PLAIN;

  always_comb begin
    for (int stage = 1; stage <= 6; stage++) begin
      sum_keep[stage] = !port_reset[sum_slot[stage][2:1]];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= '0;
    end else begin
      sum_valid[1] <= accept;
      for (int stage = 2; stage <= 6; stage++) begin
        sum_valid[stage] <= sum_valid[stage - 1] && sum_keep[stage - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    sum_slot[1] <= accept_slot;
    sum_memory[1] <= accept_memory;
    sum_slot[6:2] <= sum_slot[5:1];
    sum_memory[2] <= sum_memory[1];

    sum_source_ip <= 17'(cfg.local_ip[31:16]) + 17'(cfg.local_ip[15:0]);
    sum_ip_1 <= 18'(desc.dst_ip[31:16]) + 18'(desc.dst_ip[15:0]) + 18'(ident[desc.port]);
    sum_common_1 <= 18'(desc.dst_ip[31:16]) + 18'(desc.dst_ip[15:0]) + 18'(desc.src_port) + 18'(desc.dst_port);
    sum_message_1 <= 17'(desc.message_id[31:16]) + 17'(desc.message_id[15:0]);
    sum_request_1 <= 17'(desc.request_id[31:16]) + 17'(desc.request_id[15:0]);
    sum_extra_1 <= 18'(desc_extra[63:48]) + 18'(desc_extra[47:32]) + 18'(desc_extra[31:16]) + 18'(desc_extra[15:0]);

    sum_ip_2 <= 19'(sum_ip_1) + 19'(sum_source_ip);
    sum_common_2 <= 19'(sum_common_1) + 19'(sum_source_ip);
    sum_ids_2 <= 18'(sum_message_1) + 18'(sum_request_1);
    sum_request_2 <= sum_request_1;
    sum_extra_2 <= sum_extra_1;

    sum_ip_3 <= sum_ip_2;
    sum_common_3 <= sum_common_2;
    sum_ids_3 <= sum_ids_2;
    sum_request_3 <= sum_request_2;
    sum_extra_3 <= sum_extra_2;

    sum_ip_4 <= 20'(sum_ip_3) + 20'(map_row[50:35]);
    sum_common_4 <= 20'(sum_common_3) + 20'(map_row[34:19]);
    if (map_ids) begin
      sum_ids_4 <= sum_ids_3;
    end else if (map_request) begin
      sum_ids_4 <= 18'(sum_request_3);
    end else begin
      sum_ids_4 <= '0;
    end
    sum_extra_4 <= map_extra ? sum_extra_3 : '0;
    sum_udp_4 <= map_new.kind == TMPL_UDP_SOMEIP || map_new.kind == TMPL_UDP_PLAIN || map_new.kind == TMPL_UDP_SD_ACK;

    sum_ip_5 <= 17'(sum_ip_4[15:0]) + 17'(sum_ip_4[19:16]);
    sum_l4_5 <= 21'(sum_common_4) + 21'(sum_ids_4) + 21'(sum_extra_4);
    sum_udp_5 <= sum_udp_4;

    checksum_ip_6 <= ~fold(sum_ip_5);
    sum_l4_6 <= 17'(sum_l4_5[15:0]) + 17'(sum_l4_5[20:16]);
    sum_udp_6 <= sum_udp_5;
  end

  // Final L4 checksum; UDP sends a zero checksum as all ones
  logic [15:0] checksum_l4;

  always_comb begin
    checksum_l4 = ~fold(sum_l4_6);
    if (sum_udp_6 && checksum_l4 == 16'h0) begin
      checksum_l4 = 16'hFFFF;
    end
  end

  // Slot registers, each part gated by its own load
  logic [7:0] load_request;
  logic [7:0] load_map;
  logic [7:0] load_sums;

  for (genvar slot = 0; slot < 8; slot++) begin : g_slot
    logic     request_clk;
    logic     map_clk;
    logic     sums_clk;
    request_t request_kept;
    map_t     map_kept;
    logic [15:0] ip_kept;
    logic [15:0] l4_kept;

    assign load_request[slot] = accept && accept_slot == slot;
    assign load_map[slot] = sum_valid[3] && sum_keep[3] && sum_slot[3] == slot;
    assign load_sums[slot] = sum_valid[6] && sum_keep[6] && sum_slot[6] == slot;

    clk_gate u_request_gate (
      .clk         (clk),
      .enable      (load_request[slot]),
      .test_enable (test_enable),
      .gated_clk   (request_clk)
    );

    clk_gate u_map_gate (
      .clk         (clk),
      .enable      (load_map[slot]),
      .test_enable (test_enable),
      .gated_clk   (map_clk)
    );

    always_ff @(posedge request_clk) begin
      request_kept.template_number <= desc.template_number;
      request_kept.vid <= desc.vid;
      request_kept.dst_mac <= desc.dst_mac;
      request_kept.dst_ip <= desc.dst_ip;
      request_kept.src_port <= desc.src_port;
      request_kept.dst_port <= desc.dst_port;
      request_kept.message_id <= desc.message_id;
      request_kept.request_id <= desc.request_id;
      request_kept.extra <= desc_extra;
    end

    clk_gate u_sums_gate (
      .clk         (clk),
      .enable      (load_sums[slot]),
      .test_enable (test_enable),
      .gated_clk   (sums_clk)
    );

    always_ff @(posedge map_clk) begin
      map_kept <= map_new;
    end

    always_ff @(posedge sums_clk) begin
      ip_kept <= checksum_ip_6;
      l4_kept <= checksum_l4;
    end

    assign slot_request[slot] = request_kept;
    assign slot_map[slot] = map_kept;
    assign slot_ip_checksum[slot] = ip_kept;
    assign slot_l4_checksum[slot] = l4_kept;
  end

  // Frame size of each active response
  always_ff @(posedge clk) begin
    for (int port = 0; port < 4; port++) begin
      logic [8:0] length;

      length = load_map[active_slot[port]] ? map_new.length : slot_map[active_slot[port]].length;
      last_row[port] <= 5'd1 + 5'((length - 9'd1) >> 3);
      word_count[port] <= 7'((length + 9'd3) >> 2);
    end
  end

  // Word queues towards the scheduler, three words for each port. A word is counted when the word stage picks it and
  // written a cycle later, so the output looks only at written words, and the third word covers that cycle.
  localparam int QUEUE_WORDS = 3;

  logic [3:0][1:0]  queue_count;
  logic [3:0][1:0]  queue_written;
  logic [3:0][1:0]  queue_head;
  logic [3:0][1:0]  queue_tail;
  logic [3:0][1:0]  queue_tail_next;
  word_t [3:0][QUEUE_WORDS-1:0] queue;

  // Each queue feeds its own transmitter, so no shared output mux lies in front of the TX FIFOs
  always_comb begin
    for (int port = 0; port < 4; port++) begin
      resp_valid[port] = queue_written[port] != 2'd0;
      resp_word[port] = queue[port][queue_head[port]];
    end
  end

  // Word stage, first cycle: pick one active port and register what its word needs. Every candidate is made from
  // registers before the pick, so the pick drives only narrow selects.
  logic [3:0]        word_ready;
  logic [1:0]        word_pointer;
  logic              word_valid;
  logic [1:0]        word_port;
  logic [3:0]        word_pick;
  map_t [3:0]        candidate_map;
  logic [3:0][31:0]  candidate_template;
  logic [3:0]        candidate_last;
  logic [3:0][1:0]   candidate_bytes;
  logic [3:0][5:0]   candidate_position;
  logic [3:0]        candidate_vid_word;
  kind_flags_t [3:0] candidate_flags;

  always_comb begin
    for (int port = 0; port < 4; port++) begin
      logic [63:0] candidate_row;

      candidate_map[port] = slot_map[active_slot[port]];
      candidate_row = buffer_empty[port] ? row[active_memory[port]] : buffer[port][buffer_read[port]];
      candidate_template[port] = word_odd[port] ? candidate_row[31:0] : candidate_row[63:32];
      candidate_last[port] = word_index[port] >= 6'd3 && {1'b0, word_index[port]} == word_count[port] - 7'd1;
      candidate_bytes[port] = candidate_last[port] ? 2'(candidate_map[port].length - 9'd1) : 2'd3;
      candidate_position[port] = (candidate_map[port].vlan_tagged && word_index[port] >= 6'd4)
                                 ? word_index[port] - 6'd1 : word_index[port];
      candidate_vid_word[port] = candidate_map[port].vlan_tagged && word_index[port] == 6'd3;
      candidate_flags[port] = kind_flags(candidate_map[port].kind);
    end
  end

  always_comb begin
    for (int port = 0; port < 4; port++) begin
      word_ready[port] = active[port] && queue_count[port] != 2'(QUEUE_WORDS)
                         && (word_early[port]
                             || (active_mapped[port] && (buffer_count[port] != 2'd0 || row_arrive[port])
                                 && (!word_patched[port] || active_summed[port])));
    end
    word_valid = 1'b0;
    word_port = word_pointer;
    for (int offset = 3; offset >= 0; offset--) begin
      if (word_ready[2'(word_pointer + 2'(offset))]) begin
        word_valid = 1'b1;
        word_port = 2'(word_pointer + 2'(offset));
      end
    end
  end

  // One-hot pick for the state of each port and the late row requests. It gives the port that the loop above
  // gives, from a one-hot copy of the pointer, in fewer gates than the decode of word_port.
  logic [3:0] word_order;

  always_comb begin
    for (int port = 0; port < 4; port++) begin
      word_pick[port] = word_ready[port]
                        && !(word_ready[(port + 3) % 4] && !word_order[port])
                        && !(word_ready[(port + 2) % 4] && !word_order[port] && !word_order[(port + 3) % 4])
                        && !(word_ready[(port + 1) % 4] && word_order[(port + 1) % 4]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_pointer <= '0;
    end else if (word_valid) begin
      word_pointer <= word_port + 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_order <= 4'b0001;
    end else if (word_valid) begin
      word_order <= {word_pick[2:0], word_pick[3]};
    end
  end

  logic word_last;

  assign word_last = candidate_last[word_port];

  // Word stage, second cycle: one substitution for all ports
  localparam int SELECT_COPIES = 18;

  logic [SELECT_COPIES-1:0][2:0] compose_slot;
  logic [3:0][QUEUE_WORDS-1:0]   compose_entry;
  request_t                      compose_request;
  logic [15:0]                   compose_ip_checksum;
  logic [15:0]                   compose_l4_checksum;
  logic [5:0]                    compose_position;
  logic                          compose_vid_word;
  kind_flags_t                   compose_flags;
  logic [31:0]                   compose_template;
  logic                          compose_last;
  logic [1:0]                    compose_bytes;
  logic [15:0]                   compose_ident;
  logic [15:0]                   compose_counter;
  logic [1:0]                    compose_held;
  word_t                         word;

  // Copies of the slot select, one for each 16-bit slot field, so that no select drives the whole word
  for (genvar copy = 0; copy < SELECT_COPIES; copy++) begin : g_select
    (* keep *)
    always_ff @(posedge clk) begin
      compose_slot[copy] <= active_slot[word_port];
    end
  end

  // Queue entry that the picked word goes to, so that each entry's load is one register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compose_entry <= '0;
    end else begin
      for (int port = 0; port < 4; port++) begin
        for (int entry = 0; entry < QUEUE_WORDS; entry++) begin
          compose_entry[port][entry] <= word_pick[port] && !port_reset[port] && queue_tail_next[port] == 2'(entry);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    compose_counter <= ident[word_port];
    compose_held <= slot_valid[2 * word_port +: 2];
    compose_position <= candidate_position[word_port];
    compose_vid_word <= candidate_vid_word[word_port];
    compose_flags <= candidate_flags[word_port];
    compose_template <= candidate_template[word_port];
    compose_last <= word_last;
    compose_bytes <= candidate_bytes[word_port];
  end

  always_comb begin
    compose_request.template_number = '0;
    compose_request.dst_mac = {slot_request[compose_slot[0]].dst_mac[47:32], slot_request[compose_slot[1]].dst_mac[31:16],
                               slot_request[compose_slot[2]].dst_mac[15:0]};
    compose_request.dst_ip = {slot_request[compose_slot[3]].dst_ip[31:16], slot_request[compose_slot[4]].dst_ip[15:0]};
    compose_request.src_port = slot_request[compose_slot[5]].src_port;
    compose_request.dst_port = slot_request[compose_slot[6]].dst_port;
    compose_request.message_id = {slot_request[compose_slot[7]].message_id[31:16],
                                  slot_request[compose_slot[8]].message_id[15:0]};
    compose_request.request_id = {slot_request[compose_slot[9]].request_id[31:16],
                                  slot_request[compose_slot[10]].request_id[15:0]};
    compose_request.extra = {slot_request[compose_slot[11]].extra[63:48], slot_request[compose_slot[12]].extra[47:32],
                             slot_request[compose_slot[13]].extra[31:16], slot_request[compose_slot[14]].extra[15:0]};
    compose_request.vid = slot_request[compose_slot[15]].vid;
    compose_ip_checksum = slot_ip_checksum[compose_slot[16]];
    compose_l4_checksum = slot_l4_checksum[compose_slot[17]];
  end

  // The served slot is the oldest of its port, so its identification is the counter less the slots held, both taken
  // at the pick. Only word 4 carries it, and the end of the response cannot come at that pick.
  assign compose_ident = compose_counter - 16'(compose_held[0]) - 16'(compose_held[1]);

  assign word.last = compose_last;
  assign word.error = 1'b0;
  assign word.bytes = compose_bytes;
  assign word.data = compose(compose_position, compose_vid_word, compose_flags, compose_template, compose_request,
                             compose_ident, cfg.local_mac, cfg.local_ip, compose_ip_checksum, compose_l4_checksum);

  // Pushes, pops and row arrivals of each port
  logic [3:0] queue_push;
  logic [3:0] queue_pop;

  always_comb begin
    for (int port = 0; port < 4; port++) begin
      queue_push[port] = word_pick[port];
      queue_pop[port] = resp_valid[port] && resp_ready[port];
      row_pop[port] = word_pick[port] && word_index[port] >= 6'd3 && (word_index[port][0] || candidate_last[port]);
    end
  end

  // Row arrivals by port, registered beside the read tags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_arrive <= '0;
    end else begin
      for (int port = 0; port < 4; port++) begin
        row_arrive[port] <= 1'b0;
        for (int memory = 0; memory < 2; memory++) begin
          if (tag_row[memory][2] && tag_keep[memory][2] && tag_port[memory][2] == 2'(port)) begin
            row_arrive[port] <= 1'b1;
          end
        end
      end
    end
  end

  // Queue updates
  logic [3:0] queue_write;

  always_comb begin
    for (int port = 0; port < 4; port++) begin
      queue_write[port] = |compose_entry[port];
      queue_tail_next[port] = queue_tail[port];
      if (port_reset[port]) begin
        queue_tail_next[port] = '0;
      end else if (queue_write[port]) begin
        queue_tail_next[port] = (queue_tail[port] == 2'(QUEUE_WORDS - 1)) ? 2'd0 : queue_tail[port] + 2'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= '0;
      queue_written <= '0;
      queue_head <= '0;
      queue_tail <= '0;
    end else begin
      for (int port = 0; port < 4; port++) begin
        queue_tail[port] <= queue_tail_next[port];
        if (port_reset[port]) begin
          queue_count[port] <= '0;
          queue_written[port] <= '0;
          queue_head[port] <= '0;
        end else begin
          queue_count[port] <= queue_count[port] + 2'(queue_push[port]) - 2'(queue_pop[port]);
          queue_written[port] <= queue_written[port] + 2'(queue_write[port]) - 2'(queue_pop[port]);
          if (queue_pop[port]) begin
            queue_head[port] <= (queue_head[port] == 2'(QUEUE_WORDS - 1)) ? 2'd0 : queue_head[port] + 2'd1;
          end
        end
      end
    end
  end

  // Queue entries, each gated by its own load. An entry is written even in the cycle its port goes into reset,
  // which clears the counts that would show it.
  for (genvar port = 0; port < 4; port++) begin : g_queue
    for (genvar entry = 0; entry < QUEUE_WORDS; entry++) begin : g_entry
      logic  entry_clk;
      word_t entry_word;

      clk_gate u_entry_gate (
        .clk         (clk),
        .enable      (compose_entry[port][entry]),
        .test_enable (test_enable),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_word <= word;
      end

      assign queue[port][entry] = entry_word;
    end
  end

  // Row buffers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_count <= '0;
      buffer_pending <= '0;
      buffer_write <= '0;
      buffer_read <= '0;
    end else begin
      for (int port = 0; port < 4; port++) begin
        if (port_reset[port] || (resp_grant[port] && resp_pending[port])) begin
          buffer_count[port] <= '0;
          buffer_pending[port] <= '0;
          buffer_write[port] <= 1'b0;
          buffer_read[port] <= 1'b0;
        end else begin
          buffer_count[port] <= buffer_count_next[port];
          buffer_pending[port] <= buffer_pending[port] + 2'(row_step[port]) - 2'(row_arrive[port]);
          if (row_arrive[port]) begin
            buffer_write[port] <= !buffer_write[port];
          end
          if (row_pop[port]) begin
            buffer_read[port] <= !buffer_read[port];
          end
        end
      end
    end
  end

  always_comb begin
    for (int port = 0; port < 4; port++) begin
      if (port_reset[port] || (resp_grant[port] && resp_pending[port])) begin
        buffer_count_next[port] = '0;
      end else begin
        buffer_count_next[port] = buffer_count[port] + 2'(row_arrive[port]) - 2'(row_pop[port]);
      end
    end
  end

  // Empty state of each buffer for the row selects alone
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_empty <= '1;
    end else begin
      for (int port = 0; port < 4; port++) begin
        buffer_empty[port] <= buffer_count_next[port] == 2'd0;
      end
    end
  end

  // Buffer entries, each gated by its own load. A port's rows all come from the SRAM of its template.
  for (genvar port = 0; port < 4; port++) begin : g_buffer
    for (genvar entry = 0; entry < ROW_BUFFER; entry++) begin : g_entry
      logic        entry_clk;
      logic [63:0] entry_row;

      clk_gate u_entry_gate (
        .clk         (clk),
        .enable      (row_arrive[port] && buffer_write[port] == 1'(entry)),
        .test_enable (test_enable),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_row <= row[active_memory[port]];
      end

      assign buffer[port][entry] = entry_row;
    end
  end

  // Grants, progress and slot release
  logic [3:0] finish;

  always_comb begin
    for (int port = 0; port < 4; port++) begin
      // A descriptor may be granted in the cycle it is accepted
      resp_pending[port] = !active[port] && queue_count[port] == 2'd0 && !port_reset[port]
                           && (slot_valid[2 * port] || slot_valid[2 * port + 1] || (accept && desc.port == 2'(port)));
      finish[port] = word_pick[port] && candidate_last[port];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= '0;
      active_second <= '0;
      active_template <= '0;
      word_index <= '0;
      row_next <= '0;
    end else begin
      for (int port = 0; port < 4; port++) begin
        // A grant needs an idle port out of reset, so it never meets a finish
        if (port_reset[port] || finish[port]) begin
          active[port] <= 1'b0;
        end else if (resp_grant[port] && resp_pending[port]) begin
          active[port] <= 1'b1;
        end
        if (resp_grant[port] && resp_pending[port]) begin
          active_second[port] <= active_second_next[port];
          active_template[port] <= (slot_valid[2 * port] || slot_valid[2 * port + 1])
                                   ? slot_request[{2'(port), older[port]}].template_number : desc.template_number;
          word_index[port] <= '0;
          row_next[port] <= 5'd2;
        end else begin
          if (word_pick[port]) begin
            word_index[port] <= word_index[port] + 6'd1;
          end
          if (row_step[port]) begin
            row_next[port] <= row_next[port] + 5'd1;
          end
        end
      end
    end
  end

  // Words 0 to 2 need no template row, and words from 6 on need the checksums
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_early <= '0;
      word_patched <= '0;
    end else begin
      for (int port = 0; port < 4; port++) begin
        if (resp_grant[port] && resp_pending[port]) begin
          word_early[port] <= 1'b1;
          word_patched[port] <= 1'b0;
        end else if (word_pick[port]) begin
          word_early[port] <= word_index[port] < 6'd2;
          word_patched[port] <= word_index[port] >= 6'd5;
        end
      end
    end
  end

  // Copy of the low bit of each word index, for the half selects alone
  for (genvar port = 0; port < 4; port++) begin : g_odd
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        word_odd[port] <= 1'b0;
      end else if (resp_grant[port] && resp_pending[port]) begin
        word_odd[port] <= 1'b0;
      end else if (word_pick[port]) begin
        word_odd[port] <= !word_odd[port];
      end
    end
  end

  // Next map and sum states, and the active slot's copies of them for the word and row requests
  always_comb begin
    for (int port = 0; port < 4; port++) begin
      for (int second = 0; second < 2; second++) begin
        if (port_reset[port] || (finish[port] && active_second[port] == 1'(second))) begin
          slot_mapped_next[2 * port + second] = 1'b0;
          slot_summed_next[2 * port + second] = 1'b0;
        end else begin
          slot_mapped_next[2 * port + second] = load_map[2 * port + second]
                                                || (slot_mapped[2 * port + second] && !load_request[2 * port + second]);
          slot_summed_next[2 * port + second] = load_sums[2 * port + second]
                                                || (slot_summed[2 * port + second] && !load_request[2 * port + second]);
        end
      end
      active_second_next[port] = active_second[port];
      if (resp_grant[port] && resp_pending[port]) begin
        active_second_next[port] = (slot_valid[2 * port] || slot_valid[2 * port + 1]) ? older[port] : accept_second;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= '0;
      slot_mapped <= '0;
      slot_summed <= '0;
      active_mapped <= '0;
      active_summed <= '0;
      older <= '0;
    end else begin
      slot_mapped <= slot_mapped_next;
      slot_summed <= slot_summed_next;
      for (int port = 0; port < 4; port++) begin
        for (int second = 0; second < 2; second++) begin
          if (port_reset[port] || (finish[port] && active_second[port] == 1'(second))) begin
            slot_valid[2 * port + second] <= 1'b0;
          end else if (load_request[2 * port + second]) begin
            slot_valid[2 * port + second] <= 1'b1;
          end
        end
        active_mapped[port] <= slot_mapped_next[{2'(port), active_second_next[port]}];
        active_summed[port] <= slot_summed_next[{2'(port), active_second_next[port]}];

        // The older slot is the one a finished response leaves, or the only one queued
        if (finish[port]) begin
          older[port] <= !active_second[port];
        end else if (accept && desc.port == 2'(port) && !slot_valid[{2'(port), !accept_second}]) begin
          older[port] <= accept_second;
        end
      end
    end
  end

endmodule
