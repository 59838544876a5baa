// SPI slave, mode 0, 64-bit transactions
//
// The bit counter and the request run on spi_sck and are cleared while spi_cs_n is high, so every transaction starts from a known
// state without a synchronizer on spi_sck. A read raises the request after the address and a write after its data. The request
// is held until spi_cs_n rises and the address and data until the next transaction loads them, and the core_clk side takes
// them once its synchronized copy of the request is high.
module spi_slave (
  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic        rst_n,
  input  logic        test_mode,

  output logic        request,
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [31:0] request_data,
  input  logic        acknowledge,
  input  logic [31:0] acknowledge_data
);

  localparam logic [7:0] COMMAND_WRITE = 8'h02;
  localparam logic [7:0] COMMAND_READ = 8'h03;

  logic        clear_n;
  logic [5:0]  bit_count;
  logic        bit_count_done;
  logic [31:0] shift_in;
  logic [7:0]  command;
  logic        acknowledge_sync;
  logic [31:0] shift_out;
  logic        load_read_data;
  logic        load_status;
  logic        status_ok;

  // Transaction clear
  // In test_mode only rst_n clears these flops, so that spi_cs_n can't reset scan flops during shift.
  assign clear_n = rst_n & (test_mode | ~spi_cs_n);

  // Bit counter
  always_ff @(posedge spi_sck or negedge clear_n) begin
    if (!clear_n) begin
      bit_count <= '0;
      bit_count_done <= 1'b0;
    end else begin
      if (!bit_count_done) begin
        bit_count <= bit_count + 6'd1;
      end
      if (bit_count == 6'd63) begin
        bit_count_done <= 1'b1;
      end
    end
  end

  // Command and request
  always_ff @(posedge spi_sck or negedge clear_n) begin
    if (!clear_n) begin
      command <= '0;
      request <= 1'b0;
    end else begin
      if (bit_count == 6'd7 && !bit_count_done) begin
        command <= {shift_in[6:0], spi_mosi};
      end
      if (bit_count == 6'd23 && !bit_count_done && command == COMMAND_READ) begin
        request <= 1'b1;
      end
      if (bit_count == 6'd55 && !bit_count_done && command == COMMAND_WRITE) begin
        request <= 1'b1;
      end
    end
  end

  // Input shift and held address, direction and data
  // These take no reset. The core_clk side's reset asserts a few core cycles after rst_n falls, and the core may
  // take a request in those cycles, so rst_n must not change what it takes. Every bit that a request carries is
  // shifted in during its own transaction, and the direction is loaded with the address, ahead of the request.
  always_ff @(posedge spi_sck) begin
    shift_in <= {shift_in[30:0], spi_mosi};
    if (bit_count == 6'd23 && !bit_count_done) begin
      request_address <= {shift_in[14:0], spi_mosi};
      request_write <= command == COMMAND_WRITE;
    end
    if (bit_count == 6'd55 && !bit_count_done && command == COMMAND_WRITE) begin
      request_data <= {shift_in[30:0], spi_mosi};
    end
  end

  // Acknowledge from the core
  sync_2ff u_acknowledge_sync (
    .clk   (spi_sck),
    .rst_n (clear_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  // Output shift on the falling edge
  assign load_read_data = command == COMMAND_READ && bit_count == 6'd32;
  assign load_status = command == COMMAND_WRITE && bit_count == 6'd56;
  assign status_ok = acknowledge_sync && request_write;

  always_ff @(negedge spi_sck or negedge clear_n) begin
    if (!clear_n) begin
      shift_out <= '0;
    end else if (load_read_data) begin
      shift_out <= acknowledge_sync ? acknowledge_data : 32'h0;
    end else if (load_status) begin
      shift_out <= 32'hA000_0000;
    end else if (command == COMMAND_WRITE && bit_count == 6'd60) begin
      shift_out <= {1'b0, status_ok, 1'b0, status_ok, 28'h0};
    end else begin
      shift_out <= {shift_out[30:0], 1'b0};
    end
  end

  assign spi_miso = shift_out[31];

endmodule
