Clock-ECO 1: balancing the routed core_clk tree
===============================================

This trial took route-12's final ECO database (5_eco_final with its extraction) and tried to bring the core_clk
arrivals inside the 0.6 ns skew target with a scripted ECO on the routed database. It worked like a round of the
final ECO: clock pins moved or fed anew, delay buffers ahead of the earliest registers, setup by sizing, hold
repair, incremental global and detailed routing of the changed nets, then extraction. Seven versions of the round
ran on 8 threads, each from the same database. The best one narrowed the spread by 0.11 ns, left 59 hold misses
and stayed far from 0.6 ns. Route-12 therefore stays the release, and the stage is not part of the flow.

Where the spread comes from
---------------------------

On route-12's final database, scripts/clock_tree.py reads 24,338 core_clk sinks between 2.513 and 3.647 ns at the
slow corner. The best 0.6 ns window (2.674 to 3.272 ns) holds all but 286 of them: 27 before it and 259 after it.

.. list-table::
   :header-rows: 1
   :widths: 50 12 18 20

   * - Registers outside the window
     - Count
     - Arrival (ns)
     - Setup slack at D, flow (ns)
   * - Reassembly read registers (bank_read_q) at their SRAM pins
     - 59
     - 3.365 to 3.647
     - 1.138
   * - Parser contexts (src_ip_low, message_id_high, request_id_low, tcp_seq_low, sd_service)
     - 150
     - 3.295 to 3.525
     - 3.489
   * - Verdict snapshots (kept), bank_word, finish_sequence
     - 50
     - 3.280 to 3.617
     - 0.898
   * - Message filter desc[24], moved two buffers earlier by the final ECO for scan_out[3]
     - 1
     - 2.513
     - 1.844
   * - RX FIFO read pointers and write pointer synchronizers, head buffer end fields, builder entry words
     - 26
     - 2.620 to 2.660
     - 0.800

Every late register sits behind a clock gate on a far leaf of the gate tree in the north rows. Most of those gates
take their clock at 2.70 to 2.83 ns, against 2.15 to 2.54 ns for the gates of the earliest gated registers. Each
then adds about 0.25 ns of its own and two buffer levels of 0.3 to 0.4 ns. Because the late registers keep 0.9 ns or
more of setup slack at D, an earlier clock there costs no setup. The early registers are ungated flops on short leaf nets.

The round
---------

The first six versions read the slow corner's latencies with the sign-off's capacitance scaling. That gave a median
of 2.942 ns and 2.587 to 3.763 ns in all, a little above the script's figures. The window ran from 0.23 ns before
the median to 0.29 ns after it (2.712 to 3.232 ns). Each register was grouped under the topmost clock gate above
it, or stood alone. Early groups got a buf_2 or buf_4 ahead of them: six buffers in every version, which took the
earliest register from 2.587 to 2.731 ns each time. That half worked. The late groups were handled as the table
shows. The figures are the round's own, after routing and extraction.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Version
     - Late groups
     - Result (slow: arrivals and skew, setup and hold)
   * - Start
     - route-12's final ECO database
     - 2.587 to 3.763 ns (1.176 ns), setup +0.080 ns, hold +0.050 ns
   * - 1
     - gate or register moved one or two buffer levels up, onto any buffer's input net with fewer than 8 loads,
       in the order found
     - 40 moved. Stopped after the moves, because the latest gates found their nets already full
   * - 2
     - latest first, up to three levels, full nets passed over
     - 64 moved, 12 left. 2.731 to 3.928 ns (1.198 ns), setup +0.057 ns, hold -0.427 ns on 50 endpoints
   * - 3
     - only onto nets driven by a buf_8 or buf_16
     - 51 moved, 24 left. 2.731 to 3.875 ns (1.144 ns), setup +0.056 ns, hold -0.191 ns on 94 endpoints
   * - 4
     - and that driver within 200 um, two moved pins a net
     - 13 moved, 63 left. Stopped after the moves
   * - 5
     - a pin of the net within 150 um instead of its driver
     - 31 moved, 45 left. 2.731 to 3.799 ns (1.069 ns), setup +0.043 ns, hold -0.158 ns on 59 endpoints
   * - 6
     - no moves. A new buf_16 at the centre of up to 8 late pins within 150 um, fed from a net two to eight levels up
       their path
     - 11 taps. 2.731 to 4.144 ns (1.414 ns), setup -0.152 ns on 188 endpoints, hold -0.435 ns on 498

Each version made the latest register later than the estimate said, and for the same reason each time. The gate
tree's upper nets already run long to the north rows, and an earlier feed adds load or wire to them:

- Version 2 put seven pins on the output of one of the tree builder's balancing cells, a buf_2, whose delay went
  to 0.71 ns::

      clock_delay_120_cell   sg13g2_buf_2    817,2704   in 2.528 out 3.237 fo 7 net clock_delay_120

- Version 3 gave clkbuf_6_43__f ten loads, four of them gates up to 600 um away. The gates of the reassembly read
  registers and of bank_word then took 0.9 to 1.0 ns from CLK to GCLK.
- Version 5 added two gates to clknet_6_61 (1,300 um of wire on Metal2 to Metal5). Its leaf buffer in the north
  went from 0.29 to 0.48 ns of slew, and both added gates took 0.6 ns from CLK to GCLK, against 0.23 ns before.
- In version 6, the first tap sat 570 um from its net's driver, and the new wire took 0.53 ns where the estimate
  allowed 0.23 ns::

      clkbuf_6_43__f_core_clk_core  sg13g2_buf_16  738,2435  in 2.511 out 2.689 fo 6
      eco_clock_tap_1               sg13g2_buf_16  797,3002  in 3.219 out 3.595 fo 8

The same moves before routing
-----------------------------

The moves of version 5 were also tried on route-12's clock-tree database, before routing, and judged on global-route
parasitics with every layer open (about 10 minutes a trial). Before the moves, that database read 2.771 to 3.929 ns
(1.158 ns). With a pin of the new net within 150 um, 46 groups moved, 318 found no net, and core_clk read 2.613 to
3.927 ns (1.314 ns). Within 400 um, 60 groups moved and it read 2.566 to 4.024 ns (1.459 ns). Moving gates within the
existing tree is no lever at that stage either.

A first own branch was tried on the same database in the same way. Every late group (364 groups in 57 clusters on
global-route parasitics, against a window 0.25 ns either side of the median) was taken off its leaf and fed from a
new buf_16 at its cluster, behind up to eight buf_2 delay cells sized to the window, with one buf_16 trunk buffer
for each eight clusters on the gate tree's root net. core_clk read 2.748 to 3.906 ns (1.158 ns, unchanged), and the
median moved from 2.983 to 3.173 ns: the seven trunk wires loaded the root net, which slowed the whole tree. Fed
instead from the pad side, by one chain of buf_16 every 400 um for each eight clusters, all eight chains started on
the net of the core_clk pad's buffer, it read 2.771 to 4.256 ns (1.485 ns) with the median at 3.285 ns, since those
chains loaded the main trunk in turn and the east chains took nine stages. A single feed (six buf_16 stages to a
hub at 950, 2512 um, then one to five stages to each group of eight clusters) read 2.827 to 4.866 ns (2.039 ns):
the hand-placed stages came out far slower than the 0.2 ns a stage that sized the delay cells, and the late end was
now the tracker's row tags, bank_read_q and the builder's kept fields behind the new branch. A hand-built branch
needs its stage delays from a timing session, stage by stage, before the delay cells are chosen.

Clock nets on Metal4 and Metal5
-------------------------------

Route-12's clock nets run mostly on Metal2 and Metal3 (940 of 1,060 mm), which the platform's timing values
(setRC.tcl) give 2.5 and 1.5 ohm/um against 0.63 and 0.68 ohm/um for Metal4 and Metal5. A global route of route-12's
clock-tree database with the clock nets held to Metal4 and Metal5 (``set_routing_layers -clock Metal4-Metal5``)
looked like the missing piece on global-route parasitics, without overflow and with Metal4 and Metal5 at 21% and
11% of their tracks:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Global route of the clock-tree database, slow
     - Every layer open to clocks
     - Clocks on Metal4 and Metal5
   * - core_clk arrivals and skew
     - 2.771 to 3.929 ns, 1.158 ns
     - 2.566 to 3.345 ns, 0.779 ns
   * - core_clk sinks outside the best 0.55 ns window
     - not counted
     - 57 (41 late, 16 early)

A seventh version of the round therefore routed all 2,460 clock nets of route-12's final ECO database again on
Metal4 and Metal5 and changed nothing else. The router finished with 0 violations, but the extraction gave core_clk
2.668 to 4.335 ns (1.668 ns), setup -0.679 ns and hold -0.812 ns on 1,010 endpoints. The branch into the north rows
(clkbuf_2_3_1 to clkbuf_4_15) went from 0.23 to 0.49 ns. The extraction rules and the technology LEF give Metal2 to
Metal5 one sheet resistance (0.103 ohm per square, 0.44 ohm/um at 0.2 um) and each via 20 ohm, so the upper layers
save no resistance and add a via stack at every pin. The global-route figures rested on the platform's layer values
and do not hold. Clock routing layers are therefore no lever here either. A global-route estimate of a layer change
must use the extraction's layer values.

What follows
------------

On the routed database, any earlier clock for the north gates has to come from nets that are already slow
there, and the new load or wire takes the gain. The balance has to come from the tree itself. The north rows'
gates need a branch of their own, planned with the clock wires' resistance as extracted (20 ohm a via, 0.44 ohm/um
on every signal layer), for example an own trunk built with ``clock_tree_synthesis -clk_nets``, and the design must
then be routed again. That is a new run from the
clock-tree stage, about six hours of flow before sign-off, and it is left for a later run. core_clk skew
therefore stays a listed miss at route-12's 1.134 ns. It has now been missed by the trees of cts-1, cts-2 and
route-8 and by this routed ECO.

Not checked: the figures above are the ECO session's own latencies, with both corners loaded, not those of
scripts/clock_tree.py on a final database. No sign-off ran on any trial database.
