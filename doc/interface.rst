Chaves-SFE interface specification
==================================

Chaves-SFE sits between three 100BASE-T1 PHYs and the MAC of a zonal controller. It receives Ethernet frames on
four RMII ports, answers SOME/IP requests, SOME/IP-SD subscriptions, DoIP requests and TCP connections on its served
ports from templates, copies host event notifications to their subscribers, and passes everything else to the host.
Ports 0 to 2 face the PHYs and port 3 faces the host. Software configures the chip and loads its tables over SPI.
This document gives what can be seen at the pins and through the registers. The reference model in ``model/``
follows it frame by frame.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 30 8 14 48

   * - Pin
     - Dir
     - Clock
     - Function
   * - ``rmiiN_rxd[1:0]``, ``rmiiN_crs_dv``, ``rmiiN_rx_er`` (N = 0 to 3)
     - in
     - ``ref_clk``
     - RMII receive of port N
   * - ``rmiiN_txd[1:0]``, ``rmiiN_tx_en``
     - out
     - ``ref_clk``
     - RMII transmit of port N, 16 mA pads
   * - ``ref_clk``
     - in
     -
     - 50 MHz RMII reference clock, common to the four ports
   * - ``core_clk``
     - in
     -
     - 120 MHz core clock, also the scan clock in test mode
   * - ``spi_sck``, ``spi_cs_n``, ``spi_mosi``
     - in
     - ``spi_sck``
     - SPI slave, mode 0, at most 10 MHz
   * - ``spi_miso``
     - out
     - ``spi_sck``
     - SPI data out, changes on the falling edge of ``spi_sck``, 16 mA pad
   * - ``rst_n``
     - in
     - none
     - Chip reset, active low, asynchronous assertion
   * - ``test_mode``, ``scan_en``
     - in
     - none
     - Held low in functional use. ``test_mode`` high selects scan, ``scan_en`` high shifts
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - ``core_clk``
     - Four scan chains, shifted at 20 MHz

The three functional clocks are asynchronous to each other. Timing at the pins is given below. Loads are 10 pF on
every output.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Signal
     - Requirement
   * - RMII inputs
     - Change between 2 ns and 10 ns after the rising edge of ``ref_clk`` at its pin
   * - RMII outputs
     - Valid from 2 ns to 12 ns after the rising edge of ``ref_clk`` at its pin
   * - ``spi_mosi``, ``spi_cs_n``
     - Change at most 40 ns after the falling edge of ``spi_sck`` (40% of a 100 ns period), sampled on the rising edge
   * - ``spi_miso``
     - Valid at its pin 10 ns after the falling edge of ``spi_sck``, which leaves the master 40 ns before its sampling edge
   * - ``spi_sck``
     - Low when idle, at most 10 MHz
   * - ``rst_n``
     - Low for at least 200 ns with ``core_clk`` and ``ref_clk`` running. It may rise only while ``spi_cs_n`` is high

Ethernet ports
--------------

Every port is a full-duplex 100 Mb/s RMII MAC. The receiver waits for ``crs_dv`` to be low before it accepts a frame,
so a frame already on the line when the port leaves reset is ignored. A single ref_clk cycle with ``crs_dv`` low
inside a frame does not end it, since RMII toggles ``crs_dv`` at the end of carrier, so frames on the line must be
separated by the usual interframe gap. It then starts a frame at the SFD after any number of preamble dibits, checks
the FCS and strips the preamble, the SFD and the FCS. Frames are counted in bytes from the first destination MAC byte
to the end of the payload, without the FCS.

A received frame is bad when its FCS is wrong, ``rx_er`` was high during it, it ends on a part byte, it is shorter
than 60 bytes, it is longer than 1518 bytes (the receiver then closes it at that size and ignores the rest), or it
overflows its receive FIFO. Section `Bad frames`_ says what happens to bad frames.

The transmitter sends preamble, SFD, the frame, zero padding up to 60 bytes, the FCS and a gap of 96 bit times. Frames
leave unchanged apart from that padding. A frame that ended with an error inside the chip, or whose transmit FIFO ran
empty in mid-frame, is sent to its end with an inverted FCS.

The core takes one 32-bit word a cycle from the four receivers in turn. No core unit spends more than 40 core cycles
on one minimum-size frame. Four ports at line rate bring one minimum-size frame each every 201 core cycles, so they
use at most 160 of every 201 cycles of any unit. The words of a frame arrive over its whole time on the line, so
only the work after its last word can make frames wait for each other. Four minimum-size requests whose last FCS
dibits arrive on one ref_clk edge, one on each port, are therefore answered at most 3 x (40 - 15) = 75 core cycles
later than a single uncontended request.

Latency at the pins
~~~~~~~~~~~~~~~~~~~

Core latencies are counted from the cycle in which a frame's last word leaves its receive FIFO to the cycle in
which a word enters a transmit FIFO. The MACs add their own latency at the pins, and each of the two clock crossings
adds up to one cycle of its receiving clock, depending on the phase between ref_clk and core_clk.

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - MAC
     - Latency
     - Made of
   * - Receive
     - The last word is written into the receive FIFO on the fifth ref_clk edge after the edge that samples the last
       FCS dibit, and leaves it 3 core_clk cycles after the first core_clk edge that follows that write, so 5 ref_clk
       cycles plus 3 to 4 core_clk cycles after the sampling edge
     - Pin and dibit registers, the last byte taken, end of carrier seen, output register and FIFO write, then the
       two-flop synchronizer of the write pointer and the empty flag
   * - Transmit
     - The first preamble dibit is launched 4 ref_clk cycles after the first ref_clk edge that follows the write of
       word FIFO_DEPTH, which fills the FIFO. With one word a cycle from the frame's first word on, that is
       FIFO_DEPTH - 1 core_clk cycles plus 4 to 5 ref_clk cycles after the first word enters the transmit FIFO
     - Start with a full FIFO or the frame's last word, two-flop synchronizer of the write pointer, start decision
       and output register

With FIFO_DEPTH at 8 the two MACs together take at least 9 ref_clk and 10 core_clk cycles (263.3 ns) and at most one
cycle of each clock more (291.7 ns). A response latency measured at the pins, from the ref_clk edge that samples the
request's last FCS dibit to the edge that launches the response's first preamble dibit, is therefore more than
263.3 ns and at most 291.7 ns longer than the core latency. A pin latency of 380 ns, for example, means a core
latency of 11 to 14 cycles.

Frame handling
--------------

The chip parses Ethernet, one 802.1Q tag, IPv4, UDP and TCP, and then the SOME/IP, SOME/IP-SD or DoIP header. Every
field is read at a fixed byte offset. The offsets below are for untagged frames. In a tagged frame every offset from
byte 12 on is 4 bytes later, and the VLAN ID is bits 11 to 0 of bytes 14 and 15.

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - Field
     - Bytes
     - Notes
   * - Destination MAC, source MAC
     - 0-5, 6-11
     - The destination MAC is not examined
   * - EtherType
     - 12-13
     - 0x8100 marks a tag, 0x0800 IPv4
   * - IPv4 version and IHL, total length
     - 14, 16-17
     -
   * - IPv4 flags and fragment offset, protocol
     - 20-21, 23
     -
   * - IPv4 source and destination address
     - 26-29, 30-33
     -
   * - UDP or TCP source and destination port
     - 34-35, 36-37
     -
   * - TCP sequence, acknowledgement, data offset, flags
     - 38-41, 42-45, 46 bits 7-4, 47
     - TCP payload from byte 54
   * - SOME/IP message ID, length, request ID, message type
     - 42-45, 46-49, 50-53, 56
     - UDP payload from byte 42
   * - DoIP version, inverse version, payload type
     - 42, 43, 44-45
     -
   * - SD entries array length, entry type, service
     - 62-65, 66, 70-71
     -
   * - SD TTL, eventgroup
     - 75-77, 80-81
     -
   * - SD options array length, first option type
     - 82-85, 88
     - The option ends at byte 97

A frame that ends before a field that a rule reads does not match that rule.

An IPv4 frame is handled only when it carries at most one tag, EtherType 0x0800, version 4 with IHL 5, no fragment
(MF clear, offset 0), and protocol UDP (17) or TCP (6). A frame is addressed to the chip when it is handled IPv4 and
its destination address equals LOCAL_IP. No IPv4, UDP or TCP checksum of a received frame is verified, and the
lengths in the IPv4 and UDP headers are not compared with the frame. A frame shorter than its IPv4 total length is
outside this specification.

A frame gets a set of actions, decided by the rules below. Responses, table writes and tracker updates take effect
only once the last word of a good frame has arrived. Forwarding is decided earlier, as soon as the rules allow, and a
forwarded frame is cut through.

Frames from a PHY port
~~~~~~~~~~~~~~~~~~~~~~

The first rule that matches decides. A frame that no rule handles goes to the host.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Frame
     - Actions
   * - Not addressed to the chip
     - Forward to the host
   * - UDP to SOMEIP_PORT, message type REQUEST (0x00) or REQUEST_NO_RETURN (0x01)
     - Filter lookup of kind METHOD with the message ID as key. The action decides (table below)
   * - UDP to SD_PORT in the subscribe layout
     - Filter lookup of kind EVENTGROUP with key {service, eventgroup}. On a hit the subscription row is written
       and, for a TTL other than zero, a response is sent from the entry's template. The frame is not forwarded.
       On a miss it goes to the host
   * - UDP to DOIP_PORT with version 0x02 and inverse 0xFD
     - Filter lookup of kind DOIP with key {16'h0, payload type}. The action decides as for a REQUEST
   * - TCP to an enabled served port
     - Section `TCP endpoint`_
   * - Any other frame
     - Forward to the host

An SD frame is in the subscribe layout when its message ID is 0xFFFF8100, its entries array length is 16, its entry
type is 0x06 (SubscribeEventgroup), the entry names one option at index 0 (byte 67 is 0x00 and byte 69 is 0x10),
its options array length is 12, its first option has length 9 and type 0x04 (IPv4 endpoint), and the frame reaches
byte 97. The action field of an EVENTGROUP entry is not used.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Action
     - REQUEST or DoIP
     - REQUEST_NO_RETURN
   * - RESPOND (1)
     - Response, not forwarded
     - Dropped, counted in RX_FILTERED
   * - RESPOND_HOST (2)
     - Response and forward to the host
     - Forward to the host
   * - DROP (3)
     - Dropped, counted in RX_FILTERED
     - Dropped, counted in RX_FILTERED
   * - HOST (0), any other value, or a miss
     - Forward to the host
     - Forward to the host

Frames from the host port
~~~~~~~~~~~~~~~~~~~~~~~~~

The host never gets its own frames back. The first rule that matches decides.

The host shares LOCAL_IP with the chip, but the connections on the served TCP ports belong to the chip alone. The host
sees copies of their segments (an out-of-order segment, for example) and its own TCP stack knows no such connection, so
it may answer with a RST whose sequence number the client accepts. The first rule below keeps every such segment from
the clients, whatever its flags.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Frame
     - Actions
   * - Handled IPv4, TCP with source address LOCAL_IP and a source port equal to an enabled SERVED_PORT0 to
       SERVED_PORT3
     - Dropped and counted in RX_FILTERED
   * - Handled IPv4, UDP to SOMEIP_PORT, message type NOTIFICATION (0x02), METHOD hit with action FANOUT
     - The frame is copied unchanged (tag included) to every PHY port whose subscription row is live (section
       `Subscriptions`_). With no live subscriber it is dropped and counted in TX_NO_SUBSCRIBER of port 3
   * - Addressed to the chip, UDP to SOMEIP_PORT with type REQUEST or REQUEST_NO_RETURN, or UDP to DOIP_PORT with
       version 0x02 and inverse 0xFD
     - Looked up as from a PHY port. A response goes back to port 3. Every case without a response is dropped and
       counted in RX_FILTERED. A response dropped for full descriptors counts RESP_DROP only
   * - Exactly one tag, whose VLAN ID equals an enabled VLAN_ID0, VLAN_ID1 or VLAN_ID2
     - Forwarded unchanged, tag kept, to that PHY port (the lowest one if several match)
   * - Any other frame
     - Dropped and counted in RX_UNMAPPED_VLAN

Transmitters and forwarding
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every transmitter sends one frame at a time. At a frame boundary it takes a waiting forwarded frame first, round
robin among the source ports that have one for it, and otherwise the oldest response for its port. A fan-out frame
reserves each of its transmitters as it becomes free and starts once it holds all of them, and then goes to all of
them word for word together. Once a forwarded frame has started it is held up only by a full transmit FIFO.

Each PHY port keeps the first 32 words (128 bytes) of its current frame in a head buffer until the frame's
forwarding is decided, and the host port the first 44 words (176 bytes). The decision is made within the first 17 words
for every host frame, and within the first 26 words for every PHY frame except TCP segments to a served port,
which the tracker decides after their last word. A frame longer than 32 words whose forwarding is still open when
its head buffer fills goes to the host, and keeps whatever other actions it gets. In practice this copies every
served TCP segment longer than 128 bytes to the host as well. A frame of at most 32 words always waits for its
decision.

Responses and forwarded frames keep their order for each source. Responses of one port leave in the order of their
requests, and forwarded frames of one source port leave in the order received. Frames of different sources at one
transmitter are ordered only by the rule above.

Bad frames
~~~~~~~~~~

A bad frame is counted in RX_FRAMES and RX_BAD and has no other action, except that the payload of a served TCP
segment may already be in a reassembly slot (section `TCP endpoint`_). When it was already being cut through to a
port, that port sends it to its end with an inverted FCS. Whether the cut-through had started depends on timing, so
at each port that the frame would have been forwarded to, either nothing appears or the frame with an inverted FCS.

Drops by load
~~~~~~~~~~~~~

Each port has two response descriptors. A descriptor is full from its acceptance until the last word of its
response has been built, just before that word enters the transmit FIFO. A respond verdict that finds both of its port's descriptors full is dropped
and counted in RESP_DROP of that port. Subscription writes and tracker updates of that frame still take place, and a
TCP response dropped this way is sent again when the client repeats its segment (section `TCP endpoint`_). A
forwarded frame whose head buffer fills before it could start is dropped, counted in FWD_DROP of its source port, and
the rest of it is discarded. Such a drop counts FWD_DROP even when the frame later proves bad. A frame for the host is dropped in this way when the host transmitter is busy too long.
A host frame is never dropped for want of a transmitter that is busy with a single response, however long its template,
because the host head buffer holds the words up to the host verdict and the longest template response.
Both drops depend on timing, so verification forces them with directed overload.

Message filter
--------------

The filter holds 512 rows in SRAM and 16 overflow entries in flip-flops, all with the same 64-bit format.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Values
   * - 63
     - valid
     - 1 for a used row
   * - 62:61
     - kind
     - 0 METHOD, 1 EVENTGROUP, 2 DOIP, 3 never matches
   * - 60:29
     - key
     - METHOD {service, method}, EVENTGROUP {service, eventgroup}, DOIP {16'h0, payload type}
   * - 28:26
     - action
     - 0 HOST, 1 RESPOND, 2 RESPOND_HOST, 3 DROP, 4 FANOUT, other values act as HOST
   * - 25:21
     - template
     - Template number 0 to 31
   * - 20:15
     - sd slot
     - Subscription group 0 to 63
   * - 14:7
     - response length
     - TCP payload length in bytes of the template's response (its IPv4 total length minus 40). Used only by
       the TCP endpoint, 0 elsewhere
   * - 6:0
     - reserved
     - Written as 0

A key of kind ``kind`` is stored at the SRAM row

``row = (key[8:0] ^ key[17:9] ^ key[26:18] ^ {key[31:27], kind, 2'b00})[8:0]``

and software places a key whose row is already taken into the first free overflow entry. A lookup hits when the SRAM
row is valid and its kind and key are equal, or when any valid overflow entry matches. A matching overflow entry wins.
One lookup takes one SRAM read, and its result is ready 4 core cycles after its key.

Responses
---------

Every response is built from a template. There are 32 templates of 32 rows each. Template t occupies TEMPLATE rows
t*32 to t*32+31 of the register map (templates 0 to 15 in ``u_tmpl0``, 16 to 31 in ``u_tmpl1``). Row 0 is the map.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Values
   * - 63:61
     - kind
     - 0 UDP_SOMEIP, 1 UDP_PLAIN, 2 UDP_SD_ACK, 3 TCP_CTRL, 4 TCP_SOMEIP, 5 TCP_PLAIN
   * - 60
     - tagged
     - The frame has one 802.1Q tag
   * - 59:51
     - length
     - Frame length in bytes, without the FCS, 60 to 104
   * - 50:35
     - IP base
     - One's complement sum of the template's IPv4 header
   * - 34:19
     - L4 base
     - One's complement sum of the constant pseudo-header part, the L4 header and the payload
   * - 18:0
     - reserved
     - Written as 0

Rows 1 to 13 hold the frame, 8 bytes a row, big-endian, with frame byte 0 in bits 63:56 of row 1, and rows 14 to 31
are not read. A length above 104 is taken as 104, so such a template goes out cut to its first 104 bytes with its
stored IPv4 length and checksums that do not verify. A length below 60 is taken as 60, so such a template goes out
as its first 60 bytes. The limit keeps every response within the host head buffer
(section `Transmitters and forwarding`_), and it holds the SubscribeEventgroupAck with a tag (102 bytes). Every substituted
field and both checksum fields hold 0 in the template. The IP base is the folded 16-bit one's complement sum of the
template's IPv4 header. The L4 base is the folded sum of the protocol byte and the L4 length (IPv4 total length minus
20) as in the pseudo-header, and of the L4 header and payload up to the IPv4 total length. Both are computed by
software from the template itself.

The builder writes these fields (untagged offsets, with the tagged shift from byte 12 on).

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - Field
     - Bytes
     - Value
   * - Destination MAC
     - 0-5
     - Source MAC of the request
   * - Source MAC
     - 6-11
     - LOCAL_MAC
   * - VLAN ID (tagged templates)
     - 14-15 bits 11:0
     - VLAN ID of the request, 0 for an untagged request. PCP and DEI come from the template
   * - IPv4 identification
     - 18-19
     - The port's response counter (below)
   * - IPv4 source, destination
     - 26-29, 30-33
     - LOCAL_IP, source address of the request
   * - L4 source, destination port
     - 34-35, 36-37
     - Destination port, source port of the request
   * - SOME/IP message ID, request ID (UDP_SOMEIP)
     - 42-45, 50-53
     - Those of the request
   * - SD request ID, service, TTL, eventgroup (UDP_SD_ACK)
     - 50-53, 70-71, 75-77, 80-81
     - Those of the request, the TTL as received on the wire
   * - TCP sequence, acknowledgement (TCP kinds)
     - 38-41, 42-45
     - From the tracker
   * - SOME/IP message ID, request ID (TCP_SOMEIP)
     - 54-57, 62-65
     - Those of the message that the response answers
   * - IPv4 header checksum
     - 24-25
     - Complement of the folded sum of the IP base and the substituted IPv4 words
   * - UDP checksum, TCP checksum
     - 40-41, 50-51
     - Complement of the folded sum of the L4 base, both substituted addresses and the substituted L4 words. A UDP
       result of 0x0000 is sent as 0xFFFF

Lengths, flags, the message type, the return code and the SD entry type are constants of the template. The result is
a frame whose checksums verify in the usual way. Each port has its own 16-bit response counter, cleared by the core
reset. A response takes the counter's value when its descriptor is accepted, and the counter then advances by one, so
the first response of a port after a core reset carries identification 0. A dropped response takes no value.

A descriptor holds the template number and the request's fields. The builder reads the map when it accepts a
descriptor. It keeps one response in progress for each transmitter, takes a port's descriptors oldest first, and
builds the responses of different ports at the same time. It composes one word a cycle into a short queue for
each port, and each queue feeds its own transmit FIFO whenever that FIFO has room.
Without contention, the first word of a UDP response enters the transmit FIFO within 12 core cycles of the cycle in
which the request's last word leaves its receive FIFO. A response to a request that arrives over a served TCP
connection takes up to 27 core cycles, because the tracker reads the message header back from reassembly and looks
the message up after the segment's last word. The Ethernet header goes out while the checksums are being patched.

Subscriptions
-------------

The subscription table has 256 rows of 48 bits. The row of sd slot s and port p is s*4 + p, for p from 0 to 2.

============  ============  ==============================================
Bits          Field         Values
============  ============  ==============================================
47:32         service
31:16         eventgroup
15:14         port          Port of the subscriber
13:0          TTL14         Seconds left, 0 = no subscription, 0x3FFF = never expires
============  ============  ==============================================

A handled SubscribeEventgroup writes the whole row of the entry's sd slot and the frame's port. TTL14 is 0x3FFF for
a wire TTL of 0xFFFFFF and the wire TTL up to 0x3FFE otherwise. A StopSubscribe (wire TTL 0) writes TTL14 = 0 and
gets no response. SUBSCRIBES counts each subscription with a TTL other than 0.

A FANOUT entry names the sd slot of its eventgroup. A row of that slot is live for a notification when its TTL14 is
not 0 and its service equals the notification's service (message ID bits 31:16). Software gives every eventgroup its
own sd slot and puts that slot in the EVENTGROUP entry and in the FANOUT entries of its events.

Every TICK_DIVIDER core cycles a tick starts a scan of all 256 rows, which decrements every TTL14 other than 0 and
0x3FFF once. A row that reaches 0 stops fan-out to its port from then on. Since a tick can come at any time after a
subscription, a TTL of n keeps the row live for n-1 to n ticks.

The scan reads every row and writes back each row that it decrements, one SRAM access a cycle, so with every row
counting down it ends 514 core cycles after its tick. Subscription writes, fan-out lookups and SPI table accesses go
first. A subscription takes 1,171 core cycles on the line and a host frame at least 806, so at most one
subscription from each PHY port and one fan-out lookup of three reads can come during a scan. An SPI table write is
taken at bit 56 of its transaction and a read at bit 24, so a write and the read of the next transaction can come
408 core cycles apart, and no third access fits. Each of these costs the scan its own cycles and at most three
reads again, 26 cycles in all, so a scan ends at most 540 core cycles after its tick. TICK_DIVIDER is therefore at least 600, every scan ends before the next
tick, and every row is decremented exactly once for each tick.

TCP endpoint
------------

The chip is the TCP endpoint of up to four served ports (SERVED_PORT0 to SERVED_PORT3) on LOCAL_IP. It accepts
connections, acknowledges in-order data, answers complete requests, sends a response again until the client
acknowledges it, and closes. It keeps its own send sequence, so the client and the chip always agree on both
sequence spaces. The host cannot send on these connections (section `Frames from the host port`_). TCP frames from
the host port and TCP to other ports bypass the tracker. TCP checksums are not verified.

Connection table
~~~~~~~~~~~~~~~~

The tracker keeps up to 256 connections, and a connection may use any row of CONN_KEY and CONN_STATE. For each row
the tracker also keeps a valid flag, a 12-bit tag and a 2-bit age in flip-flops. A row is in use exactly when its
valid flag is set, and software reads the flags in CONN_VALID0 to CONN_VALID7. The core reset clears every flag,
which frees every connection and every reassembly slot. Writes to CONN_KEY and CONN_STATE over SPI change no flag.

The tag of a segment is computed from the client's address ``ip``, the client's port ``port`` and the index ``s``
of the SERVED_PORT register that serves it.

``tag = ip[11:0] ^ ip[23:12] ^ {4'h0, ip[31:24]} ^ port[11:0] ^ {port[15:12], 8'h00} ^ {s, 10'h000}``

Two clients with one port on one /20 network, or two ports of one client that differ only in bits 11:0, therefore
always get different tags. The candidates of a segment are the rows in use whose tag equals the segment's. The
tracker reads every candidate row, and the segment belongs to the candidate whose CONN_KEY holds its remote IP,
remote port and served port. We call that row the segment's entry. A tag never has more than two rows in use, so
a segment reads at most two rows of each table.

A SYN without an entry takes the lowest row whose valid flag is clear. It sets the row's valid flag and tag and
clears its age. The SYN is refused, counted in TRK_COLLIDE and forwarded to the host when its tag already has two
rows in use or when no row is free. The client is then served once one of those connections has ended.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Table, bits
     - Field
     - Values
   * - CONN_KEY 63:32
     - remote IP
     -
   * - CONN_KEY 31:16
     - remote port
     -
   * - CONN_KEY 15:14
     - served port
     - Index of the SERVED_PORT register
   * - CONN_KEY 13:12
     - state
     - 0 FREE, 1 SYN_RCVD, 2 ESTABLISHED, 3 LAST_ACK
   * - CONN_KEY 11:7
     - slot
     - Reassembly slot of the message in progress, or of the message whose response is unacknowledged
   * - CONN_KEY 6:5
     - phase
     - 0 NONE, 1 HEADER, 2 ANSWER, 3 COPY
   * - CONN_KEY 4
     - unacked
     - The message in the slot is complete and its response is not yet acknowledged
   * - CONN_KEY 3:0
     - reserved
     - 0
   * - CONN_STATE 63:32
     - next expected
     - Next client sequence number expected
   * - CONN_STATE 31:0
     - send sequence
     - Next sequence number of the chip

Idle connections
~~~~~~~~~~~~~~~~

A client that loses power sends no FIN or RST, so every connection is freed after an idle time. The tracker counts
the expiry ticks of the subscription table (one every TICK_DIVIDER core cycles), and at every CONN_IDLE-th tick it
takes an age step. An age step frees every row in use whose age is 3, together with its reassembly slot, and adds 1
to the age of every other row in use. Every segment that finds its entry clears the entry's age when the segment's
decision is taken. A connection is therefore freed at the fourth age step after its last segment, between
3 x CONN_IDLE and 4 x CONN_IDLE ticks later. With the reset values (one tick a second, CONN_IDLE = 100) that is
300 to 400 s. A live client that stays silent that long loses its connection, and its next segment goes to the host
as TRK_NOCONN, so CONN_IDLE must exceed the longest silence of a live client. A CONN_IDLE of 0 stops the age steps,
and a write to CONN_IDLE or the core reset restarts the tick count at 0. An age
step passes over the rows that a segment in flight holds (section `Segments in flight`_): such a row is neither
freed nor aged by it. A step changes only flip-flops, so CONN_KEY and CONN_STATE keep the last values of the freed
connection. A step is taken in the first core cycle after its tick in which no PHY port is between words 8 and 10
of a frame and no class event waits for its candidate rows. A port is between those words from the cycle in which
its word 8 reaches the tracker through the cycle of its word 10, or of its word 9 when that word ends the frame, and
a frame that ends at word 8 holds no step. Such a cycle comes within about 350 core cycles (3 us) at any traffic, so
every step is taken before the next one is due.

Segment rules
~~~~~~~~~~~~~

The payload length L is the IPv4 total length minus 40. A segment whose data offset is not 5 goes to the host and
nothing else happens. The tracker then applies the first matching rule. Every reply takes the chip's send sequence
as its sequence number unless stated, and acknowledges the next expected number after the update. A duplicate ACK
is template ACK. Sequence numbers are compared for equality only, so they wrap freely.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Segment
     - Actions
   * - RST, entry, seq equal to next expected
     - Entry freed, forwarded to the host
   * - RST, entry in ESTABLISHED, other seq
     - Duplicate ACK, forwarded to the host, TRK_OOO. The entry is kept
   * - RST, entry in LAST_ACK, other seq
     - FIN-ACK again (template FINACK) with the send sequence minus 1, forwarded to the host, TRK_OOO. The entry
       is kept
   * - RST, entry in SYN_RCVD, other seq
     - Forwarded to the host, nothing else
   * - RST without entry
     - Forwarded to the host, TRK_NOCONN
   * - SYN with ACK
     - Forwarded to the host, TRK_NOCONN
   * - SYN without entry
     - A row is taken as above, state SYN_RCVD, next expected = seq + 1, send sequence =
       ISN_BASE ^ {row, 24'h0}. SYN-ACK (template SYNACK) with that sequence number, then the send sequence
       advances by 1
   * - SYN, entry in SYN_RCVD
     - SYN-ACK again, with the send sequence minus 1
   * - SYN, entry in ESTABLISHED
     - Duplicate ACK, forwarded to the host, TRK_OOO
   * - SYN, entry in LAST_ACK
     - FIN-ACK again with the send sequence minus 1, forwarded to the host, TRK_OOO
   * - No entry
     - Forwarded to the host, TRK_NOCONN
   * - SYN_RCVD, ACK flag and ack equal to the send sequence
     - ESTABLISHED. A segment with L > 0 or FIN then goes on as in ESTABLISHED, otherwise there is no reply
   * - SYN_RCVD, anything else
     - Forwarded to the host, TRK_NOCONN
   * - LAST_ACK, L = 0, no FIN, ack equal to the send sequence
     - Entry freed, no reply
   * - LAST_ACK, L = 0, no FIN, other ack
     - Nothing
   * - LAST_ACK, L > 0 or FIN
     - FIN-ACK again with the send sequence minus 1, forwarded to the host, TRK_OOO
   * - ESTABLISHED
     - First the acknowledgement: when the entry is unacked and the segment has the ACK flag and an ack equal to
       the send sequence, the response is acknowledged. Its slot is released, phase NONE, unacked cleared. Then
       the rules below

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - ESTABLISHED segment, after the acknowledgement
     - Actions
   * - L = 0, no FIN
     - Nothing, whatever its seq
   * - seq not equal to next expected
     - Not appended, forwarded to the host, TRK_OOO. An unacked entry sends its response again (below), any other
       entry a duplicate ACK
   * - Unacked entry, L > 0 or FIN
     - Not appended and the FIN is not taken. The response is sent again, forwarded to the host, TRK_UNACKED
   * - L > 0
     - Payload appended to the message in progress (below), next expected advances by the bytes taken
   * - FIN, when every payload byte was taken and no message was completed
     - Next expected advances by 1 more, FIN-ACK (template FINACK), the send sequence advances by 1, LAST_ACK.
       Otherwise the FIN is not taken, the segment gets the reply of its data, and the client sends the FIN again

Every reply in LAST_ACK is the FIN-ACK. A plain ACK would acknowledge the client's FIN without carrying the chip's
FIN, which the chip never sends again on its own, and a client whose FIN-ACK was lost would then wait for it forever.

The client's bytes form a stream of messages, from the first payload byte after the handshake. A message's header is
16 bytes on a SOME/IP served port and 8 bytes on a DoIP served port (DoIP flag set), and its total length is 8 plus
its length field (bytes 4-7). The header may be spread over several segments. A segment does not carry bytes past
the end of its message. Bytes beyond it are not taken, next expected stops at the message end, and the client sends
the rest again once the response is acknowledged.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Event
     - Actions
   * - First byte of a message
     - The lowest free reassembly slot of 32 is taken (phase HEADER). With none free the segment is not appended,
       gets no reply, goes to the host and counts TRK_NOSLOT. The slot is taken at the segment's first payload
       word, in the order of those words, and given back if the segment proves bad
   * - Header complete, total length over 512 or under the header length
     - RST (template RST) with the send sequence and the next expected number from before the segment. The entry
       and its slot are freed and the segment goes to the host
   * - Header complete, otherwise
     - Lookup with kind METHOD and the message ID, or kind DOIP and the payload type on a DoIP port. Action RESPOND
       gives phase ANSWER, anything else phase COPY. The message type is not examined
   * - Segment in phase COPY
     - Also forwarded to the host, from the segment that completed the header on
   * - Message complete in phase ANSWER
     - Response from the entry's template with the message's IDs. The send sequence advances by the response
       length of the filter entry, which software sets to the template's TCP payload length. Unacked set
   * - Message complete in phase COPY, SOME/IP port
     - Response from template TCP_ERR_TMPL with the message's IDs, and the send sequence advances by 16. Unacked
       set
   * - Message complete in phase COPY, DoIP port
     - Plain acknowledgement (template ACK). The slot is released and the phase returns to NONE
   * - Any other appended segment
     - Plain acknowledgement (template ACK)

The error template must hold a SOME/IP header without payload (16 bytes of TCP payload), and the response length of
every RESPOND entry of a served port must equal its template's TCP payload length, because the chip advances its send
sequence by these values and not by what the template holds. Slot s holds the message bytes from its byte 0 in REASM
rows s*64 to s*64+63, 8 bytes a row, big-endian. Only the bytes of the message are written, and the rest of a row
keeps its old contents. Payload is written as it arrives, so a segment that proves bad leaves its bytes past the bytes
taken, or in the slot that it gave back. A SYN writes its CONN_KEY row with slot 0, phase NONE and unacked clear. With
phase NONE the slot field keeps its last value and has no meaning. An entry freed by a segment is written with
CONN_KEY = 0 and its CONN_STATE row unchanged, and its valid flag clears. Every free releases the entry's slot.

Responses sent again
~~~~~~~~~~~~~~~~~~~~

A response can be lost on the wire, dropped by RESP_DROP, or abandoned by a port soft reset. The client then never
acknowledges the message's last segment, because the response is its only acknowledgement, and its TCP sends that
segment again. The segment ends at next expected, so it meets the rule for a seq other than next expected, and the
response goes out again. A request of several segments is retransmitted from its unacknowledged last segment, and
that is enough, because the chip does not need the message's bytes again. The slot keeps the message until the
response is acknowledged.

A response sent again is built like the first one. Its IDs come from the header in the slot, and its template and
response length from a new filter lookup in phase ANSWER, or TCP_ERR_TMPL and 16 in phase COPY. Its sequence number
is the send sequence minus that response length, and it acknowledges next expected, which has not moved since. The
same segment gives the same response every time, provided software leaves the filter entry alone while the response
is unacknowledged. It counts in RESPONSES, or in RESP_DROP when both descriptors are full.

A client that sends its next request before the response has arrived gets the response again and sends the
request again after its own timeout. A next request that carries the acknowledgement of the response is taken at
once, because the acknowledgement is applied first. The chip keeps no timer of its own, since the client always
repeats its last segment. Replies other than responses carry no data, so the client recovers from their loss by
repeating its SYN, FIN or data, as the rules above show. A lost RST after a bad header is not recovered, and the
client's own timeout ends that connection.

Segments in flight
~~~~~~~~~~~~~~~~~~

The tracker takes one segment of each port at a time. The class event of a segment comes one core cycle after the
word that holds its destination port (word 9, or word 10 in a tagged frame). From its class event until its decision
is out, a segment holds its tag, its candidate rows and the row that it takes. A segment whose class event finds its
tag held by another port's segment, or its own port's previous segment not yet out, is not processed. It goes to the
host without a reply and counts TRK_BUSY, and the client sends it again. The segment that holds the tag is handled
as if it were alone. An age step passes over every row held at that time, including the candidate rows of a class
event in the same cycle, so an idle free never meets a segment of its own connection.

At its class event a segment compares its tag with every row in use, and its candidate rows are read one a cycle in
the order of the class events, ahead of any write-back and SPI access. The rule is chosen at the segment's first
payload word (word 13, or 14 when tagged). When its rows are not back by then, the RX arbiter takes no further word
from that port until they are, and serves the other ports meanwhile. Each class event brings at most two reads and
only the three PHY ports have served segments, so this wait is at most 3 core cycles and a minimum-size segment stays
within the budget of 40 core cycles.

SPI
---

Each transaction is exactly 64 bits, MSB first, with ``spi_cs_n`` low throughout and at least 200 ns of
``spi_cs_n`` high between transactions. Bit n (n = 1 to 64) is sampled on the n-th rising edge of ``spi_sck``, and
``spi_miso`` for bit n changes on the falling edge before it.

.. code-block:: text

   spi_cs_n  ---\________________________________________________________/------
   spi_sck   _____/-\_/-\_ ... _/-\_/-\_ ... _/-\_/-\_ ... _/-\_/-\_ ... _/-\_____
   write     MOSI | 0x02 (8)  | address (16) | data (32)               | ignored  |
             MISO | 0         | 0            | 0                       | status 8 |
   read      MOSI | 0x03 (8)  | address (16) | ignored (8) | ignored (32)         |
             MISO | 0         | 0            | 0           | data (32)            |

A read is passed to the core after bit 24 and a write after bit 56. The core finishes every access within 48 core
cycles, so read data is always ready for bit 33 at 10 MHz. The write status is 0xA5 when the core has taken the
write by bit 60, which holds for every write at up to 10 MHz, and 0xA0 otherwise. Another command leaves ``spi_miso``
at 0 and does nothing. A transaction cut short before its request point does nothing, and bits after bit 64 are
ignored with ``spi_miso`` at 0.

Registers
---------

Each SPI address is a 32-bit location. Unused bits read 0 and addresses not listed read 0 and ignore writes.

=========  ================  ======  ============  ================================================
Address    Name              Access  Reset         Fields
=========  ================  ======  ============  ================================================
0x0000     ID                RO      0x5346_4531
0x0001     CONTROL           RW      0x0000_001F   [0] core soft reset, [4:1] port 0 to 3 soft reset
0x0002     STATUS            RO      0x0000_001F   [0] core in reset, [4:1] ports in reset
0x0003     LOCAL_MAC_HI      RW      0             [15:0] MAC bytes 0-1
0x0004     LOCAL_MAC_LO      RW      0             MAC bytes 2-5
0x0005     LOCAL_IP          RW      0
0x0006     SOMEIP_PORT       RW      30501         [15:0]
0x0007     SD_PORT           RW      30490         [15:0]
0x0008     DOIP_PORT         RW      13400         [15:0]
0x0009     VLAN_ID0          RW      0             [31] enable, [11:0] VLAN ID of port 0
0x000A     VLAN_ID1          RW      0             Same for port 1
0x000B     VLAN_ID2          RW      0             Same for port 2
0x000C     SERVED_PORT0      RW      0             [31] enable, [30] DoIP, [15:0] TCP port
0x000D     SERVED_PORT1      RW      0             Same
0x000E     SERVED_PORT2      RW      0             Same
0x000F     SERVED_PORT3      RW      0             Same
0x0010     TICK_DIVIDER      RW      120000000     Core cycles per TTL tick, values under 600 store 600. A
                                                     new value applies from the next tick on
0x0011     ISN_BASE          RW      0x1000_0000
0x0012     TCP_TEMPLATES     RW      0             [4:0] SYNACK, [12:8] ACK, [20:16] FINACK, [28:24] RST
0x0013     TCP_ERR_TMPL      RW      0             [4:0]
0x0014     CONN_IDLE         RW      100           [15:0] expiry ticks for each connection age step, 0 stops them
0x0018     CONN_VALID0       RO      0             Valid flags of connection rows 0 to 31, row 32k+b in bit b
0x0019     CONN_VALID1       RO      0             Same for rows 32 to 63
0x001A     CONN_VALID2       RO      0             Same for rows 64 to 95
0x001B     CONN_VALID3       RO      0             Same for rows 96 to 127
0x001C     CONN_VALID4       RO      0             Same for rows 128 to 159
0x001D     CONN_VALID5       RO      0             Same for rows 160 to 191
0x001E     CONN_VALID6       RO      0             Same for rows 192 to 223
0x001F     CONN_VALID7       RO      0             Same for rows 224 to 255
0x0020     BIST_CONTROL      WO      0             [0] start, reads 0
0x0021     BIST_STATUS       RO      0             See `Memory BIST`_
0x0022     RESP_LATENCY      RO      0             [8n+7:8n] response latency of port n, in core cycles
=========  ================  ======  ============  ================================================

STATUS shows a port in reset whenever its own bit or the core bit of CONTROL is set. When several SERVED_PORT
registers hold the same port, the lowest one serves it.

RESP_LATENCY measures the core latency of section `Latency at the pins`_ for each port. Whenever the first word of a
response for port n enters the transmit FIFO of port n, byte n takes the number of core cycles since the last word of
port n's most recent frame left its receive FIFO, and 255 when that is 255 cycles or more. A port that has received no
frame since rst_n gives 255. When the last word leaves in cycle c and the response's first word enters in cycle c + 9,
byte n reads 9. Every frame built from a template counts as a response, the TCP replies included, and a dropped or
discarded response changes nothing. The register is meant for uncontended requests, for which it gives the request's
own latency. Contention with other ports or a busy transmitter only makes it larger, unless the response waits until
the port's next frame has ended. The count starts again at the end of every frame of the port. A frame of minimum size
takes 806 core cycles on the line, so the port's next frame ends long after an uncontended response has started, and
the count runs from the request's own last word. The register keeps its value through the soft resets, and a write is
ignored.

Counters are 16 bits wide, saturate at 0xFFFF, read at address 0x0100 + 16 * port + n, and clear on a write of any
value. A counter counts at the port given in the table.

===  ==================  ===================================================================================
n    Name                Counts, at the port named
===  ==================  ===================================================================================
0    RX_FRAMES           Frames received, good or bad (receiving port)
1    RX_BAD              Bad frames (receiving port)
2    RX_FILTERED         Requests dropped by the filter rules, and host TCP segments from a served port (receiving port)
3    RX_UNMAPPED_VLAN    Host frames with no VLAN match (port 3)
4    FWD_DROP            Forwarded frames dropped because their head buffer filled (receiving port)
5    RESP_DROP           Responses dropped because both descriptors were full (port of the response)
6    TX_FRAMES           Frames written to the transmit FIFO, aborted cut-through frames included (sending port)
7    RESPONSES           Response descriptors accepted (port of the response)
8    TX_NO_SUBSCRIBER    Fan-out notifications without a live subscriber (port 3)
9    TRK_OOO             Segments out of order or repeated, answered with a repeated reply (receiving port)
10   TRK_COLLIDE         SYNs refused because their tag has two connections or no row is free (receiving port)
11   TRK_NOCONN          Segments without a matching entry or state (receiving port)
12   TRK_NOSLOT          Segments not appended for want of a slot (receiving port)
13   TRK_BUSY            Segments meeting an in-flight segment with their tag (receiving port)
14   SUBSCRIBES          Subscriptions written with a TTL other than 0 (receiving port)
15   TRK_UNACKED         Segments not taken because their connection's response is unacknowledged (receiving port)
===  ==================  ===================================================================================

Tables are reached through the same address space. A 64-bit row takes two locations, bits 31:0 at the even address
and bits 63:32 at the odd one. A write changes only its half of the row.

=============  =========  ===============================================================
Address        Rows       Table
=============  =========  ===============================================================
0x0200         16         OVERFLOW entries, filter format
0x0800         512        FILTER
0x1000         1024       TEMPLATE, t*32 + row
0x1800         256        SUBSCR, bits 47:32 in [15:0] of the odd location
0x2000         256        CONN_KEY
0x2400         256        CONN_STATE
0x4000         2048       REASM, slot*64 + row (bank = row mod 4, bank address = row / 4)
=============  =========  ===============================================================

Row r of a table is at the table's address + 2r. Software loads the tables while the core is in soft reset. Writes
while the core runs are allowed and take effect between the pipeline's own accesses.

Memory BIST
-----------

Writing 1 to BIST_CONTROL[0] starts the test when CONTROL holds 0x1F. The controller then runs March C- over the ten
SRAMs one after another, with all-zero and all-one data on the full width and every mask bit set. Any other CONTROL
value refuses the start and touches nothing. A start clears BIST_STATUS first. While busy is set, CONTROL must
stay 0x1F and the tables must not be accessed over SPI. A start while busy is ignored.

=======  =========  ===================================================================
Bits     Field      Meaning
=======  =========  ===================================================================
0        busy       The test is running
1        done       The test has finished
2        refused    The last start was refused. A refused start sets this bit and leaves
                    the others
3        fail       Some SRAM failed
13:4     pass       One bit per SRAM that passed, in the order conn_key, conn_state,
                    reasm0 to reasm3, filter, subscr, tmpl0, tmpl1
=======  =========  ===================================================================

A passing run leaves every SRAM row at 0, so every table must be loaded again. The overflow entries are flip-flops
and keep their contents.

Resets
------

``rst_n`` starts every reset. The RMII MACs and the SPI path are cleared as it falls, and the core logic at the
second or third rising edge of ``core_clk`` after it falls, so that no SRAM input changes between clock edges. A
table write on its way meanwhile meets the reset as `Requests that meet`_ gives. The soft resets are levels held in
CONTROL, so each lasts at least one SPI transaction (6.4 us at 10 MHz) and releases at the end of the transaction
that clears it.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - What it clears
     - While held, and the first access after it
   * - ``rst_n``
     - Every flip-flop but the SRAM address, data and mask registers, the SPI held address, data and direction,
       and the core_clk reset synchronizers, which take ``rst_n`` as data. Registers take their reset values, so CONTROL = 0x1F holds the core and every port in soft
       reset. Counters and overflow entries read 0. SRAM contents are not changed, and are unknown after power-up
     - Low for at least 200 ns with both clocks running. From the end of that time until ``rst_n`` rises the
       RMII outputs and ``spi_miso`` are low and no input is taken. ``spi_cs_n`` may fall 50 ns after ``rst_n`` rises, and that first transaction is carried out
       in full
   * - Port soft reset (CONTROL bit n+1)
     - MAC n and both its FIFOs. A frame that port n was receiving is closed inside the chip with an error and is
       counted nowhere, except that a copy already being cut through counts in TX_FRAMES of its destination. A frame that port n was sending is abandoned (tx_en falls at once, inside the preamble or a byte), and a frame being cut through from port n ends
       with up to four bytes of zeros and an inverted FCS
     - The receiver ignores the line and the transmitter sends nothing. Frames for port n are discarded and no new
       frame starts for it. After the release the first frame whose carrier begins after the receiver has seen the
       line idle is received
   * - Core soft reset (CONTROL bit 0)
     - Every core unit except the registers, the counters, the SPI path and the BIST controller, and all four ports
       as above. The response counters, the reassembly slot allocation and the connection flags clear, so every
       connection is freed. Registers, counters and tables keep
       their contents
     - Nothing is parsed or sent. Registers, counters and tables can be read and written over SPI. After the
       release every port starts as after its own soft reset

While a reset is held, no port behind it accepts a transfer. The first frame or SPI access after each release is
handled in full, as specified above.

Requests that meet
------------------

The table gives the outcome wherever two requests can reach one row or resource in the same cycle.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Meeting
     - Outcome
   * - SPI table access and a pipeline access to one SRAM
     - The pipeline goes first and the SPI access takes the next idle cycle. A lookup in that cycle sees the old row.
       The expiry scan takes only cycles that no other access uses, so an SPI access goes ahead of it
   * - Two segments with one connection tag, on two ports or back to back on one port
     - One whose class event comes while the other holds the tag (from its class event until its decision is out)
       counts TRK_BUSY and goes to the host unprocessed. The other is handled as if alone. When the class events
       of segments on two ports come within a few cycles of each other, either may hold the tag. A SYN that a port
       soft reset cuts after it has taken a row holds its tag until the reset has freed that row, a few core
       cycles after the reset starts, so a segment with that tag on another port whose class event comes in those
       cycles may also count TRK_BUSY
   * - Two SYNs without entry in flight together
     - Each takes the lowest free row at its first payload word, in the order of those words, so they never take
       one row
   * - Connection age step and a segment of that connection
     - A segment in flight holds its rows and the age step passes over them. A segment whose class event comes
       after the step that freed its connection finds no entry (TRK_NOCONN, or a new row for a SYN)
   * - A duplicate of an answered request and the next request
     - While the response is unacknowledged, both get the response again and neither is appended. The next request
       is taken once a segment acknowledges the response, which may be that request itself
   * - Subscription write (refresh or StopSubscribe) or SPI write, and the expiry scan on one row
     - The write wins. The scan reads a row again when a write to it is pending, so no decrement is lost
       or applied to a stale value
   * - Subscription write and a fan-out read of one row
     - The order is free. The notification goes out with either the old or the new row
   * - Two forwarded frames for one transmitter
     - Round robin among their source ports. The frame that waits may be dropped (FWD_DROP) if its head buffer
       fills
   * - Forwarded frame and a response at one transmitter
     - The forwarded frame goes first
   * - Fan-out frame and other frames
     - The fan-out frame takes each of its transmitters at its next frame boundary and waits until it holds them
       all
   * - Responses of several ports
     - Built at the same time, one word a cycle into the port's queue, and each queue drains into its own
       transmit FIFO. A port's own responses leave oldest first
   * - Respond verdict with both descriptors of its port full
     - Dropped and counted in RESP_DROP
   * - BIST start against traffic
     - Refused unless CONTROL holds 0x1F, so traffic and BIST never meet
   * - Expiry tick and the scan of the tick before
     - They never meet, because every scan ends before the next tick (section `Subscriptions`_)
   * - Soft reset against a transfer in flight
     - The transfer is closed as in `Resets`_, and no stale word reaches any port
   * - ``rst_n`` against a table write on its way to an SRAM
     - The write is carried out whole or not at all, and no other row changes
