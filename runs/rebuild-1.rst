Rebuild-1: make signoff from a clean checkout
=============================================

Rebuild-1 is the first `make signoff` that ran from a clean checkout to the end of the sign-off run and the
project checks. The checkout was commit 6fd4769, whose flow, RTL and constraints are the ones of route-12; later
commits change only documents. It ran on 8 threads with the build folder empty at the start, and took three
invocations of the same command:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Invocation
     - What it did
   * - 1
     - Every stage from synthesis to the GDS (4.7 hours of stage time), then the sign-off run, which was cut by the
       end of the working session seven minutes in.
   * - 2
     - The stage hashes matched, so every stage was kept and the sign-off run started at once. Its main process
       was killed by the kernel's out-of-memory handler 58 minutes in, at 16.5 GB, while two clock-tree trials
       (runs/cts-4.rst) ran beside it. The project checks then ran on the finished GDS.
   * - 3
     - Stages kept again, then the whole sign-off run (``-j 6``) and the project checks, with nothing else running.

Stage figures
-------------

The flow's own figures, slow corner, after each stage's extraction. Route-12 ran the same scripts one stage at a
time, partly on 4 threads, and its tree came out slightly different (see the README), so the two are close but not
equal.

.. list-table::
   :header-rows: 1
   :widths: 22 12 33 33

   * - Stage
     - Time (s)
     - Rebuild-1
     - Route-12
   * - Synthesis to capture hold
     - 1,558
     - placement and tree as committed
     - the same scripts
   * - Route
     - 3,975
     - setup -1.827 ns (TNS -37.1 ns), hold -0.073 ns, 0 router violations
     - -1.837 ns (TNS -44.8 ns), -0.075 ns
   * - ECO
     - 3,842
     - setup -0.949 ns on 46 endpoints (TNS -17.4 ns), hold -0.243 ns on 15
     - -1.051 ns on 54 (TNS -20.7 ns), -0.240 ns on 20
   * - Local ECO
     - 3,361
     - second round -0.165 ns on 14 endpoints, hold +0.052 ns; third round capture hold +0.052 ns
     - -0.355 ns on 14, +0.050 ns
   * - Final ECO
     - 3,751
     - round 1 -0.069 / -0.063 ns, round 2 -0.115 ns on 8 endpoints / +0.041 ns, round 3 capture +0.051 ns,
       round 4 +0.093 / +0.051 ns with 0 endpoints
     - +0.080 / +0.050 ns after round 4
   * - Finish and GDS
     - 296 and 165
     - 0 antenna violations, 0 router violations
     - the same

Sign-off
--------

The third invocation's sign-off run (signoff 1.6d, ``signoff run signoff/sfe_chip.toml -j 6``) took 9,860 s, most
of it in one DRC deck::

    SIGNOFF FAIL sfe_chip (not signed off): 28 passed; failed: lvs; open: routing; not applicable: frozen, rebuilt, levels, faults

Every check but LVS and routing passed: bench on the RTL, gatesim on both netlists (24 of 24), rtl, equiv,
coverage, mutants, crossings, slack, clocks, electrical, antenna, grid, IR and the whole DRC deck (0 counted, with the
same 739 Pad.fR markers inside the IO cells as route-12). Routing stayed open on its 'tool:' row, the same top_layer
item (45 bond-pad nets) as on every earlier run. The sign-off's own figures against route-12's:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Sign-off figure
     - Rebuild-1
     - Route-12
   * - Setup, func and mbist: slow, typical, fast
     - +0.093, +2.937, +4.022 ns
     - +0.080, +2.938, +4.022 ns
   * - Hold, every mode: slow, typical, fast
     - +0.208, +0.115, +0.051 ns
     - +0.232, +0.121, +0.050 ns
   * - Setup, shift and capture: slow, typical, fast
     - +6.549, +9.224, +10.566 ns
     - +6.544, +9.220, +10.564 ns
   * - Clock-pin slew at typical (limit 150 ps)
     - 132.98 ps
     - 117.17 ps
   * - Placed cells, cell area, utilization
     - 136,852, 2,990,793 um2, 66.25%
     - 136,854, 2,991,095 um2, 66.25%
   * - Wire length, vias, router violations
     - 12.56 m, 1,130,139, 0
     - 12.55 m, 1,130,357, 0
   * - Power on the workload, IR drop VDD / VSS
     - 85.67 mW, 5.30 / 2.60 mV
     - 85.69 mW, 5.41 / 2.64 mV
   * - DRC, LVS
     - 0 counted, 1 short
     - 0 counted, pass

Project checks
--------------

``make -k checks`` ran after the sign-off run in the third invocation:

.. list-table::
   :header-rows: 1
   :widths: 24 52 24

   * - Check
     - Rebuild-1
     - Route-12
   * - scripts/scan_sim.py
     - pass, four chains of 6,703 to 6,705 cycles, no mismatch
     - the same
   * - scripts/clock_tree.py, slow
     - fail: core_clk 2.473 to 3.761 ns, skew 1.288 ns (fast 0.749 ns); spi_sck 0.799 ns; scan_clk 1.954 ns;
       ref_clk 0.344 ns; spi_miso branch 0.211 ns
     - fail: 2.513 to 3.647 ns, 1.134 ns (fast 0.659 ns); 0.798, 1.836, 0.332 and 0.21 ns
   * - scripts/utilization.py
     - pass, 52.06% at the floorplan, 65.82% final
     - the same
   * - scripts/ir_clock.py
     - pass, 5.30 mV VDD and 2.60 mV VSS at clock cells, 67.25 mA through each rail's pads
     - pass, 5.41 and 2.64 mV, 67.28 mA

Both layouts have the same latest core_clk group, the registers in the channels of the west SRAM column
(runs/cts-4.rst), and the earliest register is the message filter's desc[24] in both.

.. image:: rebuild-1_2026-12-25.png
   :width: 400

.. image:: ir_VDD_rebuild-1.png
   :width: 300

.. image:: ir_VSS_rebuild-1.png
   :width: 300

The LVS short
-------------

The only new failure against route-12 is one short in LVS::

    FAIL  lvs          25 of 26 items passed, 5679 s
            fail shorts: 1 shorts: _146253_ [_211985_/Y (1812.24, 788.13)] with _146255_ [_211987_/X (1816.08, 788.13)]

Both nets end on one nor3_1 (_211989_), on its B and C inputs, whose pins stand 0.48 um apart. The router dropped
a Via1 on each pin, off the track grid, so that the two cuts are 0.22 um apart, exactly the kit's minimum Via1
spacing (V1.b). Metal1 and Metal2 keep their spacing too (0.20 and 0.21 um), and the whole DRC deck
passes. We traced the metal of both nets in the GDS, layer by layer with the fill, and found them apart. Magic's
extraction, which the LVS check uses, reads Via1 with the kit's input rules for its contact layer::

    layer m2c VIA1
     and-not EDGESEAL
     grow 5
     grow 105
     shrink 105
     shrink 95
     grow 95

The grow, shrink and grow steps join nearby cuts into one contact, as they should for a via array of one net, but
two cuts 0.22 um apart are joined too. A 20 x 20 um clip of the checked GDS, extracted with the same setup file,
shorts the two nets; the same clip without its Via1 layer does not, and dropping Metal2 or Metal3 leaves the short
in place. A search of the signal wires in DEF written from each final database (a short script, not kept)
found this pair to be the only one of different nets closer than 0.23 um among rebuild-1's 476,304 signal Via1
cuts, and no such pair among route-12's 476,391. The power grid's Via1 arrays were not searched.

The layout meets the kit's rules, but no release can carry a short in its LVS, so the flow must keep Via1 cuts of
different nets at least 0.23 um apart (a rule for the router, or a repair after each detailed route). That change
reroutes the chip and is not in this run.

Outcome
-------

Rebuild-1 shows that the committed flow rebuilds the chip from a clean checkout and runs the whole sign-off with the
project checks. Route-12 stays the release: its sign-off passes LVS and its core_clk tree is the better of the two.
