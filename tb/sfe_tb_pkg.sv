// Shared state and frame checks of the sfe_chip testbench
`timescale 1ns/1ps

package sfe_tb_pkg;

  localparam int IMAGE_WORDS = 1 << 18;
  localparam int PORTS = 4;
  localparam int STREAMS = 6;
  localparam int STREAM_RESPONSE = 0;
  localparam int STREAM_UNKNOWN = 5;
  localparam int TAGS = 4096;
  localparam int FLAGS = 256;
  localparam int ERROR_LIMIT = 20;
  localparam int MIN_FRAME_BYTES = 60;
  localparam int CLOSING_BYTES = 4;

  // Case image header
  localparam int HEADER_MAGIC = 0;
  localparam int HEADER_LENGTH = 1;
  localparam int HEADER_WATCHDOG_US = 2;
  localparam int HEADER_MIN_FRAMES = 3;
  localparam int HEADER_OPTIONS = 4;
  localparam int HEADER_CONTROL = 5;
  localparam int HEADER_SOURCE = 6;
  localparam int HEADER_MAC_MAP = 10;
  localparam logic [31:0] IMAGE_MAGIC = 32'h5346_4554;

  // Opcodes common to every program
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_WAIT_NS = 8'h01;
  localparam logic [7:0] OP_WAIT_UNTIL = 8'h02;
  localparam logic [7:0] OP_SET_FLAG = 8'h03;
  localparam logic [7:0] OP_WAIT_FLAG = 8'h04;
  localparam logic [7:0] OP_CLEAR_FLAG = 8'h05;
  localparam logic [7:0] OP_EPOCH = 8'h06;
  localparam logic [7:0] OP_RANDOM_WAIT = 8'h07;
  localparam logic [7:0] OP_NOTE = 8'h08;

  // Control program opcodes
  localparam logic [7:0] OP_SPI_WRITE = 8'h10;
  localparam logic [7:0] OP_SPI_READ = 8'h11;
  localparam logic [7:0] OP_SPI_POLL = 8'h12;
  localparam logic [7:0] OP_SPI_READ_SKIPS = 8'h13;
  localparam logic [7:0] OP_SPI_RAW = 8'h14;
  localparam logic [7:0] OP_SPI_WRITE_STATUS = 8'h15;
  localparam logic [7:0] OP_SPI_CUT = 8'h16;
  localparam logic [7:0] OP_SPI_LONG = 8'h17;
  localparam logic [7:0] OP_RESET_PIN = 8'h20;
  localparam logic [7:0] OP_LOAD_EXPECT = 8'h21;
  localparam logic [7:0] OP_DRAIN = 8'h22;
  localparam logic [7:0] OP_RANDOM_RESET_PIN = 8'h23;
  localparam logic [7:0] OP_HOLD_CORE_CLK = 8'h24;
  localparam logic [7:0] OP_TEST_MODE = 8'h25;
  localparam logic [7:0] OP_SPI_READ_LATENCY = 8'h26;
  localparam logic [7:0] OP_SPI_WRITE_RESET = 8'h27;

  // Stimulus program opcodes
  localparam logic [7:0] OP_FRAME = 8'h30;
  localparam logic [7:0] OP_IDLE = 8'h31;

  // Stimulus frame options
  localparam int SEND_BAD_FCS = 0;
  localparam int SEND_RX_ER = 1;
  localparam int SEND_NO_FCS = 2;
  localparam int SEND_ABORT = 3;
  localparam int SEND_PROBE = 4;

  // Expected frame options
  localparam int EXPECT_OPTIONAL = 0;
  localparam int EXPECT_CORRUPTIBLE = 1;
  localparam int EXPECT_PROBE_RESPONSE = 2;
  localparam int EXPECT_PROBE_FRAME = 3;
  localparam int EXPECT_NEVER_GOOD = 4;
  localparam int EXPECT_IGNORE_IDENT = 5;
  localparam int EXPECT_PROBE_TCP = 6;
  localparam int EXPECT_CUT = 7;
  localparam logic [7:0] EXPECT_MARK = 8'hE0;

  logic [31:0] image [IMAGE_WORDS];

  // Expected frames as image offsets, per port and stream. Fixed arrays, because Verilator 5.046 drops
  // push_back on an element of an array of queues inside a function.
  localparam int QUEUE_DEPTH = 4096;
  int expected_offset [PORTS * STREAMS][QUEUE_DEPTH];
  int expected_head [PORTS * STREAMS] = '{default: 0};
  int expected_tail [PORTS * STREAMS] = '{default: 0};
  int skipped [PORTS][STREAMS] = '{default: '{default: 0}};
  int corrupted_frames [PORTS] = '{default: 0};
  int frames_checked = 0;
  int error_count = 0;

  // MAC address to stream map
  logic [47:0] map_mac [$];
  int map_stream [$];

  // Synchronisation between programs
  bit flags [FLAGS] = '{default: 1'b0};
  realtime epoch = 0.0;
  bit epoch_valid = 1'b0;
  realtime last_activity = 0.0;
  bit monitors_on = 1'b0;

  // Latency probes
  realtime core_period = 8.333;
  realtime probe_input_time [TAGS];
  bit probe_input_valid [TAGS] = '{default: 1'b0};
  int response_latency_max = 0;
  realtime response_pin_min = 0.0;
  realtime frame_pin_max = 0.0;
  int response_probes = 0;
  int udp_probes = 0;
  int frame_probes = 0;

  // Pin latency of each port's latest uncontended response, for the next RESP_LATENCY read
  realtime probe_pin_latency [PORTS] = '{default: 0.0};
  bit probe_unread [PORTS] = '{default: 1'b0};
  bit probe_tcp [PORTS] = '{default: 1'b0};
  int udp_latency_max = 0;
  int tcp_latency_max = 0;
  int udp_checks = 0;
  int tcp_checks = 0;

  // MAC latencies of the interface specification, in cycles: receive ref_clk and core_clk, transmit core_clk
  // and ref_clk
  int rx_ref_cycles = 0;
  int rx_core_cycles = 0;
  int tx_core_cycles = 0;
  int tx_ref_cycles = 0;

  // Recent rising edges of core_clk, so that a probe counts core cycles from the crossings' true phases
  localparam int CORE_EDGES = 8192;
  realtime core_edges [CORE_EDGES];
  int core_edge_count = 0;

  function automatic void note_core_edge(realtime moment);
    core_edges[core_edge_count % CORE_EDGES] = moment;
    core_edge_count++;
  endfunction

  // Number of the first core_clk edge after moment (or at it, with at_or_after), -1 when no longer kept
  function automatic int core_edge_after(realtime moment, bit at_or_after = 0);
    int number;
    number = core_edge_count;
    while (number > 0 && number > core_edge_count - CORE_EDGES + 1
           && (core_edges[(number - 1) % CORE_EDGES] > moment
               || (at_or_after && core_edges[(number - 1) % CORE_EDGES] == moment)))
      number--;
    if (number == core_edge_count || number <= core_edge_count - CORE_EDGES + 1)
      return -1;
    return number;
  endfunction

  // Rising edges of ref_clk, which starts low and rises first at REF_FIRST_RISE
  localparam realtime REF_FIRST_RISE = 13.1;
  localparam realtime REF_CYCLE = 20.0;

  function automatic void fail(string message);
    $display("BENCH FAIL %0t %s", $realtime, message);
    error_count++;
    if (error_count >= ERROR_LIMIT) begin
      $display("BENCH FAIL stopped after %0d errors", error_count);
      $finish;
    end
  endfunction

  function automatic string stream_name(int stream);
    case (stream)
      STREAM_RESPONSE: return "response";
      1: return "forwarded from port 0";
      2: return "forwarded from port 1";
      3: return "forwarded from port 2";
      4: return "forwarded from port 3";
      default: return "unknown source";
    endcase
  endfunction

  function automatic string counter_name(int address);
    string names [16] = '{"RX_FRAMES", "RX_BAD", "RX_FILTERED", "RX_UNMAPPED_VLAN", "FWD_DROP", "RESP_DROP",
                          "TX_FRAMES", "RESPONSES", "TX_NO_SUBSCRIBER", "TRK_OOO", "TRK_COLLIDE", "TRK_NOCONN",
                          "TRK_NOSLOT", "TRK_BUSY", "SUBSCRIBES", "RESERVED"};
    if (address >= 'h100 && address < 'h140)
      return $sformatf("%s[%0d]", names[address % 16], (address - 'h100) / 16);
    return $sformatf("register 0x%04h", address);
  endfunction

  // Ethernet FCS, reflected CRC-32
  function automatic logic [31:0] crc32(byte unsigned bytes [$]);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    foreach (bytes[index]) begin
      crc = crc ^ {24'h0, bytes[index]};
      for (int bit_index = 0; bit_index < 8; bit_index++)
        crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
    end
    return ~crc;
  endfunction

  function automatic byte unsigned image_byte(int offset, int index);
    logic [31:0] word;
    word = image[offset + index / 4];
    return word[31 - 8 * (index % 4) -: 8];
  endfunction

  function automatic int entry_length(int offset);
    return int'(image[offset + 1][15:0]);
  endfunction

  function automatic int entry_words(int offset);
    return 2 + (entry_length(offset) + 3) / 4;
  endfunction

  function automatic logic [7:0] entry_options(int offset);
    return image[offset][23:16];
  endfunction

  function automatic int entry_tag(int offset);
    return int'(image[offset + 1][27:16]);
  endfunction

  function automatic void load_expectations(int list_offset);
    int count;
    int offset;
    count = image[list_offset];
    offset = list_offset + 1;
    for (int index = 0; index < count; index++) begin
      int port;
      int stream;
      if (image[offset][31:24] != EXPECT_MARK) begin
        fail($sformatf("case image: no expected frame at word %0d", offset));
        return;
      end
      port = int'(image[offset][15:8]);
      stream = int'(image[offset][7:0]);
      if (port >= PORTS || stream >= STREAMS || expected_tail[port * STREAMS + stream] >= QUEUE_DEPTH) begin
        fail($sformatf("case image: bad expected frame at word %0d", offset));
        return;
      end
      expected_offset[port * STREAMS + stream][expected_tail[port * STREAMS + stream]] = offset;
      expected_tail[port * STREAMS + stream]++;
      offset += entry_words(offset);
    end
  endfunction

  function automatic int pending(int port, int stream);
    return expected_tail[port * STREAMS + stream] - expected_head[port * STREAMS + stream];
  endfunction

  function automatic int head_offset(int port, int stream);
    return expected_offset[port * STREAMS + stream][expected_head[port * STREAMS + stream]];
  endfunction

  function automatic void pop(int port, int stream);
    expected_head[port * STREAMS + stream]++;
  endfunction

  function automatic void load_mac_map(int offset);
    int count;
    count = image[offset];
    for (int index = 0; index < count; index++) begin
      map_mac.push_back({image[offset + 1 + 2 * index][15:0], image[offset + 2 + 2 * index]});
      map_stream.push_back(int'(image[offset + 1 + 2 * index][23:16]));
    end
  endfunction

  function automatic int classify(byte unsigned frame [$]);
    logic [47:0] source_mac;
    if (frame.size() < 12)
      return STREAM_UNKNOWN;
    source_mac = {frame[6], frame[7], frame[8], frame[9], frame[10], frame[11]};
    foreach (map_mac[index])
      if (map_mac[index] == source_mac)
        return map_stream[index];
    return STREAM_UNKNOWN;
  endfunction

  // IPv4 ident and header checksum, left out where the response order between ports is free
  function automatic bit ident_byte(int offset, int index);
    int shift;
    shift = (image_byte(offset + 2, 12) == 8'h81 && image_byte(offset + 2, 13) == 8'h00) ? 4 : 0;
    return (index >= 18 + shift && index < 20 + shift) || (index >= 24 + shift && index < 26 + shift);
  endfunction

  // First differing byte, -1 when equal
  function automatic int compare_entry(int offset, byte unsigned frame [$]);
    int length;
    bit ignore_ident;
    length = entry_length(offset);
    ignore_ident = entry_options(offset)[EXPECT_IGNORE_IDENT];
    for (int index = 0; index < length && index < frame.size(); index++)
      if (image_byte(offset + 2, index) != frame[index] && !(ignore_ident && ident_byte(offset, index)))
        return index;
    if (frame.size() != length)
      return (frame.size() < length) ? frame.size() : length;
    return -1;
  endfunction

  // A cut frame is the start of its expected frame, then zeros: the closing word of a frame cut by a reset, and
  // the transmitter's padding up to 60 bytes
  function automatic bit is_prefix(int offset, byte unsigned frame [$], int length);
    int matched;
    bit ignore_ident;
    ignore_ident = entry_options(offset)[EXPECT_IGNORE_IDENT];
    matched = 0;
    while (matched < length && matched < entry_length(offset)
           && (image_byte(offset + 2, matched) == frame[matched] || (ignore_ident && ident_byte(offset, matched))))
      matched++;
    if (matched == length)
      return 1;
    if (length > MIN_FRAME_BYTES && length - matched > CLOSING_BYTES)
      return 0;
    for (int index = matched; index < length; index++)
      if (frame[index] != 8'h00)
        return 0;
    return 1;
  endfunction

  function automatic string describe(int offset);
    return $sformatf("expected frame at word %0d (tag %0d, %0d bytes)", offset, entry_tag(offset),
                     entry_length(offset));
  endfunction

  function automatic void record_probe(int offset, realtime start_time, int port);
    int tag;
    int cycles;
    realtime pin_latency;
    tag = entry_tag(offset);
    if (!probe_input_valid[tag]) begin
      fail($sformatf("port %0d: probe tag %0d has no request time", port, tag));
      return;
    end
    pin_latency = start_time - probe_input_time[tag];

    // The last word leaves its RX FIFO rx_core_cycles core_clk edges after the first edge that follows the
    // receive MAC's rx_ref_cycles. The transmit MAC launches the preamble tx_ref_cycles after the first ref_clk
    // edge that follows the write of word tx_core_cycles + 1, which is therefore one of the core_clk edges in the
    // ref_clk cycle before. The latest of them is taken, so the count is never below the core's real latency.
    begin
      int read_edge;
      int last_write_edge;
      read_edge = core_edge_after(probe_input_time[tag] + rx_ref_cycles * REF_CYCLE);
      last_write_edge = core_edge_after(start_time - tx_ref_cycles * REF_CYCLE, 1) - 1;
      if (read_edge < 0 || last_write_edge < 0) begin
        fail($sformatf("port %0d: probe tag %0d is older than the kept core_clk edges", port, tag));
        return;
      end
      cycles = last_write_edge - tx_core_cycles - (read_edge + rx_core_cycles);
    end
    $display("probe tag %0d port %0d pin latency %0.1f ns, %0d core cycles without the MAC latency",
             tag, port, pin_latency, cycles);
    if (entry_options(offset)[EXPECT_PROBE_RESPONSE]) begin
      response_probes++;
      probe_pin_latency[port] = pin_latency;
      probe_unread[port] = 1'b1;
      probe_tcp[port] = entry_options(offset)[EXPECT_PROBE_TCP];
      if (cycles > response_latency_max)
        response_latency_max = cycles;
      // The frame cost probes are UDP requests, so they are compared with UDP requests alone
      if (!probe_tcp[port]) begin
        udp_probes++;
        if (udp_probes == 1 || pin_latency < response_pin_min)
          response_pin_min = pin_latency;
      end
    end
    if (entry_options(offset)[EXPECT_PROBE_FRAME]) begin
      frame_probes++;
      if (pin_latency > frame_pin_max)
        frame_pin_max = pin_latency;
    end
  endfunction

  // RESP_LATENCY against the pins. The receive MAC and its crossing take from rx_ref_cycles ref_clk plus
  // rx_core_cycles core_clk cycles to one core_clk cycle more, and the transmit MAC from tx_core_cycles core_clk
  // plus tx_ref_cycles ref_clk cycles to one ref_clk cycle more, so the pin latency lies in that window around
  // the register's core cycles.
  function automatic void check_latency_register(logic [31:0] value);
    int checked;
    checked = 0;
    for (int port = 0; port < PORTS; port++) begin
      int cycles;
      realtime lower;
      realtime upper;
      if (!probe_unread[port])
        continue;
      probe_unread[port] = 1'b0;
      cycles = int'(value[8 * port +: 8]);
      lower = (cycles + rx_core_cycles + tx_core_cycles) * core_period + (rx_ref_cycles + tx_ref_cycles) * REF_CYCLE;
      upper = lower + core_period + REF_CYCLE;
      $display("port %0d RESP_LATENCY %0d core cycles (%s), pin latency %0.1f ns, bounds %0.1f to %0.1f ns", port,
               cycles, probe_tcp[port] ? "tcp" : "udp", probe_pin_latency[port], lower, upper);
      if (probe_pin_latency[port] <= lower - 0.01 || probe_pin_latency[port] > upper + 0.01)
        fail($sformatf("port %0d: RESP_LATENCY %0d cycles, but the pin latency %0.1f ns is outside %0.1f to %0.1f ns",
                       port, cycles, probe_pin_latency[port], lower, upper));
      if (probe_tcp[port]) begin
        if (cycles > tcp_latency_max)
          tcp_latency_max = cycles;
        tcp_checks++;
      end
      else begin
        if (cycles > udp_latency_max)
          udp_latency_max = cycles;
        udp_checks++;
      end
      checked++;
    end
    if (checked == 0)
      fail("RESP_LATENCY read with no uncontended response since the last read");
  endfunction

  // Received good frame against the head of its stream
  function automatic void check_good_frame(int port, byte unsigned frame [$], realtime start_time);
    int stream;
    stream = classify(frame);
    while (pending(port, stream) > 0) begin
      int offset;
      int difference;
      offset = head_offset(port, stream);
      difference = entry_options(offset)[EXPECT_NEVER_GOOD] ? 0 : compare_entry(offset, frame);
      if (difference < 0) begin
        pop(port, stream);
        frames_checked++;
        if (entry_options(offset)[EXPECT_PROBE_RESPONSE] || entry_options(offset)[EXPECT_PROBE_FRAME])
          record_probe(offset, start_time, port);
        return;
      end
      if (entry_options(offset)[EXPECT_CUT]) begin
        fail($sformatf("port %0d %s: %s, which must arrive cut, not seen before a good frame of %0d bytes", port,
                       stream_name(stream), describe(offset), frame.size()));
        pop(port, stream);
        continue;
      end
      if (entry_options(offset)[EXPECT_OPTIONAL] || entry_options(offset)[EXPECT_CORRUPTIBLE]) begin
        pop(port, stream);
        skipped[port][stream]++;
        continue;
      end
      fail($sformatf("port %0d %s: %s differs at byte %0d: expected 0x%02h got 0x%02h, length %0d got %0d",
                     port, stream_name(stream), describe(offset), difference,
                     difference < entry_length(offset) ? image_byte(offset + 2, difference) : 0,
                     difference < frame.size() ? frame[difference] : 0, entry_length(offset), frame.size()));
      dump_frame("got", frame);
      pop(port, stream);
      return;
    end
    fail($sformatf("port %0d %s: unexpected frame of %0d bytes", port, stream_name(stream), frame.size()));
    dump_frame("got", frame);
  endfunction

  // A corrupted frame must be the start of a frame that may be cut
  function automatic void check_corrupted_frame(int port, byte unsigned frame [$], string reason);
    int length;
    length = (frame.size() > 4) ? frame.size() - 4 : 0;
    for (int stream = 0; stream < STREAMS; stream++) begin
      if (pending(port, stream) > 0) begin
        int offset;
        offset = head_offset(port, stream);
        if (entry_options(offset)[EXPECT_CORRUPTIBLE] && is_prefix(offset, frame, length)) begin
          pop(port, stream);
          corrupted_frames[port]++;
          $display("port %0d: corrupted frame (%s, %0d bytes) accepted for %s", port, reason, length,
                   describe(offset));
          return;
        end
      end
    end
    fail($sformatf("port %0d: %s in a frame of %0d bytes that no expected frame allows", port, reason, frame.size()));
    dump_frame("got", frame);
  endfunction

  function automatic void dump_frame(string label, byte unsigned frame [$]);
    string text;
    text = "";
    foreach (frame[index]) begin
      text = {text, $sformatf("%02h", frame[index])};
      if (index % 4 == 3)
        text = {text, " "};
    end
    $display("  %s: %s", label, text);
  endfunction

  // Close a checkpoint: every mandatory frame must have been seen
  function automatic void close_expectations();
    for (int port = 0; port < PORTS; port++)
      for (int stream = 0; stream < STREAMS; stream++)
        while (pending(port, stream) > 0) begin
          int offset;
          offset = head_offset(port, stream);
          pop(port, stream);
          if (entry_options(offset)[EXPECT_CUT])
            fail($sformatf("port %0d %s: missing %s, which must arrive cut", port, stream_name(stream),
                           describe(offset)));
          else if (entry_options(offset)[EXPECT_OPTIONAL] || entry_options(offset)[EXPECT_CORRUPTIBLE])
            skipped[port][stream]++;
          else
            fail($sformatf("port %0d %s: missing %s", port, stream_name(stream), describe(offset)));
        end
  endfunction

endpackage
