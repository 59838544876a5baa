// Memory BIST controller
//
// Runs March C- over the ten SRAMs one after another through their BIST ports, with all-zero and all-one backgrounds and every
// mask bit set. It starts only while the core pipeline and every port are held in soft reset; otherwise it reports a refusal and
// touches nothing. Read data is registered at the SRAM pins, selected in the next cycle and compared in the one after, so
// the expected value and the SRAM number travel along a three-stage pipeline.
module mbist_ctrl
  import sfe_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   start,
  input  logic                   traffic_held,

  output bist_req_t [9:0]        bist,
  input  logic [9:0][63:0]       bist_rdata,

  output logic                   busy,
  output logic                   done,
  output logic                   refused,
  output logic                   fail,
  output logic [9:0]             pass
);

  // SRAM order: conn_key, conn_state, reasm0..3, filter, subscr, tmpl0, tmpl1
  localparam logic [9:0] DEEP = 10'b11_0111_1100;
  localparam logic [9:0] NARROW = 10'b00_1000_0000;

  // The filter, subscription and template units pass their own SRAM output registers. The tracker gates its output
  // registers by its own reads, so its six SRAMs are registered here.
  localparam logic [9:0] REGISTERED = 10'b11_1100_0000;

  localparam int ELEMENTS = 6;

  logic [3:0]  sram;
  logic [2:0]  element;
  logic [8:0]  address;
  logic        second_op;
  logic [8:0]  last_address;
  logic        descending;
  logic        op_read;
  logic        op_value;
  logic        element_single;
  logic        at_end;

  logic        issue_read;
  logic        issue_valid;
  logic        issue_write;
  logic        issue_value;
  logic [8:0]  issue_address;

  logic [2:0]  check_valid;
  logic [2:0]  check_value;
  logic [2:0][3:0] check_sram;
  logic [63:0] captured;
  logic [63:0] expected;
  logic [63:0] width_mask;
  logic [9:0]  sram_fail;

  // March C- element table
  always_comb begin
    descending = element == 3'd3 || element == 3'd4;
    element_single = element == 3'd0 || element == 3'd5;
    case (element)
      3'd0: begin
        op_read = 1'b0;
        op_value = 1'b0;
      end
      3'd1: begin
        op_read = !second_op;
        op_value = second_op;
      end
      3'd2: begin
        op_read = !second_op;
        op_value = !second_op;
      end
      3'd3: begin
        op_read = !second_op;
        op_value = second_op;
      end
      3'd4: begin
        op_read = !second_op;
        op_value = !second_op;
      end
      default: begin
        op_read = 1'b1;
        op_value = 1'b0;
      end
    endcase
  end

  assign last_address = DEEP[sram] ? 9'd511 : 9'd255;
  assign at_end = descending ? address == 9'd0 : address == last_address;

  // Sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      refused <= 1'b0;
      sram <= '0;
      element <= '0;
      address <= '0;
      second_op <= 1'b0;
      issue_read <= 1'b0;
    end else begin
      issue_read <= busy && op_read;
      if (start && !busy) begin
        if (traffic_held) begin
          busy <= 1'b1;
          done <= 1'b0;
          refused <= 1'b0;
          sram <= '0;
          element <= '0;
          address <= '0;
          second_op <= 1'b0;
        end else begin
          refused <= 1'b1;
        end
      end else if (busy) begin
        if (!element_single && !second_op) begin
          second_op <= 1'b1;
        end else begin
          second_op <= 1'b0;
          if (!at_end) begin
            address <= descending ? address - 9'd1 : address + 9'd1;
          end else if (element != 3'(ELEMENTS - 1)) begin
            element <= element + 3'd1;
            address <= (element == 3'd2 || element == 3'd3) ? last_address : 9'd0;
          end else if (sram != 4'd9) begin
            sram <= sram + 4'd1;
            element <= '0;
            address <= '0;
          end else begin
            busy <= 1'b0;
            done <= 1'b1;
          end
        end
      end
    end
  end

  // BIST ports, registered towards the SRAM pins
  // These registers take no asynchronous reset, because the macros' inputs may move only at a clock edge. The reset
  // turns the ports off at the next edge, and address and data keep their last values.
  logic [3:0] issue_sram;
  logic       valid_next;
  logic       write_next;

  assign valid_next = rst_n && busy;
  assign write_next = rst_n && busy && !op_read;

  always_ff @(posedge clk) begin
    issue_valid <= valid_next;
    issue_write <= write_next;
    issue_value <= op_value;
    issue_address <= address;
    issue_sram <= sram;
  end

  // Register inputs change only at a clock edge
  // A reset that cleared the sequencer between edges could let the valid register take an access while the address
  // or data register took a value from the cleared state. As in the SRAM wrapper, a change is accepted only in the
  // time step of a rising edge of clk.
  time rise;

  always @(posedge clk) begin
    assert (clk) rise = time'($realtime * 1000);
  end

  always @(valid_next, write_next, op_value, address, sram) begin
    assert ($realtime == 0 || (clk && time'($realtime * 1000) == rise))
      else $error("SRAM register inputs changed between rising edges of clk");
  end

  always_comb begin
    for (int index = 0; index < 10; index++) begin
      bist[index].en = issue_valid && issue_sram == 4'(index);
      bist[index].enable = issue_valid && issue_sram == 4'(index);
      bist[index].write = issue_write;
      bist[index].address = issue_address;
      bist[index].data = {64{issue_value}};
    end
  end

  // Read data registered at the SRAM pins
  logic [9:0][63:0] pin_rdata;

  for (genvar index = 0; index < 10; index++) begin : g_pin
    if (REGISTERED[index]) begin : g_passed
      assign pin_rdata[index] = bist_rdata[index];
    end else begin : g_capture
      logic [63:0] captured_pins;

      always_ff @(posedge clk) begin
        captured_pins <= bist_rdata[index];
      end

      assign pin_rdata[index] = captured_pins;
    end
  end

  // Read data of the SRAM under test
  logic [9:0]  sram_onehot;
  logic [63:0] selected_rdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_onehot <= '0;
    end else begin
      sram_onehot <= 10'(1) << check_sram[0];
    end
  end

  always_comb begin
    selected_rdata = '0;
    for (int index = 0; index < 10; index++) begin
      selected_rdata = selected_rdata | (pin_rdata[index] & {64{sram_onehot[index]}});
    end
  end

  // Read check pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_valid <= '0;
      check_value <= '0;
      check_sram <= '0;
      captured <= '0;
    end else begin
      check_valid <= {check_valid[1:0], issue_valid && issue_read};
      check_value <= {check_value[1:0], issue_value};
      check_sram <= {check_sram[1:0], issue_sram};
      captured <= selected_rdata;
    end
  end

  assign width_mask = NARROW[check_sram[2]] ? 64'h0000_FFFF_FFFF_FFFF : 64'hFFFF_FFFF_FFFF_FFFF;
  assign expected = {64{check_value[2]}} & width_mask;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_fail <= '0;
    end else if (start && !busy && traffic_held) begin
      sram_fail <= '0;
    end else if (check_valid[2] && (captured & width_mask) != expected) begin
      sram_fail[check_sram[2]] <= 1'b1;
    end
  end

  assign fail = done && sram_fail != '0;
  assign pass = done ? ~sram_fail : '0;

endmodule
