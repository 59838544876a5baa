Routes 9 to 11: a local ECO on the extracted wires
==================================================

Route-9 is route-8's layout (same RTL e5c0c65, same placement, tree, route and ECO stages) with one stage added
after the ECO, ``eco_local`` (flow/scripts/eco_local.tcl), in two functional rounds, and then finish, GDS and
sign-off again. Route-10 adds the stage's third round, a hold repair in the capture mode, after route-9's sign-off
found hold misses there. The rounds ran with 8 threads on copies of route-8's ECO database and were then taken
into the build with their stage hash, since the committed script is the one that ran.

Why route-8 still missed setup
------------------------------

Route-8's worst paths at sign-off were slow wires behind small drivers, not long logic::

     3  264.6296    1.6574    1.4858    4.6246 ^ u_core.u_csr.tbl_req[10]_reg/Q (sg13g2_sdfrbpq_1)
     3  373.0983    1.1818    1.3571    5.9817 ^ fanout24479/X (sg13g2_buf_2)
    10  577.2014    1.8079    1.1700    7.5919 ^ fanout42490/X (sg13g2_buf_2)
     2  186.4021    1.2655    1.8363    9.4282 v _189074_/Y (sg13g2_inv_1)
     2  234.0418    1.5778    1.6450   11.0732 ^ _323354_/Y (sg13g2_nor2_2)
                                       -1.0513   slack (VIOLATED)

The ECO stage repairs on the route stage's SPEF, but every net that its resizer splits loses its parasitics and is
timed without wire (EST-0027), and the stage then routes every net again. It estimated -0.121 ns and sign-off
read -1.051 ns. Every figure the repair trusted was true only for the nets it left alone, and the reroute changed
those too.

The local ECO
-------------

The new stage keeps every wire it does not change. It reads the ECO's database and its extraction, sizes the
drivers of clock pins over 0.18 ns of slew (slow corner) to buf_16, sizes the driver of each pin over its slew or
capacitance limit up to four times its drive or puts a buf_8 beside a driver that comes in one size, repairs setup
by sizing and pin swaps only, and inserts hold buffers with 0.05 ns more hold uncertainty at the SRAM clock pins.
New and resized cells are legalized with every other cell locked, and only the nets on changed cells are routed
again. A second round does the same on the first round's extraction.

The first try used repair_design for slew and capacitance. Its 136 buffers were sized for nets without wire,
and once routed they drove up to 751 fF from buf_2 cells::

     8    0.751    1.930    1.274    8.990 v fanout43228/X (sg13g2_buf_2)
                                    -1.905   slack (VIOLATED)

Setup went from -1.051 to -1.905 ns, so the stage sizes drivers instead.

Routing only the changed nets had stalled at about 730 shorts on route-5, with 1,999 nets. Here it did not: 355
nets in the first round and 22 in the second, each to no violation in four passes.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Step
     - Round 1 (from route-8's ECO)
     - Round 2
   * - Start, flow figures on the extraction
     - setup -1.051 ns, 54 endpoints, TNS -20.7 ns; hold -0.240 ns, 20 endpoints
     - setup -0.652 ns, 24 endpoints, TNS -5.6 ns; hold +0.039 ns
   * - Clock pins over 0.18 ns
     - 51 on 9 nets, 6 buffers sized to buf_16 (3 nets already buf_16)
     - 15 on 7 nets, all behind buf_16, left
   * - Slew and capacitance drivers
     - 28: 19 sized up, 9 buffered
     - 6: 4 sized up, 2 buffered
   * - Setup repair (estimate)
     - 22 cells sized, 15 pin swaps; -0.115 ns
     - 5 pin swaps; -0.156 ns
   * - Hold repair
     - 99 buffers (106 endpoints with the SRAM margin)
     - 2 buffers
   * - Legalized, routed again
     - 153 cells, 355 nets; router 3,377, 526, 472, 0 violations
     - 16 cells, 22 nets; router 743, 70, 62, 0
   * - Antennas
     - 20 nets, two diode rounds, 1 left in the flow's check
     - 3 nets, one round, 0
   * - End, flow figures on the extraction
     - setup -0.652 ns, 24 endpoints, TNS -5.62 ns; hold +0.039 ns
     - setup -0.355 ns, 14 endpoints, TNS -4.15 ns; hold +0.050 ns
   * - Time
     - about 35 minutes
     - about 25 minutes

What sizing could not reach is the builder's compose path (compose_position[5] to the queue entries'
entry_word[5], 39 cells from y = 700 to 1,565 um), which the setup repair left at -0.156 ns with its 0.1 ns margin,
and four SRAM BIST address pins whose drivers are already four times their first size.

Route-9 at sign-off
-------------------

The main group of checks (every check but DRC, LVS, gatesim, rtl, coverage and mutants, ``--record -j 4``) on
route-9's GDS::

    PASS  design, size, structure, placement, equiv, bench, crossings, grid, power, macros, parasitics, corners,
          ir, exceptions, constrained, sdc, goals
    FAIL  antenna      nothing fails under the pending row sfe_chip:antenna: remove the row
    OPEN  slack        setup/func/slow_1p08V_125C: -0.35462 ns, u_builder.compose_position[5]_reg/Q to
                       u_builder.g_queue[1].g_entry[0].entry_word[5]_reg/D; 12 of 57454 endpoints miss, by 4.004 ns
                       output_setup/func/slow_1p08V_125C: -0.084218 ns, request_kept[86]_reg/Q to scan_out[2]
                       hold/capture/slow_1p08V_125C: -0.17198 ns, u_tx_fifo.read_gray[3]_reg/Q to
                       u_tx_fifo.u_read_gray_sync.meta[3]_reg/D; 26 of 57443 endpoints miss
    OPEN  electrical   slow: 5 slew pins (u_pad_test_mode p2c 1.683 ns against 1.2, four SRAM BIST address pins);
                       typical and fast: 3 SRAM BIST address pins; no capacitance pin
    OPEN  clocks       slew/func/typ_1p20V_25C: 276.03 ps (at most 150), 12 of 26820 pins
    OPEN  routing      top_layer, the 45 nets on the kit's bond pads

The functional hold miss at the SRAM data input is gone, and so is the antenna net. The capture and shift modes
now miss hold on the Gray pointers into their synchronizers. The functional rounds sized six clock buffers up to
buf_16 and moved clock arrivals that the capture hold stage had balanced against, and they load the functional
mode only, so they could not see it. A third round was added for that.

While the third round was written, the capture hold stage's own margin was found not to have worked: it names
the synchronizer first stages' clock pins with escaped brackets, and 79 of the 83 were not found (STA-0363), so
only the flow's 0.05 ns applied there on every run since route-6. The third round finds the 76 first-stage clock
pins through their cells. The capture hold stage is left as it ran, since its result is part of this build.

The clock-pin slew item grew from 205 to 276 ps at sd_service[5]'s clock pin, still 12 pins. The second round
listed the clock nets over its bound, and all seven (the parser's group 13 branches among them) are driven by a
buf_16 already, which the round leaves alone. Why the slew grew was not diagnosed; sizing a branch buffer up also
loads the clock gate in front of it.

Route-10: the capture round
---------------------------

The third round loads the capture mode alone, with the route-9 layout's extraction, and repairs hold only::

    worst slack min -0.172
    ECO violations: setup 0 endpoints, hold 32 endpoints, slew, capacitance and fanout 89 pins
    Synchronizer first stages: 76
    [INFO RSZ-0046] Found 35 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 36 hold buffers.
    worst slack min 0.050
    ECO violations: setup 0 endpoints, hold 0 endpoints, slew, capacitance and fanout 89 pins

The router took the changed nets from 116 violations to none, and no antenna round was needed. Sign-off of
route-10's GDS, same group of checks as route-9::

    PASS  design, size, placement, structure, crossings, bench, equiv, grid, macros, parasitics, corners, power,
          ir, exceptions, constrained, sdc, goals
    FAIL  antenna      nothing fails under the pending row sfe_chip:antenna: remove the row
    OPEN  slack        setup/func/slow_1p08V_125C: -0.35462 ns, 12 of 57454 endpoints, by 4.004 ns in all
                       output_setup/func/slow_1p08V_125C: -0.084218 ns at scan_out[2]
    OPEN  electrical   slow: 5 slew pins; typical and fast: 3; no capacitance pin
    OPEN  clocks       slew/func/typ_1p20V_25C: 276.03 ps (at most 150), 12 of 26820 pins
    OPEN  routing      top_layer, the 45 nets on the kit's bond pads

Hold now passes in every mode and corner (worst +0.050 ns). The antenna failure is the stale pending row, which
is removed. The lock check reads N/A in a second checkout of the repository, which has no lock to compare with.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Item, sign-off
     - route-8
     - route-9
     - route-10
   * - Setup, slow corner (func, mbist)
     - -1.051 ns, 52 endpoints, TNS -20.6 ns
     - -0.355 ns, 12, TNS -4.0 ns
     - -0.355 ns, 12, TNS -4.0 ns
   * - scan_out output setup, func
     - -0.084 ns
     - -0.084 ns
     - -0.084 ns
   * - Hold
     - -0.240 ns, SRAM data input, every mode
     - -0.172 ns, synchronizers, capture and shift
     - +0.050 ns
   * - Slew and capacitance pins, slow corner
     - 32 and 14
     - 5 and 0
     - 5 and 0
   * - Antenna nets
     - 1
     - 0
     - 0
   * - Clock-pin slew, typical
     - 12 pins, 205 ps
     - 12 pins, 276 ps
     - 12 pins, 276 ps
   * - Power, IR drop on VDD
     - 85.61 mW, 5.44 mV
     - 85.63 mW, 5.43 mV
     - 85.63 mW, 5.43 mV

The project checks on route-10's final database: scan_sim passes (four chains of 6,703 to 6,705 flops, no
mismatch), utilization is 52.06% at the floorplan and 65.80% at the end, ir_clock passes (5.43 mV on VDD and
2.64 mV on VSS at clock cells, 67.22 mA through each rail's pads), and clock_tree fails as on route-8 (core_clk
2.620 to 3.646 ns, skew 1.026 ns at the slow corner). The IR maps of both rails are ``ir_VDD_route-10.png`` and
``ir_VSS_route-10.png``.

.. image:: route-10_2026-12-25.png
   :width: 600

Route-11, tried: rebuffer strings
---------------------------------

Route-10's twelve failing endpoints all came through one string of buffers on the builder's compose path::

     2    0.089    0.253    0.563    3.471 v u_core.u_builder.compose_position[5]_reg/Q (sg13g2_sdfrbpq_2)
     2    0.011    0.132    0.195    3.666 ^ _212062_/Y (sg13g2_nor2_2)
     1    0.006    0.042    0.165    3.831 ^ rebuffer37801/X (sg13g2_buf_2)
     1    0.004    0.033    0.111    3.942 ^ rebuffer37015/X (sg13g2_buf_2)
     ...  (25 more rebuffer cells, each with one load a few micrometres away)
     1    0.007    0.027    0.099    6.287 ^ rebuffer36990/X (sg13g2_buf_8)
     1    0.007    0.100    0.097    6.384 v _212114_/Y (sg13g2_o21ai_1)
                                    -0.355   slack (VIOLATED)

The route stage's setup repair had put 27 of them one behind the other, 2.5 ns of delay with no wire to drive. A
fourth round (branch r11, not merged) removed every rebuffer cell on a failing path, 28 in all. With the global
router's incremental mode open, remove_buffers stopped on GRT-0703, so the merged nets lost their wires and guides
before it started, and each was reconnected once it ran so that it would be routed again. Sign-off of route-11's
GDS then read setup -0.010 ns on 4 endpoints and hold passing in every mode, but its parasitics check failed::

    FAIL  parasitics   0 of 3 items passed
            fail slow_1p08V_125C: 4 of 130977 loaded nets have no or partial parasitics (unrouted or open?):
              net19701, _146324_, _146399_, _157073_

The four merged nets had neither wire nor guide in the final database: the reconnection did not bring them back
into the incremental global route, so the detailed router never saw them. Route-11 is not released. Removing the
strings stays the fix for this path, with guides made for the merged nets (a global route of those nets alone) or
with the strings removed before the ECO's full reroute.

Not run or open
---------------

- DRC did not run to the end. The run on route-9's GDS (``-j 3``, with the route-10 rounds, their sign-off and LVS
  running beside it) ended in an error after 9,075 s: the kernel killed the deck's extra0 part for memory
  (the kernel log has an out-of-memory kill of a klayout process then). Its GDS items passed (no shape or cell
  missing against the database). It was not run again, and route-10's GDS, which adds 36 hold buffers and their
  nets, has no DRC run. The last whole deck passed on route-6.
- LVS passes on route-10's GDS: 26 of 26 items in 5,317 s.
- Gatesim and rtl on route-10's netlists, in a run of their own (``-j 3``): gatesim 24 of 24 items (8,375 s), rtl 6
  of 6 (7,403 s).
- Coverage and mutants did not run; the RTL has not changed since they did.
- The builder's compose path and scan_out[2] still miss setup; see route-11 above.
- The test_mode pad's output and four SRAM BIST address inputs are over their slew limit. The local ECO leaves pad
  drivers alone and has no load-side buffer for an SRAM pin.
- The capture hold stage's first-stage margin has not applied to 79 of its 83 pins since route-6, as above.
- The core_clk tree: skew 1.026 ns and insertion 3.646 ns at the slow corner, unchanged since route-8.
