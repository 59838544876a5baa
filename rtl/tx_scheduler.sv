// TX scheduler. Each output port takes one frame at a time and, at a frame
// boundary, is claimed by a waiting forwarded frame (round robin over the head
// buffers) or else granted to a response of its own. A frame for several ports
// claims each as it frees and starts when it holds all of them, then writes every
// word to all of them in lockstep. Only one multi-port frame may hold ports while
// waiting, so two of them can never wait on each other.

module tx_scheduler
  import sfe_pkg::word_t;
  import sfe_pkg::COUNTERS;
  import sfe_pkg::COUNT_TX_FRAMES;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic [3:0]               port_reset,
  input  logic [3:0]               fwd_request,
  input  logic [3:0][3:0]          fwd_mask,
  input  logic [3:0]               fwd_valid,
  input  word_t [3:0]              fwd_word,
  output logic [3:0]               fwd_ready,
  input  logic [3:0]               resp_pending,
  output logic [3:0]               resp_grant,
  output logic [3:0]               resp_space,
  input  logic [3:0]               resp_valid,
  input  word_t [3:0]              resp_word,
  output logic [3:0]               resp_ready,
  input  logic [3:0]               tx_full,
  output logic [3:0]               tx_write,
  output word_t [3:0]              tx_data,
  output logic [3:0]               response_start,
  output logic [3:0][COUNTERS-1:0] count_event
);

  typedef enum logic [1:0] {
    MODE_IDLE     = 2'd0,
    MODE_FORWARD  = 2'd1,
    MODE_RESPONSE = 2'd2,
    MODE_CLOSE    = 2'd3
  } mode_t;

  // Ends a frame whose source went into reset. The error flag without last tells the TX MAC to close the frame
  // with a bad FCS and to send no byte of this word, so what leaves is a cut copy of the frame.
  localparam word_t ABORT_WORD = '{last: 1'b0, error: 1'b1, bytes: 2'd0, data: 32'h0};

  // A copy that ends with an error inside its first 60 bytes is brought up to 60 bytes with zero words here, not by
  // the MAC's padding. The copy then holds its transmitter only for the words it wrote, so a forwarded frame that
  // starts behind it waits no longer than behind a whole frame, and its head buffer and RX FIFO cover that wait.
  localparam logic [3:0] MIN_WORDS = 4'd15;
  localparam word_t ZERO_WORD = '{last: 1'b0, error: 1'b0, bytes: 2'd3, data: 32'h0};

  mode_t      mode [4];
  logic [1:0] source [4];
  logic [1:0] last_source [4];
  logic [3:0] active;
  logic       token_valid;
  logic [1:0] token;

  logic [3:0][3:0] owned;
  logic [3:0]      single;
  logic [3:0]      eligible;
  logic [3:0]      multi_waiting;
  logic [3:0]      held_all;
  logic [3:0]      room;
  logic [3:0]      take;
  logic [3:0]      take_last;
  logic [3:0][3:0] want;
  logic [3:0]      want_any;
  logic [1:0]      pick [4];
  logic            token_any;
  logic [1:0]      token_pick;
  logic [3:0]      response_take;
  logic [3:0]      frame_event;
  logic [3:0]      frame_words [4];
  logic [3:0]      short_copy;
  logic [3:0]      short_end;

  // Ownership, by destination and source
  always_comb begin
    for (int d = 0; d < 4; d++) begin
      for (int s = 0; s < 4; s++) begin
        owned[d][s] = (mode[d] == MODE_FORWARD) && (source[d] == 2'(s));
      end
    end
  end

  // Source side
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      single[s] = ((fwd_mask[s] & (fwd_mask[s] - 4'd1)) == 4'b0);
      eligible[s] = fwd_request[s] && !active[s] && (single[s] || (token_valid && (token == 2'(s))));
      multi_waiting[s] = fwd_request[s] && !active[s] && !single[s];
      held_all[s] = 1'b1;
      room[s] = 1'b1;
      for (int d = 0; d < 4; d++) begin
        if (fwd_mask[s][d] && !owned[d][s] && !port_reset[d]) begin
          held_all[s] = 1'b0;
        end
        if (owned[d][s] && tx_full[d] && !port_reset[d]) begin
          room[s] = 1'b0;
        end
      end
      fwd_ready[s] = (active[s] || (fwd_request[s] && held_all[s])) && room[s] && !port_reset[s];
      take[s] = fwd_valid[s] && fwd_ready[s];
      take_last[s] = take[s] && fwd_word[s].last;
    end
  end

  // Claims, round robin per destination
  always_comb begin
    for (int d = 0; d < 4; d++) begin
      want_any[d] = 1'b0;
      pick[d] = last_source[d];
      for (int s = 0; s < 4; s++) begin
        want[d][s] = eligible[s] && fwd_mask[s][d];
      end
      for (int step = 4; step >= 1; step--) begin
        if (want[d][2'(last_source[d] + 2'(step))]) begin
          want_any[d] = 1'b1;
          pick[d] = 2'(last_source[d] + 2'(step));
        end
      end
    end
  end

  // Multi-port token, round robin
  always_comb begin
    token_any = 1'b0;
    token_pick = token;
    for (int step = 4; step >= 1; step--) begin
      if (multi_waiting[2'(token + 2'(step))]) begin
        token_any = 1'b1;
        token_pick = 2'(token + 2'(step));
      end
    end
  end

  // Responses
  always_comb begin
    for (int d = 0; d < 4; d++) begin
      resp_grant[d] = (mode[d] == MODE_IDLE) && !port_reset[d] && !want_any[d] && resp_pending[d];
      resp_space[d] = (mode[d] == MODE_RESPONSE) && !tx_full[d];
    end
  end

  assign resp_ready = resp_space;
  assign response_take = resp_valid & resp_space;

  // Copies under 60 bytes. Only a frame's last word carries the error flag, and the unused bytes of a last word are
  // zero, so a short copy's error end goes out as a whole data word and is closed after the zero words.
  always_comb begin
    for (int d = 0; d < 4; d++) begin
      short_copy[d] = (frame_words[d] != MIN_WORDS);
      short_end[d] = short_copy[d] && fwd_word[source[d]].error;
    end
  end

  // Writes into the TX FIFOs
  always_comb begin
    for (int d = 0; d < 4; d++) begin
      tx_data[d] = fwd_word[source[d]];
      tx_write[d] = 1'b0;
      case (mode[d])
        MODE_FORWARD: begin
          if (short_end[d]) begin
            tx_data[d].last = 1'b0;
            tx_data[d].error = 1'b0;
            tx_data[d].bytes = 2'd3;
          end
          tx_write[d] = take[source[d]] && !port_reset[d];
        end
        MODE_RESPONSE: begin
          tx_data[d] = resp_word[d];
          tx_write[d] = response_take[d] && !port_reset[d];
        end
        MODE_CLOSE: begin
          tx_data[d] = short_copy[d] ? ZERO_WORD : ABORT_WORD;
          tx_write[d] = !tx_full[d] && !port_reset[d];
        end
        default: begin
          tx_write[d] = 1'b0;
        end
      endcase
    end
  end

  // Destination state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int d = 0; d < 4; d++) begin
        mode[d] <= MODE_IDLE;
        source[d] <= 2'd0;
        last_source[d] <= 2'd3;
      end
    end else begin
      for (int d = 0; d < 4; d++) begin
        case (mode[d])
          MODE_IDLE: begin
            if (port_reset[d]) begin
              mode[d] <= MODE_IDLE;
            end else if (want_any[d]) begin
              mode[d] <= MODE_FORWARD;
              source[d] <= pick[d];
              last_source[d] <= pick[d];
            end else if (resp_pending[d]) begin
              mode[d] <= MODE_RESPONSE;
            end
          end
          MODE_FORWARD: begin
            if (port_reset[d]) begin
              mode[d] <= MODE_IDLE;
            end else if (active[source[d]] && port_reset[source[d]]) begin
              mode[d] <= MODE_CLOSE;
            end else if (take_last[source[d]] && short_end[d]) begin
              mode[d] <= MODE_CLOSE;
            end else if (take_last[source[d]]) begin
              mode[d] <= MODE_IDLE;
            end else if (!active[source[d]] && !take[source[d]] && !(fwd_request[source[d]] && fwd_mask[source[d]][d])) begin
              mode[d] <= MODE_IDLE;
            end
          end
          // The builder drops the response and its queue on the port reset, so its last word never comes
          MODE_RESPONSE: begin
            if (port_reset[d] || (response_take[d] && resp_word[d].last)) begin
              mode[d] <= MODE_IDLE;
            end
          end
          default: begin
            if (port_reset[d] || (!tx_full[d] && !short_copy[d])) begin
              mode[d] <= MODE_IDLE;
            end
          end
        endcase
      end
    end
  end

  // Words of the current frame at each destination, up to MIN_WORDS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int d = 0; d < 4; d++) begin
        frame_words[d] <= 4'd0;
      end
    end else begin
      for (int d = 0; d < 4; d++) begin
        if (mode[d] == MODE_IDLE) begin
          frame_words[d] <= 4'd0;
        end else if (tx_write[d] && short_copy[d]) begin
          frame_words[d] <= frame_words[d] + 4'd1;
        end
      end
    end
  end

  // Source and token state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 4'b0;
      token_valid <= 1'b0;
      token <= 2'd3;
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (port_reset[s] || take_last[s]) begin
          active[s] <= 1'b0;
        end else if (take[s]) begin
          active[s] <= 1'b1;
        end
      end
      if (!(token_valid && multi_waiting[token])) begin
        token_valid <= token_any;
        token <= token_pick;
      end
    end
  end

  // First response word into each TX FIFO, registered for the latency statistics
  logic [3:0] response_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_first <= 4'b0;
      response_start <= 4'b0;
    end else begin
      for (int d = 0; d < 4; d++) begin
        response_start[d] <= response_first[d] && mode[d] == MODE_RESPONSE && tx_write[d];
        if (mode[d] == MODE_IDLE) begin
          response_first[d] <= 1'b1;
        end else if (tx_write[d]) begin
          response_first[d] <= 1'b0;
        end
      end
    end
  end

  // Counter events, registered once more to keep them off the TX FIFO word paths
  logic [3:0] write_seen;
  logic [3:0] end_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_seen <= 4'b0;
      end_seen <= 4'b0;
      frame_event <= 4'b0;
    end else begin
      for (int d = 0; d < 4; d++) begin
        write_seen[d] <= tx_write[d];
        end_seen[d] <= tx_data[d].last || tx_data[d].error;
      end
      frame_event <= write_seen & end_seen;
    end
  end

  always_comb begin
    count_event = '0;
    for (int d = 0; d < 4; d++) begin
      count_event[d][COUNT_TX_FRAMES] = frame_event[d];
    end
  end

endmodule
