// Frame parser. Words of the four ports arrive interleaved, one a cycle, and each
// port keeps its own word index, parse state and frame context. A field is taken
// from its fixed word (one word later behind a VLAN tag), and a field that
// straddles two words is written half by half, so the context carries the first
// half. Class, lookup key and end of frame leave registered with the word that
// decides them, and the word's fields are only meaningful with their valid flags.

module frame_parser
  import sfe_pkg::word_t;
  import sfe_pkg::frame_class_t;
  import sfe_pkg::frame_ctx_t;
  import sfe_pkg::lookup_req_t;
  import sfe_pkg::config_t;
  import sfe_pkg::CLASS_OTHER;
  import sfe_pkg::CLASS_SOMEIP;
  import sfe_pkg::CLASS_SD;
  import sfe_pkg::CLASS_DOIP;
  import sfe_pkg::CLASS_NOTIFY;
  import sfe_pkg::CLASS_TCP_SERVED;
  import sfe_pkg::CLASS_TCP_OTHER;
  import sfe_pkg::CLASS_TCP_LOCAL;
  import sfe_pkg::KIND_METHOD;
  import sfe_pkg::KIND_EVENTGROUP;
  import sfe_pkg::KIND_DOIP;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic [3:0]       port_reset,
  // Only the local address, the UDP ports and the served TCP ports are used here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  config_t          cfg,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic             in_valid,
  input  logic [1:0]       in_port,
  input  logic [3:0]       in_select,
  input  word_t            in_word,
  input  logic [31:0]      in_context_data,
  output logic             word_valid,
  output logic [1:0]       word_port,
  output word_t            word,
  output logic [5:0]       word_index,
  output frame_ctx_t [3:0] ctx,
  output logic             class_valid,
  output logic [1:0]       class_port,
  output logic             key_valid,
  output logic [1:0]       key_port,
  output lookup_req_t      key,
  output logic             end_valid,
  output logic [1:0]       end_port,
  output logic             end_good
);

  typedef enum logic [1:0] {
    PENDING_NONE   = 2'd0,
    PENDING_SOMEIP = 2'd1,
    PENDING_SD     = 2'd2,
    PENDING_DOIP   = 2'd3
  } pending_t;

  typedef struct packed {
    logic [5:0]   index;
    logic         vlan_tagged;
    logic         ipv4;
    logic         udp;
    logic         tcp;
    logic         dst_high_match;
    logic         addressed;
    logic         src_high_match;
    logic         src_local;
    logic         src_served;
    frame_class_t frame_class;
    logic         class_done;
    pending_t     pending;
    logic         sd_layout;
    logic [1:0]   served_index;
    logic         served_doip;
  } parse_state_t;

  localparam parse_state_t STATE_INIT = '{
    index: 6'd0,
    frame_class: CLASS_OTHER,
    pending: PENDING_NONE,
    default: '0
  };

  // Context field groups, one clock gate each, by the word that writes them
  localparam int GROUP_MAC_HIGH   = 0;
  localparam int GROUP_MAC_LOW    = 1;
  localparam int GROUP_VID        = 2;
  localparam int GROUP_IP_LENGTH  = 3;
  localparam int GROUP_SRC_IP     = 4;
  localparam int GROUP_IP_HALVES  = 5;
  localparam int GROUP_DST_IP     = 6;
  localparam int GROUP_DST_PORT   = 7;
  localparam int GROUP_SEQ_LOW    = 8;
  localparam int GROUP_MESSAGE    = 9;
  localparam int GROUP_REQUEST    = 10;
  localparam int GROUP_SESSION    = 11;
  localparam int GROUP_TYPE       = 12;
  localparam int GROUP_SERVICE    = 13;
  localparam int GROUP_TTL_HIGH   = 14;
  localparam int GROUP_TTL_LOW    = 15;
  localparam int GROUP_EVENTGROUP = 16;
  localparam int GROUPS           = 17;

  parse_state_t state [4];
  parse_state_t current;
  parse_state_t start;
  parse_state_t next;


  logic [31:0]       data;
  logic              live;
  logic [5:0]        index;
  logic              vlan_tagged;
  logic              tag_here;
  logic [GROUPS-1:0] group_hit;
  logic [3:0]        state_enable;
  logic [3:0]        state_clk;
  logic [3:0][GROUPS-1:0] group_enable;
  logic [3:0][GROUPS-1:0] group_clk;

  logic at_ethertype;
  logic at_flags;
  logic at_dst_high;
  logic at_dst_low;
  logic at_dst_port;
  logic at_doip_version;
  logic at_message_low;
  logic at_message_type;
  logic at_entries_high;
  logic at_entries_low;
  logic at_options_count;
  logic at_options_high;
  logic at_option_length;
  logic at_option_type;
  logic at_option_end;

  logic              ethertype_ok;
  logic              fragment;
  logic              protocol_udp;
  logic              protocol_tcp;
  logic              from_host;
  logic [3:0]        served_match;
  logic [3:0]        served_first;
  logic              served_doip;
  logic [3:0]        served_source_match;
  logic              decide;
  frame_class_t      decided_class;
  logic              key_here;
  lookup_req_t       key_next;
  logic [31:0]       current_message_id;

  assign data = in_word.data;

  // Port selects
  logic [31:0] selected_message_id;
  logic [15:0] selected_sd_service;
  logic [15:0] selected_sd_eventgroup;
  logic        selected_doip;
  logic        selected_sd;

  always_comb begin
    current = '0;
    selected_message_id = '0;
    selected_sd_service = '0;
    selected_sd_eventgroup = '0;
    selected_doip = 1'b0;
    selected_sd = 1'b0;
    for (int p = 0; p < 4; p++) begin
      if (in_select[p]) begin
        current = current | state[p];
        selected_message_id = selected_message_id | ctx[p].message_id;
        selected_sd_service = selected_sd_service | ctx[p].sd_service;
        selected_sd_eventgroup = selected_sd_eventgroup | ctx[p].sd_eventgroup;
        selected_doip = selected_doip | (state[p].frame_class == CLASS_DOIP);
        selected_sd = selected_sd | (state[p].frame_class == CLASS_SD);
      end
    end
  end

  assign live = in_valid && ((in_select & port_reset) == 4'b0);
  assign from_host = in_select[3];

  // Word position
  assign start = (current.index == 6'd0) ? STATE_INIT : current;
  assign index = current.index;
  assign vlan_tagged = start.vlan_tagged;
  assign tag_here = (index == 6'd3) && (data[31:16] == 16'h8100);

  // Untagged position, one word later behind a tag
  function automatic logic at_position(input logic [5:0] position, input logic [5:0] word_number, input logic is_tagged);
    return is_tagged ? (word_number == position + 6'd1) : (word_number == position);
  endfunction

  assign at_ethertype = ((index == 6'd3) && !tag_here) || ((index == 6'd4) && vlan_tagged);
  assign at_flags = at_position(6'd5, index, vlan_tagged);
  assign at_dst_high = at_position(6'd7, index, vlan_tagged);
  assign at_dst_low = at_position(6'd8, index, vlan_tagged);
  assign at_dst_port = at_position(6'd9, index, vlan_tagged);
  assign at_doip_version = at_position(6'd10, index, vlan_tagged);
  assign at_message_low = at_position(6'd11, index, vlan_tagged);
  assign at_message_type = at_position(6'd14, index, vlan_tagged);
  assign at_entries_high = at_position(6'd15, index, vlan_tagged);
  assign at_entries_low = at_position(6'd16, index, vlan_tagged);
  assign at_options_count = at_position(6'd17, index, vlan_tagged);
  assign at_options_high = at_position(6'd20, index, vlan_tagged);
  assign at_option_length = at_position(6'd21, index, vlan_tagged);
  assign at_option_type = at_position(6'd22, index, vlan_tagged);
  assign at_option_end = at_position(6'd24, index, vlan_tagged);

  assign group_hit[GROUP_MAC_HIGH] = (index == 6'd1);
  assign group_hit[GROUP_MAC_LOW] = (index == 6'd2);
  assign group_hit[GROUP_VID] = (index == 6'd3);
  assign group_hit[GROUP_IP_LENGTH] = at_position(6'd4, index, vlan_tagged);
  assign group_hit[GROUP_SRC_IP] = at_position(6'd6, index, vlan_tagged);
  assign group_hit[GROUP_IP_HALVES] = at_dst_high;
  assign group_hit[GROUP_DST_IP] = at_dst_low;
  assign group_hit[GROUP_DST_PORT] = at_dst_port;
  assign group_hit[GROUP_SEQ_LOW] = at_doip_version;
  assign group_hit[GROUP_MESSAGE] = at_message_low;
  assign group_hit[GROUP_REQUEST] = at_position(6'd12, index, vlan_tagged);
  assign group_hit[GROUP_SESSION] = at_position(6'd13, index, vlan_tagged);
  assign group_hit[GROUP_TYPE] = at_message_type;
  assign group_hit[GROUP_SERVICE] = at_options_count;
  assign group_hit[GROUP_TTL_HIGH] = at_position(6'd18, index, vlan_tagged);
  assign group_hit[GROUP_TTL_LOW] = at_position(6'd19, index, vlan_tagged);
  assign group_hit[GROUP_EVENTGROUP] = at_options_high;

  // Field checks on the current word
  assign ethertype_ok = (data[31:16] == 16'h0800) && (data[15:12] == 4'd4) && (data[11:8] == 4'd5);
  assign fragment = data[29] || (data[28:16] != 13'd0);
  assign protocol_udp = (data[7:0] == 8'd17);
  assign protocol_tcp = (data[7:0] == 8'd6);

  always_comb begin
    served_match = 4'b0;
    for (int i = 0; i < 4; i++) begin
      served_match[i] = cfg.served[i][17] && (cfg.served[i][15:0] == data[31:16]);
      served_source_match[i] = cfg.served[i][17] && (cfg.served[i][15:0] == data[15:0]);
    end
  end

  // Lowest served match one-hot, so the DoIP flag does not wait for the encoded index
  assign served_first = served_match & {~|served_match[2:0], ~|served_match[1:0], ~served_match[0], 1'b1};

  always_comb begin
    served_doip = 1'b0;
    for (int i = 0; i < 4; i++) begin
      served_doip = served_doip | (served_first[i] && cfg.served[i][16]);
    end
  end

  assign current_message_id = {selected_message_id[31:16], data[31:16]};

  // Parse state update and class decision
  always_comb begin
    next = start;
    decide = 1'b0;
    decided_class = CLASS_OTHER;
    key_here = 1'b0;

    // The class is known by the key's word, so it alone chooses the key, and the key register takes it with every word.
    // The class is decoded for each port ahead of the port select, and a first word, whose class is not yet known,
    // never carries a key.
    if (selected_doip) begin
      key_next = '{kind: KIND_DOIP, key: {16'h0, data[31:16]}};
    end else if (selected_sd) begin
      key_next = '{kind: KIND_EVENTGROUP, key: {selected_sd_service, selected_sd_eventgroup}};
    end else begin
      key_next = '{kind: KIND_METHOD, key: selected_message_id};
    end

    if (index == 6'd3) begin
      next.vlan_tagged = tag_here;
    end

    // A second tag leaves the frame without the single tag that the VLAN rule needs
    if ((index == 6'd4) && vlan_tagged && (data[31:16] == 16'h8100)) begin
      next.vlan_tagged = 1'b0;
    end

    if (at_ethertype) begin
      next.ipv4 = ethertype_ok;
      if (!ethertype_ok) begin
        decide = 1'b1;
      end
    end

    if (at_flags && start.ipv4) begin
      next.udp = protocol_udp;
      next.tcp = protocol_tcp;
      if (fragment) begin
        next.ipv4 = 1'b0;
      end
      if (fragment || !(protocol_udp || protocol_tcp)) begin
        decide = 1'b1;
      end
    end

    // Source address and port, for host segments of the chip's own connections
    if (group_hit[GROUP_SRC_IP]) begin
      next.src_high_match = (data[15:0] == cfg.local_ip[31:16]);
    end

    if (at_dst_high) begin
      next.dst_high_match = (data[15:0] == cfg.local_ip[31:16]);
      next.src_local = start.ipv4 && start.src_high_match && (data[31:16] == cfg.local_ip[15:0]);
    end

    if (at_dst_low) begin
      next.addressed = start.ipv4 && start.dst_high_match && (data[31:16] == cfg.local_ip[15:0]);
      next.src_served = served_source_match != 4'b0;
    end

    // Destination port: TCP is decided here, UDP waits for its payload
    if (at_dst_port && !start.class_done) begin
      if (start.tcp) begin
        decide = 1'b1;
        decided_class = CLASS_TCP_OTHER;
        if (from_host && start.src_local && start.src_served) begin
          decided_class = CLASS_TCP_LOCAL;
        end
        if (start.addressed && !from_host && (served_match != 4'b0)) begin
          decided_class = CLASS_TCP_SERVED;
          next.served_index = served_match[0] ? 2'd0 : served_match[1] ? 2'd1 : served_match[2] ? 2'd2 : 2'd3;
          next.served_doip = served_doip;
        end
      end else if (data[31:16] == cfg.someip_port) begin
        if (start.addressed || from_host) begin
          next.pending = PENDING_SOMEIP;
        end else begin
          decide = 1'b1;
        end
      end else if (data[31:16] == cfg.sd_port) begin
        if (start.addressed && !from_host) begin
          next.pending = PENDING_SD;
        end else begin
          decide = 1'b1;
        end
      end else if (data[31:16] == cfg.doip_port) begin
        if (start.addressed) begin
          next.pending = PENDING_DOIP;
        end else begin
          decide = 1'b1;
        end
      end else begin
        decide = 1'b1;
      end
    end

    if (at_doip_version && (start.pending == PENDING_DOIP)) begin
      decide = 1'b1;
      if ((data[15:8] == 8'h02) && (data[7:0] == 8'hFD)) begin
        decided_class = CLASS_DOIP;
      end
    end

    if (at_message_low && (start.pending == PENDING_SD)) begin
      decide = 1'b1;
      if (current_message_id == 32'hFFFF_8100) begin
        decided_class = CLASS_SD;
        next.sd_layout = 1'b1;
      end
    end

    if (at_message_low && (start.frame_class == CLASS_DOIP)) begin
      key_here = 1'b1;
    end

    if (at_message_type && (start.pending == PENDING_SOMEIP)) begin
      decide = 1'b1;
      if (start.addressed && ((data[31:24] == 8'h00) || (data[31:24] == 8'h01))) begin
        decided_class = CLASS_SOMEIP;
        key_here = 1'b1;
      end else if (from_host && (data[31:24] == 8'h02)) begin
        decided_class = CLASS_NOTIFY;
        key_here = 1'b1;
      end
    end

    // Single SubscribeEventgroup entry with one IPv4 endpoint option
    // The key waits for the option's last byte (byte 97, the second of its word), since a frame that ends before it
    // is not in the subscribe layout and goes to the host.
    if (start.frame_class == CLASS_SD) begin
      if (at_entries_high) begin
        next.sd_layout = start.sd_layout && (data[15:0] == 16'd0);
      end
      if (at_entries_low) begin
        next.sd_layout = start.sd_layout && (data[31:16] == 16'd16) && (data[15:8] == 8'h06) && (data[7:0] == 8'h00);
      end
      if (at_options_count) begin
        next.sd_layout = start.sd_layout && (data[23:16] == 8'h10);
      end
      if (at_options_high) begin
        next.sd_layout = start.sd_layout && (data[15:0] == 16'd0);
      end
      if (at_option_length) begin
        next.sd_layout = start.sd_layout && (data[31:16] == 16'd12) && (data[15:0] == 16'd9);
      end
      if (at_option_type) begin
        next.sd_layout = start.sd_layout && (data[31:24] == 8'h04);
      end
      if (at_option_end && start.sd_layout && (in_word.bytes != 2'd0)) begin
        key_here = 1'b1;
      end
    end

    if (decide) begin
      next.class_done = 1'b1;
      next.pending = PENDING_NONE;
      next.frame_class = decided_class;
    end

    if (in_word.last) begin
      next.index = 6'd0;
    end else if (index != 6'd63) begin
      next.index = index + 6'd1;
    end
  end

  // Parse state per port
  generate
    for (genvar p = 0; p < 4; p++) begin : g_state
      parse_state_t state_register;

      assign state[p] = state_register;
      assign state_enable[p] = (in_valid && in_select[p]) || port_reset[p];

      clk_gate u_state_gate (
        .clk         (clk),
        .enable      (state_enable[p]),
        .test_enable (test_enable),
        .gated_clk   (state_clk[p])
      );

      always_ff @(posedge state_clk[p] or negedge rst_n) begin
        if (!rst_n) begin
          state_register <= STATE_INIT;
        end else if (port_reset[p]) begin
          state_register <= STATE_INIT;
        end else begin
          state_register <= next;
        end
      end
    end
  endgenerate

  // Context fields per port
  generate
    for (genvar p = 0; p < 4; p++) begin : g_context
      logic [15:0] src_mac_high;
      logic [31:0] src_mac_low;
      logic [11:0] vid;
      logic [15:0] ip_total_length;
      logic [15:0] src_ip_high;
      logic [15:0] src_ip_low;
      logic [15:0] dst_ip_high;
      logic [15:0] dst_ip_low;
      logic [15:0] src_port;
      logic [15:0] dst_port;
      logic [15:0] tcp_seq_high;
      logic [15:0] tcp_seq_low;
      logic [15:0] message_id_high;
      logic [15:0] message_id_low;
      logic [7:0]  tcp_flags;
      logic [15:0] request_id_high;
      logic [15:0] request_id_low;
      logic [7:0]  message_type;
      logic [15:0] sd_service;
      logic [7:0]  sd_ttl_high;
      logic [15:0] sd_ttl_low;
      logic [15:0] sd_eventgroup;
      logic [31:0] message_id;

      for (genvar g = 0; g < GROUPS; g++) begin : g_group
        assign group_enable[p][g] = live && in_select[p] && group_hit[g];

        clk_gate u_group_gate (
          .clk         (clk),
          .enable      (group_enable[p][g]),
          .test_enable (test_enable),
          .gated_clk   (group_clk[p][g])
        );
      end

      always_ff @(posedge group_clk[p][GROUP_MAC_HIGH] or negedge rst_n) begin
        if (!rst_n) begin
          src_mac_high <= '0;
        end else begin
          src_mac_high <= in_context_data[15:0];
        end
      end

      always_ff @(posedge group_clk[p][GROUP_MAC_LOW] or negedge rst_n) begin
        if (!rst_n) begin
          src_mac_low <= '0;
        end else begin
          src_mac_low <= in_context_data;
        end
      end

      always_ff @(posedge group_clk[p][GROUP_VID] or negedge rst_n) begin
        if (!rst_n) begin
          vid <= '0;
        end else begin
          vid <= tag_here ? in_context_data[11:0] : 12'd0;
        end
      end

      always_ff @(posedge group_clk[p][GROUP_IP_LENGTH] or negedge rst_n) begin
        if (!rst_n) begin
          ip_total_length <= '0;
        end else begin
          ip_total_length <= in_context_data[31:16];
        end
      end

      always_ff @(posedge group_clk[p][GROUP_SRC_IP] or negedge rst_n) begin
        if (!rst_n) begin
          src_ip_high <= '0;
        end else begin
          src_ip_high <= in_context_data[15:0];
        end
      end

      always_ff @(posedge group_clk[p][GROUP_IP_HALVES] or negedge rst_n) begin
        if (!rst_n) begin
          src_ip_low <= '0;
          dst_ip_high <= '0;
        end else begin
          src_ip_low <= in_context_data[31:16];
          dst_ip_high <= in_context_data[15:0];
        end
      end

      always_ff @(posedge group_clk[p][GROUP_DST_IP] or negedge rst_n) begin
        if (!rst_n) begin
          dst_ip_low <= '0;
          src_port <= '0;
        end else begin
          dst_ip_low <= in_context_data[31:16];
          src_port <= in_context_data[15:0];
        end
      end

      always_ff @(posedge group_clk[p][GROUP_DST_PORT] or negedge rst_n) begin
        if (!rst_n) begin
          dst_port <= '0;
          tcp_seq_high <= '0;
        end else begin
          dst_port <= in_context_data[31:16];
          tcp_seq_high <= in_context_data[15:0];
        end
      end

      always_ff @(posedge group_clk[p][GROUP_SEQ_LOW] or negedge rst_n) begin
        if (!rst_n) begin
          tcp_seq_low <= '0;
          message_id_high <= '0;
        end else begin
          tcp_seq_low <= in_context_data[31:16];
          message_id_high <= in_context_data[15:0];
        end
      end

      always_ff @(posedge group_clk[p][GROUP_MESSAGE] or negedge rst_n) begin
        if (!rst_n) begin
          message_id_low <= '0;
          tcp_flags <= '0;
        end else begin
          message_id_low <= in_context_data[31:16];
          tcp_flags <= in_context_data[7:0];
        end
      end

      always_ff @(posedge group_clk[p][GROUP_REQUEST] or negedge rst_n) begin
        if (!rst_n) begin
          request_id_high <= '0;
        end else begin
          request_id_high <= in_context_data[15:0];
        end
      end

      always_ff @(posedge group_clk[p][GROUP_SESSION] or negedge rst_n) begin
        if (!rst_n) begin
          request_id_low <= '0;
        end else begin
          request_id_low <= in_context_data[31:16];
        end
      end

      always_ff @(posedge group_clk[p][GROUP_TYPE] or negedge rst_n) begin
        if (!rst_n) begin
          message_type <= '0;
        end else begin
          message_type <= in_context_data[31:24];
        end
      end

      always_ff @(posedge group_clk[p][GROUP_SERVICE] or negedge rst_n) begin
        if (!rst_n) begin
          sd_service <= '0;
        end else begin
          sd_service <= in_context_data[15:0];
        end
      end

      always_ff @(posedge group_clk[p][GROUP_TTL_HIGH] or negedge rst_n) begin
        if (!rst_n) begin
          sd_ttl_high <= '0;
        end else begin
          sd_ttl_high <= in_context_data[7:0];
        end
      end

      always_ff @(posedge group_clk[p][GROUP_TTL_LOW] or negedge rst_n) begin
        if (!rst_n) begin
          sd_ttl_low <= '0;
        end else begin
          sd_ttl_low <= in_context_data[31:16];
        end
      end

      always_ff @(posedge group_clk[p][GROUP_EVENTGROUP] or negedge rst_n) begin
        if (!rst_n) begin
          sd_eventgroup <= '0;
        end else begin
          sd_eventgroup <= in_context_data[31:16];
        end
      end

      assign message_id = {message_id_high, message_id_low};

      // The TCP acknowledgement and the DoIP payload type share bytes with the message ID.
      assign ctx[p].port = 2'(p);
      assign ctx[p].vlan_tagged = state[p].vlan_tagged;
      assign ctx[p].vid = vid;
      assign ctx[p].src_mac = {src_mac_high, src_mac_low};
      assign ctx[p].ipv4 = state[p].ipv4;
      assign ctx[p].src_ip = {src_ip_high, src_ip_low};
      assign ctx[p].dst_ip = {dst_ip_high, dst_ip_low};
      assign ctx[p].addressed = state[p].addressed;
      assign ctx[p].ip_total_length = ip_total_length;
      assign ctx[p].src_port = src_port;
      assign ctx[p].dst_port = dst_port;
      assign ctx[p].frame_class = state[p].frame_class;
      assign ctx[p].message_id = message_id;
      assign ctx[p].request_id = {request_id_high, request_id_low};
      assign ctx[p].message_type = message_type;
      assign ctx[p].doip_type = message_id[15:0];
      assign ctx[p].sd_service = sd_service;
      assign ctx[p].sd_eventgroup = sd_eventgroup;
      assign ctx[p].sd_ttl = {sd_ttl_high, sd_ttl_low};
      assign ctx[p].tcp_seq = {tcp_seq_high, tcp_seq_low};
      assign ctx[p].tcp_ack = message_id;
      assign ctx[p].tcp_flags = tcp_flags;
      assign ctx[p].served_index = state[p].served_index;
      assign ctx[p].served_doip = state[p].served_doip;
    end
  endgenerate

  // Output registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_port <= 2'd0;
      word <= '0;
      word_index <= 6'd0;
      class_valid <= 1'b0;
      class_port <= 2'd0;
      key_valid <= 1'b0;
      key_port <= 2'd0;
      key <= '0;
      end_valid <= 1'b0;
      end_port <= 2'd0;
      end_good <= 1'b0;
    end else begin
      word_valid <= in_valid;
      class_valid <= in_valid && (decide || (in_word.last && !start.class_done));
      key_valid <= live && key_here;
      end_valid <= in_valid && in_word.last;
      word_port <= in_port;
      word <= in_word;
      word_index <= index;
      class_port <= in_port;
      end_port <= in_port;
      end_good <= !in_word.error;
      key_port <= in_port;
      key <= key_next;
    end
  end

endmodule
