// Ethernet CRC-32, bit-reflected, two bits per step

package crc32_pkg;

  localparam logic [31:0] CRC32_POLY = 32'hEDB88320;
  localparam logic [31:0] CRC32_INIT = 32'hFFFFFFFF;

  // Register value after a whole frame with a good FCS has passed through
  localparam logic [31:0] CRC32_RESIDUE = 32'hDEBB20E3;

  // Bit 0 of the dibit is the earlier bit on the wire.
  function automatic logic [31:0] crc32_dibit(input logic [31:0] crc, input logic [1:0] dibit);
    logic [31:0] result;
    result = crc;
    for (int i = 0; i < 2; i++) begin
      result = (result >> 1) ^ ({32{result[0] ^ dibit[i]}} & CRC32_POLY);
    end
    return result;
  endfunction

endpackage
