// SRAM wrapper behind registered inputs, with an address input that can bypass its register

module wrapper_top (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [47:0] wdata,
  input  logic        address_bypass,
  output logic [47:0] rdata
);

  logic        enable_q;
  logic        write_q;
  logic [7:0]  address_q;
  logic [47:0] wdata_q;

  always_ff @(posedge clk) begin
    enable_q <= enable;
    write_q <= write;
    address_q <= address;
    wdata_q <= wdata;
  end

  sram_1p #(
    .DEPTH (256),
    .WIDTH (48)
  ) u_sram (
    .clk         (clk),
    .enable      (enable_q),
    .write       (write_q),
    .addr        (address_bypass ? address : address_q),
    .wdata       (wdata_q),
    .wmask       ({48{1'b1}}),
    .rdata       (rdata),
    .bist_en     (1'b0),
    .bist_enable (1'b0),
    .bist_write  (1'b0),
    .bist_addr   (8'h0),
    .bist_wdata  (48'h0),
    .bist_mask   (48'h0)
  );

endmodule
