// RMII receive driver of one port, run from the case image
`timescale 1ns/1ps

module rmii_source (
  input  logic       ref_clk,
  input  int         port,
  input  bit         start,
  output logic [1:0] rxd,
  output logic       crs_dv,
  output logic       rx_er,
  output bit         done
);

  import sfe_tb_pkg::*;

  // RMII inputs change 4 ns after ref_clk, inside the 2 to 10 ns window
  localparam realtime DRIVE_DELAY = 4.0;

  int frames_sent = 0;

  task automatic drive_dibit(logic [1:0] value, logic valid, logic error);
    @(posedge ref_clk);
    #(DRIVE_DELAY);
    rxd = value;
    crs_dv = valid;
    rx_er = error;
    last_activity = $realtime;
  endtask

  task automatic send_frame(int offset, logic [7:0] options);
    byte unsigned frame [$];
    byte unsigned wire_bytes [$];
    logic [31:0] fcs;
    int length;
    int tag;
    int mark;
    int error_dibit;

    length = int'(image[offset + 1][15:0]);
    tag = int'(image[offset + 1][27:16]);
    mark = int'(image[offset + 2][15:0]);
    for (int index = 0; index < length; index++)
      frame.push_back(image_byte(offset + 3, index));

    fcs = crc32(frame);
    if (options[SEND_BAD_FCS])
      fcs = fcs ^ 32'h0000_0001;

    for (int index = 0; index < 7; index++)
      wire_bytes.push_back(8'h55);
    wire_bytes.push_back(8'hD5);
    foreach (frame[index])
      wire_bytes.push_back(frame[index]);
    if (!options[SEND_NO_FCS]) begin
      wire_bytes.push_back(fcs[7:0]);
      wire_bytes.push_back(fcs[15:8]);
      wire_bytes.push_back(fcs[23:16]);
      wire_bytes.push_back(fcs[31:24]);
    end

    // Error and abort positions count dibits from the first frame byte
    error_dibit = 32 + 4 * mark;
    foreach (wire_bytes[index]) begin
      for (int pair = 0; pair < 4; pair++) begin
        int dibit_index;
        dibit_index = 4 * index + pair;
        if (options[SEND_ABORT] && dibit_index == error_dibit)
          break;
        drive_dibit(wire_bytes[index][2 * pair +: 2], 1'b1, options[SEND_RX_ER] && dibit_index == error_dibit);
      end
      if (options[SEND_ABORT] && 4 * index + 4 > error_dibit)
        break;
    end

    // The chip samples the last dibit on the next edge
    @(posedge ref_clk);
    if (options[SEND_PROBE]) begin
      probe_input_time[tag] = $realtime;
      probe_input_valid[tag] = 1;
    end
    #(DRIVE_DELAY);
    rxd = 2'b00;
    crs_dv = 1'b0;
    rx_er = 1'b0;
    frames_sent++;
  endtask

  initial begin
    int pc;
    rxd = 2'b00;
    crs_dv = 1'b0;
    rx_er = 1'b0;
    done = 0;
    wait (start);
    pc = image[HEADER_SOURCE + port];
    while (!done) begin
      logic [7:0] opcode;
      logic [23:0] argument;
      opcode = image[pc][31:24];
      argument = image[pc][23:0];
      case (opcode)
        OP_END: begin
          done = 1;
        end
        OP_WAIT_NS: begin
          #(argument * 1.0);
          pc += 1;
        end
        OP_WAIT_UNTIL: begin
          wait (epoch_valid);
          if (epoch + image[pc + 1] > $realtime)
            #(epoch + image[pc + 1] - $realtime);
          pc += 2;
        end
        OP_SET_FLAG: begin
          flags[argument[7:0]] = 1;
          pc += 1;
        end
        OP_CLEAR_FLAG: begin
          flags[argument[7:0]] = 0;
          pc += 1;
        end
        OP_WAIT_FLAG: begin
          wait (flags[argument[7:0]]);
          pc += 1;
        end
        OP_RANDOM_WAIT: begin
          #(($urandom % (argument + 1)) * 1.0);
          pc += 1;
        end
        OP_IDLE: begin
          repeat (int'(argument)) @(posedge ref_clk);
          pc += 1;
        end
        OP_FRAME: begin
          send_frame(pc, argument[7:0]);
          pc += 3 + (int'(image[pc + 1][15:0]) + 3) / 4;
        end
        default: begin
          fail($sformatf("port %0d program: unknown opcode 0x%02h at word %0d", port, opcode, pc));
          done = 1;
        end
      endcase
    end
  end

endmodule
