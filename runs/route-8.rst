Route 8: a balanced core_clk tree and SRAM read registers at their pins
=====================================================================

Route-8 took the frozen RTL (e5c0c65) from global placement to GDS again with ``make gds`` on branch place-15,
after the paths of route-6's final database were read. Global placement to the clock tree ran with 4 threads,
the stages after it with 8.

Where route-6's setup went
--------------------------

All 245 violating endpoints of route-6's final database at the slow corner (the flow's session on sign-off's
scaled SPEF, which gives sign-off's -1.279 ns) were listed with the location of every cell on their worst path.
Three causes cover most of them.

- Clock skew. The worst path (quarter_any[0] to conn_address[1] in the tracker) was launched at 3.00 ns and
  captured at 2.38 ns, so 0.63 ns of its 1.28 ns miss was skew of the unbalanced core_clk tree.
- SRAM read registers far from their SRAMs. 111 endpoints were BIST capture registers and 26 the tmpl0 read
  register, all one SRAM output and a chain of repeaters away from the pin: the register of bank 2's
  A_DOUT[10] stood 1.1 mm away in the centre channel, and the read data, which leaves the SRAM about 6.4 ns into
  the cycle, missed by up to 0.50 ns.
- Spread logic. The tracker's lookup path went up and down the centre channel three times, 4 mm of wire
  over 17 cells between y = 1,304 and 2,468 um. Nets round the SRAM rows, which route-6 blamed, are part of this
  but not the larger part.

Changes
-------

- Clock tree (flow/scripts/cts.tcl): gates with up to eight registers drive them directly or through one buf_8,
  clock wires longer than 600 um get repeaters, and core_clk branches more than 0.35 ns ahead of the latest
  register get buf_2 delay stages up to that window (CTS_BALANCE_WINDOW).
- Global placement: every register whose D input is an SRAM A_DOUT pin (1,008) is moved under its pin after
  global placement, before legalization.
- Scan stitching: each chain ends on the rising-edge flop of the chain nearest its scan output pad, since the
  scan outputs are timed in the functional modes too.
- ECO: 0.2 ns more hold uncertainty at the SRAM clock pins for its hold repair, because the reroute that follows
  it moved route-6's conn_key address by 0.16 ns, and a fifth of slew and capacitance margin instead of a tenth.

Timing-driven global placement was tried on the same database. It took the placed setup slack from -0.284 to
+0.014 ns and put the tracker's path on one trip up the channel, but the hold repair after the clock tree then
ran for 55 minutes without ending its first pass (the same repair takes 47 s on the plain placement), and the
run was stopped. A copy of the clock-tree stage with the balancing window set to 0 showed the same stall, so the
placement and not the window caused it. The timing-driven placer stays off.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Stage
     - Result
   * - Placement
     - 1,008 SRAM read registers placed at their pins; placed core_clk setup -0.284 ns, TNS -7.36 ns (ideal
       clocks, as in route-6); chains end 58 to 761 um from their scan output pads
   * - Clock tree
     - 187 branch buffers, 333 small gates driving their registers directly, 12 repeaters, 765 delay stages in
       three passes (latest register 3.778 ns, target 3.428 ns); hold repair 1,956 and 725 buffers in 47 s
   * - Capture hold
     - 82 endpoints, then 0, 70 s
   * - Global route
     - 0 overflow, 15.59 m; estimate at the scaled slow corner setup -1.283 ns, hold -0.295 ns
   * - Repair at global route
     - 586 buffers for slew, fanout and capacitance; setup repair 325 buffers (488 s); 15 hold buffers; estimate
       -0.253 ns (route-6: -0.771 ns); 1,475 diodes and 505 jumpers
   * - Detailed route
     - 0 violations after 5 passes (69,750, 22,104, 20,080, 317, 0), 42 min 50 s on 8 threads, 9.9 GB; 12.46 m
       of wire; stage 3,933 s
   * - Routed and extracted, slow scale
     - setup -1.837 ns, TNS -44.8 ns, 128 endpoints (route-6: -3.314 ns, 297); hold -0.075 ns
   * - ECO repair
     - 505 buffers in 575 nets and 106 cells resized for slew, fanout and capacitance; 57 cells sized for setup,
       estimate -0.121 ns (route-6: -0.603 ns); 473 hold buffers with 20 SRAM clock pins held 0.2 ns more
   * - ECO route
     - 128,448 nets routed again; global route 15.74 m; detailed route 0 violations after 6 passes (67,700 to 0);
       two antenna rounds; stage 4,243 s
   * - ECO, extracted, slow scale
     - setup -1.051 ns, TNS -20.7 ns, 54 endpoints; hold -0.240 ns, 20 endpoints; 131 slew, capacitance and
       fanout pins

.. image:: route-8_2026-12-24.png
   :width: 600

Sign-off
--------

The GDS went through the main group of checks with ``--record -j 4`` (every check but DRC, LVS, gatesim, rtl,
coverage and mutants), and through crossings again in a run of its own after the fix below::

    PASS  design, size, structure, placement, bench, equiv, grid, macros, power, parasitics, corners, ir,
          exceptions, constrained, sdc, goals, crossings (second run)
    OPEN  slack        setup/func/slow_1p08V_125C: -1.0513 ns, u_csr.tbl_req[10]_reg/Q to
                       u_sd_table.memory_wdata[10]_reg/D; 52 of 57454 endpoints miss, by 20.57 ns in all
                       output_setup/func/slow_1p08V_125C: -0.084165 ns, request_kept[86]_reg/Q to scan_out[2]
                       hold/func/slow_1p08V_125C: -0.24003 ns, u_tracker.bank_word[4]_reg/Q to
                       g_bank[0].u_reasm A_DIN[4]; 4 of 57323 endpoints miss
    OPEN  electrical   slow: 32 slew pins (worst 3.63 ns at finish_sequence[27]/D) and 14 capacitance pins
    OPEN  antenna      1 net (net27376, ratio 306.94)
    OPEN  clocks       slew/func/typ_1p20V_25C: 205.17 ps (at most 150), 12 of 26820 pins
    OPEN  routing      top_layer: the 45 nets on the kit's bond pads, as on route-5 and route-6

The first run failed crossings on one of its own entries. It had listed the ref_clk reset synchronizer that
ended chain 3 and drove scan_out[3]. No chain ends there now, so the entry matched nothing, and it is removed.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - route-6
     - route-8
   * - Setup, slow corner (func, mbist)
     - -1.279 ns, 227 endpoints, TNS -45.1 ns
     - -1.051 ns, 52 endpoints, TNS -20.6 ns
   * - Recovery
     - -0.134 ns
     - passes
   * - scan_out output setup, func
     - -0.349 ns
     - -0.084 ns
   * - Hold
     - -0.163 ns at the conn_key address
     - -0.240 ns at the bank 0 data input, every mode and corner
   * - Slew and capacitance pins, slow corner
     - 50 and 56
     - 32 and 14
   * - Antenna nets
     - 2
     - 1
   * - Clock-pin slew, typical
     - 8 pins, 226 ps (scan modes)
     - 12 pins, 205 ps (every mode)
   * - core_clk by scripts/clock_tree.py, slow
     - 2.316 to 3.519 ns, skew 1.203 ns (route-5's tree)
     - 2.622 to 3.647 ns, skew 1.026 ns
   * - Power, IR drop on VDD
     - 82.66 mW, 5.98 mV
     - 85.61 mW, 5.44 mV (0.45%)
   * - IR drop at clock cells (scripts/ir_clock.py)
     - 6.03 mV VDD, 2.71 mV VSS (route-5)
     - 5.44 mV VDD, 2.64 mV VSS; 67.22 mA through the VSS pads
   * - Routed wire
     - 12.36 m
     - 12.54 m

The project checks on the final database: scan_sim passes (four chains of 6,703 to 6,705 flops, no mismatch),
utilization is 52.06% at the floorplan and 65.75% at the end, ir_clock passes, and clock_tree fails.

The tree is still far from its skew target. The balancing saw the registers within 0.35 ns of each other on
placement estimates at the tree stage, but the routed tree spreads them over 1.03 ns. The latest registers are now
the reassembly read registers, which the new placement step puts in the SRAM channels, and the earliest the first
stages of the RX FIFO pointer synchronizers. The hold miss moved from an SRAM address to an SRAM data input of bank 0,
which the 0.2 ns margin of the ECO did not cover after the reroute.

Not run on route-8: DRC, LVS, gatesim, rtl, coverage and mutants. The DRC deck was run whole on route-6's GDS in a
run of its own (10,859 s). Every part passed, and the only markers are the 739 Pad.fR items inside the kit's IO
cells, which the check does not count. That is the first DRC verdict of this layout flow. Route-8 uses the same
fill and router. LVS passed on route-6 (26 of 26 items, 4,468 s), and routing's top_layer item was tried again
there with the same result. The RTL and bench are unchanged since 8796260, and equiv passes on route-8.
