// Register file, counters and table access for the SPI path
//
// A request from the SPI slave is taken once its synchronized copy rises; the slave holds the address, data and direction
// until then. The next cycle decodes the address into registered one-hot selects, the cycle after registers the selected
// word of each group (registers, counters, connection flags), and the last cycle picks it and acknowledges. Table locations
// are passed to the owning unit, which answers in one of its idle cycles.
module csr
  import sfe_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_enable,

  input  logic                          spi_request,
  input  logic                          spi_write,
  input  logic [15:0]                   spi_address,
  input  logic [31:0]                   spi_data,
  output logic                          spi_acknowledge,
  output logic [31:0]                   spi_acknowledge_data,

  output config_t                       cfg,
  output logic                          core_soft_reset,
  output logic [3:0]                    port_soft_reset,
  input  logic                          core_in_reset,
  input  logic [3:0]                    ports_in_reset,

  input  logic [3:0][COUNTERS-1:0]      count_event,
  input  logic [3:0]                    frame_end,
  input  logic [3:0]                    response_start,
  input  logic [7:0][31:0]              conn_valid,
  output logic                          conn_idle_write,

  output logic                          tbl_valid,
  output table_req_t                    tbl_req,
  output logic [15:0]                   tbl_tracker_address,
  input  logic                          tbl_ack,
  input  logic [31:0]                   tbl_rdata,

  output logic                          bist_start,
  input  logic                          bist_busy,
  input  logic                          bist_done,
  input  logic                          bist_refused,
  input  logic                          bist_fail,
  input  logic [9:0]                    bist_pass
);

  // Register numbers, equal to their addresses
  localparam int REGISTERS = 35;
  localparam int REGISTER_ID = 0;
  localparam int REGISTER_CONTROL = 1;
  localparam int REGISTER_STATUS = 2;
  localparam int REGISTER_MAC_HI = 3;
  localparam int REGISTER_MAC_LO = 4;
  localparam int REGISTER_LOCAL_IP = 5;
  localparam int REGISTER_SOMEIP_PORT = 6;
  localparam int REGISTER_SD_PORT = 7;
  localparam int REGISTER_DOIP_PORT = 8;
  localparam int REGISTER_VLAN0 = 9;
  localparam int REGISTER_SERVED0 = 12;
  localparam int REGISTER_TICK = 16;
  localparam int REGISTER_ISN = 17;
  localparam int REGISTER_TCP_TEMPLATES = 18;
  localparam int REGISTER_ERROR_TEMPLATE = 19;
  localparam int REGISTER_CONN_IDLE = 20;
  localparam int REGISTER_BIST_CONTROL = 32;
  localparam int REGISTER_BIST_STATUS = 33;
  localparam int REGISTER_RESP_LATENCY = 34;
  localparam logic [REGISTERS-1:0] REGISTER_USED = 35'h7_001F_FFFF;

  // Counters that the specification lets count at each port. RX_UNMAPPED_VLAN and TX_NO_SUBSCRIBER count only at the
  // host port, and the tracker counters and SUBSCRIBES only at the PHY ports; the others read 0.
  localparam logic [3:0][COUNTERS-1:0] COUNTER_USED = {16'h01FF, {3{16'hFEF7}}};

  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_TABLE,
    ACCESS_READ,
    ACCESS_DONE
  } access_state_t;

  access_state_t state;
  logic          request_sync;
  logic          request_seen;
  logic          take;
  logic          taken_write;
  logic [15:0]   taken_address;
  logic [31:0]   taken_data;
  logic          decode_valid;
  logic          access_start;
  logic          write_strobe;

  logic [REGISTERS-1:0] register_select;
  logic [3:0]           counter_port;
  logic [COUNTERS-1:0]  counter_number;
  logic [7:0]           conn_select;
  logic                 table_select;

  logic [REGISTERS-1:0][31:0] register_value;
  logic [31:0]   register_word;
  logic [15:0]   counter_word;
  logic [31:0]   conn_word;
  logic [31:0]   register_read;
  logic [15:0]   counter_read;
  logic [31:0]   conn_read;

  logic [4:0]    control;
  logic [15:0]   mac_hi;
  logic [31:0]   mac_lo;
  logic [31:0]   local_ip;
  logic [15:0]   someip_port;
  logic [15:0]   sd_port;
  logic [15:0]   doip_port;
  wire  [2:0][12:0] vlan;
  wire  [3:0][17:0] served;
  logic [31:0]   tick_divider;
  logic [31:0]   isn_base;
  logic [3:0][4:0] tcp_templates;
  logic [4:0]    error_template;
  logic [15:0]   conn_idle;

  wire  [3:0][7:0] latency;
  wire  [3:0][COUNTERS-1:0][15:0] counter;

  // Request from the SPI clock domain
  sync_2ff u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (spi_request),
    .q     (request_sync)
  );

  assign take = request_sync && !request_seen && state == ACCESS_IDLE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_seen <= 1'b0;
    end else begin
      if (take) begin
        request_seen <= 1'b1;
      end else if (!request_sync && state == ACCESS_IDLE) begin
        request_seen <= 1'b0;
      end
    end
  end

  // Taken request, on a clock gated by the take
  // Every gated clock in this module also runs while rst_n is low, so its registers clear on a clock edge even where
  // the reset net was already low when simulation started.
  logic take_clk;

  clk_gate u_take_gate (
    .clk         (clk),
    .enable      (!rst_n || take),
    .test_enable (test_enable),
    .gated_clk   (take_clk)
  );

  always_ff @(posedge take_clk or negedge rst_n) begin
    if (!rst_n) begin
      taken_write <= 1'b0;
      taken_address <= '0;
      taken_data <= '0;
    end else begin
      taken_write <= spi_write;
      taken_address <= spi_address;
      taken_data <= spi_data;
    end
  end


  // Address decode, one cycle after the take
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      register_select <= '0;
      counter_port <= '0;
      counter_number <= '0;
      conn_select <= '0;
      table_select <= 1'b0;
    end else begin
      for (int index = 0; index < REGISTERS; index++) begin
        register_select[index] <= REGISTER_USED[index] && taken_address == 16'(index);
      end
      for (int port = 0; port < 4; port++) begin
        counter_port[port] <= taken_address[15:6] == 10'h004 && taken_address[5:4] == 2'(port);
      end
      for (int number = 0; number < COUNTERS; number++) begin
        counter_number[number] <= taken_address[3:0] == 4'(number);
      end
      for (int index = 0; index < 8; index++) begin
        conn_select[index] <= taken_address[15:3] == 13'h0003 && taken_address[2:0] == 3'(index);
      end
      // Table ranges, decoded as their units decode them. An access that no unit acknowledges would hold the
      // access sequence until rst_n.
      table_select <= taken_address[15:5] == 11'h010
                   || taken_address[15:10] == 6'b0000_10
                   || taken_address[15:11] == 5'b0001_0
                   || taken_address[15:9] == 7'b0001_100
                   || taken_address[15:9] == 7'b0010_000
                   || taken_address[15:9] == 7'b0010_010
                   || taken_address[15:12] == 4'h4;
    end
  end

  // Access sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decode_valid <= 1'b0;
      access_start <= 1'b0;
      write_strobe <= 1'b0;
    end else begin
      decode_valid <= take;
      access_start <= decode_valid;
      write_strobe <= decode_valid && taken_write;
    end
  end

  // Table request, a copy of the taken request
  // The copy drives the long wires to the four table units, so the taken request keeps short wires to the registers.
  logic table_clk;

  clk_gate u_table_gate (
    .clk         (clk),
    .enable      (!rst_n || (access_start && table_select)),
    .test_enable (test_enable),
    .gated_clk   (table_clk)
  );

  always_ff @(posedge table_clk or negedge rst_n) begin
    if (!rst_n) begin
      tbl_req <= '0;
    end else begin
      tbl_req.write <= taken_write;
      tbl_req.address <= taken_address;
      tbl_req.data <= taken_data;
    end
  end

  // The tracker selects its read half from the address without a register of its own, so it gets its own copy of the
  // address, behind its own clock gate to keep synthesis from merging it with the shared one.
  logic tracker_table_clk;

  clk_gate u_tracker_table_gate (
    .clk         (clk),
    .enable      (!rst_n || (access_start && table_select)),
    .test_enable (test_enable),
    .gated_clk   (tracker_table_clk)
  );

  always_ff @(posedge tracker_table_clk or negedge rst_n) begin
    if (!rst_n) begin
      tbl_tracker_address <= '0;
    end else begin
      tbl_tracker_address <= taken_address;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= ACCESS_IDLE;
      spi_acknowledge <= 1'b0;
      spi_acknowledge_data <= '0;
      tbl_valid <= 1'b0;
    end else begin
      case (state)
        ACCESS_IDLE: begin
          if (!request_sync) begin
            spi_acknowledge <= 1'b0;
          end
          if (access_start) begin
            if (table_select) begin
              tbl_valid <= 1'b1;
              state <= ACCESS_TABLE;
              if (taken_write) begin
                spi_acknowledge <= 1'b1;
              end
            end else if (taken_write) begin
              spi_acknowledge <= 1'b1;
              state <= ACCESS_DONE;
            end else begin
              state <= ACCESS_READ;
            end
          end
        end
        ACCESS_TABLE: begin
          if (tbl_ack) begin
            tbl_valid <= 1'b0;
            spi_acknowledge_data <= tbl_rdata;
            spi_acknowledge <= 1'b1;
            state <= ACCESS_DONE;
          end
        end
        ACCESS_READ: begin
          // Only the addressed group has a select set, so the others read 0 and an OR picks the group.
          spi_acknowledge_data <= register_read | conn_read | {16'h0, counter_read};
          spi_acknowledge <= 1'b1;
          state <= ACCESS_DONE;
        end
        default: begin
          state <= ACCESS_IDLE;
        end
      endcase
    end
  end

  // Register read values
  always_comb begin
    register_value = '0;
    register_value[REGISTER_ID] = CHIP_ID;
    register_value[REGISTER_CONTROL] = {27'h0, control};
    register_value[REGISTER_STATUS] = {27'h0, ports_in_reset, core_in_reset};
    register_value[REGISTER_MAC_HI] = {16'h0, mac_hi};
    register_value[REGISTER_MAC_LO] = mac_lo;
    register_value[REGISTER_LOCAL_IP] = local_ip;
    register_value[REGISTER_SOMEIP_PORT] = {16'h0, someip_port};
    register_value[REGISTER_SD_PORT] = {16'h0, sd_port};
    register_value[REGISTER_DOIP_PORT] = {16'h0, doip_port};
    for (int index = 0; index < 3; index++) begin
      register_value[REGISTER_VLAN0 + index] = {vlan[index][12], 19'h0, vlan[index][11:0]};
    end
    for (int index = 0; index < 4; index++) begin
      register_value[REGISTER_SERVED0 + index] = {served[index][17:16], 14'h0, served[index][15:0]};
    end
    register_value[REGISTER_TICK] = tick_divider;
    register_value[REGISTER_ISN] = isn_base;
    register_value[REGISTER_TCP_TEMPLATES] = {3'h0, tcp_templates[3], 3'h0, tcp_templates[2], 3'h0, tcp_templates[1],
                                              3'h0, tcp_templates[0]};
    register_value[REGISTER_ERROR_TEMPLATE] = {27'h0, error_template};
    register_value[REGISTER_CONN_IDLE] = {16'h0, conn_idle};
    register_value[REGISTER_BIST_STATUS] = {18'h0, bist_pass, bist_fail, bist_refused, bist_done, bist_busy};
    register_value[REGISTER_RESP_LATENCY] = latency;
  end

  // Group words from the one-hot selects
  always_comb begin
    register_word = '0;
    for (int index = 0; index < REGISTERS; index++) begin
      register_word = register_word | ({32{register_select[index]}} & register_value[index]);
    end
    conn_word = '0;
    for (int index = 0; index < 8; index++) begin
      conn_word = conn_word | ({32{conn_select[index]}} & conn_valid[index]);
    end
    counter_word = '0;
    for (int port = 0; port < 4; port++) begin
      logic [15:0] port_word;
      port_word = '0;
      for (int number = 0; number < COUNTERS; number++) begin
        port_word = port_word | ({16{counter_number[number]}} & counter[port][number]);
      end
      counter_word = counter_word | ({16{counter_port[port]}} & port_word);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      register_read <= '0;
      conn_read <= '0;
      counter_read <= '0;
    end else begin
      register_read <= register_word;
      conn_read <= conn_word;
      counter_read <= counter_word;
    end
  end

  // Register write, each register on its own gated clock
  wire  [REGISTERS-1:0] register_clk;

  for (genvar index = 0; index < REGISTERS; index++) begin : g_register_gate
    if (REGISTER_USED[index] && index >= REGISTER_CONTROL && index <= REGISTER_CONN_IDLE && index != REGISTER_STATUS)
    begin : g_gate
      clk_gate u_gate (
        .clk         (clk),
        .enable      (!rst_n || (write_strobe && register_select[index])),
        .test_enable (test_enable),
        .gated_clk   (register_clk[index])
      );
    end else begin : g_none
      assign register_clk[index] = 1'b0;
    end
  end

  always_ff @(posedge register_clk[REGISTER_CONTROL] or negedge rst_n) begin
    if (!rst_n) begin
      control <= 5'h1F;
    end else begin
      control <= taken_data[4:0];
    end
  end

  always_ff @(posedge register_clk[REGISTER_MAC_HI] or negedge rst_n) begin
    if (!rst_n) begin
      mac_hi <= '0;
    end else begin
      mac_hi <= taken_data[15:0];
    end
  end

  always_ff @(posedge register_clk[REGISTER_MAC_LO] or negedge rst_n) begin
    if (!rst_n) begin
      mac_lo <= '0;
    end else begin
      mac_lo <= taken_data;
    end
  end

  always_ff @(posedge register_clk[REGISTER_LOCAL_IP] or negedge rst_n) begin
    if (!rst_n) begin
      local_ip <= '0;
    end else begin
      local_ip <= taken_data;
    end
  end

  always_ff @(posedge register_clk[REGISTER_SOMEIP_PORT] or negedge rst_n) begin
    if (!rst_n) begin
      someip_port <= 16'd30501;
    end else begin
      someip_port <= taken_data[15:0];
    end
  end

  always_ff @(posedge register_clk[REGISTER_SD_PORT] or negedge rst_n) begin
    if (!rst_n) begin
      sd_port <= 16'd30490;
    end else begin
      sd_port <= taken_data[15:0];
    end
  end

  always_ff @(posedge register_clk[REGISTER_DOIP_PORT] or negedge rst_n) begin
    if (!rst_n) begin
      doip_port <= 16'd13400;
    end else begin
      doip_port <= taken_data[15:0];
    end
  end

  for (genvar index = 0; index < 3; index++) begin : g_vlan
    logic [12:0] value;

    always_ff @(posedge register_clk[REGISTER_VLAN0 + index] or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= {taken_data[31], taken_data[11:0]};
      end
    end

    assign vlan[index] = value;
  end

  for (genvar index = 0; index < 4; index++) begin : g_served
    logic [17:0] value;

    always_ff @(posedge register_clk[REGISTER_SERVED0 + index] or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= {taken_data[31:30], taken_data[15:0]};
      end
    end

    assign served[index] = value;
  end

  always_ff @(posedge register_clk[REGISTER_TICK] or negedge rst_n) begin
    if (!rst_n) begin
      tick_divider <= 32'd120000000;
    end else begin
      tick_divider <= (taken_data < 32'd600) ? 32'd600 : taken_data;
    end
  end

  always_ff @(posedge register_clk[REGISTER_ISN] or negedge rst_n) begin
    if (!rst_n) begin
      isn_base <= 32'h1000_0000;
    end else begin
      isn_base <= taken_data;
    end
  end

  always_ff @(posedge register_clk[REGISTER_TCP_TEMPLATES] or negedge rst_n) begin
    if (!rst_n) begin
      tcp_templates <= '0;
    end else begin
      tcp_templates[0] <= taken_data[4:0];
      tcp_templates[1] <= taken_data[12:8];
      tcp_templates[2] <= taken_data[20:16];
      tcp_templates[3] <= taken_data[28:24];
    end
  end

  always_ff @(posedge register_clk[REGISTER_ERROR_TEMPLATE] or negedge rst_n) begin
    if (!rst_n) begin
      error_template <= '0;
    end else begin
      error_template <= taken_data[4:0];
    end
  end

  always_ff @(posedge register_clk[REGISTER_CONN_IDLE] or negedge rst_n) begin
    if (!rst_n) begin
      conn_idle <= 16'd100;
    end else begin
      conn_idle <= taken_data[15:0];
    end
  end

  // Write pulses towards the core
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_start <= 1'b0;
      conn_idle_write <= 1'b0;
    end else begin
      bist_start <= write_strobe && register_select[REGISTER_BIST_CONTROL] && taken_data[0];
      conn_idle_write <= write_strobe && register_select[REGISTER_CONN_IDLE];
    end
  end

  assign core_soft_reset = control[0];
  assign port_soft_reset = control[4:1];

  // Configuration towards the core
  always_comb begin
    cfg.local_mac = {mac_hi, mac_lo};
    cfg.local_ip = local_ip;
    cfg.someip_port = someip_port;
    cfg.sd_port = sd_port;
    cfg.doip_port = doip_port;
    cfg.vlan = vlan;
    cfg.served = served;
    cfg.tick_divider = tick_divider;
    cfg.isn_base = isn_base;
    cfg.synack_template = tcp_templates[0];
    cfg.ack_template = tcp_templates[1];
    cfg.finack_template = tcp_templates[2];
    cfg.rst_template = tcp_templates[3];
    cfg.error_template = error_template;
    cfg.conn_idle = conn_idle;
  end

  // Event counters, each on its own gated clock
  for (genvar port = 0; port < 4; port++) begin : g_port
    for (genvar number = 0; number < COUNTERS; number++) begin : g_counter
      if (COUNTER_USED[port][number]) begin : g_used
        logic        clear;
        logic        enable;
        logic        counter_clk;
        logic [15:0] value;

        assign clear = write_strobe && counter_port[port] && counter_number[number];
        assign enable = !rst_n || clear || (count_event[port][number] && value != 16'hFFFF);

        clk_gate u_gate (
          .clk         (clk),
          .enable      (enable),
          .test_enable (test_enable),
          .gated_clk   (counter_clk)
        );

        always_ff @(posedge counter_clk or negedge rst_n) begin
          if (!rst_n) begin
            value <= '0;
          end else if (clear) begin
            value <= '0;
          end else begin
            value <= value + 16'd1;
          end
        end

        assign counter[port][number] = value;
      end else begin : g_unused
        assign counter[port][number] = '0;
      end
    end
  end

  // Response latency of each port
  // The count restarts at the cycle after a frame's last word left the RX FIFO and is copied at the cycle after a
  // response's first word entered the TX FIFO; both events arrive registered once, so the copy is the cycle difference.
  for (genvar port = 0; port < 4; port++) begin : g_latency
    logic [7:0] count;
    logic [7:0] copy;
    logic       copy_clk;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        count <= 8'hFF;
      end else if (frame_end[port]) begin
        count <= 8'd1;
      end else if (count != 8'hFF) begin
        count <= count + 8'd1;
      end
    end

    clk_gate u_copy_gate (
      .clk         (clk),
      .enable      (!rst_n || response_start[port]),
      .test_enable (test_enable),
      .gated_clk   (copy_clk)
    );

    always_ff @(posedge copy_clk or negedge rst_n) begin
      if (!rst_n) begin
        copy <= '0;
      end else begin
        copy <= count;
      end
    end

    assign latency[port] = copy;
  end

endmodule
