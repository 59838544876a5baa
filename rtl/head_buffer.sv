// Head buffer of one receive port. Parsed words wait in a 32-word ring for their
// frame's verdict, which comes in frame order and is queued, so it may arrive
// before, during or after the frame's words. The frame at the head is then cut
// through to the TX scheduler or discarded a word a cycle. The port is held off
// only when the ring, with the words already read from its RX FIFO, would
// overflow, and a forward that has not started by then is dropped.

module head_buffer
  import sfe_pkg::word_t;
  import sfe_pkg::verdict_t;
  import sfe_pkg::COUNTERS;
  import sfe_pkg::COUNT_FWD_DROP;
  import sfe_pkg::HEAD_WORDS;
#(
  parameter int PORT = 0
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_enable,
  input  logic                     port_reset,
  input  logic                     word_valid,
  input  logic [1:0]               word_port,
  input  word_t                    word,
  input  logic                     rx_empty,
  input  logic                     rx_read,
  input  logic                     rx_last,
  input  logic                     verdict_valid,
  input  verdict_t                 verdict,
  output logic                     port_ready,
  output logic                     open_limit,
  output logic                     fwd_request,
  output logic [3:0]               fwd_mask,
  output logic                     fwd_valid,
  output word_t                    fwd_word,
  input  logic                     fwd_ready,
  output logic                     fwd_started,
  output logic [3:0][COUNTERS-1:0] count_event
);

  // Frames that may be present at once, stored or still on their way from the RX FIFO
  localparam int FRAMES = 4;

  // Cycles that a waiting forward may hold up the port, enough for the scheduler to claim and start it
  localparam int DROP_GRACE = 4;

  word_t [HEAD_WORDS-1:0] words;
  logic [HEAD_WORDS-1:0] word_enable;
  logic [HEAD_WORDS-1:0] word_clk;

  logic [5:0] write_pointer;
  logic [5:0] read_pointer;
  logic [5:0] stored;
  logic [5:0] occupancy;
  logic [5:0] occupancy_next;
  logic [2:0] ends;
  logic [2:0] ends_next;
  logic       frame_open;
  logic       frame_open_next;

  logic [3:0] verdict_masks [FRAMES];
  logic [1:0] verdict_read;
  logic [1:0] verdict_write;
  logic [2:0] verdict_count;
  logic       verdict_push;
  logic       head_started;
  logic       head_dropped;

  logic       arrive;
  logic       empty;
  logic       head_valid;
  logic [3:0] head_mask;
  logic       head_forward;
  logic       head_discard;
  logic       take;
  logic       pop;
  logic       pop_last;
  logic       rx_blocked;
  logic       drop;
  logic       holding_up;
  logic [2:0] held_cycles;
  logic       fwd_drop_event;

  assign arrive = word_valid && (word_port == 2'(PORT)) && !port_reset;
  assign stored = write_pointer - read_pointer;
  assign empty = (write_pointer == read_pointer);

  // Verdict of the frame at the head
  assign head_valid = (verdict_count != 3'd0);
  assign head_mask = verdict_masks[verdict_read];
  assign head_forward = head_valid && (head_mask != 4'b0) && !head_dropped;
  assign head_discard = head_valid && ((head_mask == 4'b0) || head_dropped);

  // Forward handshake
  assign fwd_valid = head_forward && !empty;
  assign fwd_request = head_forward && !head_started && !empty;
  assign fwd_mask = head_mask;
  assign fwd_word = words[read_pointer[4:0]];
  assign fwd_started = head_started;
  assign take = fwd_valid && fwd_ready;

  // Discarded words leave one a cycle, like forwarded ones
  assign pop = take || (head_discard && !empty);
  assign pop_last = pop && fwd_word.last;

  // A forward that has not started is dropped once it has held up the port for a few cycles.
  assign rx_blocked = !rx_empty && !port_ready;
  assign holding_up = head_forward && !head_started && !take && rx_blocked;
  assign drop = holding_up && (held_cycles == 3'(DROP_GRACE - 1));

  // A frame that fills the ring with no verdict needs one now.
  assign open_limit = (stored == 6'(HEAD_WORDS)) && (ends == 3'd0) && !head_valid;

  // Room, counting the words on their way from the RX FIFO
  assign occupancy_next = occupancy + 6'(rx_read) - 6'(pop);
  assign ends_next = ends + 3'(rx_read && rx_last) - 3'(pop_last);
  assign frame_open_next = rx_read ? !rx_last : frame_open;

  assign verdict_push = verdict_valid && !port_reset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 6'd0;
      read_pointer <= 6'd0;
      occupancy <= 6'd0;
      ends <= 3'd0;
      frame_open <= 1'b0;
      port_ready <= 1'b0;
    end else if (port_reset) begin
      write_pointer <= 6'd0;
      read_pointer <= 6'd0;
      occupancy <= 6'd0;
      ends <= 3'd0;
      frame_open <= 1'b0;
      port_ready <= 1'b0;
    end else begin
      if (arrive) begin
        write_pointer <= write_pointer + 6'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 6'd1;
      end
      occupancy <= occupancy_next;
      ends <= ends_next;
      frame_open <= frame_open_next;
      port_ready <= (occupancy_next < 6'(HEAD_WORDS)) && (frame_open_next || (ends_next < 3'(FRAMES)));
    end
  end

  // Verdict queue and head frame state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      verdict_read <= 2'd0;
      verdict_write <= 2'd0;
      verdict_count <= 3'd0;
      head_started <= 1'b0;
      head_dropped <= 1'b0;
      held_cycles <= 3'd0;
      for (int i = 0; i < FRAMES; i++) begin
        verdict_masks[i] <= 4'b0;
      end
    end else if (port_reset) begin
      verdict_read <= 2'd0;
      verdict_write <= 2'd0;
      verdict_count <= 3'd0;
      head_started <= 1'b0;
      head_dropped <= 1'b0;
      held_cycles <= 3'd0;
    end else begin
      held_cycles <= holding_up ? held_cycles + 3'd1 : 3'd0;

      if (verdict_push) begin
        verdict_masks[verdict_write] <= verdict.drop ? 4'b0 : verdict.forward_mask;
        verdict_write <= verdict_write + 2'd1;
      end
      if (pop_last) begin
        verdict_read <= verdict_read + 2'd1;
      end
      verdict_count <= verdict_count + 3'(verdict_push) - 3'(pop_last);

      if (pop_last) begin
        head_started <= 1'b0;
        head_dropped <= 1'b0;
      end else begin
        if (take) begin
          head_started <= 1'b1;
        end
        if (drop) begin
          head_dropped <= 1'b1;
        end
      end
    end
  end

  // Word storage
  generate
    for (genvar i = 0; i < HEAD_WORDS; i++) begin : g_word
      word_t stored_word;

      assign words[i] = stored_word;
      assign word_enable[i] = arrive && (write_pointer[4:0] == 5'(i));

      clk_gate u_clk_gate (
        .clk         (clk),
        .enable      (word_enable[i]),
        .test_enable (test_enable),
        .gated_clk   (word_clk[i])
      );

      always_ff @(posedge word_clk[i]) begin
        stored_word <= word;
      end
    end
  endgenerate

  // Counter event
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fwd_drop_event <= 1'b0;
    end else begin
      fwd_drop_event <= drop;
    end
  end

  always_comb begin
    count_event = '0;
    count_event[PORT][COUNT_FWD_DROP] = fwd_drop_event;
  end

endmodule
