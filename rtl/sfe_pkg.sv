// Shared types of the Chaves-SFE core
package sfe_pkg;

  // Stream word: {last, error, bytes, data}
  typedef struct packed {
    logic        last;
    logic        error;
    logic [1:0]  bytes;
    logic [31:0] data;
  } word_t;

  // Frame classes found by the parser
  typedef enum logic [2:0] {
    CLASS_OTHER      = 3'd0,
    CLASS_SOMEIP     = 3'd1,
    CLASS_SD         = 3'd2,
    CLASS_DOIP       = 3'd3,
    CLASS_NOTIFY     = 3'd4,
    CLASS_TCP_SERVED = 3'd5,
    CLASS_TCP_OTHER  = 3'd6,
    CLASS_TCP_LOCAL  = 3'd7
  } frame_class_t;

  // Filter entry kinds and actions
  typedef enum logic [1:0] {
    KIND_METHOD     = 2'd0,
    KIND_EVENTGROUP = 2'd1,
    KIND_DOIP       = 2'd2
  } key_kind_t;

  typedef enum logic [2:0] {
    ACTION_HOST         = 3'd0,
    ACTION_RESPOND      = 3'd1,
    ACTION_RESPOND_HOST = 3'd2,
    ACTION_DROP         = 3'd3,
    ACTION_FANOUT       = 3'd4
  } action_t;

  // Template kinds
  typedef enum logic [2:0] {
    TMPL_UDP_SOMEIP = 3'd0,
    TMPL_UDP_PLAIN  = 3'd1,
    TMPL_UDP_SD_ACK = 3'd2,
    TMPL_TCP_CTRL   = 3'd3,
    TMPL_TCP_SOMEIP = 3'd4,
    TMPL_TCP_PLAIN  = 3'd5
  } template_kind_t;

  // Per-port frame context, filled by the parser as words pass
  typedef struct packed {
    logic [1:0]   port;
    logic         vlan_tagged;
    logic [11:0]  vid;
    logic [47:0]  src_mac;
    logic         ipv4;
    logic [31:0]  src_ip;
    logic [31:0]  dst_ip;
    logic         addressed;
    logic [15:0]  ip_total_length;
    logic [15:0]  src_port;
    logic [15:0]  dst_port;
    frame_class_t frame_class;
    logic [31:0]  message_id;
    logic [31:0]  request_id;
    logic [7:0]   message_type;
    logic [15:0]  doip_type;
    logic [15:0]  sd_service;
    logic [15:0]  sd_eventgroup;
    logic [23:0]  sd_ttl;
    logic [31:0]  tcp_seq;
    logic [31:0]  tcp_ack;
    logic [7:0]   tcp_flags;
    logic [1:0]   served_index;
    logic         served_doip;
  } frame_ctx_t;

  // Filter lookup request and result
  typedef struct packed {
    key_kind_t   kind;
    logic [31:0] key;
  } lookup_req_t;

  typedef struct packed {
    logic        hit;
    action_t     action;
    logic [4:0]  template_number;
    logic [5:0]  sd_slot;
    logic [7:0]  response_length;
  } lookup_res_t;

  // Tracker decision for one TCP segment on a served port
  typedef struct packed {
    logic        forward_host;
    logic        respond;
    logic [4:0]  template_number;
    logic [31:0] seq;
    logic [31:0] ack;
    logic [31:0] message_id;
    logic [31:0] request_id;
  } tcp_decision_t;

  // Response descriptor: template and request context, with ports and addresses as the response carries them
  typedef struct packed {
    logic [1:0]  port;
    logic [4:0]  template_number;
    logic [11:0] vid;
    logic [47:0] dst_mac;
    logic [31:0] dst_ip;
    logic [15:0] src_port;
    logic [15:0] dst_port;
    logic [31:0] message_id;
    logic [31:0] request_id;
    logic [15:0] sd_service;
    logic [15:0] sd_eventgroup;
    logic [23:0] sd_ttl;
    logic [31:0] tcp_seq;
    logic [31:0] tcp_ack;
  } descriptor_t;

  // Frame verdict towards a head buffer
  typedef struct packed {
    logic [3:0] forward_mask;
    logic       drop;
  } verdict_t;

  // Register and table access from the SPI path
  typedef struct packed {
    logic        write;
    logic [15:0] address;
    logic [31:0] data;
  } table_req_t;

  // Configuration registers seen by the core units
  typedef struct packed {
    logic [47:0]      local_mac;
    logic [31:0]      local_ip;
    logic [15:0]      someip_port;
    logic [15:0]      sd_port;
    logic [15:0]      doip_port;
    logic [2:0][12:0] vlan;
    logic [3:0][17:0] served;
    logic [31:0]      tick_divider;
    logic [31:0]      isn_base;
    logic [4:0]       synack_template;
    logic [4:0]       ack_template;
    logic [4:0]       finack_template;
    logic [4:0]       rst_template;
    logic [4:0]       error_template;
    logic [15:0]      conn_idle;
  } config_t;

  // BIST port of one SRAM (narrower SRAMs use the low bits)
  typedef struct packed {
    logic        en;
    logic        enable;
    logic        write;
    logic [8:0]  address;
    logic [63:0] data;
  } bist_req_t;

  // Counter events, one bit per counter of the register map
  localparam int COUNT_RX_FRAMES        = 0;
  localparam int COUNT_RX_BAD           = 1;
  localparam int COUNT_RX_FILTERED      = 2;
  localparam int COUNT_RX_UNMAPPED_VLAN = 3;
  localparam int COUNT_FWD_DROP         = 4;
  localparam int COUNT_RESP_DROP        = 5;
  localparam int COUNT_TX_FRAMES        = 6;
  localparam int COUNT_RESPONSES        = 7;
  localparam int COUNT_TX_NO_SUBSCRIBER = 8;
  localparam int COUNT_TRK_OOO          = 9;
  localparam int COUNT_TRK_COLLIDE      = 10;
  localparam int COUNT_TRK_NOCONN       = 11;
  localparam int COUNT_TRK_NOSLOT       = 12;
  localparam int COUNT_TRK_BUSY         = 13;
  localparam int COUNT_SUBSCRIBES       = 14;
  localparam int COUNT_TRK_UNACKED      = 15;
  localparam int COUNTERS               = 16;

  // Head buffer depths. The host port's buffer also covers the longest template response that can hold up its
  // frame's transmitter, so the longest template is limited with it.
  localparam int HEAD_WORDS = 32;
  localparam int HOST_HEAD_WORDS = 44;
  localparam int TEMPLATE_MAX_BYTES = 104;
  localparam int TEMPLATE_MIN_BYTES = 60;
  localparam logic [31:0] CHIP_ID = 32'h5346_4531;

endpackage
