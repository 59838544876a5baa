MEND-2: four more RTL defects, mended before the next layout
=============================================================

After run rc-3 laid out the RTL of mend-1, four more defects were found in it: a frame that had started behind a
short cut copy could overflow its receive FIFO, expiry ticks were lost when a scan outlasted TICK_DIVIDER, rst_n
could still move the inputs of the SRAM input registers between clock edges, and the SRAM wrapper's assertion
failed at every edge when the clock was driven from outside the SystemVerilog scheduler. As in mend-1, each defect
got a check that failed on the RTL before its mend (commit 6f20f84, the RTL of rc-3), and the mend followed in the
unit that caused it. The three mends were made apart and merged in commit 29bb5f8. Rc-3 is therefore a layout of
the RTL before these mends, and the next layout carries them.

Defects and their checks
------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 32 24 22

   * - Defect
     - Cause and mend
     - Check (run)
     - Before the mend
   * - A forwarded frame that started behind a short cut copy leaves cut, and its port counts RX_BAD
     - A copy that ended with an error before byte 60 (cut by its source port's soft reset, or a bad frame already
       cut through) was padded to 60 bytes by the TX MAC after one to six words, so the transmitter was busy for
       about 84 byte times while the frame granted behind it could not drain. The TX scheduler now writes such a
       copy's padding into the TX FIFO as zero words, so the copy fills the FIFO like a whole frame, and what
       leaves the port is unchanged. Sending the copy unpadded was tried first on a scratch build and still failed
       at FIFO_DEPTH 8, because an older frame's end can lie ahead of the short copy
     - test=resets, first block: port 1's reset cuts B after the host transmitter took its first words, with
       port 2's C waiting with 4 to 24 words in the chip. test=errors, first block: the same with a bad frame of
       six words in place of the reset
     - ``port 3: bad FCS in a frame of 204 bytes that no expected frame allows`` and ``SPI read of RX_BAD[2]: got
       0x00000004, expected 0x00000000``; at FIFO_DEPTH 16 the same with 268 bytes
   * - Expiry ticks are lost when a scan outlasts TICK_DIVIDER
     - With every row counting down, a scan reads and writes back every row and ends 514 core cycles after its
       tick, and at most 540 with the subscriptions, fan-out lookups and SPI accesses that line rate allows. Ticks
       came every 300 cycles and sd_table holds one, so the rest were lost. Counting ticks would fall further
       behind without bound, so the smallest TICK_DIVIDER is now 600 and every scan ends before the next tick
     - test=bist: after BIST every subscription row is loaded with TTL14 0x2000, TICK_DIVIDER is written as 300,
       and row 77 is read 400 us apart while subscriptions, fan-out and SPI reads meet the scans
     - ``SPI read of register 0x189a: got 0x004d5f97, expected 0x004d5fa6`` (93 decrements for 160 ticks, with
       the case image of the old limit)
   * - rst_n can reach the SRAM input registers inside their own capture window
     - After mend-1 the SRAM input registers had no asynchronous clear, but the state in front of them was still
       cleared as rst_n fell. Every core_clk reset now takes rst_n through both flops of its synchronizer
       (``reset_sync`` with SYNC_ASSERT) and asserts at a core_clk edge. The ref_clk side and the SPI flops keep
       their clears, so the RMII outputs and spi_miso still go idle as rst_n falls. The SPI held address, data and
       direction lost their reset, so the core cannot take a request that rst_n is clearing
     - Assertions in each SRAM-facing unit (filter, subscription table, tracker, builder, BIST controller) that the
       inputs of its SRAM input registers change only in the time step of a rising edge, in test=reset_sweep and
       every other run
     - ``resp_builder.sv:470: Assertion failed in sfe_tb.dut.u_core.u_builder: SRAM register inputs changed
       between rising edges of clk`` (34 fires in the five units, commit 89703a5)
   * - The SRAM wrapper's assertion fails at every edge under a C++-driven clock
     - It compared the clock with its sampled value, which is already 1 in the time step of a rising edge when
       the clock is a top-level input set before each evaluation. The wrapper and the new unit assertions now
       accept a change only in the time step of the last rising edge, kept as an integer time
     - ``make sram-assert``: the wrapper behind registered inputs under a C++ main, a good run and a run that
       changes the address half a cycle before each edge, then sfe_core under a C++ main with every SRAM written
       and read over SPI, rst_n dropped in 4 ns steps against a write to each, and a BIST run cut by rst_n
     - ``good run: 33 assertion errors``; the sfe_core run gave 5,504 errors across all ten wrappers

The reset_sweep resets that meet an SRAM write moved 17 ns (two core cycles) earlier, because the core reset now
asserts about two cycles after rst_n falls. In a scratch build that printed the write enables and the reset edges,
on the branch of this mend, each of the 13 frame, scan and SPI resets asserted the core resets at exactly the edge
at which the SRAM's input registers take the write. The scan's reset also moved 2.5 us later with the smallest
TICK_DIVIDER, since the first scan now starts 600 cycles after the release. On the merged RTL the scan's reset
stands at 5,288 ns, the sum of both moves, and was not printed again.

The review of these mends (design review, rows M1 to M3) found that no run aimed an SPI write at a subscription
row that the expiry scan had read and not yet written back. test=bist now makes eight such writes, each swept from
one cycle before to 2.5 cycles after the scan's read of its row, and reads every row back after a later scan. A
scratch build that printed the scan's reads and the table writes showed four of the eight writes issued while the
scan held the row, three of them where only the rewind on a table write sends the scan back. With that term taken
out of ``scan_rewind`` on a scratch copy of the RTL the run failed::

    BENCH FAIL 2467421100 SPI read of register 0x198c: got 0x5c019ffa, expected 0x5c018000 under mask 0xffffffff
    BENCH FAIL 2511811100 SPI read of register 0x18cc: got 0x5c039ff1, expected 0x5c038000 under mask 0xffffffff
    BENCH FAIL 2530163100 SPI read of register 0x1806: got 0x5c05dfed, expected 0x5c05cac5 under mask 0xffffffff

The write times rest on a measurement in that scratch build, and nothing in the bench checks that a write still
meets its row after a change of latency.

Figures
-------

The three branches each ran all twelve bench runs one at a time after their mend, every one BENCH PASS, with
frame_cycles 23 and response_cycles 27. The merged RTL ran through the sign-off command's bench (see below).
``python3 scripts/reset_sim.py`` gave ``RESET SIM PASS: 11455 samples to 61.1 us, 6 frames, every output known``
on the reset mend's branch. ``make sram-assert`` takes about three minutes, most of it the Verilator build of
sfe_core, and runs in CI.

The FIFO depth budget of the plan now counts a started frame's backlog against its transmitter's longest stall:
D - 5.3 words to spare, 2.7 at depth 8 and 10.7 at depth 16. A scratch probe at depth 8 saw port 2's receive FIFO
peak at 5 of 8 words for the largest backlog that started.

What was not run or is open
---------------------------

* Coverage, mutants, gate-level simulation, crossings and equivalence did not run on the merged RTL before its
  layout. The clear-to-output arcs through which the synchronously asserted reset clears the core flops are not
  timed by the sign-off's timing analysis, so that the cleared state reaches an SRAM input register only after its
  hold time at the asserting edge rests on the delay of the reset tree.
* A frame waiting behind a short copy is now dropped before it starts (FWD_DROP) in a band of backlogs where it
  used to leave whole. The specification allows this. At FIFO_DEPTH 4, which the plan allows, the budget gives
  -1.3 words, so a frame that starts with a full head buffer could overflow even behind a whole frame; this was
  counted, not simulated. A transmit FIFO that runs empty in mid-frame is still padded by the MAC, which needs
  core_clk stopped for FIFO_DEPTH word times.
* The 540-cycle bound of the expiry scan rests on its derivation and a scratch cycle model; the bench reached 526.
  The held tick of sd_table can no longer be reached. test=tcp's age steps now come every 5 us (CONN_IDLE 2), with
  0.7 us of margin to the reads placed between them, where there were 3.2.
* The tracker keeps at most 15 pending age steps and takes them only while no segment is in flight, so sustained
  served traffic could drop steps. This was seen in the RTL and not tested.
* A runt SPI request can still arise if rst_n falls within a few hundred picoseconds of the spi_sck edge of a
  request point. A table write would then also need the core to take it and the synchronizer to resolve late.
* Port 1's reset 56 to 88 ref_clk cycles after A's end, where the case was first seen, hit B before the scheduler
  took it in this bench, so the run uses 96 to 128 and 112 cycles, and each attempt must see B's cut copy. The same
  case in random traffic was not added.
* The bench grew: test=bist from 733 us to about 3,150 us simulated, test=resets and test=errors by about 15 and
  11 s.
