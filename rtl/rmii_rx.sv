// RMII receiver for 100 Mb/s. After the SFD, dibits are assembled into bytes and
// run through the CRC, and every byte passes a four-byte hold-back register, so
// the FCS never leaves it. Bytes that do leave it fill big-endian words, which
// go to the RX FIFO through one output register; the final word carries last,
// bytes and the frame's error flag. A frame that overruns the FIFO or the size
// limit is closed early with an error word, and the rest of it is ignored.

module rmii_rx
  import crc32_pkg::*;
(
  input  logic        ref_clk,
  input  logic        rst_n,
  input  logic [1:0]  rxd,
  input  logic        crs_dv,
  input  logic        rx_er,
  output logic        rx_valid,
  output logic [35:0] rx_data,
  input  logic        rx_full
);

  // Frame limits in bytes with the FCS
  localparam logic [10:0] MIN_FRAME = 11'd64;
  localparam logic [10:0] MAX_FRAME = 11'd1522;

  typedef enum logic [2:0] {
    RX_WAIT_IDLE,
    RX_IDLE,
    RX_PREAMBLE,
    RX_DATA,
    RX_CLOSE
  } rx_state_t;

  rx_state_t   state;
  logic [1:0]  pin_rxd;
  logic        pin_crs;
  logic        pin_er;
  logic [1:0]  dibit;
  logic        dibit_crs;
  logic        dibit_er;
  logic        line_active;
  logic [1:0]  prev_dibit;
  logic [1:0]  dibit_count;
  logic [5:0]  byte_shift;
  logic [7:0]  new_byte;
  logic        byte_done;
  logic [31:0] hold;
  logic [10:0] frame_bytes;
  logic        payload_byte;
  logic [31:0] word;
  logic [2:0]  word_bytes;
  logic        word_full;
  logic        out_free;
  logic        rx_er_seen;
  logic        close_error;
  logic        frame_error;
  logic [31:0] crc;

  // Pin and dibit registers
  // These have no reset, so they follow the pins during reset and a frame
  // already on the line is seen at once when reset ends.
  always_ff @(posedge ref_clk) begin
    pin_rxd <= rxd;
    pin_crs <= crs_dv;
    pin_er <= rx_er;
    dibit <= pin_rxd;
    dibit_crs <= pin_crs;
    dibit_er <= pin_er;
  end

  // Near the end of a frame the PHY toggles crs_dv on nibble boundaries while
  // data is still valid, so a dibit counts while crs_dv is high on it or on
  // the next one.
  assign line_active = dibit_crs | pin_crs;

  assign new_byte = {dibit, byte_shift};
  assign byte_done = (state == RX_DATA) & line_active & (dibit_count == 2'd3);
  assign payload_byte = byte_done & (frame_bytes >= 11'd4) & (frame_bytes != MAX_FRAME);
  assign word_full = (word_bytes == 3'd4);
  assign out_free = ~rx_valid | ~rx_full;
  assign frame_error = (crc != CRC32_RESIDUE) | rx_er_seen | (frame_bytes < MIN_FRAME) | (dibit_count != 2'd0);

  // Frame state
  always_ff @(posedge ref_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= RX_WAIT_IDLE;
      close_error <= 1'b0;
    end else begin
      case (state)
        RX_WAIT_IDLE: begin
          if (!line_active) begin
            state <= RX_IDLE;
          end
        end
        RX_IDLE: begin
          if (line_active) begin
            state <= RX_PREAMBLE;
          end
        end
        RX_PREAMBLE: begin
          if (!line_active) begin
            state <= RX_IDLE;
          end else if (dibit == 2'b11 && prev_dibit == 2'b01) begin
            state <= RX_DATA;
          end
        end
        RX_DATA: begin
          if (!line_active) begin
            close_error <= frame_error;
            if (word_bytes == 3'd0) begin
              state <= RX_IDLE;
            end else begin
              state <= RX_CLOSE;
            end
          end else if (byte_done && frame_bytes == MAX_FRAME) begin
            close_error <= 1'b1;
            state <= RX_CLOSE;
          end else if (payload_byte && word_full && !out_free) begin
            close_error <= 1'b1;
            state <= RX_CLOSE;
          end
        end
        RX_CLOSE: begin
          if (out_free) begin
            state <= RX_WAIT_IDLE;
          end
        end
        default: begin
          state <= RX_WAIT_IDLE;
        end
      endcase
    end
  end

  // SFD search and error flag
  always_ff @(posedge ref_clk or negedge rst_n) begin
    if (!rst_n) begin
      prev_dibit <= 2'b00;
      rx_er_seen <= 1'b0;
    end else if (state == RX_IDLE) begin
      prev_dibit <= 2'b00;
      rx_er_seen <= 1'b0;
    end else if (line_active && (state == RX_PREAMBLE || state == RX_DATA)) begin
      prev_dibit <= dibit;
      rx_er_seen <= rx_er_seen | dibit_er;
    end
  end

  // Bytes, CRC and hold-back
  always_ff @(posedge ref_clk or negedge rst_n) begin
    if (!rst_n) begin
      dibit_count <= 2'd0;
      byte_shift <= '0;
      hold <= '0;
      frame_bytes <= '0;
      crc <= CRC32_INIT;
    end else if (state == RX_PREAMBLE) begin
      dibit_count <= 2'd0;
      frame_bytes <= '0;
      crc <= CRC32_INIT;
    end else if (state == RX_DATA && line_active) begin
      dibit_count <= dibit_count + 2'd1;
      byte_shift <= new_byte[7:2];
      crc <= crc32_dibit(crc, dibit);
      if (byte_done) begin
        hold <= {hold[23:0], new_byte};
        frame_bytes <= frame_bytes + 11'd1;
      end
    end
  end

  // Word assembly
  always_ff @(posedge ref_clk or negedge rst_n) begin
    if (!rst_n) begin
      word <= '0;
      word_bytes <= 3'd0;
    end else if (state == RX_PREAMBLE) begin
      word_bytes <= 3'd0;
    end else if (state == RX_DATA && payload_byte) begin
      if (word_bytes == 3'd0 || (word_full && out_free)) begin
        word <= {hold[31:24], 24'h000000};
        word_bytes <= 3'd1;
      end else if (!word_full) begin
        case (word_bytes[1:0])
          2'd1: word[23:16] <= hold[31:24];
          2'd2: word[15:8] <= hold[31:24];
          default: word[7:0] <= hold[31:24];
        endcase
        word_bytes <= word_bytes + 3'd1;
      end
    end
  end

  // Output register to the RX FIFO
  always_ff @(posedge ref_clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_valid <= 1'b0;
      rx_data <= '0;
    end else if (state == RX_DATA && payload_byte && word_full && out_free) begin
      rx_valid <= 1'b1;
      rx_data <= {1'b0, 1'b0, 2'd3, word};
    end else if (state == RX_CLOSE && out_free) begin
      rx_valid <= 1'b1;
      rx_data <= {1'b1, close_error, word_bytes[1:0] - 2'd1, word};
    end else if (!rx_full) begin
      rx_valid <= 1'b0;
    end
  end

endmodule
