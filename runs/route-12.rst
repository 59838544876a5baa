Route-12: the final ECO
=======================

Route-12 is route-10's layout (RTL e5c0c65, same placement, tree, route, ECO and local ECO) with one more stage,
``eco_final`` (flow/scripts/eco_final.tcl), in four rounds on the local ECO's database, then finish, GDS and
sign-off. Every round reads the previous round's extraction and routes only the nets that it changes, as the local
ECO does. The rounds ran with 8 threads in a build of their own, one after another by hand, and the stage hash
was then written for the committed script. Each round ran the committed code for its round number: the blocks of
rounds 2 and 4 were added after round 1 had run, behind their round numbers, and only comments were reworded
after. The first round's last line, its clock report, failed because the script was edited while it ran.

What route-10 left
------------------

Route-10's sign-off missed setup on one builder path, one output, five slew pins and twelve clock pins. The path
ran through 27 rebuffer cells in a row, each with one load a few micrometres away, left by the route stage's setup
repair::

     2    0.011    0.132    0.195    3.666 ^ _212062_/Y (sg13g2_nor2_2)
     1    0.006    0.042    0.165    3.831 ^ rebuffer37801/X (sg13g2_buf_2)
     ...  (25 more rebuffer cells)
     1    0.007    0.027    0.099    6.287 ^ rebuffer36990/X (sg13g2_buf_8)
                                    -0.355   slack (VIOLATED)

Route-11 had removed them, but four merged nets were never routed again. The source of the global router shows
why: in its incremental mode a dirty net is routed again only when its pins moved on the grid, and merging nets
there needs guides that a routed database read from disk does not load (GRT-0703). The final ECO merges the nets
before the incremental mode starts, drops their wires and guides, and keeps one load of each net off until the
mode runs, so that the router sees a new pin and routes the net. The stage stops if any changed net is left
without guide or wire.

The other misses had causes of their own:

- scan_out[2] is driven by a flop of the builder's request store, behind a clock gate and two buffers, 3.13 ns
  after the clock pad. The output pad then takes 4.5 ns into its 10 pF, and input slew moves that by less than
  0.1 ns, so only an earlier clock could help.
- test_mode leaves its input pad into 13 cells across the core (1.68 ns of slew against 1.2 ns).
- The BIST address nets each reach two SRAMs of one column from a driver in the channel (0.81 ns against 0.595 ns at
  the far pin). Sizing the driver does not help a resistive wire.
- The slow clock pins sat on branch nets whose flops lie on both sides of an SRAM, behind a buf_16 (0.33 ns at the
  slow corner on the far row).

The rounds
----------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Round
     - Changes, then the flow's figures on its extraction (slow corner)
   * - Start
     - route-10's local ECO: setup -0.355 ns on 14 endpoints (TNS -4.15 ns), hold +0.050 ns
   * - 1, func
     - 28 rebuffer cells removed (4 merged nets), a buf_16 behind the test_mode pad, 27 SRAM inputs with a buf_4 at
       the pin, 15 clock branch buffers on 9 nets, 4 pin swaps, no hold buffer; 79 nets routed, 0 violations.
       Setup -0.084 ns on 10 endpoints (TNS -0.52 ns), hold -0.048 ns on 1
   * - 2, func
     - 2 more rebuffer cells, 9 SRAM inputs, 2 clock branch buffers, 1 resize and 4 pin swaps, 30 hold buffers. The
       clock gate of scan_out[2]'s flop and one register of the message filter moved two buffers earlier in their
       trees; 88 nets routed, 0 violations. Setup -0.195 ns on 12 endpoints (TNS -1.58 ns), hold +0.038 ns
   * - 3, capture
     - 6 hold buffers at the synchronizer first stages; 12 nets routed. Capture hold +0.050 ns
   * - 4, func
     - 3 buf_8 cells beside one-size drivers on the compose path, 2 SRAM inputs, 4 resizes and 3 pin swaps;
       17 nets routed, 0 violations. Setup +0.080 ns, 0 endpoints, hold +0.050 ns

Round 2 made the compose path worse than round 1 had left it. With the strings gone, it ran through three gates that
come in one size, each driving 0.05 to 0.09 pF of wire::

     1    0.092    1.256    1.171    6.692 v _223346_/Y (sg13g2_nand3b_1)
     2    0.084    1.513    1.370    8.532 v _223349_/Y (sg13g2_nand4_1)
     1    0.047    0.951    1.252    9.785 ^ _223351_/Y (sg13g2_o21ai_1)
                                    -0.195   slack (VIOLATED)

The resizer can neither size these cells nor see the gain of a buffer beside them, because the driver's net keeps
its extracted wire until it is routed again. Round 4 puts a buf_8 beside each, which the router confirmed: +0.080 ns.

Sign-off
--------

The main group of checks (every check but DRC, LVS, gatesim, rtl, coverage and mutants, ``--record -j 5``) on
route-12's GDS passed slack, electrical and clocks; each failed only on its pending row, which then had nothing to
list, and the rows were removed::

    FAIL  slack        84 of 85 items passed, 592 s
            fail pending/*: nothing fails under the pending row sfe_chip:slack: remove the row

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Sign-off figure
     - Route-10
     - Route-12
   * - Setup, func and mbist, slow
     - -0.355 ns, 12 endpoints
     - +0.080 ns
   * - Output setup (scan_out), func, slow
     - -0.084 ns at scan_out[2]
     - +0.121 ns at scan_out[0]
   * - Hold, worst of every mode and corner
     - +0.050 ns (fast)
     - +0.050 ns (fast)
   * - Slew pins over, slow / typical / fast
     - 5 / 3 / 3
     - 0 / 0 / 0
   * - Clock-pin slew at typical (limit 150 ps)
     - 276.03 ps, 12 pins over
     - 117.17 ps, none over
   * - core_clk port-register skew, slow (limit 0.5 ns)
     - 0.153 ns
     - 0.369 ns
   * - Power on the workload, IR drop VDD / VSS
     - 85.63 mW, 5.43 / 2.64 mV
     - 85.69 mW, 5.41 / 2.64 mV
   * - Routing
     - top_layer only (bond pads)
     - top_layer only (bond pads)

A run of the timing checks alone on the same GDS, with those rows gone (``--only corners,parasitics,slack,clocks,electrical -j 4``),
passed all five::

    PASS  electrical   37 of 37 items passed, 442 s
    PASS  slack        84 of 84 items passed, 447 s
    PASS  clocks       32 of 32 items passed, 719 s

The core_clk port-register skew grew because the message filter's desc[24] register, which drives scan_out[3],
now takes its clock two buffers earlier (2.438 ns against a mean of 2.807 ns).

Other runs on route-12
----------------------

- DRC on the GDS (``--only drc -j 3``): the whole deck passes, 10,888 s. It failed only on its pending row, which had
  nothing left to list and was removed. The 739 Pad.fR markers where a bond pad meets its I/O cell lie inside the
  kit's cells and are not counted, as on route-6. The run on route-10's GDS was stopped unfinished after about two
  hours, to free memory for route-12's checks.
- LVS on the GDS: pass, 26 of 26 items, 4,190 s (``--only lvs -j 2``, beside DRC and the main group).
- Gatesim and rtl on route-12's netlists (``--only gatesim,rtl -j 3``): gatesim 24 of 24 items (6,774 s), with memory
  BIST (test=bist) among the runs on the final netlist, and rtl 6 of 6 (5,991 s).
- Project checks (``make checks``): scan_sim passes on the final netlist (four chains of 6,703 to 6,705 cycles, no
  mismatch, 131,754 instances); utilization passes (52.06% at the floorplan, 65.82% on the final database);
  ir_clock passes (5.41 mV on VDD and 2.64 mV on VSS at clock cells, 67.28 mA through each rail's pads); clock_tree
  fails, with core_clk at 2.513 to 3.647 ns and 1.134 ns of skew at the slow corner.
- ``make views`` built the hand-off views (GDS, abstract LEF, Liberty for the three corners, netlists, SPEF and
  SDC) in 145 s, and again in 132 s once the slow and fast models read the extraction with the sign-off's
  capacitance scaling (rmii0_txd[0] into 9 pF went from 6.95 to 7.06 ns at the slow corner).

The IR maps are ``ir_VDD_route-12.png`` and ``ir_VSS_route-12.png``.

.. image:: route-12_2026-12-25.png
