MEND-1: RTL defects and two port budgets mended before the next layout
========================================================================

The frozen RTL (e5c0c65, laid out as route-12 and rc-1) had seven functional defects, a reset hazard at the SRAM
inputs and a port that a short template could stop, and two constraints were weaker than the interface
specification. Each defect got a check in an existing
bench run first, which failed on the RTL before its mend, and the mend followed in the unit that caused it. The
bench stays at twelve runs. The runs below were made with the bench built as tb/README.rst shows, one run at a time
(``build/obj_dir/Vsfe_tb +test=NAME +period_ns=8.333``), and then with the whole bench through the sign-off command.

Defects and their checks
------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 30 24 24

   * - Defect
     - Cause and mend
     - Check (run)
     - Before the mend
   * - SPI access to 0x2200 to 0x23FF hangs the register path until rst_n
     - The register file sent 0x2000 to 0x25FF to the table units, and the tracker answers only 0x2000 to 0x21FF
       and 0x2400 to 0x25FF. The register file now decodes each table range with the compare of the unit that
       answers it. Only this gap disagreed
     - test=spi: the gap beside each table range, and 0x2200, 0x2301 and 0x23FF read and written, each followed by
       a LOCAL_IP write and read and an ID read
     - ``SPI read of register 0x0005: got 0x53464531, expected 0x0a220009``
   * - Port soft reset while a response is written leaves the port silent until a core reset
     - The TX scheduler left response mode only on the response's last word, which the builder drops on the same
       reset. It now leaves response mode on its port's reset. The forwarded, fan-out and close modes already did
     - test=resets: each port reset while a 104-byte response enters its transmit FIFO, 24, 84 and 144 ref_clk
       cycles after the request (24 and 144 on the host port), then a request, a host frame and a fan-out event
     - ``port 0 response: missing expected frame at word 7911 (tag 103, 104 bytes)``, then the host frame and
       the fan-out copies of ports 0 to 2
   * - A frame cut by its own port's soft reset is counted
     - The arbiter's error end word, which always arrives while the reset is held, was counted in RX_FRAMES and
       RX_BAD. The verdict unit counts no end word whose port is in reset
     - test=resets: a 400-byte frame on each port cut at byte 2, 200 and 380, then every counter read
     - ``SPI read of RX_FRAMES[0]: got 0x0000000f, expected 0x0000000d`` and ``RX_BAD[0]: got 0x00000002,
       expected 0x00000000``, the same on ports 1 to 3
   * - SD subscriptions taken from frames that end before byte 97
     - The parser issued the EVENTGROUP lookup at the option type (byte 88). It now issues it at word 24 (25
       tagged), and only when that word holds byte 97 (101 tagged). The acknowledgement's latency rises from 8 to
       12 core cycles, the same as a request whose key is in its last word
     - test=sd: subscriptions cut to 89, 90, 93, 96 and 97 bytes, and 101 tagged, with the row, the
       acknowledgement, SUBSCRIBES and the host copy checked
     - 20 errors, for example ``port 0 response: unexpected frame of 98 bytes`` and ``SPI read of SUBSCRIBES[0]:
       got 0x00000005, expected 0x00000003``
   * - Every release of the core soft reset is a TTL tick
     - The tick counter reset to 0 and fired in the first cycle after each release. After a reset it now loads
       TICK_DIVIDER - 1 without a tick
     - test=sd: row 61 with TTL14 = 1000 and three core soft resets, then the row read. test=tcp_reset_race:
       a connection's age steps after a release, with CONN_VALID0 read between the fourth and fifth step
     - ``SPI read of register 0x187a: got 0x001043e5, expected 0x001043e8`` (997 for 1000), and ``SPI read of
       register 0x0018: got 0x00000000, expected 0x00000001``
   * - Bytes after a message's end written into its reassembly slot
     - The append was bounded by the segment's IP payload length. Each slot now keeps its message's length field as
       it is appended, and the append masks every byte from the message end on
     - test=tcp: five messages followed by 24 bytes of 0xC3 (one segment, split after 20 bytes, split inside the
       length field, a length of 0x400, and a DoIP slot), with the slot's rows read back
     - ``SPI read of register 0x4384: got 0x55c3c3c3, expected 0x55a5a5a5``; all five cases failed with the error
       limit raised
   * - RST with another sequence number in LAST_ACK gets a duplicate ACK
     - The RST rule had no LAST_ACK case. It now sends the FIN-ACK again with the send sequence minus 1. The other
       LAST_ACK replies already followed the rule
     - test=tcp: a RST at next expected + 1000 after the FIN repeated in LAST_ACK
     - ``port 2 response: expected frame at word 21710 (tag 287, 60 bytes) differs at byte 41: expected 0xb8 got
       0xb9``

   * - rst_n asserted at an SRAM write can corrupt a row that it must keep
     - The registers that drive every SRAM's enable, write, address, data and mask (and the BIST port's) were
       cleared asynchronously, so an SRAM input could move inside the macro's setup or hold window. Enables and
       writes are now cleared from the reset synchronizer's output at the next core_clk edge, and address, data and
       mask have no reset. An assertion in the SRAM wrapper fires when an input changes outside the time step of a
       rising clock edge
     - test=reset_sweep: 14 resets, each in the cycle in which a write is on its way to an SRAM (a StopSubscribe,
       a SYN's write-back, three expiry-scan write-backs, an SPI write to each SRAM, a BIST run), and the rows read
       back
     - ``Assertion failed in sfe_tb.dut.u_core.u_msg_filter.u_filter: SRAM inputs changed between rising edges of
       clk`` in test=spi, test=resets and test=reset_sweep; in every SRAM wrapper with the error limit raised
   * - A template whose map gives 12 bytes or less stops its port
     - A frame of fewer than 4 words never reached its last word, so the transmitter stayed in response mode and
       the port sent nothing more until a soft reset. An unloaded template can hold such a length. The builder now
       takes a length below 60 as 60, as it takes one above 104 as 104
     - test=forward: a request for a template whose map gives 8 bytes, then a request for the longest response
       on the same port
     - ``port 1 response: missing expected frame at word 3464 (tag 27, 60 bytes)``, then the port's later
       responses

The first layout of these mends (run rc-2, runs/rc-2.rst) missed setup by 3.76 ns in the tracker's message-end
logic, which commit 5caa308 moved one stage later, ahead of the bank byte registers. The bench figures below are of
commit 9f74c53. The whole bench passed again on 5caa308 (17 of 17 items).

After the mends every run passes: ``signoff run signoff/sfe_chip.toml --only lock,design,bench -j 6`` gave::

    PASS  design       14 of 14 items passed, 3 s
    PASS  bench        17 of 17 items passed, 139 s
            note: the runs took 307 s in all; over 40 s makes gatesim and mutants slow
    figures: bench_frame_cycles=23 bench_response_cycles=27

The block of test=reset_sweep was timed before the other mends were merged. On the merged RTL with the SRAM-facing
registers put back as they were, the assertion still fires in every SRAM wrapper (filter and both template SRAMs
24 times each, connection SRAMs 4, reassembly banks 2, subscription SRAM 3 where it fired 5 times before the merge),
so two of its resets no longer met their write. Those two were moved (the StopSubscribe to 9035 ns, and the
expiry-scan reset to 2805 ns after the release, since the scan now starts at the first tick), and the enables
printed by a scratch build of that RTL show all 14 resets meeting a write in flight, for seeds 1 to 3 and with the
block moved by up to 40 us. Nothing in the bench itself checks that a reset still meets its write, so a later
change of latency in these units needs that measurement again.

The reference model already followed the specification in these cases, apart from a SOME/IP frame that ends before
its message type (byte 56, or 60 tagged), which it read as a request. It now gives such a frame no message type, as
the RTL does, and a self-test covers it.

Constraints
-----------

spi_mosi and spi_cs_n were timed as if they changed 40 ns after the rising edge of spi_sck, which let any pin-to-flop
path up to 57 ns pass. Both input delays now name the falling edge. On the synthesized netlist with ideal clocks the
worst path has 5.25 ns of slack against the 7 ns that the interface leaves (10 ns less 3.0 ns of uncertainty), and
hold has 50.4 ns. scan_en was held by case analysis in both scan modes, so its paths to the scan flops and clock
gates were timed in no mode. The capture mode now leaves it free with the tester's 10 ns input delay.

Response latency over TCP
-------------------------

The workload run now also measures uncontended requests that arrive over a served TCP connection, and reports the
worse figure as ``FIGURE response_cycles``::

    port 0 RESP_LATENCY 27 core cycles (tcp), pin latency 500.0 ns, bounds 488.3 to 516.7 ns
    port 0 RESP_LATENCY 12 core cycles (udp), pin latency 380.0 ns, bounds 363.3 to 391.7 ns
    latency udp 12
    latency tcp 27
    FIGURE response_cycles 27

A trace of port 0's first TCP request shows where the 15 cycles go: the tracker's two input stages and the
hand-over to its finishing step (cycles 3 to 7), the read of the message header from reassembly (8 to 10), the
filter lookup (12 to 16) and the decision with the write-back of both connection rows (17 to 21). The design is
kept and the figure stands as a miss in signoff/pending. A mend would capture the header during the append, issue
the lookup when the header completes and work out the decision during the segment, which changes the tracker's
stall and bypass rules that its Murphi model checks.

What was not run or is open
---------------------------

* Coverage, mutants and the gate-level bench ran on the merged RTL (commit 9f74c53), not on each mend alone.
  ``make bench-mutants`` gave lines 98.4%, branches 97.3%, mutants 26 of 30 and 18 of 20 in control, with six
  survivors that tb/README.rst lists with their reasons. ``signoff run ... --only lock,design,gatesim`` on rc-2's
  synthesized netlist passed all twelve runs from three random starts and from all ones; its final-netlist item
  could not run, since no final database exists yet.
* A write to a table gap is checked only for the register path's recovery, not for the rows around it.
* An in-order segment with a bad FCS still writes its payload into the slot before the FCS is known, while the
  model writes nothing for a bad frame. The slot's rows then differ from the model's, which only an SPI read of the
  slot shows. Not mended.
* The parser also requires byte 67 = 0, byte 69 = 0x10 and an option length of 9 in the subscribe layout, which the
  specification and the model did not name. Both now name them, and test=sd sends one frame with each changed.
* rst_n still clears the units' other state asynchronously. When it falls within a register's own setup and hold
  window, an enable register can take its old value while an address or data register takes a new input, and the
  write at the next edge can go wrong. That window is the registers' own, far narrower than the macro's, and timing
  analysis does not check it.
* test=resets grew from 11.6 s to 37.4 s, and the twelve runs together now take about 300 s against the 40 s that
  the sign-off note asks for.
