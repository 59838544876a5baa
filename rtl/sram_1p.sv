// Single-port SRAM with BIST port

module sram_1p #(
  parameter int DEPTH = 512,
  parameter int WIDTH = 64
) (
  input  logic                     clk,
  input  logic                     enable,
  input  logic                     write,
  input  logic [$clog2(DEPTH)-1:0] addr,
  input  logic [WIDTH-1:0]         wdata,
  input  logic [WIDTH-1:0]         wmask,
  output logic [WIDTH-1:0]         rdata,
  input  logic                     bist_en,
  input  logic                     bist_enable,
  input  logic                     bist_write,
  input  logic [$clog2(DEPTH)-1:0] bist_addr,
  input  logic [WIDTH-1:0]         bist_wdata,
  input  logic [WIDTH-1:0]         bist_mask
);

  logic read;
  logic bist_read;

  assign read = enable & ~write;
  assign bist_read = bist_enable & ~bist_write;

  // Inputs change only at a clock edge
  // The macro samples every input at the rising edge of clk, so an input that moves between edges, as an
  // asynchronous clear would move it, can fall inside its setup and hold window and land a write on another row
  // or in part. In a zero-delay simulation an input changed by a clock edge changes in the time step in which clk
  // rose, and any other change is caught here. That time step is found by its time, not by the sampled value of
  // clk, which is already high there when clk is a top-level input set before the model is evaluated (a Verilator
  // model under a C++ main). The time is taken in an assertion's pass action, which synthesis leaves out with the
  // assertions. It is kept in thousandths of the time unit, because core_clk edges fall between whole nanoseconds
  // and synthesis reads no real variable. Values settling at time 0 are not changes.
  time rise;

  always @(posedge clk) begin
    assert (clk) rise = time'($realtime * 1000);
  end

  always @(enable, write, addr, wdata, wmask, bist_en, bist_enable, bist_write, bist_addr, bist_wdata, bist_mask) begin
    assert ($realtime == 0 || (clk && time'($realtime * 1000) == rise))
      else $error("SRAM inputs changed between rising edges of clk");
  end

  // Macro by size
  generate
    if (DEPTH == 256 && WIDTH == 64) begin : g_256x64
      RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (enable),
        .A_WEN       (write),
        .A_REN       (read),
        .A_ADDR      (addr),
        .A_DIN       (wdata),
        .A_DLY       (1'b1),
        .A_DOUT      (rdata),
        .A_BM        (wmask),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_en),
        .A_BIST_MEN  (bist_enable),
        .A_BIST_WEN  (bist_write),
        .A_BIST_REN  (bist_read),
        .A_BIST_ADDR (bist_addr),
        .A_BIST_DIN  (bist_wdata),
        .A_BIST_BM   (bist_mask)
      );
    end else if (DEPTH == 512 && WIDTH == 64) begin : g_512x64
      RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (enable),
        .A_WEN       (write),
        .A_REN       (read),
        .A_ADDR      (addr),
        .A_DIN       (wdata),
        .A_DLY       (1'b1),
        .A_DOUT      (rdata),
        .A_BM        (wmask),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_en),
        .A_BIST_MEN  (bist_enable),
        .A_BIST_WEN  (bist_write),
        .A_BIST_REN  (bist_read),
        .A_BIST_ADDR (bist_addr),
        .A_BIST_DIN  (bist_wdata),
        .A_BIST_BM   (bist_mask)
      );
    end else if (DEPTH == 256 && WIDTH == 48) begin : g_256x48
      RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (enable),
        .A_WEN       (write),
        .A_REN       (read),
        .A_ADDR      (addr),
        .A_DIN       (wdata),
        .A_DLY       (1'b1),
        .A_DOUT      (rdata),
        .A_BM        (wmask),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_en),
        .A_BIST_MEN  (bist_enable),
        .A_BIST_WEN  (bist_write),
        .A_BIST_REN  (bist_read),
        .A_BIST_ADDR (bist_addr),
        .A_BIST_DIN  (bist_wdata),
        .A_BIST_BM   (bist_mask)
      );
    end
  endgenerate

endmodule
