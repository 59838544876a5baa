// RMII transmitter for 100 Mb/s. A frame starts when the TX FIFO is full or
// holds the frame's last word, and goes out as preamble and SFD, the FIFO
// words byte by byte, zero padding up to 60 bytes and the FCS, followed by the
// inter-frame gap. The FCS is sent inverted when the last word carries the
// error flag or the FIFO runs empty in mid-frame, and after such an underrun
// the rest of the frame is read from the FIFO and dropped. A word with the
// error flag but not last marks an abandoned frame: none of its bytes are
// sent, and the frame ends there with padding and an inverted FCS.

module rmii_tx
  import crc32_pkg::*;
(
  input  logic        ref_clk,
  input  logic        rst_n,
  output logic [1:0]  txd,
  output logic        tx_en,
  input  logic        tx_empty,
  input  logic        tx_frame_ready,
  input  logic [35:0] tx_data,
  output logic        tx_read
);

  localparam logic [5:0] MIN_PAYLOAD = 6'd60;
  localparam logic [5:0] PREAMBLE_LAST = 6'd31;
  localparam logic [5:0] FCS_LAST = 6'd15;

  // One more idle cycle is added by TX_IDLE, for 48 cycles of gap in all.
  localparam logic [5:0] GAP_LAST = 6'd46;

  typedef enum logic [2:0] {
    TX_IDLE,
    TX_PREAMBLE,
    TX_DATA,
    TX_PAD,
    TX_FCS,
    TX_GAP
  } tx_state_t;

  tx_state_t   state;
  logic [5:0]  count;
  logic [31:0] word_shift;
  logic        word_last;
  logic [1:0]  word_bytes;
  logic [3:0]  word_dibit;
  logic [1:0]  last_byte;
  logic        word_end;
  logic        byte_end;
  logic [5:0]  byte_count;
  logic [5:0]  byte_count_next;
  logic        padded;
  logic        load_word;
  logic        underrun;
  logic        abandon;
  logic        word_abandoned;
  logic        corrupt;
  logic        discard;
  logic [31:0] crc;
  logic [1:0]  dibit;

  assign last_byte = word_last ? word_bytes : 2'd3;
  assign word_end = (word_dibit == {last_byte, 2'b11});
  assign byte_end = (word_dibit[1:0] == 2'b11);
  assign byte_count_next = (byte_end && byte_count != MIN_PAYLOAD) ? byte_count + 6'd1 : byte_count;
  assign padded = (byte_count_next == MIN_PAYLOAD);

  // The first word needs no empty check, because only this MAC reads the FIFO
  // and the frame started with words in it.
  assign load_word = (state == TX_PREAMBLE && count == PREAMBLE_LAST) | (state == TX_DATA && word_end && !word_last && !tx_empty);
  assign underrun = (state == TX_DATA) & word_end & ~word_last & tx_empty;
  assign word_abandoned = tx_data[34] & ~tx_data[35];
  assign abandon = (state == TX_DATA) & load_word & word_abandoned;
  assign tx_read = load_word | discard;

  // Frame state
  always_ff @(posedge ref_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= TX_IDLE;
      count <= '0;
    end else begin
      case (state)
        TX_IDLE: begin
          count <= '0;
          if (tx_frame_ready && !discard) begin
            state <= TX_PREAMBLE;
          end
        end
        TX_PREAMBLE: begin
          count <= count + 6'd1;
          if (count == PREAMBLE_LAST) begin
            state <= TX_DATA;
          end
        end
        TX_DATA: begin
          count <= '0;
          if (word_end && (word_last || underrun || abandon) && padded) begin
            state <= TX_FCS;
          end else if (word_end && (word_last || underrun || abandon)) begin
            state <= TX_PAD;
          end
        end
        TX_PAD: begin
          count <= '0;
          if (byte_end && padded) begin
            state <= TX_FCS;
          end
        end
        TX_FCS: begin
          if (count == FCS_LAST) begin
            count <= '0;
            state <= TX_GAP;
          end else begin
            count <= count + 6'd1;
          end
        end
        TX_GAP: begin
          count <= count + 6'd1;
          if (count == GAP_LAST) begin
            state <= TX_IDLE;
          end
        end
        default: begin
          state <= TX_IDLE;
        end
      endcase
    end
  end

  // Current word
  // Bytes are reordered at load so that the wire order is a plain right shift.
  always_ff @(posedge ref_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_shift <= '0;
      word_last <= 1'b0;
      word_bytes <= 2'd0;
      word_dibit <= 4'd0;
    end else if (load_word) begin
      word_shift <= {tx_data[7:0], tx_data[15:8], tx_data[23:16], tx_data[31:24]};
      word_last <= tx_data[35];
      word_bytes <= tx_data[33:32];
      word_dibit <= 4'd0;
    end else if (state == TX_DATA || state == TX_PAD) begin
      word_shift <= {2'b00, word_shift[31:2]};
      word_dibit <= word_end ? 4'd0 : word_dibit + 4'd1;
    end
  end

  // Byte count for padding
  always_ff @(posedge ref_clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_count <= '0;
    end else if (state == TX_PREAMBLE) begin
      byte_count <= '0;
    end else if (state == TX_DATA || state == TX_PAD) begin
      byte_count <= byte_count_next;
    end
  end

  // Bad FCS and underrun discard
  always_ff @(posedge ref_clk or negedge rst_n) begin
    if (!rst_n) begin
      corrupt <= 1'b0;
      discard <= 1'b0;
    end else begin
      if (state == TX_IDLE) begin
        corrupt <= 1'b0;
      end else if (load_word && tx_data[35] && tx_data[34]) begin
        corrupt <= 1'b1;
      end else if (underrun || abandon) begin
        corrupt <= 1'b1;
      end
      if (underrun) begin
        discard <= 1'b1;
      end else if (discard && !tx_empty && (tx_data[35] || tx_data[34])) begin
        discard <= 1'b0;
      end
    end
  end

  // Next dibit on the wire
  always_comb begin
    case (state)
      TX_PREAMBLE: dibit = (count == PREAMBLE_LAST) ? 2'b11 : 2'b01;
      TX_DATA: dibit = word_shift[1:0];
      TX_FCS: dibit = corrupt ? crc[1:0] : ~crc[1:0];
      default: dibit = 2'b00;
    endcase
  end

  // CRC, shifted out as the FCS
  always_ff @(posedge ref_clk or negedge rst_n) begin
    if (!rst_n) begin
      crc <= CRC32_INIT;
    end else if (state == TX_PREAMBLE) begin
      crc <= CRC32_INIT;
    end else if (state == TX_DATA || state == TX_PAD) begin
      crc <= crc32_dibit(crc, dibit);
    end else if (state == TX_FCS) begin
      crc <= {2'b00, crc[31:2]};
    end
  end

  // Output registers
  always_ff @(posedge ref_clk or negedge rst_n) begin
    if (!rst_n) begin
      txd <= 2'b00;
      tx_en <= 1'b0;
    end else begin
      txd <= dibit;
      tx_en <= (state == TX_PREAMBLE) | (state == TX_DATA) | (state == TX_PAD) | (state == TX_FCS);
    end
  end

endmodule
