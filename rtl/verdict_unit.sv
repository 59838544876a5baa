// Per-port frame verdicts of the message filter
//
// Each port keeps one record of its current frame, from its first parser event until its actions are taken, and its
// head buffer holds the port's next frame back until then. A head buffer verdict goes out as soon as the record
// decides it, and the actions of a good frame (descriptor, subscription write, counters) follow once the record has
// nothing left to wait for, one port per cycle in round robin.

module verdict_unit
  import sfe_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [3:0]                 port_reset,
  input  logic                       test_enable,
  input  logic [2:0][12:0]           vlan,

  // Lookups
  input  logic                       key_valid,
  input  logic [1:0]                 key_port,
  input  logic                       result_valid,
  input  logic [1:0]                 result_port,
  input  lookup_res_t                result,

  // Parser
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

  output logic [3:0][COUNTERS-1:0]   count_event
);

  localparam logic [1:0] HOST_PORT = 2'd3;

  // Progress of one frame
  typedef struct packed {
    logic          class_known;
    logic          long_frame;
    logic          lookup_wait;
    logic          lookup_done;
    lookup_res_t   result;
    logic          fan_wait;
    logic          fan_done;
    logic [2:0]    fan_mask;
    logic          track_done;
    logic          verdict_sent;
    logic          unmapped;
    logic          no_subscriber;
  } progress_t;

  // Request fields of a frame
  typedef struct packed {
    frame_class_t frame_class;
    logic         vlan_tagged;
    logic [11:0]  vid;
    logic [47:0]  src_mac;
    logic [31:0]  src_ip;
    logic [15:0]  src_port;
    logic [15:0]  dst_port;
    logic         no_return;
  } request_t;

  // Verdict choice
  typedef struct packed {
    logic     ready;
    verdict_t verdict;
    logic     unmapped;
    logic     no_subscriber;
  } choice_t;

  // A verdict reads only part of its record
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic choice_t choose(
    input logic             host,
    input frame_class_t     frame_class,
    input logic             vlan_tagged,
    input logic [11:0]      vid,
    input progress_t        progress,
    /* verilator lint_on UNUSEDSIGNAL */
    input logic             forward_host,
    input logic             ended,
    input logic             good,
    input logic             limit,
    input logic [2:0][12:0] vlan_id
  );
    choice_t choice;
    logic    known;
    logic    fanout;
    logic    decided;
    logic    use_vlan;
    action_t action;
    logic [3:0] vlan_mask;

    choice = '0;
    known = progress.class_known || ended;
    action = progress.result.hit ? progress.result.action : ACTION_HOST;
    fanout = progress.result.hit && progress.result.action == ACTION_FANOUT;
    decided = progress.lookup_done || (ended && !progress.lookup_wait);
    use_vlan = 1'b0;

    // Host VLAN rule, lowest port first
    vlan_mask = '0;
    for (int index = 2; index >= 0; index--) begin
      if (vlan_id[index][12] && vlan_tagged && vlan_id[index][11:0] == vid) begin
        vlan_mask = 4'b0001 << index;
      end
    end

    if (ended && !good) begin
      choice.ready = 1'b1;
      choice.verdict.drop = 1'b1;
    end else if (host) begin
      case (frame_class)
        CLASS_NOTIFY: begin
          if (progress.lookup_done && fanout) begin
            if (progress.fan_done) begin
              choice.ready = 1'b1;
              choice.verdict.forward_mask = {1'b0, progress.fan_mask};
              choice.verdict.drop = progress.fan_mask == 3'b000;
              choice.no_subscriber = progress.fan_mask == 3'b000;
            end
          end else if (decided) begin
            use_vlan = 1'b1;
          end
        end
        CLASS_SOMEIP, CLASS_DOIP, CLASS_TCP_LOCAL: begin
          if (known) begin
            choice.ready = 1'b1;
            choice.verdict.drop = 1'b1;
          end
        end
        default: begin
          use_vlan = known;
        end
      endcase
      if (use_vlan) begin
        choice.ready = 1'b1;
        choice.verdict.forward_mask = vlan_mask;
        choice.verdict.drop = vlan_mask == 4'b0000;
        choice.unmapped = vlan_mask == 4'b0000;
      end
      if (!choice.ready && limit) begin
        choice.ready = 1'b1;
        choice.verdict.drop = 1'b1;
        choice.unmapped = !(frame_class == CLASS_SOMEIP || frame_class == CLASS_DOIP || frame_class == CLASS_TCP_LOCAL);
      end
    end else begin
      case (frame_class)
        CLASS_SOMEIP, CLASS_DOIP: begin
          if (decided) begin
            choice.ready = 1'b1;
            choice.verdict.forward_mask = (action == ACTION_RESPOND || action == ACTION_DROP) ? 4'b0000 : 4'b1000;
          end
        end
        CLASS_SD: begin
          if (decided) begin
            choice.ready = 1'b1;
            choice.verdict.forward_mask = (progress.lookup_done && progress.result.hit) ? 4'b0000 : 4'b1000;
          end
        end
        CLASS_TCP_SERVED: begin
          if (progress.track_done) begin
            choice.ready = 1'b1;
            choice.verdict.forward_mask = forward_host ? 4'b1000 : 4'b0000;
          end
        end
        default: begin
          choice.ready = known;
          choice.verdict.forward_mask = 4'b1000;
        end
      endcase
      choice.verdict.drop = choice.verdict.forward_mask == 4'b0000;
      if (!choice.ready && limit) begin
        choice.ready = 1'b1;
        choice.verdict.forward_mask = 4'b1000;
        choice.verdict.drop = 1'b0;
      end
    end
    return choice;
  endfunction

  // Records, one for each port, since a port's next frame waits for the actions of the one before
  progress_t [3:0] record;
  progress_t [3:0] record_next;
  logic [3:0]      ended;
  logic [3:0]      ended_next;
  logic [3:0]      good;
  logic [3:0]      good_next;

  // Request fields of every port, read from the parser's context
  // The head buffer holds a port's next frame back until the actions of the frame before have been taken, so the
  // context still holds that frame's fields when they are used.
  request_t [3:0]   request;
  logic [3:0][63:0] identifiers;
  logic [3:0][63:0] extra;
  logic [3:0]       ttl_zero;
  logic [3:0]       ttl_never;
  logic [3:0]       ttl_over;
  logic [3:0]       forward_host;
  logic [3:0]       track_respond;
  logic [3:0][4:0]  track_template;

  for (genvar port = 0; port < 4; port++) begin : g_request
    assign request[port].frame_class = ctx[port].frame_class;
    assign request[port].vlan_tagged = ctx[port].vlan_tagged;
    assign request[port].vid = ctx[port].vid;
    assign request[port].src_mac = ctx[port].src_mac;
    assign request[port].src_ip = ctx[port].src_ip;
    assign request[port].src_port = ctx[port].src_port;
    assign request[port].dst_port = ctx[port].dst_port;
    assign request[port].no_return = ctx[port].frame_class == CLASS_SOMEIP && ctx[port].message_type == 8'h01;
  end

  // Tracker decision of every PHY port's ended frame
  // A served TCP segment answers with the IDs, sequence and acknowledgement of its decision. The SD and TCP groups
  // share one 64-bit field, which only the SD acknowledgement and TCP templates read. The class that selects between
  // them is registered at the frame's end, when it is final, once for the IDs and once for the SD or TCP group. Each
  // copy has its own clock gate, which keeps synthesis from merging them.
  for (genvar port = 0; port < 3; port++) begin : g_decision
    logic          load;
    logic          gated_clk;
    tcp_decision_t kept;
    logic          class_load;
    logic [1:0]    class_clk;
    logic [1:0]    tcp;

    assign class_load = end_valid && end_port == port;

    for (genvar copy = 0; copy < 2; copy++) begin : g_class
      clk_gate u_gate (
        .clk         (clk),
        .enable      (class_load),
        .test_enable (test_enable),
        .gated_clk   (class_clk[copy])
      );

      always_ff @(posedge class_clk[copy] or negedge rst_n) begin
        if (!rst_n) begin
          tcp[copy] <= 1'b0;
        end else begin
          tcp[copy] <= ctx[port].frame_class == CLASS_TCP_SERVED;
        end
      end
    end

    assign load = trk_done_valid && trk_done_port == port;

    clk_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (test_enable),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      kept <= trk_decision;
    end

    assign identifiers[port] = tcp[0] ? {kept.message_id, kept.request_id}
                                      : {ctx[port].message_id, ctx[port].request_id};
    assign extra[port] = tcp[1] ? {kept.seq, kept.ack}
                             : {ctx[port].sd_service, ctx[port].sd_eventgroup, 8'h0, ctx[port].sd_ttl};
    assign forward_host[port] = kept.forward_host;
    assign track_respond[port] = kept.respond;
    assign track_template[port] = kept.template_number;

    // TTL checks of an SD request, ahead of the port select
    assign ttl_zero[port] = ctx[port].sd_ttl == 24'h0;
    assign ttl_never[port] = ctx[port].sd_ttl == 24'hFF_FFFF;
    assign ttl_over[port] = ctx[port].sd_ttl[23:14] != 10'h0 || ctx[port].sd_ttl[13:0] == 14'h3FFF;
  end

  // The host port has neither SD requests nor served TCP
  assign identifiers[HOST_PORT] = {ctx[HOST_PORT].message_id, ctx[HOST_PORT].request_id};
  assign extra[HOST_PORT] = '0;
  assign forward_host[HOST_PORT] = 1'b0;
  assign track_respond[HOST_PORT] = 1'b0;
  assign track_template[HOST_PORT] = '0;
  assign ttl_zero[HOST_PORT] = 1'b0;
  assign ttl_never[HOST_PORT] = 1'b0;
  assign ttl_over[HOST_PORT] = 1'b0;

  // Head buffer verdicts
  logic [3:0]    send;
  choice_t [3:0] choice;

  always_comb begin
    for (int port = 0; port < 4; port++) begin
      choice[port] = choose(2'(port) == HOST_PORT, request[port].frame_class, request[port].vlan_tagged,
                            request[port].vid, record[port], forward_host[port], ended[port],
                            !ended[port] || good[port], hb_open_limit[port] && record[port].long_frame, vlan);
      send[port] = !record[port].verdict_sent && choice[port].ready;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      verdict_valid <= '0;
      verdict <= '0;
    end else begin
      for (int port = 0; port < 4; port++) begin
        verdict_valid[port] <= send[port] && !port_reset[port];
        verdict[port] <= choice[port].verdict;
      end
    end
  end

  // Fan-out query for a host notification
  logic need_fan;
  logic issue_fan;

  assign need_fan = request[HOST_PORT].frame_class == CLASS_NOTIFY
                    && (ended[HOST_PORT] ? good[HOST_PORT] : record[HOST_PORT].class_known)
                    && record[HOST_PORT].lookup_done && record[HOST_PORT].result.hit
                    && record[HOST_PORT].result.action == ACTION_FANOUT && !record[HOST_PORT].fan_done
                    && !record[HOST_PORT].verdict_sent;
  assign issue_fan = need_fan && !record[HOST_PORT].fan_wait && !port_reset[HOST_PORT];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fan_query_valid <= 1'b0;
      fan_slot <= '0;
      fan_service <= '0;
    end else begin
      fan_query_valid <= issue_fan;
      if (issue_fan) begin
        fan_slot <= record[HOST_PORT].result.sd_slot;
        fan_service <= ctx[HOST_PORT].message_id[31:16];
      end
    end
  end

  // Frames ready for their actions
  logic [3:0] finish_ready;
  logic [1:0] finish_pointer;
  logic       finish_valid;
  logic [1:0] finish_port;

  always_comb begin
    for (int port = 0; port < 4; port++) begin
      finish_ready[port] = ended[port] && (record[port].verdict_sent || send[port]) && !record[port].lookup_wait
                           && !record[port].fan_wait
                           && (request[port].frame_class != CLASS_TCP_SERVED || record[port].track_done)
                           && !port_reset[port];
    end
    finish_valid = 1'b0;
    finish_port = finish_pointer;
    for (int offset = 3; offset >= 0; offset--) begin
      if (finish_ready[2'(finish_pointer + 2'(offset))]) begin
        finish_valid = 1'b1;
        finish_port = 2'(finish_pointer + 2'(offset));
      end
    end
  end

  // Actions of every port's ended frame, worked out from its own record so that the chosen port only selects them
  logic [3:0]      respond;
  logic [3:0]      filtered;
  logic [3:0]      subscribe;
  logic [3:0]      stop_subscribe;
  logic [3:0][4:0] template_number;

  always_comb begin
    for (int port = 0; port < 4; port++) begin
      action_t action;
      logic    host;

      host = 2'(port) == HOST_PORT;
      action = record[port].result.hit ? record[port].result.action : ACTION_HOST;
      respond[port] = 1'b0;
      filtered[port] = 1'b0;
      subscribe[port] = 1'b0;
      stop_subscribe[port] = 1'b0;
      template_number[port] = record[port].result.template_number;
      if (good[port]) begin
        case (request[port].frame_class)
          CLASS_SOMEIP, CLASS_DOIP: begin
            if (record[port].lookup_done) begin
              respond[port] = (action == ACTION_RESPOND || action == ACTION_RESPOND_HOST) && !request[port].no_return;
              filtered[port] = action == ACTION_DROP || (host && !respond[port])
                               || (request[port].no_return && action == ACTION_RESPOND);
            end
          end
          CLASS_SD: begin
            if (!host && record[port].lookup_done && record[port].result.hit) begin
              subscribe[port] = !ttl_zero[port];
              stop_subscribe[port] = ttl_zero[port];
              respond[port] = !ttl_zero[port];
            end
          end
          CLASS_TCP_LOCAL: begin
            filtered[port] = 1'b1;
          end
          CLASS_TCP_SERVED: begin
            if (!host && record[port].track_done) begin
              respond[port] = track_respond[port];
              template_number[port] = track_template[port];
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  // Fields that the chosen port hands on: TTL checks, slot, template, IDs, SD or TCP group, addresses and ports
  localparam int FIELD_BITS = 2 + 6 + 5 + 64 + 64 + 12 + 48 + 32 + 16 + 16;

  logic [3:0][FIELD_BITS-1:0] fields;

  always_comb begin
    for (int port = 0; port < 4; port++) begin
      fields[port] = {ttl_never[port], ttl_over[port], record[port].result.sd_slot, template_number[port],
                      identifiers[port], extra[port],
                      request[port].vid, request[port].src_mac, request[port].src_ip, request[port].src_port,
                      request[port].dst_port};
    end
  end

  // Chosen port, binary and one-hot
  localparam int SLICES = 8;
  localparam int SLICE_BITS = (FIELD_BITS + SLICES - 1) / SLICES;

  logic                   action_valid;
  logic [1:0]             action_port;
  logic [3:0]             action_select;
  logic [SLICES-1:0][3:0] slice_select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finish_pointer <= '0;
      action_valid <= 1'b0;
      action_port <= '0;
      action_select <= '0;
    end else begin
      if (finish_valid) begin
        finish_pointer <= finish_port + 2'd1;
      end
      action_valid <= finish_valid && !port_reset[finish_port];
      action_port <= finish_port;
      action_select <= finish_valid ? 4'b0001 << finish_port : 4'b0000;
    end
  end

  // The fields take a copy of the one-hot select for each slice, so no select bit drives more than a slice. Each copy
  // has its own clock gate, which keeps synthesis from merging the copies, and holds its port between choices.
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice_select
    logic select_clk;

    clk_gate u_gate (
      .clk         (clk),
      .enable      (finish_valid),
      .test_enable (test_enable),
      .gated_clk   (select_clk)
    );

    always_ff @(posedge select_clk or negedge rst_n) begin
      if (!rst_n) begin
        slice_select[slice] <= '0;
      end else begin
        slice_select[slice] <= 4'b0001 << finish_port;
      end
    end
  end

  // Fields of the chosen port
  logic [3:0]            action_live;
  logic [FIELD_BITS-1:0] chosen;
  logic                  chosen_never;
  logic                  chosen_over;
  logic [5:0]            chosen_slot;
  logic [13:0]           ttl14;
  logic [4:0]            chosen_template;
  logic [63:0]           chosen_identifiers;
  logic [63:0]           chosen_extra;
  logic [11:0]           chosen_vid;
  logic [47:0]           chosen_mac;
  logic [31:0]           chosen_ip;
  logic [15:0]           chosen_src_port;
  logic [15:0]           chosen_dst_port;

  assign action_live = action_select & ~port_reset;
  assign frame_done = action_select;

  always_comb begin
    chosen = '0;
    for (int bit_index = 0; bit_index < FIELD_BITS; bit_index++) begin
      for (int port = 0; port < 4; port++) begin
        chosen[bit_index] = chosen[bit_index] | (fields[port][bit_index] & slice_select[bit_index / SLICE_BITS][port]);
      end
    end
  end

  assign {chosen_never, chosen_over, chosen_slot, chosen_template, chosen_identifiers, chosen_extra, chosen_vid, chosen_mac, chosen_ip,
          chosen_src_port, chosen_dst_port} = chosen;

  // Subscription TTL in 14 bits, with all ones kept as never expiring. A StopSubscribe carries TTL 0 and so writes 0.
  always_comb begin
    if (chosen_never) begin
      ttl14 = 14'h3FFF;
    end else if (chosen_over) begin
      ttl14 = 14'h3FFE;
    end else begin
      ttl14 = chosen_extra[13:0];
    end
  end

  // Descriptor and subscription write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_valid <= 1'b0;
      sd_write_valid <= 1'b0;
    end else begin
      desc_valid <= action_valid && (action_live & respond & ~desc_full) != 4'b0000;
      sd_write_valid <= action_valid && (action_live & (subscribe | stop_subscribe)) != 4'b0000;
    end
  end

  // The builder ORs the SD and TCP groups, so both carry the one field
  always_ff @(posedge clk) begin
    desc.port <= action_port;
    desc.template_number <= chosen_template;
    desc.vid <= chosen_vid;
    desc.dst_mac <= chosen_mac;
    desc.dst_ip <= chosen_ip;
    desc.src_port <= chosen_dst_port;
    desc.dst_port <= chosen_src_port;
    desc.message_id <= chosen_identifiers[63:32];
    desc.request_id <= chosen_identifiers[31:0];
    desc.sd_service <= chosen_extra[63:48];
    desc.sd_eventgroup <= chosen_extra[47:32];
    desc.sd_ttl <= chosen_extra[23:0];
    desc.tcp_seq <= chosen_extra[63:32];
    desc.tcp_ack <= chosen_extra[31:0];

    sd_write_address <= {chosen_slot, action_port};
    sd_write_data <= {chosen_extra[63:32], action_port, ttl14};
  end

  // Counter events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_event <= '0;
    end else begin
      count_event <= '0;
      // The receive arbiter closes a frame cut by its port's reset with an error end word while the reset is held,
      // and such a frame is counted nowhere
      if (end_valid && !port_reset[end_port]) begin
        count_event[end_port][COUNT_RX_FRAMES] <= 1'b1;
        count_event[end_port][COUNT_RX_BAD] <= !end_good;
      end
      for (int port = 0; port < 4; port++) begin
        if (action_valid && action_live[port] && good[port]) begin
          count_event[port][COUNT_RX_FILTERED] <= filtered[port];
          count_event[port][COUNT_RX_UNMAPPED_VLAN] <= record[port].unmapped;
          count_event[port][COUNT_TX_NO_SUBSCRIBER] <= record[port].no_subscriber;
          count_event[port][COUNT_RESP_DROP] <= respond[port] && desc_full[port];
          count_event[port][COUNT_RESPONSES] <= respond[port] && !desc_full[port];
          count_event[port][COUNT_SUBSCRIBES] <= subscribe[port];
        end
      end
    end
  end

  // Record updates
  // The actions read the record in the cycle after the choice, so it is cleared with frame_done, before the next frame
  // can reach the parser.
  always_comb begin
    record_next = record;
    ended_next = ended;
    good_next = good;

    for (int port = 0; port < 4; port++) begin
      // Parser progress
      if (class_valid && class_port == 2'(port)) begin
        record_next[port].class_known = 1'b1;
      end
      if (word_valid && word_port == 2'(port) && word_index == 6'd31) begin
        record_next[port].long_frame = 1'b1;
      end
      if (key_valid && key_port == 2'(port)) begin
        record_next[port].lookup_wait = 1'b1;
      end

      // Lookup result
      if (result_valid && result_port == 2'(port) && record[port].lookup_wait) begin
        record_next[port].lookup_wait = 1'b0;
        record_next[port].lookup_done = 1'b1;
        record_next[port].result = result;
      end

      // Verdict sent
      if (send[port]) begin
        record_next[port].verdict_sent = 1'b1;
        record_next[port].unmapped = choice[port].unmapped;
        record_next[port].no_subscriber = choice[port].no_subscriber;
      end

      // Frame end, and the tracker decision, which comes at or after it
      if (end_valid && end_port == 2'(port)) begin
        ended_next[port] = 1'b1;
        good_next[port] = end_good;
      end
      if (trk_done_valid && trk_done_port == 2'(port)) begin
        record_next[port].track_done = 1'b1;
      end

      // Actions chosen, then taken
      if (finish_valid && finish_port == 2'(port)) begin
        ended_next[port] = 1'b0;
      end
    end

    // Fan-out query and result
    if (issue_fan) begin
      record_next[HOST_PORT].fan_wait = 1'b1;
    end
    if (fan_result_valid && record[HOST_PORT].fan_wait) begin
      record_next[HOST_PORT].fan_wait = 1'b0;
      record_next[HOST_PORT].fan_done = 1'b1;
      record_next[HOST_PORT].fan_mask = fan_mask;
    end

    for (int port = 0; port < 4; port++) begin
      if (frame_done[port] || port_reset[port]) begin
        record_next[port] = '0;
      end
      if (port_reset[port]) begin
        ended_next[port] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record <= '0;
      ended <= '0;
      good <= '0;
    end else begin
      record <= record_next;
      ended <= ended_next;
      good <= good_next;
    end
  end

endmodule
