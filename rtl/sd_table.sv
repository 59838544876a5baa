// Subscription table
//
// Holds one row for each eventgroup slot and PHY port, written by the filter for every subscribe and stop, and read three
// rows at a time to find the live subscribers of a fan-out. On every TTL tick a scan reads all 256 rows in the idle cycles
// and writes back each finite TTL minus one. A scan write-back that loses the port, or a row that another write hits while
// the scan holds it, sends the scan back to that row, so a refresh is never overwritten by an older TTL.

module sd_table
  import sfe_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              table_rst_n,

  // Only the tick divider of the configuration is read here
  /* verilator lint_off UNUSEDSIGNAL */
  input  config_t           cfg,
  /* verilator lint_on UNUSEDSIGNAL */

  // Subscribe and stop from the filter
  input  logic              sd_write_valid,
  input  logic [7:0]        sd_write_address,
  input  logic [47:0]       sd_write_data,

  // Fan-out query
  input  logic              fan_query_valid,
  input  logic [5:0]        fan_slot,
  input  logic [15:0]       fan_service,
  output logic              fan_result_valid,
  output logic [2:0]        fan_mask,

  // Table access
  input  logic              tbl_valid,
  input  table_req_t        tbl_req,
  output logic              tbl_ack,
  output logic [31:0]       tbl_rdata,

  // Memory BIST
  input  bist_req_t         bist_subscr,
  output logic [63:0]       bist_rdata_subscr,

  // TTL tick, also the tracker's connection age clock
  output logic              tick
);

  localparam logic [13:0] TTL_FOREVER = 14'h3FFF;

  // Tick, counted down and registered to keep the 32-bit compare off the scan control
  // The count is 0 only after a reset, because TICK_DIVIDER is at least 600. That first load gives no tick, so the
  // first tick comes TICK_DIVIDER cycles after the release and no release of rst_n or the core soft reset is a tick.
  logic [31:0] tick_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick_count <= '0;
      tick <= 1'b0;
    end else if (tick_count == 32'h0) begin
      tick_count <= cfg.tick_divider - 32'd1;
      tick <= 1'b0;
    end else if (tick_count == 32'h1) begin
      tick_count <= cfg.tick_divider;
      tick <= 1'b1;
    end else begin
      tick_count <= tick_count - 32'd1;
      tick <= 1'b0;
    end
  end

  // Read pipeline: issue, SRAM access, output register
  logic [3:1]      tag_scan;
  logic [3:1]      tag_fan;
  logic [3:1]      tag_table;
  logic [3:1][7:0] tag_row;
  logic [3:1]      tag_half;
  logic [47:0]     memory_rdata;
  logic [47:0]     row;

  // Scan state
  logic        scan_active;
  logic        tick_pending;
  logic [8:0]  scan_next;
  logic [13:0] scan_ttl;
  logic        scan_check;
  logic        scan_update;
  logic        scan_last;

  assign scan_ttl = row[13:0];
  assign scan_check = tag_scan[3] && scan_active;
  assign scan_update = scan_check && scan_ttl != 14'h0 && scan_ttl != TTL_FOREVER;
  assign scan_last = scan_check && tag_row[3] == 8'hFF;

  // Fan-out state
  logic        fan_active;
  logic [5:0]  fan_query_slot;
  logic [15:0] fan_query_service;
  logic [1:0]  fan_issued;
  logic [1:0]  fan_checked;
  logic [2:0]  fan_live;

  // Table access state
  // The address decode is registered, so the request's long wires end in a flop. It is read together with tbl_valid,
  // which is still high in the cycle after, so an access starts one cycle after the request.
  logic tbl_range;
  logic tbl_busy;

  always_ff @(posedge clk or negedge table_rst_n) begin
    if (!table_rst_n) begin
      tbl_range <= 1'b0;
    end else begin
      tbl_range <= tbl_valid && tbl_req.address[15:9] == 7'b0001_100;
    end
  end

  // Subscription writes, registered next to the SRAM before they take the port
  logic        write_pending;
  logic [7:0]  write_address;
  logic [47:0] write_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= sd_write_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_address <= sd_write_address;
    write_data <= sd_write_data;
  end

  // Port use, in order of priority
  // The scan write-back comes after every request that is known early, so its late TTL check only chooses between the
  // write-back and the next scan read. A write-back that loses the port sends the scan back to its row.
  logic issue_write;
  logic issue_fan;
  logic issue_table;
  logic issue_early;
  logic issue_update;
  logic issue_scan;

  assign issue_write = write_pending;
  assign issue_fan = fan_active && fan_issued != 2'd3 && !issue_write;
  assign issue_table = tbl_valid && tbl_range && !tbl_busy && !issue_write && !issue_fan;
  assign issue_early = issue_write || issue_fan || issue_table;
  assign issue_update = scan_update && !issue_early;
  assign issue_scan = scan_active && !scan_next[8] && !issue_early && !scan_update;

  // Scan restart on a lost write-back or a row written under it
  // Both writers' rows are compared with the scan's rows, so the port choice only picks a result.
  logic       write_hit;
  logic       table_hit;
  logic       scan_rewind;
  logic [7:0] scan_oldest;

  always_comb begin
    write_hit = 1'b0;
    table_hit = 1'b0;
    for (int stage = 1; stage <= 3; stage++) begin
      if (tag_scan[stage] && tag_row[stage] == write_address) begin
        write_hit = 1'b1;
      end
      if (tag_scan[stage] && tag_row[stage] == tbl_req.address[8:1]) begin
        table_hit = 1'b1;
      end
    end
    if (tag_scan[3]) begin
      scan_oldest = tag_row[3];
    end else if (tag_scan[2]) begin
      scan_oldest = tag_row[2];
    end else begin
      scan_oldest = tag_row[1];
    end
  end

  assign scan_rewind = scan_active && ((scan_update && issue_early) || (issue_write && write_hit)
                                       || (issue_table && tbl_req.write && table_hit));

  // Subscription SRAM inputs
  // These registers take no asynchronous reset, because the macro's inputs may move only at a clock edge. The reset
  // turns the enable and write off at the next edge, and address, data and mask keep their last values.
  logic        memory_enable;
  logic        memory_write;
  logic [7:0]  memory_address;
  logic [47:0] memory_wdata;
  logic [47:0] memory_wmask;
  logic        enable_next;
  logic        write_next;
  logic [7:0]  address_next;
  logic [47:0] wdata_next;
  logic [47:0] wmask_next;

  always_comb begin
    enable_next = table_rst_n && (issue_early || issue_update || issue_scan);
    write_next = table_rst_n && (issue_write || issue_update || (issue_table && tbl_req.write));
    address_next = scan_next[7:0];
    wdata_next = memory_wdata;
    wmask_next = memory_wmask;
    if (issue_write) begin
      address_next = write_address;
      wdata_next = write_data;
      wmask_next = {48{1'b1}};
    end else if (issue_fan) begin
      address_next = {fan_query_slot, fan_issued};
    end else if (issue_table) begin
      address_next = tbl_req.address[8:1];
      wdata_next = {tbl_req.data[15:0], tbl_req.data};
      wmask_next = tbl_req.address[0] ? {16'hFFFF, 32'h0} : {16'h0, 32'hFFFF_FFFF};
    end else if (scan_update) begin
      address_next = tag_row[3];
      wdata_next = {34'h0, scan_ttl - 14'd1};
      wmask_next = {34'h0, 14'h3FFF};
    end
  end

  always_ff @(posedge clk) begin
    memory_enable <= enable_next;
    memory_write <= write_next;
    memory_address <= address_next;
    memory_wdata <= wdata_next;
    memory_wmask <= wmask_next;
  end

  // Register inputs change only at a clock edge
  // A reset that cleared the issue state between edges could let the enable register take a write while the address
  // or data register took a value from the cleared state. As in the SRAM wrapper, a change is accepted only in the
  // time step of a rising edge of clk.
  time rise;

  always @(posedge clk) begin
    assert (clk) rise = time'($realtime * 1000);
  end

  always @(enable_next, write_next, address_next, wdata_next, wmask_next) begin
    assert ($realtime == 0 || (clk && time'($realtime * 1000) == rise))
      else $error("SRAM register inputs changed between rising edges of clk");
  end

  sram_1p #(
    .DEPTH (256),
    .WIDTH (48)
  ) u_subscr (
    .clk         (clk),
    .enable      (memory_enable),
    .write       (memory_write),
    .addr        (memory_address),
    .wdata       (memory_wdata),
    .wmask       (memory_wmask),
    .rdata       (memory_rdata),
    .bist_en     (bist_subscr.en),
    .bist_enable (bist_subscr.enable),
    .bist_write  (bist_subscr.write),
    .bist_addr   (bist_subscr.address[7:0]),
    .bist_wdata  (bist_subscr.data[47:0]),
    .bist_mask   ({48{1'b1}})
  );

  // SRAM output register, also the BIST read data
  always_ff @(posedge clk) begin
    row <= memory_rdata;
  end

  assign bist_rdata_subscr = {16'h0, row};

  // Read tags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_scan <= '0;
      tag_fan <= '0;
    end else begin
      tag_scan[1] <= issue_scan && !scan_rewind;
      tag_scan[2] <= tag_scan[1] && !scan_rewind;
      tag_scan[3] <= tag_scan[2] && !scan_rewind;
      tag_fan <= {tag_fan[2:1], issue_fan};
    end
  end

  always_ff @(posedge clk or negedge table_rst_n) begin
    if (!table_rst_n) begin
      tag_table <= '0;
    end else begin
      tag_table <= {tag_table[2:1], issue_table && !tbl_req.write};
    end
  end

  always_ff @(posedge clk) begin
    tag_row[1] <= issue_fan ? {fan_query_slot, fan_issued} : (issue_table ? tbl_req.address[8:1] : scan_next[7:0]);
    tag_half[1] <= tbl_req.address[0];
    tag_row[3:2] <= tag_row[2:1];
    tag_half[3:2] <= tag_half[2:1];
  end

  // Scan control
  // A scan takes at most 540 cycles from its tick, with every row written back and the most port requests that line
  // rate and SPI allow, and TICK_DIVIDER is at least 600, so each scan ends before the next tick.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_active <= 1'b0;
      tick_pending <= 1'b0;
      scan_next <= '0;
    end else begin
      if (scan_rewind) begin
        scan_next <= {1'b0, scan_oldest};
      end else if (scan_last) begin
        scan_active <= tick_pending || tick;
        tick_pending <= 1'b0;
        scan_next <= '0;
      end else begin
        if (issue_scan) begin
          scan_next <= scan_next + 9'd1;
        end
        if (!scan_active && tick) begin
          scan_active <= 1'b1;
          scan_next <= '0;
        end
      end
      if (scan_active && tick && !scan_last) begin
        tick_pending <= 1'b1;
      end
    end
  end

  // Fan-out query
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fan_active <= 1'b0;
      fan_query_slot <= '0;
      fan_query_service <= '0;
      fan_issued <= '0;
      fan_checked <= '0;
      fan_live <= '0;
      fan_result_valid <= 1'b0;
      fan_mask <= '0;
    end else begin
      fan_result_valid <= 1'b0;
      if (fan_query_valid) begin
        fan_active <= 1'b1;
        fan_query_slot <= fan_slot;
        fan_query_service <= fan_service;
        fan_issued <= '0;
        fan_checked <= '0;
        fan_live <= '0;
      end else begin
        if (issue_fan) begin
          fan_issued <= fan_issued + 2'd1;
        end
        if (tag_fan[3]) begin
          fan_checked <= fan_checked + 2'd1;
          if (row[13:0] != 14'h0 && row[47:32] == fan_query_service) begin
            fan_live[tag_row[3][1:0]] <= 1'b1;
          end
          if (fan_checked == 2'd2) begin
            fan_active <= 1'b0;
            fan_result_valid <= 1'b1;
            fan_mask <= fan_live;
            if (row[13:0] != 14'h0 && row[47:32] == fan_query_service) begin
              fan_mask[tag_row[3][1:0]] <= 1'b1;
            end
          end
        end
      end
    end
  end

  // Table access
  always_ff @(posedge clk or negedge table_rst_n) begin
    if (!table_rst_n) begin
      tbl_busy <= 1'b0;
      tbl_ack <= 1'b0;
      tbl_rdata <= '0;
    end else begin
      tbl_ack <= 1'b0;
      tbl_rdata <= '0;
      if (tbl_ack) begin
        tbl_busy <= 1'b0;
      end else if (issue_table) begin
        tbl_busy <= 1'b1;
      end
      if (issue_table && tbl_req.write) begin
        tbl_ack <= 1'b1;
      end
      if (tag_table[3]) begin
        tbl_ack <= 1'b1;
        tbl_rdata <= tag_half[3] ? {16'h0, row[47:32]} : row[31:0];
      end
    end
  end

endmodule
