Chaves-SFE plan
===============

The design
----------

Chaves-SFE is a SOME/IP and DoIP service filter and response generator in IHP SG13G2. On the board it sits
between three 100BASE-T1 PHYs and the MAC of a zonal controller, which we call the host. It receives Ethernet
frames on four RMII ports, answers SOME/IP requests, SOME/IP-SD subscriptions, DoIP requests and TCP traffic on
its served ports from templates, copies host event notifications to every subscribed PHY port, and passes
everything else to the host. The chip is implemented flat, as one level (``sfe_chip``) with its pad ring, seal
ring and fill, around one core module (``sfe_core``).

Frames from the four ports are interleaved word by word into one core pipeline at 120 MHz, one 32-bit word a
cycle. Every word carries its port number, and every unit that keeps frame state keeps it for each port
separately. The first 32 words of each port's current frame wait in a head buffer until the frame's verdict is
known, and are then either discarded, or cut through to a transmitter. Responses are built from templates in
SRAM and queued per output port. Tables and registers are loaded over SPI. The functional contract is the
Chaves-SFE interface specification, and this plan gives the sizes and budgets behind it.

Units and data flow
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 22 18 38

   * - Unit
     - Module
     - Clock
     - Job
   * - RMII MAC (x4)
     - ``rmii_port``
     - ref_clk
     - Dibits to words, preamble strip, FCS check and generation, 96-bit gap
   * - RX and TX FIFO (x8)
     - ``async_fifo``
     - ref_clk and core_clk
     - Gray-pointer FIFOs of ``FIFO_DEPTH`` 36-bit words (data, last, error, byte count)
   * - RX arbiter
     - ``rx_arbiter``
     - core_clk
     - Round robin over ports with a word ready, one word a cycle
   * - Head buffer (x4)
     - ``head_buffer``
     - core_clk
     - First 32 words of the current frame of one port, held until its verdict
   * - Parser
     - ``frame_parser``
     - core_clk
     - Ethernet, one VLAN tag, IPv4, UDP, TCP, SOME/IP and SOME/IP-SD fields, DoIP payload type
   * - Filter
     - ``msg_filter``
     - core_clk
     - Hashed action table (``u_filter``), 16 overflow entries in flops, verdict
   * - Tracker
     - ``tcp_tracker``
     - core_clk
     - 256 connections (``u_conn_key``, ``u_conn_state``), reassembly (``u_reasm0`` to ``u_reasm3``)
   * - Subscriptions
     - ``sd_table``
     - core_clk
     - One row for each eventgroup and port (``u_subscr``), TTL refresh and expiry scan
   * - Response builder
     - ``resp_builder``
     - core_clk
     - Template read (``u_tmpl0``, ``u_tmpl1``), substitution, checksum patch, two descriptors a port
   * - TX scheduler
     - ``tx_scheduler``
     - core_clk
     - Chooses a forwarded frame or a response for each output port at frame boundaries
   * - SPI slave and registers
     - ``spi_slave``, ``csr``
     - spi_sck and core_clk
     - SPI mode 0, registers, counters, table access, soft resets
   * - Memory BIST
     - ``mbist_ctrl``
     - core_clk
     - March C- on every SRAM in turn, started and read over SPI

Verdicts in normal operation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A verdict is a set of actions, taken after the last word of a good frame. The common cases are these.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Frame
     - Actions
   * - SOME/IP or DoIP request to the chip from a PHY port, filter hit RESPOND
     - Response from the entry's template to the same port, frame discarded
   * - SOME/IP-SD SubscribeEventgroup with one entry, filter hit
     - Subscription row written, acknowledgement from a template, frame discarded
   * - TCP segment to a served port, in order
     - Appended to reassembly, acknowledgement or response from a template
   * - Host NOTIFICATION to a FANOUT method
     - Copied unchanged to every PHY port with a live subscription
   * - Host frame with a mapped VLAN ID
     - Forwarded unchanged to that PHY port
   * - Anything else from a PHY port
     - Forwarded to the host

Special cases (filter misses, DROP actions, out-of-order segments, frames whose verdict is still open when the
head buffer fills, unmapped VLANs and bad frames) follow the verdict rules of the Chaves-SFE interface
specification.

Core budgets
------------

Cycles per frame
~~~~~~~~~~~~~~~~

A minimum-size frame is 64 bytes on the wire. The MAC strips the FCS, so the core sees 60 bytes, which is
15 words. With the 8-byte preamble and the 12-byte gap a minimum-size frame takes 84 byte times, which at
100 Mb/s is 6.72 us, or 806.4 core cycles. Four ports at line rate therefore bring one frame every
201.6 core cycles on average.

A minimum-size frame may cost the core at most 40 cycles, of which 15 carry its words through the parser. The
remaining 25 cycles are for the verdict and the release of the head buffer. Four frames at 40 cycles each use
160 of every 806 cycles, so the core has a factor of five in hand over the line rate. The bench measures the
real cost as ``FIGURE frame_cycles`` in the ``test=workload`` run, and the specification's limit on it is 40.

The filter takes a frame's actions from the parser's context of that port and keeps no copy of the request fields,
so the head buffer does not read a port's next frame from its RX FIFO before those actions are taken. For a request
whose key is in its last word this is eight cycles after that word leaves the FIFO (two cycles to the parser's
output, four for the lookup and two for the action stages), and for a served TCP segment it lasts until its tracker
decision. Other ports go on meanwhile, and a port brings one word every 38.4 core cycles, so the wait does not
fill a FIFO at line rate.

Response path
~~~~~~~~~~~~~

Cycles count from the cycle in which the last word of the request leaves its RX FIFO. The target is 12 cycles
to the first response word in the TX FIFO, with no contention. The steps below follow a trace of the first
uncontended UDP request of test=workload, which reads 12 cycles.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Cycle
     - Step
   * - 1
     - Last word in the arbiter's output register
   * - 2
     - Parser closes the frame, FCS status and message ID valid, hash registered as the filter address
   * - 3 to 5
     - Filter SRAM read, its output register, key compare with the overflow entries
   * - 6
     - Action and template number out of the filter
   * - 7 to 8
     - Verdict unit records the frame's actions and issues the respond action
   * - 9
     - Descriptor accepted into a slot, template map read, transmitter granted
   * - 10 to 11
     - Template row read, word 0 substituted into the port's word queue
   * - 12
     - First word written into the TX FIFO

A request that arrives over a served TCP connection takes 27 cycles, and so misses the target. The tracker decides
only after the segment's last word. Its two input stages and the hand-over to its finishing step take cycles 3 to 7,
the message header is read back from reassembly in cycles 8 to 10, the filter lookup runs in cycles 12 to 16, and
the decision and the write-back of both connection rows take cycles 17 to 21. The verdict unit and the builder then
take the same six cycles as for UDP. A SYN-ACK needs neither the header read nor the lookup and takes 17 cycles.
Reaching 12 would need the header captured during the append, the lookup issued when the header completes and the
decision worked out during the segment, which changes the tracker's stall and bypass rules that its model checks.

The Ethernet header does not depend on any checksum, so it is sent while the checksums are patched. In the
design's own numbering (32-bit words counted from 0 at the first destination MAC byte), the checksums lie in
these words.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Checksum
     - Untagged frame
     - Frame with one VLAN tag
   * - IPv4 header
     - word 6 (bytes 24 to 25)
     - word 7 (bytes 28 to 29)
   * - UDP
     - word 10 (bytes 40 to 41)
     - word 11 (bytes 44 to 45)
   * - TCP
     - word 12 (bytes 50 to 51)
     - word 13 (bytes 54 to 55)

The earliest checksum word is word 6, which reaches the TX FIFO in cycle 18 at the earliest, three cycles after
the patch is complete. Words 0 to 2 need no template row. From word 3 on, each port keeps up to two frame rows, and
a row may be read in the cycle in which a word leaves the older one, so the words follow one a cycle for as long as
the TX FIFO has room.

Head buffer depth
~~~~~~~~~~~~~~~~~

The head buffer must hold a frame until its host verdict is known. The longest layout that the chip answers
itself is a SubscribeEventgroup with one entry and one IPv4 endpoint option behind a VLAN tag.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Field
     - Bytes
     - Offsets (tagged)
   * - Ethernet header with VLAN tag
     - 18
     - 0 to 17
   * - IPv4 header without options
     - 20
     - 18 to 37
   * - UDP header
     - 8
     - 38 to 45
   * - SOME/IP header
     - 16
     - 46 to 61
   * - SD flags and reserved
     - 4
     - 62 to 65
   * - Length of entries array
     - 4
     - 66 to 69
   * - SubscribeEventgroup entry
     - 16
     - 70 to 85
   * - Length of options array
     - 4
     - 86 to 89
   * - IPv4 endpoint option
     - 12
     - 90 to 101

The last byte needed is the option's port, byte 101, which is in word 25 counting from 0, the 26th word of the
frame (word 24 without the tag). A 32-word head buffer leaves six words, or 230 core cycles at line rate, for
the filter lookup of at most four cycles and the verdict. Frames that need more, such as 40 bytes of IPv4
options (last byte in word 35) or several SD entries, go to the host, as the specification states. A depth of
32 is also a power of two, so the row index is a plain 5-bit counter.

Host head buffer and template length
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A host frame for a PHY port can find that port's transmitter busy with one response. The response may claim the
transmitter just before the host frame's verdict is known, and a waiting forwarded frame only goes first at the next
frame boundary. The host head buffer must hold the host frame until then, or the frame is dropped although the link is
almost idle. We count in word times of 4 bytes, 38.4 core cycles at 100 Mb/s.

The latest host verdict is that of a NOTIFICATION behind a tag. Its message type is in word 15, counting from 0, and
the filter lookup and the fan-out query that follow take less than one word time, so the verdict is known within
V = 17 words of the frame's start. A response of W words then occupies the line for its preamble and SFD (2 words),
its W words, its FCS (1) and the gap (3), and the forwarded frame needs its own preamble (2). The first forwarded word
therefore leaves V + W + 8 word times after the host frame's first word arrived, and the host has sent that many
words meanwhile. The TX FIFO takes eight of them while the transmitter finishes the response, so the head buffer must
hold V + W words, and one more for the start latency of the MAC.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Longest template
     - Words W
     - Host head buffer (V + W + 1)
     - Flops added to the host port
   * - 248 bytes (31 rows)
     - 62
     - 80
     - 48 x 37 = 1776
   * - 128 bytes
     - 32
     - 50
     - 18 x 37 = 666
   * - 104 bytes
     - 26
     - 44
     - 12 x 37 = 444

With 32 words the longest response would be 14 words (56 bytes), shorter than a minimum frame. The longest response
the chip must send is the SubscribeEventgroupAck with a tag, 102 bytes, so we limit templates to 104 bytes (13 rows)
and make the host head buffer 44 words. This is the cheapest combination that still holds every response the chip
sends. The builder takes a longer length field as 104, so a wrong template can never hold a host frame past its head
buffer. Frames from a PHY port go only to the host transmitter, where the requirements allow drops while the host is
busy, so the PHY head buffers stay at 32 words.

Connection table
~~~~~~~~~~~~~~~~

The tracker must hold 256 connections in the 256 rows of CONN_KEY and CONN_STATE, so a connection may use any row.
A hash into 256 rows with one place each would collide long before the table is full: 20 connections already
give a 52% chance of one collision, and 256 connections fill only about 162 rows. Searching the SRAM for a free or
matching row costs one read a row, and a minimum-size frame leaves 40 core cycles. We therefore keep a valid flag,
a 12-bit tag and a 2-bit age for every row in flip-flops (256 x 15 = 3,840 flops) and compare the tag of a segment
with all 256 rows at once. A tag may have at most two rows in use, so a segment reads at most two rows of each
table, one a cycle, and three PHY ports add at most 3 cycles of wait to a frame. If the tags of 256 connections were uniform
over 4,096 values, some SYN would find its tag taken twice with a chance of about 15% (C(256,3) / 4096^2 = 0.165
expected triples). Such a SYN is refused and counted, and its
client gets a row once one of the two connections ends. The tag is chosen so that clients of one /20 network with
one port, or ports of one client that differ only in their low 12 bits, never share a tag.

The age counts CONN_IDLE expiry ticks of the subscription table four times before a silent connection is freed
with its slot, 300 to 400 s at the reset values. A silent client that is still alive therefore loses its
connection after that time, and CONN_IDLE must exceed the longest silence of the clients on the served ports.

The 2-bit age of a row is kept as a stamp, the value of a 2-bit epoch when the row was taken or last cleared. An age
step advances the epoch, and a row whose stamp equals the epoch plus one has age 3 and is freed, so a step changes
no per-row counter. Each reassembly slot in use keeps the stamp of the row that holds it, written by the same
decision, so the step releases the slots of the rows it frees in the same cycle without looking the rows up. Each
slot also keeps its message's length field (12 bits in flip-flops behind a clock gate of its own), taken as the
header bytes are appended, so that the append of every segment stops at the message end. The
tag compare of a lookup takes six 4:1 selects a row, one for each bit pair of the tag held one-hot. The compare of
all 256 rows is registered in the cycle that starts the lookup. The next cycle registers the lowest candidate of each
quarter of the rows and the index bits that the candidates have set and clear, and the read cycles pick the lowest
quarter. Because a tag has at most two rows in use, the second candidate follows from the first and those bits, so
the lookup needs no second encoder and keeps its latency.

FIFO depth
~~~~~~~~~~

``FIFO_DEPTH`` is planned at 8 and may be set from 4 to 16. The eight FIFOs hold 8 x 36 x ``FIFO_DEPTH`` bits
(2304 flops at 8), so this parameter sets most of the flop area after the head buffers. The final value is set
after trial synthesis, together with the transmit rule below.

A port fills its RX FIFO at one word every 320 ns, which is 16 ref_clk or 38.4 core cycles. The longest time
the core can leave one RX FIFO unread is the cost of one minimum-size frame on each of the four ports,
4 x 40 = 160 core cycles, plus the pointer crossing of two core_clk and two ref_clk edges, 57 ns or about
7 core cycles. In 167 cycles a port delivers 4.3 words, so the RX FIFO needs 5 entries, and 8 leave three words
to spare. A depth of 4 is acceptable on the receive side only if ``FIGURE frame_cycles`` stays at or below
about 27 cycles, since then 4 x 27 + 7 = 115 cycles is under three word times.

The transmit side sets the tighter bound. A TX FIFO drains at one word every 38.4 core cycles. A builder that
served one response at a time would hold each 15-word response until its last word was in the TX FIFO, at least
(15 - 8) x 38.4 = 269 cycles at depth 8, and the virus mix below asks for ten responses in every four slots
(374 byte times, 3590 cycles). Such a builder would be busy at least 75% of the time, and a transmitter that waits for it loses
time that it cannot make up, because every transmitter runs at exactly its line rate. The builder therefore
keeps one response in progress for each output port, and a TX MAC starts a frame only when its FIFO is full or
holds the frame's last word, so that a fan-out frame written to several FIFOs in lockstep never underruns.

A forwarded frame that has started can no longer be dropped, so its backlog must fit between its receiver and
its transmitter. We count in word times of 38.4 core cycles. A frame starts, with its first word written into the
TX FIFO, holding at most 32 words in its head buffer (44 from the host port) and one in its RX FIFO, or it would
have been dropped. Until the MAC takes that first word, the transmitter still sends the words ahead of it, at most
``FIFO_DEPTH`` (D) with the one in its shift register, and then the FCS, the gap and the new preamble, 6 word
times, plus about a third of a word time to start. The port delivers a word every word time meanwhile, so the
backlog grows to 33 + D + 6.3 words, against room for 32 in the head buffer, D in the RX FIFO, two in the receive
MAC and D in the TX FIFO, 2D + 34. By this count D - 5.3 words are left, 2.7 at depth 8 and 10.7 at depth 16. At
depth 16 a minimum-size frame fits in the FIFO whole, so two frame ends can lie ahead, and 4.7 words are left. At
depth 4 the count gives -1.3 words, so a frame that starts with a full head buffer could overflow its RX FIFO even
behind a whole frame.

This count holds only while every frame in a TX FIFO keeps its transmitter busy for no longer than its words plus
those 6 word times, which is true of every frame of at least 60 bytes. A copy that ends with an error before byte 60
(a frame cut by its source port's soft reset, or a bad frame that was already being cut through) would be padded to 60
bytes by the MAC after only a few words. A frame that starts behind it then waits up to 14 more word times for the
padding, and 6 more for the end of an older frame that can still lie ahead of the short copy, so its backlog exceeds
the room by up to 18 words at depth 8 and 10 at depth 16. Sending the copy without padding would still leave the older
frame end, 3.3 words too many at depth 8. The TX scheduler therefore writes the padding of such a copy into the TX
FIFO as zero words, so that the copy fills the FIFO like a whole frame, and a waiting frame starts only after them.
The first block of test=resets starts a frame behind such a copy with backlogs up to the drop limit, at depths 8 and
16. At depth 8 the largest backlog that started there filled its RX FIFO to 5 of its 8 words, in a scratch build with
a probe on the FIFO levels. A transmit FIFO that runs empty in mid-frame is still padded by the MAC. At a depth of 8
or more that needs the core to write nothing to a started frame for D word times, which happens only while core_clk is
stopped, and then every RX FIFO at line rate overflows anyway. Forwarded words arrive at the line rate, responses are
written one a cycle, and a fan-out frame in lockstep waits at most the 6 word times of another destination's frame
end.

We set ``FIFO_DEPTH`` to 8. The first synthesis gave 76,614 cells, far above the estimate of about 32,000
instances, so the rule of taking the depth nearest that estimate points to 4. The receive side would allow 4,
since the workload run measures 23 cycles a frame. A trial of the bench at depth 4 failed test=workload, test=sd
and test=bist: frames fanned out to several ports arrived with a corrupted FCS, because a destination whose
four-word FIFO had started its MAC ran dry while the fan-out waited for room in another destination's FIFO. At
depth 8 all eleven runs pass with no response or forwarded frame dropped, so 8 is the smallest depth that keeps
the function. The cell count and its causes are recorded in the runs.

SRAM timing
~~~~~~~~~~~

The slow Liberty of the 512x64 macro gives 6.42 ns from A_CLK to A_DOUT at the smallest load, against a period
of 8.333 ns less 0.25 ns of uncertainty and the 5% derates. What remains does not cover any logic, so every SRAM
output goes straight into a register placed at its pins, and every address, enable and data input comes from a
register. The address hold time is up to 0.85 ns at the slow corner, so those inputs get delay cells from hold
repair, and the registers that drive them are placed near the macro pins to keep that repair short.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 22 12 14 14 24

   * - Clock
     - Source
     - Period
     - Setup uncertainty
     - Modes
     - Notes
   * - core_clk
     - core_clk, west pad
     - 8.333 ns
     - 0.25 ns
     - func, mbist
     - 120 MHz core pipeline
   * - ref_clk
     - ref_clk, south pad 15
     - 20 ns
     - 0.6 ns
     - func, mbist
     - 50 MHz, shared by all RMII ports
   * - spi_sck
     - spi_sck, west pad
     - 100 ns
     - 3.0 ns
     - func, mbist
     - Runs only during a transfer
   * - scan_clk
     - core_clk pad
     - 50 ns
     - 1.5 ns
     - shift, capture
     - Every flop through ``clk_mux_test``

Setup uncertainty is 3% of each period and hold uncertainty is 50 ps. Timing is signed off at the slow corner
(1.08 V, 125 C) and for hold also at the fast corner, with 5% on-chip variation. The insertion delay and skew targets of the trees are
settled under clock distribution below. The three functional clocks are mutually
asynchronous. They cross through the Gray FIFOs, ``sync_2ff`` synchronizers and the SPI request and acknowledge
handshake with held data.

.. list-table::
   :header-rows: 1
   :widths: 16 14 12 58

   * - Mode
     - test_mode
     - scan_en
     - Operation
   * - func
     - 0
     - 0
     - Normal operation
   * - mbist
     - 0
     - 0
     - SRAMs driven from their BIST ports, one SRAM at a time
   * - shift
     - 1
     - 1
     - Four chains from scan_in[3:0] to scan_out[3:0] at 20 MHz
   * - capture
     - 1
     - 0
     - One capture pulse of scan_clk. scan_en is not held by case analysis here, so its paths from the pad to every
       scan flop and clock gate are timed with the tester's 10 ns input delay

Resets
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 30 22 32

   * - Reset
     - Scope
     - Minimum length
     - Release
   * - rst_n (pad)
     - Every flop but the SRAM address, data and mask registers, the SPI held address, data and direction and the
       core_clk reset synchronizers (below), the soft reset bits set (CONTROL = 0x1F)
     - 200 ns with both clocks running
     - core_clk domain asserted and released at the second or third core_clk edge after rst_n falls or rises,
       ref_clk domain cleared at once and released two or three ref_clk edges after rst_n rises, spi_sck domain at
       spi_cs_n falling
   * - Port soft reset n
     - MAC n and both sides of its two FIFOs, and port n's state in every shared unit
     - One SPI transaction, 6.4 us
     - When CONTROL bit n+1 is cleared, through a ``sync_2ff`` into ref_clk
   * - Core soft reset
     - Core pipeline (all core_clk units except ``csr``, the SPI path and ``mbist_ctrl``), and all four port soft resets
     - One SPI transaction, 6.4 us
     - When CONTROL bit 0 is cleared
   * - spi_cs_n high
     - spi_sck flops only
     - 200 ns between transactions
     - At spi_cs_n falling, timed as recovery against spi_sck

The rst_n length covers the slowest thing it must clear. The ref_clk reset synchronizer needs two or three ref_clk
edges (up to 60 ns) to release, and the core_clk domain enters reset within three core_clk edges (25 ns) of rst_n falling
and needs two more to release. The ref_clk side of each FIFO is cleared at once and the core_clk side within those
three edges, both long before either side is released, so both sides start from equal pointers whichever domain is
released first. 200 ns is ten ref_clk periods, more than three times the longest of these. rst_n may rise only while spi_cs_n
is high.

rst_n may fall at any time, in traffic, and must leave every SRAM row as it was. A write is registered at one
core_clk edge and sampled by the macro at the next, so a clear between edges, of the input registers or of the
state in front of them, could move an SRAM input inside a setup and hold window and land the write on another row
or in part. Every core_clk reset therefore takes rst_n through both flops of its synchronizer, so it asserts at a
core_clk edge and no flop in front of an SRAM input register changes between edges. The SRAM input registers take
no clear: enables and writes take the synchronized reset as data, and address, data and mask have no reset. The SPI
held address, data and direction have no reset either, so a request taken in the cycles before the core reset
asserts is the one the master sent. Assertions in ``sram_1p`` and in each SRAM-facing unit check that these inputs
change only in the time step of a rising edge, and test=reset_sweep asserts the core reset at the edge where each
kind of write is registered.

Soft resets are levels held in CONTROL, so they last at least until the next write, one 64-bit transaction of
6.4 us. That is far longer than the two ref_clk edges of the port reset synchronizer, one word time (320 ns) of
the MAC, and the core's 48-cycle limit (400 ns) for completing an SPI access.

A reset of one clock domain alone happens in two cases. A port soft reset clears one port in both domains at
once, and when it asserts, the RX arbiter closes the port's open frame with an error end word, the TX scheduler
abandons the port's frame in progress and starts none for it, and a frame cut through from that port to the host
ends with a corrupted FCS. The core soft reset never resets the core side of a FIFO alone, because it asserts
all four port soft resets with it. spi_cs_n high clears only the SPI bit counter, command and request, and a transaction cut short
before its request is raised changes nothing in the core.

No port accepts a transfer while the logic behind it is in reset. A port in soft reset ignores its receive lines
until the reset ends and the line has been idle, sends nothing, and keeps its FIFOs empty. While the core is in
soft reset nothing is parsed, but registers, counters and tables stay reachable over SPI, which is how tables are
loaded. During rst_n, spi_cs_n must stay high.

In test_mode every reset comes straight from rst_n through the bypass at each ``reset_sync`` output, and the
soft resets and spi_cs_n are held off, so no scan flop can reset another during shift.

Port budgets
------------

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Ports
     - Outside the chip
     - Inside the chip
   * - RMII inputs
     - Arrive 2 to 10 ns after ref_clk at the pins
     - 9.4 ns (20 - 10 - 0.6) plus the insertion delay for setup. For hold, the pad-to-flop delay must exceed
       the insertion delay less 2 ns, about 1.5 ns with a 3.5 ns tree.
   * - RMII outputs, 10 pF
     - Valid 2 to 12 ns after ref_clk at the pins
     - At most 11.4 ns from the ref_clk pin to the output pin, of which the 16 mA pad takes about 4.2 ns into
       10 pF at the slow corner
   * - spi_mosi, spi_cs_n
     - Change at most 40% of the spi_sck period (40 ns) after the falling edge, sampled on the rising edge
     - 10 ns less 3.0 ns of uncertainty, 7 ns from the falling edge for setup. No hold need beyond the 50 ns to the
       rising edge before
   * - spi_miso, 10 pF
     - 40% of the period (40 ns) before the next rising edge
     - About 7 ns from the falling edge at the spi_sck pad

spi_miso is launched on the falling edge, 50 ns after the rising edge, and must be at its pin 60 ns after the
rising edge. Less 3.0 ns of uncertainty, that leaves about 7 ns from the falling edge at the spi_sck pad. The
16 mA output pad takes about 4.2 ns into 10 pF at the slow corner, and the input pad, the test clock mux, the
spi_sck branch of at most 0.8 ns and the launch flop take about 1.8 ns more, 6.05 ns in all. A 4 mA pad alone
would take 8.6 ns. So spi_sck and spi_miso are neighbouring pads, spi_miso uses ``sg13g2_IOPadOut16mA`` with its
launch flop beside it, and every RMII output uses the same pad.

Floorplan and pads
------------------

Die and core size
~~~~~~~~~~~~~~~~~

The south edge holds exactly the 29 RMII and ref_clk pads between two corners, so the die width is
2 x (70 um bond pad + 70 um seal ring offset + 180 um corner) + 29 x 80 um = 2960 um. A 35 um band inside the
pad ring carries the core ring, which gives a core width of 2960 - 2 x 355 = 2250 um.

.. list-table::
   :header-rows: 1
   :widths: 40 15 25 20

   * - Macro (LEF size in um)
     - Count
     - Area each (um2)
     - Total (um2)
   * - 512x64, 784.48 x 191.34
     - 7
     - 150,102
     - 1,050,717
   * - 256x64, 784.48 x 118.78
     - 2
     - 93,181
     - 186,361
   * - 256x48, 596.48 x 118.78
     - 1
     - 70,850
     - 70,850
   * - All macros
     - 10
     -
     - 1,307,928

With a first estimate of 1.2 mm2 of standard cells (about 32,000 instances), 52% utilization of cells and
macros needs (1.308 + 1.2) / 0.52 = 4.82 mm2 of core. At a width of 2250 um that is 2144 um, rounded to
2150 um, so the core is about 2250 x 2150 um and the die about 2960 x 2860 um.

The final outline is fixed at RTL freeze from the synthesized area. The first synthesis of the whole RTL
(run place-3) gave 1,535,447 um2 of cells, so the floorplan stage sets the core height to
(1,535,447 + 1,307,928) / 0.52 / 2250 = 2430 um, a core of 2250 x 2430 um and a die of 2960 x 3141 um.

The RTL is frozen at commit e5c0c65, after the tracker's port-reset fixes. Later RTL changes need a reason from a
report, a review or a failing test. The floorplan database of the frozen RTL holds 2,069,897 um2 of cells, with one
tie cell for each tied pin, and 1,307,928 um2 of SRAMs. At 52% on a core 2249.76 um wide that needs a core 2887.3 um
high, so ``CORE_HEIGHT`` is fixed at 2888 um, a core of 2250 x 2888 um and a die of 2960 x 3598 um. Until the
freeze the stage derived the height from shared tie cells, which gave 2781 um and 54.0% at the floorplan.

Macros and bands
~~~~~~~~~~~~~~~~

The macros form a west and an east column beside the core edges, all at R0 with their pins facing south into
channels 120 um high. The west column is 884 um of macros plus four channels, 1364 um in all, and the east column
1292 um. The narrower subscription SRAM stands with its inner edge in line with the column, so the pocket beside
it opens onto the core edge, where a hard blockage keeps cells out. The first global route had crowded exactly
that pocket and the 80 um channels (runs/route-1.rst). No macro stands in either
band, so the MACs, FIFOs and parser have Metal1 to Metal4 to themselves. The template and filter SRAMs are the
lowest rows, next to the builder and the TX scheduler, to keep the response path short. The placer keeps the four
MACs and the ref_clk sides of their FIFOs together east of the ref_clk pad (x 1509 to 2588 um in run rebuild-1)
rather than each above its own pads, and the RMII port budgets hold there at sign-off.

Each column stands 40 um off the core edge, and a hard blockage keeps cells out of that corridor. Metal2 and
Metal4 are blocked over the SRAMs and only Metal5 crosses them, so a net between two channels of one column can
pass the SRAMs only at the ends of the channels. The placer does not know this. In the place-10 placement, with
the columns against the core edges, 1,422 nets had pins on both sides of an SRAM within the east column's width,
and 422 within the west column's. Global routing of that placement without the clock tree took most of them round
the centre end of the channels, but took a few over the east pad ring, where it has no capacity, and ended with
303 overflows. The corridors give those nets a way round the outer end. With them, the same netlist placed and
routed globally without overflow, in 16 minutes instead of 36. Two 784.48 um columns and two corridors leave a
centre channel of 601 um for the tracker, filter and builder logic.

The channels between the SRAMs of a column are kept for the SRAMs' own nets. In run route-3 the placer had filled
them to about 40% with logic whose other pins lay below the columns, and global routing after the clock tree ended
with 11,603 overflows, half of them in the pad ring beside the columns. A soft placement blockage now covers each
channel except a 40 um strip under the upper SRAM's pins, outside its halo. The strip holds that SRAM's address,
data and output registers, their buffers and the input diodes, about 13,000 um2 for a 512x64 against 31,000 um2 of
rows. The global placer keeps out of soft blockages, but repair and legalization do not see them, so the floorplan
check holds the cells in the blocked part of every channel to 10% of its area. On the netlist of run place-14 the
channels hold 387 to 663 cells each, against 1,158 to 1,911 in route-3, and the blocked parts are 0.8% to 3.3% full.

Global placement is timing-driven. Without it, run route-6 placed the tracker's connection lookup over 1.2 mm of
the centre channel, and its worst path went up and down that channel three times (4 mm of wire in 17 cells,
-1.28 ns at sign-off). Run rc-4, placed without it, split the tracker's slot state from its connection rules by 1.2
to 1.4 mm in the same way, and no ECO round recovered its slot paths. Right after global placement, every register that takes an SRAM's A_DOUT pin straight into
its D input (1,008 of them) is moved under that pin, in the strip of the channel below. The placer had put many of
them in the centre beside their readers, up to 1.2 mm from the pin, where the read data arrived after the
SRAM's 6.4 ns access with no time left for the wire (the BIST capture registers missed by up to 0.5 ns in
route-6).

::

   north  +---------------------------------------------------------------+
          | reasm0 512x64        | tracker      |        reasm1 512x64   |
          | reasm2 512x64        | logic        |        reasm3 512x64   |
          | conn_key 256x64      |              |      conn_state 256x64 |
          | filter 512x64        | filter, SD,  |        subscr 256x48   |
          | tmpl0 512x64         | builder      |         tmpl1 512x64   |
          |          logic band: head buffers, parser, TX scheduler       |
          |  port0    port1      | ref_clk |      port2    port3 (host)   |
   south  +---------------------------------------------------------------+
           <- 784 um column ->     <- 601 um ->    <- 784 um column ->
          40 um corridor                                     40 um corridor

Pads
~~~~

The pad order is kept in one place, ``flow/pad_order.tsv``, which the floorplan script reads and the floorplan
check holds. The south edge, west to east, is rmii0 (rxd[0], rxd[1], crs_dv, rx_er, txd[0], txd[1], tx_en),
rmii1, ref_clk, rmii2 and rmii3. Each side edge of the frozen 3598 um die has 36 pad sites and the north edge 29, so the other pads fit
with room for I/O fillers.

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Edge
     - Pads in order
     - Cells
   * - South, west to east
     - rmii0 (7), rmii1 (7), ref_clk, rmii2 (7), rmii3 (7)
     - ``sg13g2_IOPadIn`` for inputs and ref_clk, ``sg13g2_IOPadOut16mA`` for txd and tx_en
   * - West, south to north
     - VDD, VSS, VDD, VSS, IOVDD, IOVSS, core_clk, rst_n, test_mode, scan_en, spi_cs_n, spi_sck, spi_miso,
       spi_mosi
     - Supply pads, ``sg13g2_IOPadIn``, ``sg13g2_IOPadOut16mA`` for spi_miso
   * - East, south to north
     - VDD, VSS, VDD, VSS, IOVDD, IOVSS, scan_in[0] to scan_in[3], scan_out[0] to scan_out[3]
     - Supply pads, ``sg13g2_IOPadIn``, ``sg13g2_IOPadOut16mA`` for scan_out
   * - North
     - IOVDD, IOVSS, and one VDD and VSS pair mid-north
     - Supply pads

Core supply is five ``sg13g2_IOPadVdd`` and five ``sg13g2_IOPadVss``. Four pairs sit at the south ends of the
west and east edges, next to the port band, and one pair mid-north. core_clk is level with the centre of the
logic band.

Power grid and IR budget
------------------------

The core ring is on TopMetal1 and TopMetal2, 10 um wide with 5 um between the rails, since TopMetal2 lines wider
than 5 um need 5 um of space. On the west and east edges pdngen carries the TopMetal2 straps into the pads' supply
buses. On the north edge the buses run parallel to the ring, with VSS innermost on TopMetal1, so the VDD pad gets
TopMetal2 stubs from the outer VDD ring to its TopMetal2 landing, and the VSS pad gets its net's TopMetal1 strap
carried on across the VDD ring to its bus. TopMetal1 and TopMetal2 carry power only, so their straps are wide.

.. list-table::
   :header-rows: 1
   :widths: 22 18 18 42

   * - Layer
     - Width (um)
     - Pitch (um)
     - Role
   * - TopMetal1, north to south
     - 20
     - 60
     - Carries the current from the south pads to the north half of the core
   * - TopMetal2, east to west
     - 9
     - 30 over the port and logic bands, 60 above
     - Spreads the current of the west and east pads across the bands
   * - Metal5 over the SRAMs
     - 2
     - 60
     - Crosses the SRAMs' Metal4 supply pins and joins the TopMetal1 straps
   * - Metal1 rails
     - 0.44
     - one row
     - Followpins, joined to every TopMetal1 strap by a via stack

Every via stack from a Metal1 rail to TopMetal1 blocks Metal2 to Metal5 tracks in every row under its strap, so the
stacks keep 7 cuts a row, the footprint that a 3 um strap had, and the wide straps take no more Metal2 to Metal4
tracks than the narrow ones did. Only the TopVia1 landing on Metal5 grows, from 2.5 um to 5.7 um at each rail. Metal5
is the one signal layer that routes over the SRAMs, and their straps take whole tracks there, so they come every
60 um, a third of the earlier density. VDD comes first, a quarter pitch from the macro's edge, because the periphery
VDD! pins fill only the lowest 38 um of every macro and the VDDARRAY! pins start above them. No strap is added over
the port and logic bands on Metal1 to Metal5, so the 64-bit SRAM buses keep their channels.

The specification's limit is 24 mV on each rail at 1.25 times the power of the virus workload. Static drop scales
with current, so at the workload's own power the drop must stay within 24 / 1.25 = 19.2 mV, 1.6% of 1.2 V. At any
clock buffer the limit is 18 mV at 1.25 times, so 14.4 mV at the workload's power. Clock buffers are spread over
the whole core, and the ref_clk tree starts at south pad 15 in the middle of the port band, so 14.4 mV is in effect
the limit everywhere. We design the grid for 12 mV at the estimated power, which leaves 2.4 mV of the 14.4 mV for
the error of the estimate.

Workload power estimate
~~~~~~~~~~~~~~~~~~~~~~~

The sign-off power run needs the routed database and a gate-level workload run, so the grid is designed from an
estimate on the placed database. ``make ir-estimate`` (scripts/ir_estimate.tcl) runs OpenSTA's report_power at the
typical corner with the SDC's clocks and the activity below, and then analyze_power_grid on both rails. It rests on
typical Liberty data, an assumed activity and an ideal clock network, so every figure from it is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Activity
   * - Data nets
     - 0.104 transitions a core cycle on every cell output outside the clock network. Four ports at 100 Mb/s bring
       400 Mb/s against 32 bits a cycle at 120 MHz, so the pipeline carries a word in 10.4% of the cycles, and the
       virus payload toggles every bit of every word. The ref_clk nets get the same rate, 0.25 a ref_clk cycle.
   * - Clock nets
     - core_clk at 120 MHz and ref_clk at 50 MHz through the test clock muxes. spi_sck is held still, since SPI is
       idle during the virus
   * - Clock gates
     - Enable duty of each group: head buffer rows 0.0013 (one write a frame), RX FIFO words 0.0078 and TX FIFO
       words 0.0033 (one word in eight at the line rate), parser and head buffer state 0.026 (one word of the port in
       38.4 cycles), counters 0.0013, verdict 0.005, builder descriptors 0.01. The tracker's gates and the overflow
       entries stay shut, since the virus carries no TCP and the overflow table is written over SPI only
   * - SRAMs
     - A_MEN held, A_REN and A_WEN at their access rates, so the Liberty's read and write energies apply: the expiry
       scan reads 256 subscription rows in every 300 cycles (0.853), the templates give about 105 row reads in every
       3590 cycles (0.03 on each macro), the filter 11 lookups (0.003). The tracker's SRAMs are not accessed
   * - Static inputs
     - rst_n and spi_cs_n high, spi_sck, test_mode, scan_en, scan_in and spi_mosi low, and the pad cells' own
       power left out as in sign-off

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Group (typical corner)
     - Power (mW)
     - Notes
   * - Sequential
     - 77.0
     - 71.5 of it internal power of the flops, clock pins included
   * - Combinational
     - 25.9
     -
   * - Clock network
     - 2.3
     - Test clock muxes and clock gates, before the trees are built
   * - SRAMs
     - 9.5
     - 4.2 of it in the subscription SRAM's expiry scan
   * - Clock pad outputs
     - 4.4
     - Switching of the ideal clock nets, which the clock buffers take over
   * - Total
     - 119
     - About 99 mA a rail

The clock trees are not built on the placed database, so their buffers are missing from this figure, and the RMII
inputs are counted as still. The sign-off run takes its activity from the gate-level workload instead.

The grid was chosen from eight that were built and analysed on the placement of run place-10 at that estimate
(run grid-1). Run place-10's grid peaked at 7.9 mV on VDD in the centre channel just north of the logic band,
because its 3 um TopMetal1 straps carried the north half's current from the south pads. With the straps above, the
flow's own placement drops 3.92 mV on VDD at the ref_clk mux in the middle of the port band and 3.78 mV on VSS in
the north half, from ``make place`` and ``make ir-estimate`` at the same 119 mW. The grid must be analysed again
whenever the floorplan moves a pad or an SRAM.

The IR run of sign-off is fed at the [power] sources of signoff/sfe_chip.toml, which ``make power-sources`` prints
from the grid, and scripts/ir_clock.py reads its per-pin voltages for the drop at every clock buffer, the pad
currents and the IR maps of both rails. The run holds each feed point at the supply over a square as wide as the
strap under it, and a pad's current is the current that leaves the grid nodes of its squares. The square of the
north VSS pad also covers the pad's own TopMetal1 pin, and the solver ties the pin's other shapes to it through
links that are missing from its current file, so the script counts the current into those shapes as well.
The pad currents must add up to the rail current within 5%. ``make ir-estimate`` runs the same script on the
estimate, where analyze_power_grid attaches feed points to TopMetal2 only, so the single TopMetal1 feed of the
north VSS pad is taken at the nearest TopMetal2 node.

Power virus
-----------

Every receiver runs at line rate with its frames back to back, and no transmitter is offered more than its line
rate. The SD subscription and its acknowledgement are 98 bytes, not 60, so the four slots of a PHY port take
3 x 84 + 122 = 374 byte times, and the host paces its four slots to the same period. All four receivers start
their slots on the same ref_clk cycle, and the pattern repeats every four slots. The ``test=workload`` run sends exactly this order (slots counted from 0).

.. list-table::
   :header-rows: 1
   :widths: 10 22 22 22 24

   * - Slot
     - Port 0
     - Port 1
     - Port 2
     - Port 3 (host)
   * - 0
     - Request A
     - Request A
     - SD subscribe refresh
     - NOTIFICATION to a FANOUT method
   * - 1
     - Request B
     - SD subscribe refresh
     - Frame for the host
     - Tagged frame on an unused VLAN
   * - 2
     - SD subscribe refresh
     - Frame for the host
     - Request A
     - Request to the chip
   * - 3
     - Frame for the host
     - Request B
     - Request B
     - Tagged frame on an unused VLAN

Requests are UDP SOME/IP requests to RESPOND methods with 60-byte response templates, and the subscription
acknowledgement is 98 bytes. Each PHY transmitter then carries two 84-byte responses, one 122-byte acknowledgement
and one 84-byte event copy in every 374 byte times, exactly its line rate, and the host transmitter three
forwarded frames and one response, 336 of its 374 byte times. Payload bytes toggle every word. The run leaves
TICK_DIVIDER at its reset value of one second, so no expiry scan runs in it, and subscribes with a TTL that does
not expire during the run. No drop counter other than RX_UNMAPPED_VLAN may move.

Clock trees and routing
-----------------------

Clock distribution
~~~~~~~~~~~~~~~~~~

The clock targets are settled as follows, and ``scripts/clock_tree.py`` holds them on the final database.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Target
     - Limit
     - Judged on
   * - Insertion delay, pad to every register clock pin
     - 3.5 ns
     - Every clock in every mode, slow corner
   * - Skew of core_clk, ref_clk and spi_sck
     - 0.6 ns
     - func and mbist, slow corner. The fast-corner figure is reported.
   * - scan_clk in shift and capture
     - 3.5 ns insertion
     - Skew is reported, not judged against 0.6 ns
   * - spi_sck branch to the spi_miso launch flop
     - 0.8 ns
     - From the spi_sck pad's core-side pin, slow corner

The scan clock reaches the ref_clk and spi_sck domains through the test clock muxes, beside pads that are 1.7 mm
apart, so its registers cannot share one balanced tree with core_clk. Its skew is judged where it matters instead.
Every shift path between domains goes through a lockup latch, which gives it half a 50 ns period, and sign-off
times setup and hold in the shift and capture modes on the real arrivals, with hold repaired in capture by a stage
of its own. The 0.6 ns limit protects the 8.333 ns core_clk paths, and it is held wherever those run.

The routed tree came out 0.03 to 0.13 ns wider than the global-route estimate in runs cts-4 and rebuild-1, which
sets the aims at global route given below.

core_clk has 24,348 sinks: 4,995 ungated register and SRAM clock pins and 19,353 registers behind 1,051 clock
gates. About 19,000 lie in the lower area (the port band, the logic band and the rows up to the SRAM columns),
3,600 in the centre channel above it and 1,900 in the nine channels beside and between the SRAMs of the two
columns. The pad is on the west edge, 1.2 mm from the sinks' centroid. The tree is built in three parts.

* **Trunk.** The pad drives a buf_16 beside it, and buf_16 repeaters, one for every 900 um of path, take the clock
  to the root. The root stands where the longest chain to a tap is shortest, at (1455, 1805) um on the placement of
  run rebuild-1, and the trunk's last repeater drives the splitters there.
* **Top level.** The sinks are divided into 24 tap regions found from the floorplan: the lower area in a grid of
  4 x 3, the centre channel above it in three, and each channel beside or between the SRAMs of a column as one
  region. A region reaches 2 um into the SRAM above it, where that SRAM's clock pins lie. Every region gets one tap
  buffer at its sinks' centroid. Up to eight splitters at the root drive up to eight chain heads each, and each head
  a chain of buf_16 repeaters, one for every 900 um, to its tap. A chain to a region above the lower area runs up
  the middle of the centre channel and enters an SRAM channel through its centre-side mouth, so no clock wire
  crosses an SRAM. Trunk and chain wires take a non-default rule of double width and spacing.
* **Local trees.** Inside each region every register sits exactly five stages below its tap: two distribution
  levels, the gate level, an element buffer and a leaf. Each gate is cloned for every region its registers reach,
  and again until no clone clocks more than 64 registers or spans more than 300 um. The gate drives one buf_16
  beside it, because its single drive would take 0.7 ns into eight leaves, and that buf_16 drives at most eight
  buf_8 leaves of at most eight registers within 120 um. An SRAM's clock pins get a leaf of their own. Registers
  without a gate are grouped the same way behind a stand-in, the same gate cell with its enable tied high and its
  test enable tied low, so that gated and ungated registers match at every corner. The distribution levels are
  buf_16s at the centroids of at most eight children each. Groups are formed by recursive bisection along the
  longer side of their points, so they are compact and their sizes differ by at most one.

Chains of different lengths and regions of different sizes still leave the regions' latest registers apart: the
taps of the first build were 1.89 to 2.24 ns after the pad at global route (run cts-5). So the stage routes the
design globally once, with the route stage's layer adjustments, under which global route matched the routed skew
within 0.03 ns in run cts-4. Each region's chain head then gets buf_2 trim stages of about 0.19 ns each, rounded
down unless 0.7 of a stage is missing, until the region's latest register lines up with the latest of all. The
skew left is the spread inside a region plus the rounding, and the insertion delay is that of the slowest region.

Every buffer in the tree obeys the Liberty fanout limit of eight. On the placement of run rebuild-1 the tree has
1,881 gates and gate clones, 169 stand-ins, 332 second-level and 47 first-level distribution buffers, 2,050
element buffers and 5,837 leaves, against 9,285 clock drivers in the tree builder's version.

.. list-table:: Latest core_clk path at the slow corner on global-route parasitics, run cts-5 (estimates)
   :header-rows: 1
   :widths: 40 30 30

   * - Stage
     - Delay
     - Arrival
   * - Clock port and pad
     - 0.30 + 0.19 ns
     - 0.49 ns
   * - Pad buffer and trunk repeaters, 660 um segments
     - 3 x 0.20 to 0.22 ns
     - 1.12 ns
   * - Root buffer, splitter, chain head
     - 0.24 + 0.15 + 0.17 ns
     - 1.68 ns
   * - Chain repeaters and tap
     - 0.21 to 0.26 ns each
     - 2.40 ns
   * - Two distribution levels
     - 0.25 + 0.19 ns
     - 2.84 ns
   * - Gate, element buffer, leaf
     - 0.27 + 0.21 + 0.18 ns
     - 3.50 ns

Since that build the root buffer is gone and the repeaters stand one per 900 um instead of 600 um, which took three
stages off the longest paths. Run cts-10, the stage as it stands, gives core_clk 2.962 to 3.397 ns with 0.436 ns of
skew at global route, spi_sck 0.571 ns and ref_clk 0.473 ns. Routed in the route stage of the clean rebuild
rc-1, the same tree gives 2.676 to 3.194 ns and 0.518 ns, faster than the estimate because the double-width chain
wires are not in it. The 0.6 ns skew and 3.5 ns insertion limits are judged with sign-off's 5% late derate on every
arrival, so OCV is in the figures, and we aim at 0.4 ns and 3.3 ns at global route.

ref_clk has 2,361 sinks in the south-east of the lower area, behind its test clock mux beside south pad 15. Its
tree was built by the tree builder from a buf_16 beside the mux and gave 2.06 ns and 0.33 ns in run route-12, well
inside the targets, so it stays so. In scan shift the muxes take core_clk from a buf_16 beside the core_clk pad,
whose wires to the two muxes get buf_16 repeaters every 600 um.

spi_sck has 131 sinks in the centre channel, 99 on its rising edge and 32 on its falling edge, one of them the
spi_miso launch flop beside its pad. The input pad passes a falling edge about 0.55 ns later than a rising one at
the slow corner (0.68 against 0.13 ns), so the falling group hangs straight behind one inverter at the group's hub
while the rising group has two buffers there first. A chain of repeaters brings the clock from the buffer beside
the mux to the hub. The spi_miso launch flop keeps a short branch of its own from the mux's output, two buf_4s and
an inverter beside the pad. Routed, the falling group still came 0.64 ns after that flop in run rc-3, so the final
ECO feeds the falling group's inverter from the hub buffer's input, one buffer earlier (0.539 ns on rc-3's final
database, runs/rc-3.rst). The spi_miso flop itself cannot move later, because the spi_miso output keeps only about 0.25 ns of
setup slack.

Timing repair and routing
~~~~~~~~~~~~~~~~~~~~~~~~~

Every stage of the flow runs on 8 threads, pinned in the flow's make file, because the detailed placer and the
router give slightly different results at different thread counts. The release is the database that ``make
signoff`` builds from a clean checkout at that count, with every ECO round a make stage of its own. Two runs of the
clock-tree stage at 8 threads on one placement gave identical databases (run cts-10).

Once the trees are built, the SDC is read again with propagated clocks, and setup (bounded) and hold (0.05 ns
margin) are repaired with both corners loaded. Hold repair runs twice, because its first round stops after one delay
cell on paths that need two to four, such as the SRAM inputs. With the tree builder's tree, the detailed placer's
legalization and mirroring at the end of the stage had moved a few cells differently from run to run on 4 threads.
The stage as it now stands repeats exactly at the pinned 8 threads.

The flow's sessions load the functional mode only, with scan_en free so that the shift paths inside each domain get
their hold repair. scan_en itself gets no hold check there, because it switches only in capture, 10 ns after a
scan_clk edge. On run rc-5's placement its tree reached 16,704 scan enable pins ahead of their clock, and repairing
them one at a time kept the hold repair after the clock tree from ending a pass. In capture, every domain runs from the core_clk pad, and the crossings that are asynchronous in
the functional modes (SPI requests into the register file, FIFO words into the arbiter) meet on one scan_clk edge.
The ref_clk and spi_sck trees start behind the test clock muxes and are shorter than the core_clk tree, so those
paths race the capture pulse (hold -0.86 ns on 82 endpoints of the clock-tree database of run route-5, an estimate
on placement parasitics). A stage of its own (capture_hold) loads the capture mode alone and repairs hold there
before routing.

Global routing keeps Metal2 to 60%, Metal3 to 70% and Metal4 and Metal5 to 95% of their tracks, and the stage stops
on any overflow before detailed routing. The routed wires are longer than the placement estimate, so the design is
repaired again on the global route's parasitics (slew, capacitance and fanout, then setup and hold), with the
changed nets routed again incrementally. Antennas are repaired at global route with a ratio margin of 30%. Fill
cells are plain fill without decap, placed after detailed routing. The routed timing is read from the extracted
SPEF. The ECO stage repairs slew, capacitance, setup and hold on the route stage's SPEF, scaled to each corner as
sign-off scales it, and then routes every net again from a new global route, with up to two antenna rounds after
the detailed route. The whole chip is routed again because routing only the changed nets stalled the router at
about 730 shorts (runs/route-6.rst). That reroute moves wires after the hold repair, so the SRAM clock pins get
0.2 ns more hold uncertainty for it, and slew and capacitance keep a fifth in hand.

The reroute also lengthens nets that the repair had judged without wires, so a local ECO follows it in three rounds,
each on the previous round's extraction. The first two load the functional mode and only size cells: a clock buffer whose pins see more than 0.18 ns of
slew at the slow corner (about 0.14 ns at typical) becomes a buf_16, the driver of every pin over its slew or
capacitance limit is sized up to four times its drive or gets a buf_8 beside it, and setup is repaired by sizing
and pin swaps. Hold buffers go in last, with 0.05 ns more hold uncertainty at the SRAM clock pins. The third round loads
the capture mode alone and repairs its hold, with 0.1 ns more uncertainty at the synchronizer first stages, because
the functional rounds move clock arrivals that the capture hold stage had balanced against. Only the nets on
new, resized or moved cells are routed again, which took the router four passes to no violation on route-8's
database. Buffering in this stage is left to the ECO before it, because a net that the resizer splits loses its
extracted wire: on route-8 the electrical repair's 136 buffers, sized for nets without wire, took setup from -1.05
to -1.90 ns once routed (runs/route-9.rst).
The final ECO (eco_final) follows in four rounds on the same terms. It removes the rebuffer cells that the route
stage's setup repair strung one behind the other on failing paths, merging their nets before the global router's
incremental mode starts so that the router routes them again. It puts a buf_16 behind an input pad whose core-side
pin is over 0.9 ns of slew, a buf_4 at each SRAM input over 0.45 ns (three quarters of the SRAM's 0.595 ns limit),
and a buf_16 at the centre of each group of far flops on a clock branch whose pins see more than 0.16 ns. Its second
round moves the clock of a failing output path up to two buffers earlier in its tree, its third repairs hold in the
capture mode, and its fourth puts a buf_8 beside each one-size gate on a failing path with more than 0.6 ns of
slew, which the resizer cannot judge while the gate's net keeps its extracted wire (runs/route-12.rst). Buffering
those gates moves loads, and other one-size gates can come onto a failing path that way, so a last ECO (eco_last)
does the same once more on the fourth round's extraction (runs/rc-3.rst). Each round is a flow stage of its own,
kept by the hash of its inputs.
The local and final ECO rounds route the double-width trunk and chain nets of the clock trees again from their
guides, because the detailed router left them open when it started from a routed database (41 nets in rc-3's first
local ECO round, runs/rc-3.rst).
The GDS gets the kit's seal ring and a block fill of Activ, GatPoly and every metal outside the macros and pads.
Run route-12 routed the frozen RTL without overflow or routing violation. At sign-off it meets setup (+0.080 ns),
hold (+0.050 ns), slew, capacitance and clock-pin slew in every mode and corner, and the routed core_clk tree spreads
over 1.13 ns (runs/route-12.rst). The whole DRC deck and LVS pass on its GDS. A clock-balancing ECO on that routed
database fed the late gates of the north rows from higher up the tree, but each earlier feed loaded upper nets that
already run long there, and it was left out (runs/clock-eco-1.rst). Routing the clock nets on Metal4 and Metal5 made
them slower, since Metal2 to Metal5 have one sheet resistance and every via adds 20 ohm. The core_clk skew needs a tree rebuilt from the
clock-tree stage.

At the clock-tree stage the placement estimate misjudges the tree: the clean rebuild's tree spread over 0.85 ns on
it, 1.16 ns at global route and 1.29 ns once routed, while global route had matched route-12's routed skew within
0.03 ns. Balancing on global-route parasitics closes the skew at global route (0.613 ns), but only by delaying most
registers by about 1.1 ns towards a tail of about 1,100 registers in the channels of the west SRAM column, where the
upper tree nets run across the macros (runs/cts-4.rst). That part of the tree has to be built around the SRAMs first.

Run rebuild-1 ran ``make signoff`` from a clean checkout of the flow that built route-12 (runs/rebuild-1.rst). Its
LVS found one short, between two nets whose Via1 cuts the router had put 0.22 um apart on neighbouring pins of one
gate. That is the kit's minimum Via1 spacing and the DRC decks accept it, but the input rules of the extraction that
LVS uses merge any two Via1 cuts at that spacing into one contact. Via1 cuts of different nets must therefore stand
at least 0.23 um apart. Every detailed route therefore runs with the Via1 spacing rule of the database raised to
0.23 um, and the kit's 0.22 um comes back when the router returns, because sign-off compares the database's rules
with the kit's. The raised rule binds cuts of one net as well, which cost nothing seen, and 0.24 um would already
leave some cells without pin access. Run again on rebuild-1's databases, the route stage came out identical and the
ECO stage, where the short had first appeared, put those two cuts 0.255 um apart, both with 0 router violations.

Project checks
--------------

Four scripts cover the targets that the sign-off command does not measure. Each reads the final database or
netlist by default, writes a report under build/checks/, ends with one PASS or FAIL line and fails when an input
is missing. ``make checks`` runs them, and ``make signoff`` runs them after the sign-off command, whose IR run
the last one reads.

.. list-table::
   :header-rows: 1
   :widths: 24 50 26

   * - Script
     - What it checks
     - Limit
   * - scripts/scan_sim.py
     - Shifts ones, zeros and random data through the four chains of the final netlist in Verilator at 20 MHz
       from the core_clk pad, with test_mode and scan_en high. The ones set every soft-reset bit and the zeros
       hold every reset synchronizer in reset while the chains keep shifting.
     - Each chain's length from its flops' clock edges, and every bit
   * - scripts/clock_tree.py
     - Clock-pin arrival of every register from its clock pad at the slow and fast corners, in the functional
       mode and in scan shift (scan_clk)
     - Insertion 3.5 ns, skew 0.6 ns, spi_sck branch behind the test clock mux 0.8 ns
   * - scripts/utilization.py
     - Cells and macros over the core area, at the floorplan and on the final database
     - 52% at the floorplan
   * - scripts/ir_clock.py
     - Worst static drop on each rail at every clock buffer, gate, inverter and mux, with the pad currents and
       the IR maps of both rails
     - 14.4 mV at the workload's power, 18 mV at 1.25 times

The IR run is fed where the core grid's straps land on the pad ring next to the supply pads
(scripts/power_sources.py). Power is averaged over two whole periods of the power virus in test=workload. A
chain that starts with falling-edge flops shifts in one cycle fewer than it has flops.
