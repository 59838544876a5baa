Chaves-SFE design review
========================

The plan was reviewed against the requirements before design work, by working concrete cases through it. Each
finding below has a failing case, its fix in the plan, and the bench run or sign-off step that covers it. R13
and R14 came up later, while the transmit budget in the Chaves-SFE plan (section "FIFO depth") was derived. R15 to
R19 come from a second reading of the plan against the requirements, after the first RTL and bench had landed.
Each of them was first shown by its directed test failing on that RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 27 21 12

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - The chip answered a TCP request that the host owned, so the client's sequence numbers moved past what the
       host expected and the connection stalled.
     - high
     - The chip is the TCP endpoint of its served ports and keeps both sequence spaces. Out-of-order segments get
       a duplicate acknowledgement and a copy to the host, and unanswered requests an error response and a copy.
       Other TCP ports bypass the tracker.
     - test=tcp (SYN to FIN, two-segment request, out-of-order segment and retransmission, unanswered request),
       Murphi model of the segment rules
     - test=tcp passes (run place-9's commit), with the six handshake and close decisions of the Murphi segment model now in the specification and the RTL
   * - R2
     - A connection key with a valid bit needed 97 bits and its state 77 bits in 64-bit rows, and a subscription
       59 bits in a 48-bit row.
     - high
     - Row layouts fixed to fit: key row, state row with both sequence numbers, subscription row with a 14-bit
       TTL.
     - test=tcp and test=sd (table reads over SPI), test=spi
     - test=tcp, test=sd and test=spi pass
   * - R3
     - Answering every request with a minimum-size response filled the PHY transmitters, and host events pushed
       them to 133% to 200% of line rate, with no rule for a busy response context.
     - high
     - Two response descriptors per port, and a respond verdict that finds both full is dropped and counted. The
       virus mix offers every transmitter exactly its line rate.
     - test=workload (no drop counter other than RX_UNMAPPED_VLAN moves), test=overload (RESP_DROP counted on
       one overloaded transmitter)
     - test=workload and test=overload pass
   * - R4
     - Two ports subscribed to one eventgroup shared one TTL, so a dead subscriber kept receiving events, and a
       copied event could name only one destination.
     - medium
     - One subscription row per eventgroup and port with its own TTL. Events go to the eventgroup's multicast
       endpoint, so copies need no rewrite.
     - test=sd (one of two subscribers stops refreshing, its copies stop at expiry)
     - test=sd passes
   * - R5
     - An SD message with an offer and a subscription needed two verdicts and ended past word 31, and IPv4 options
       or several entries pushed the needed bytes to words 33 to 36.
     - medium
     - A verdict is a set of actions. A frame still open when its head buffer fills goes to the host as well.
     - test=sd (bundled offer and subscription, three entries), test=forward (40 bytes of IPv4 options)
     - test=sd and test=forward pass
   * - R6
     - The core soft reset cleared only the core side of each FIFO, so the core read stale words as a frame and
       the TX MAC sent them with a good FCS.
     - high
     - A FIFO is only ever reset whole. The core soft reset asserts all four port soft resets.
     - test=resets (mid-traffic, alone), test=reset_sweep (random start state, every cycle of a FIFO transfer)
     - test=resets and test=reset_sweep pass
   * - R7
     - A port soft reset in mid-frame left the parser, head buffer and scheduler part way through the frame, so
       the next frame was appended to it and the host transmitter stayed busy.
     - high
     - On assertion the open frame is closed with an error end word, the port's frame in progress is abandoned,
       and a cut-through frame to the host ends with a corrupted FCS.
     - test=resets and test=reset_sweep (each port, on receive and transmit, next frame checked whole)
     - test=resets passes
   * - R8
     - The spi_sck reset synchronizer released only on the first clock edges of the next transfer, so that
       transfer lost two bits and wrote the wrong register.
     - high
     - spi_sck flops are cleared asynchronously by rst_n or spi_cs_n high and released at spi_cs_n falling,
       timed as recovery. rst_n rises only while spi_cs_n is high.
     - test=spi and test=resets (first transfer after each reset, every register)
     - test=spi and test=resets pass
   * - R9
     - In shift mode a soft-reset bit or a reset synchronizer in the chain reset every flop behind it, so chains
       read zeros.
     - high
     - In test_mode every reset comes from rst_n through a bypass, and soft resets and spi_cs_n are held off.
     - Scan shift simulation of every chain on the final netlist, with patterns that set every soft-reset bit
     - scripts/scan_sim.py passes on the final netlist of run route-12, four chains of 6,703 to 6,705 cycles with
       no mismatch, and again on that of run rebuild-1
   * - R10
     - BIST started during traffic returned BIST data to template reads and lost tracker write-backs.
     - medium
     - BIST starts only while all ports and the core are held in soft reset, and otherwise reports a refusal.
       Tables are reloaded after BIST.
     - test=bist (refused during traffic, passes with traffic held), on RTL and on the final netlist
     - test=bist passes on the RTL, and in the sign-off gatesim on the synthesized and final netlists from three
       random starts and from all ones, in runs route-12 and rebuild-1
   * - R11
     - spi_miso has about 7 ns from the falling edge at the pad, and pad, mux, flop and a 16 mA pad already take
       6.05 ns, while a 4 mA pad alone takes 8.6 ns.
     - medium
     - spi_sck and spi_miso on neighbouring pads, spi_miso and the RMII outputs on 16 mA pads, launch flop beside
       the pad, spi_sck branch at most 0.8 ns.
     - Sign-off timing of spi_miso and RMII outputs in func at slow and fast corners, floorplan check of pad
       order and pad cells
     - In the sign-off of run route-12 every output meets setup and hold in func at the slow and fast corners:
       worst output setup +0.121 ns at the slow corner (scan_out[0]), spi_miso +4.209 ns at the fast corner, worst
       output hold +0.351 ns at the fast corner (rmii3_txd[0]). Run rebuild-1 gives +0.093, +4.209 and +0.351 ns.
       The spi_sck branch to the spi_miso flop is 0.21 ns (scripts/clock_tree.py, route-12). The floorplan check
       of pad order and pad cells runs in CI and is recorded in neither run
   * - R12
     - With the substitution map in the first template row the response path took exactly 12 cycles, and a
       second filter probe on a hash collision took 15, for about 21% of 256 keys.
     - medium
     - The header is sent while checksums are patched, the map is read when the descriptor is queued, and
       colliding keys go to 16 overflow entries compared with the hash.
     - test=workload (the largest RESP_LATENCY after uncontended UDP requests to a key in its hash row and to a key
       in an overflow entry, at most 12, printed as ``latency udp``)
     - test=workload reports 12 cycles in the sign-off of runs route-12 and rebuild-1, and ``latency udp 12`` in the
       bench of commit 9f74c53
   * - R13
     - A builder that serves one response at a time holds each 15-word response for at least 7 word times at
       FIFO_DEPTH 8. Under the virus mix it is 93% busy, transmitters wait for it, and responses are dropped.
     - high
     - The builder keeps one response in progress per output port. The alternative is FIFO_DEPTH 16.
     - test=workload
     - test=workload passes with no response dropped
   * - R14
     - A fan-out frame enters all destination FIFOs in lockstep, so the fullest FIFO throttles a destination
       whose MAC has started, which then underruns and sends a corrupted FCS.
     - medium
     - A TX MAC starts a frame only when its FIFO is full or holds the frame's last word.
     - test=workload, test=sd (fan-out to three subscribers)
     - test=workload and test=sd pass with no corrupted frame
   * - R15
     - A TCP response lost on the wire, dropped for full descriptors or abandoned by a port soft reset was never
       sent again. The client's repeated segment only got a duplicate acknowledgement, and every later response
       sat behind the gap in the chip's sequence space, so the connection hung.
     - high
     - The message stays in its reassembly slot, marked unacked, until a segment acknowledges the response. A
       repeated segment or new data gets the same response again and is not appended, and a FIN waits too. The
       Murphi segment model covers loss, resend and acknowledgement.
     - test=tcp (tcp_lost_responses: lost, RESP_DROP, port soft reset), make model
     - test=tcp or test=forward passes on the RTL of run place-9 and failed on the RTL before the fix
   * - R16
     - 256 connections hashed into 256 rows with no second location collide long before the table is full (20
       connections already give a 52% chance of one collision), so the table could not hold its 256 connections.
     - high
     - A connection takes the lowest free row. A valid flag, a 12-bit tag and a 2-bit age per row in flip-flops
       find at most two candidate rows, whose keys are read and compared. A SYN whose tag already has two rows,
       or that finds no free row, is refused and counted in TRK_COLLIDE.
     - test=tcp (tcp_every_row: 21 clients on one former hash row, all 256 rows, a 257th SYN), make model
     - test=tcp or test=forward passes on the RTL of run place-9 and failed on the RTL before the fix
   * - R17
     - The host owns LOCAL_IP too. Its TCP stack answered a copied out-of-order segment with a RST whose sequence
       number the client accepted, and the chip forwarded it, so one lost frame ended a connection that the chip
       still held open.
     - medium
     - Host frames from LOCAL_IP and a served TCP port are dropped and counted in RX_FILTERED of the host port.
     - test=tcp (tcp_host_reset)
     - test=tcp or test=forward passes on the RTL of run place-9 and failed on the RTL before the fix
   * - R18
     - A host frame for a PHY port was dropped behind one 200-byte template response, because the 32-word host
       head buffer filled about 44 word times before the transmitter was free.
     - medium
     - Templates are limited to 104 bytes, and a longer length field is taken as 104. The host head buffer holds
       44 words, the words up to the latest host verdict plus the longest response (plan, "Host head buffer and
       template length").
     - test=forward (longest template with a 400-byte host frame and a fan-out event behind it)
     - test=tcp or test=forward passes on the RTL of run place-9 and failed on the RTL before the fix
   * - R19
     - A client that lost power without FIN or RST kept its row, and possibly a reassembly slot, for good. After
       256 such losses no connection was accepted, and after 32 in mid-message reassembly stopped.
     - medium
     - A 2-bit age per row, cleared by every segment and advanced every CONN_IDLE expiry ticks, frees the row and
       its slot at the fourth age step.
     - test=tcp (tcp_idle_open, tcp_idle_free), make model
     - test=tcp or test=forward passes on the RTL of run place-9 and failed on the RTL before the fix

A minor point was fixed with the findings above. The plan tied an A_BIST_DLY pin high, but the kit's SRAMs have
only A_DLY, which is tied high.

Clock distribution review
-------------------------

The clock distribution in the Chaves-SFE plan (section "Clock distribution") replaced the tree builder's core_clk
tree. Before its first build it was read by a reviewer who had no part in it and got only the requirements and the
plan's clocking and floorplan sections. The reviewer worked stage-by-stage budgets from the kit's Liberty and
layer data and reported nine faults. Figures from the reviewer's own models are estimates. The runs named below
are the clock-tree trials recorded in runs/cts-5.rst.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 30

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by, status
   * - C1
     - Aims of 0.5 ns skew and 3.3 ns insertion at global route leave no room for OCV and routing growth:
       with 5% derate and 0.13 ns growth the skew reaches 0.67 to 0.80 ns and the insertion 3.60 ns.
     - high
     - The project's arrivals already carry sign-off's 5% late derate on every stage, so OCV is inside the
       figures. The aims at global route are 0.4 ns and 3.3 ns.
     - scripts/clock_tree.py after rc-1's route stage: core_clk skew 0.518 ns, insertion 3.194 ns. Open until
       rc-1's final database
   * - C2
     - Chains of 0.4 to 2 mm with equal stage counts differ by 0.19 to 0.37 ns, because the wire, not the
       buffer, sets a 600 um stage's delay; trimming by tap size is too coarse.
     - high
     - Repeaters by length, and trim stages ahead of each chain head sized on global-route parasitics in the
       clock-tree stage itself, aligning each region's latest register.
     - Trials cts-5 (taps 1.89 to 2.24 ns apart, as found) and cts-7 (regions aligned by trim)
   * - C3
     - A buf_2 stand-in for ungated registers is 0.09 ns faster than the clock gate.
     - medium
     - The stand-in is the gate cell itself with its enable tied high and its test enable low.
     - Trials cts-5 (buf_2, ungated registers 0.1 to 0.17 ns early), cts-7 (delay cell, 0.11 ns late), cts-8
       (gated and ungated registers about 0.02 ns apart in mean and in latest)
   * - C4
     - With the full 0.8 ns spi_sck branch, spi_miso takes 7.04 ns against about 7 ns.
     - medium
     - None needed in the design: the branch is a buf_4 and an inverter beside the pad, 0.21 ns in run route-12.
       The 0.8 ns limit stays in the plan as the bound that scripts/clock_tree.py holds.
     - Sign-off timing of spi_miso (+4.2 ns fast, setup met slow in route-12); clock_tree.py branch figure
   * - C5
     - The pad's slower falling edge (0.55 to 0.94 ns later with the input slew) cannot be matched by one delay
       at every corner and slew.
     - medium
     - The rising group gets two stages more than the falling group and no delay cells. The skew is still judged
       over both groups at the slow corner, as the plan states.
     - Trial cts-10: 0.571 ns at global route; 0.600 ns after rc-1's route stage, just over. Open
   * - C6
     - Gates sit about 0.6 ns before their registers, so enable paths lose that much against register paths.
     - medium
     - Setup repair at the tree stage and in the route stage's repair covers these paths; the fault is judged by
       sign-off timing.
     - Open until a routed run with this tree
   * - C7
     - The plan gave 27 pad sites a side, which fits the first 2860 um die, not the frozen 3598 um one.
     - low
     - The pad order is now generated from flow/pad_order.tsv into the integration notes.
     - scripts/pad_order.py --check
   * - C8
     - The plan has each port's MAC above its own pads, but the ref_clk registers lie in the south-east quarter.
     - low
     - The plan's floorplan text is corrected to the placement. RMII port budgets are judged by sign-off timing.
     - Sign-off timing of the RMII ports in route-12 and rebuild-1 (met)
   * - C9
     - A lockup latch after a falling-edge launch flop opens on the same scan_clk edge at which the next domain
       captures.
     - low
     - None: the stitching puts falling-edge flops at the head of a chain's domain segment.
     - scripts/scan_sim.py on the final netlists of route-12 and rebuild-1 (pass)

Review of the second mends
--------------------------

The mends of run mend-2 changed three parts of the design: every core_clk reset now asserts at a core_clk edge
(Chaves-SFE plan, section "Resets"), the FIFO depth budget counts a started frame's backlog behind a short cut copy
(section "FIFO depth"), and the smallest TICK_DIVIDER rose to 600 above a bound on the expiry scan (interface
specification, section "Subscriptions"). Before their layout these parts were read by a reviewer who had no part
in them and got only the requirements, the plan and the interface specification. The reviewer worked cases on
paper and reported three faults. The FIFO depth budget was recomputed and held: 2.67 words to spare at depth 8 and
10.67 at depth 16 behind a whole frame, a response or a padded short copy, and 4.67 at depth 16 with two frame ends
ahead.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 30

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - M1
     - An SPI write to a subscription row between the expiry scan's read of it and its write-back: the
       specification gave the pipeline priority over SPI and said the scan reads a row again only for a refresh,
       so the write could be lost under an older TTL, or an SPI read could wait a whole scan.
     - medium
     - The specification now says that the scan takes only idle cycles, so SPI goes ahead of it, and that any
       write to a row the scan holds sends the scan back to that row. The RTL already did both.
     - test=bist (eight SPI writes swept from 2 cycles before to 3 after the scan's read of their row, four of
       them while the scan held it, each row read back after a later scan). It failed with the rewind on a table
       write taken out of sd_table, and passes on the RTL
   * - M2
     - A table write taken at bit 56 of one SPI transaction and a read taken at bit 24 of the next come 408 core
       cycles apart, so two SPI accesses can meet one scan. The scan bound is 540 core cycles, not 536.
     - low
     - Bound corrected in the specification; the smallest TICK_DIVIDER of 600 still holds with 60 cycles to spare.
     - test=bist (longest scan seen 526 cycles, in a scratch build)
   * - M3
     - The plan gave the core_clk reset at the second edge after rst_n falls and the ref_clk release at two edges
       (40 ns); a metastable first synchronizer flop makes either one edge later. The reset scope named only the
       SRAM input registers as kept, not the SPI held request or the synchronizers.
     - low
     - Plan and specification say "second or third edge" and "up to 60 ns", and list every register that
       ``rst_n`` does not clear. The 200 ns minimum is still more than three times the longest.
     - Documents only; ``make reset-sim`` and test=reset_sweep cover the reset behaviour
