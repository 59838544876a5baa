// Byte realignment of one payload word into the reassembly banks

module tcp_append (
  input  logic [31:0]     data,
  input  logic [1:0]      lane_start,
  input  logic [2:0]      byte_count,
  input  logic [9:0]      offset,
  input  logic [4:0]      slot,
  output logic [31:0]     word,
  output logic [3:0]      bank_write,
  output logic [3:0][8:0] bank_address,
  output logic [3:0][7:0] bank_bytes
);

  logic [31:0] payload;
  logic [3:0]  payload_bytes;
  logic [15:0] window_bytes;
  logic [6:0]  row_low;
  logic [6:0]  row_high;
  logic [7:0]  low_bytes;
  logic [7:0]  high_bytes;

  // Payload bytes to the top of the word
  assign payload = data << {lane_start, 3'b000};

  always_comb begin
    case (byte_count)
      3'd1:    payload_bytes = 4'b1000;
      3'd2:    payload_bytes = 4'b1100;
      3'd3:    payload_bytes = 4'b1110;
      3'd4:    payload_bytes = 4'b1111;
      default: payload_bytes = 4'b0000;
    endcase
  end

  // Every bank row is written with this word twice, so byte k of the word lands on lanes k and k + 4
  assign word = (payload >> {offset[1:0], 3'b000}) | (payload << {~offset[1:0] + 2'd1, 3'b000});

  // Two rows starting at the row of the first byte
  assign window_bytes = {payload_bytes, 12'd0} >> offset[2:0];

  // A slot ends at byte 512: later bytes are never written
  assign row_low = {1'b0, offset[8:3]};
  assign row_high = row_low + 7'd1;
  assign low_bytes = offset[9] ? 8'd0 : window_bytes[15:8];
  assign high_bytes = (offset[9] || row_high[6]) ? 8'd0 : window_bytes[7:0];

  // Rows are interleaved over the banks
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_write[bank] = 1'b0;
      bank_address[bank] = {slot, row_low[5:2]};
      bank_bytes[bank] = 8'd0;
      if (row_low[1:0] == bank[1:0] && low_bytes != 8'd0) begin
        bank_write[bank] = 1'b1;
        bank_bytes[bank] = low_bytes;
      end
      if (row_high[1:0] == bank[1:0] && high_bytes != 8'd0) begin
        bank_write[bank] = 1'b1;
        bank_address[bank] = {slot, row_high[5:2]};
        bank_bytes[bank] = high_bytes;
      end
    end
  end

endmodule
