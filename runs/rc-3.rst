RC-3: the layout of the mended RTL
==================================

Run rc-3 is the clean ``make signoff`` of the mended RTL with the tracker's message-end mask a stage later (commit
5caa308), at 8 threads. It ran over three sessions from one build folder, where each stage was kept by hash. Its
first local ECO round showed two faults of the ECO scripts: the rounds left the clock trunk's double-width nets open,
and the spi_sck tree spread over 0.64 ns. Both were mended (commit 58b5cca), and the run went on from its kept ECO
stage. The local and final ECO rounds then brought setup from -2.629 ns to -0.093 ns on a single path, and a last ECO
stage (commit aadf0c4) buffered the two one-size gates on that path. The final database has +0.020 ns of setup and
+0.069 ns of hold in the flow's extraction, no router violation and no antenna violation, and the clock trees pass
the project's check.

.. list-table::
   :header-rows: 1
   :widths: 22 56 22

   * - Stage
     - Figures
     - Time
   * - Synthesis
     - 96,666 logic cells (ABC buffers removed)
     - 143 s
   * - Placement
     - core_clk -0.577 ns (TNS -6.9 ns, builder queue), ref_clk +3.488 ns, spi_sck +0.666 ns, ideal clocks; floorplan
       check: all targets held; early sign-off: sdc 40 of 40, constrained 33 of 33, exceptions 3 of 3
     - 828 s
   * - Clock trees, capture hold
     - built as designed (plan, section Clock distribution)
     - 432 s, 75 s
   * - Route
     - global route 0 overflow (26.65% of resources); setup -2.831 ns before and -1.027 ns after repair at global
       route; 0 router violations; routed setup -2.575 ns, TNS -223.2 ns, hold 0.000 ns in the flow's report
     - about 4,800 s, from global route on, in the second session
   * - ECO
     - repair estimate -0.658 ns; every net routed again, two antenna rounds, 0 router violations; setup -2.629 ns,
       TNS -203.1 ns, hold +0.042 ns
     - 6,380 s
   * - First local ECO round
     - 41 clock trunk and chain nets open in the extraction; stopped
     - 3,420 s
   * - First local ECO round again, trunk nets routed from their guides
     - 51 trunk nets routed again, two antenna rounds, 0 router violations, no open net; setup -0.902 ns (TNS
       -57.4 ns), hold +0.072 ns; core_clk 2.40 to 3.12 ns in the flow's clock report
     - about 3,800 s
   * - Local ECO, second round
     - 4 drivers over slew or capacitance (2 sized up, 2 buffered), one antenna round; setup -0.965 ns (TNS
       -57.2 ns), hold +0.068 ns
     - 1,930 s
   * - Local ECO, third round (capture)
     - 2 hold buffers; capture setup +6.498 ns, hold +0.071 ns
     - 1,191 s
   * - Final ECO, first round
     - 77 rebuffer cells on failing paths removed (29 nets merged), the spi_sck falling-group inverter fed ahead of
       the hub, 1 pad input and 46 SRAM inputs buffered, two antenna rounds; setup -0.791 ns (TNS -10.7 ns, 45
       endpoints), hold +0.071 ns
     - 2,328 s
   * - Final ECO, second round
     - 12 rebuffer cells removed (9 nets), 26 SRAM inputs buffered, no failing output path (no clock moved), one
       antenna round; setup -0.864 ns (TNS -7.8 ns, 35 endpoints), hold +0.070 ns
     - 1,690 s
   * - Final ECO, third round (capture)
     - 2 hold buffers; hold +0.069 ns
     - 984 s
   * - Final ECO, fourth round
     - 23 one-size drivers on failing paths buffered, 5 SRAM inputs, one antenna round; setup -0.093 ns on one
       endpoint, hold +0.069 ns
     - 1,784 s
   * - Last ECO
     - 2 one-size drivers buffered; 0 router violations after six passes, no antenna round; setup +0.020 ns, hold
       +0.069 ns, no failing endpoint
     - 1,421 s
   * - Finish and GDS
     - 0 router violations, 0 antenna violations, both supply nets connected
     - 501 s, 276 s

.. image:: rc-3_route_2026-12-26.png
   :width: 400

The route stage's picture (``route.png`` of the flow), with the SRAM columns against the west and east core edges.

Clock trees on the route stage's database, from ``scripts/clock_tree.py`` with its slow and fast SPEF:

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Clock, slow corner
     - Insertion (ns)
     - Skew (ns)
     - Target
   * - core_clk
     - 2.753 to 3.182
     - 0.429
     - met
   * - ref_clk
     - 2.234 to 2.625
     - 0.391
     - met
   * - spi_sck
     - 1.730 to 2.369
     - 0.640
     - skew missed
   * - scan_clk (skew reported only)
     - 2.010 to 3.188
     - 1.179
     - insertion met

Open trunk nets
---------------

The first local ECO round's clock report read core_clk from 2.01 to 2.88 ns, 0.4 ns earlier than the ECO stage's
database that it started from, although it had moved no clock cell. Its extraction showed why. The resistor network
of 41 nets does not join their pins, among them every trunk, head and chain net of core_clk and the test feed of the
ref_clk mux::

    rc3_build/flow/5_eco_local_1.spef nets 134078 open 41
       u_core\.u_ref_clk_mux\.u_cell_test_chain_26 3 2
       core_clk_chain_25 2 2
       core_clk_chain_24 2 2
       ...

These are the nets that the clock-tree stage gives the double-width rule. The route stage's and the ECO stage's
extractions have no such net, and both route every net from its guides. The local and final ECO rounds start the
detailed router on the routed database and route only the changed nets, and that is when the wide wires come out
broken. A trial first final ECO round on the route stage's database, with the ECO scripts as they were, gave 35
open nets of the same kind, and core_clk pins at 1.93 ns where the route stage had 2.41 ns (the pad buffer's net
had 414 um of wire between pins 655 um apart). The router gave no violation for them in either run.

Both ECO scripts now destroy the wires of every net with a non-default rule before the detailed route, so that the
router routes them from their guides as the ECO stage does. The first local ECO round, run again with that change,
routed 51 such nets again and left no open net, and its clock report read core_clk from 2.40 to 3.12 ns, as the
ECO stage's database does.

spi_sck skew
------------

The spi_sck pad passes a falling edge 0.71 ns later than a rising one at the slow corner (the mux output at 1.392 ns
against 0.682 ns). The falling group's 31 registers in the centre channel arrived at 2.34 to 2.37 ns, the rising
group at 1.78 to 1.83 ns, and the spi_miso launch flop, on its own branch beside its pad, at 1.73 ns. That flop
cannot move later, since spi_miso has only 0.251 ns of setup slack, so the falling group's inverter now takes its
input from the hub buffer's input instead of its output, in the final ECO's first round.

A trial of that first final ECO round with both changes, on the route stage's database at 4 threads, left no open
net and setup at -2.040 ns (it starts from the route stage, not from the local ECO). ``scripts/clock_tree.py``
passed on it::

    CLOCK TREE PASS: insertion/skew slow core_clk 3.17/0.43 ns, slow ref_clk 2.63/0.39 ns, slow spi_sck 2.30/0.57 ns,
    slow scan_clk 3.21/1.20 ns, fast core_clk 1.42/0.19 ns, fast ref_clk 1.08/0.18 ns, fast spi_sck 0.98/0.27 ns,
    fast scan_clk 1.42/0.59 ns

spi_sck spread over 0.574 ns there (1.724 to 2.298 ns), with the spi_miso branch at 0.328 ns. The trial is not part
of the run. On rc-3's final database spi_sck spreads over 0.539 ns (section Final database).

Setup after the ECO stage
-------------------------

Every path within 1 ns of the worst ends at a clock-gate enable of the message filter's overflow entries or at the
builder's queue. On the ECO stage's database::

    u_core.u_msg_filter.stage_overflow_match[2]_reg/Q   0.359   3.407
    fanout42175/X (sg13g2_buf_2)     8  0.355 pF  1.050   5.418
    _265750_/Y (sg13g2_nor3_2)       2  0.272 pF  2.297   9.684
    fanout42095/X (sg13g2_buf_2)     8  0.782 pF  1.819  12.161
    u_core.u_msg_filter.g_overflow[2].u_lower_gate.u_cell_clone832_cell/GATE
                                                  -2.629   slack (VIOLATED)

The clock-tree stage gives each clock gate a clone in every region that holds its registers. The lower half of
each overflow entry (action, template, subscription slot, length and the lowest key bits) feeds logic all over the
filter and the verdict, so its 32 registers lie in many regions, and its enable reaches 8 to 13 gate cells between
x = 399 and 1,371 um and y = 2,135 and 3,024 um. The upper halves, which hold key bits for the compare, have 2 to 6
gate cells within 300 um. The ECO stage's repair buffered those enable nets while they had no wire, with wire-load
models (EST-0027), so its estimate of -0.658 ns became -2.629 ns once they were routed, behind buf_2 cells driving
up to 0.78 pF.

The first local ECO round sized those drivers up on the extracted wires, and the overflow enables came to
-0.60 ns, with a tracker bank byte at -0.60 ns too. The worst paths are now the builder's queue again (12 endpoints
from -0.82 to -0.90 ns), from ``compose_position`` to ``entry_word``, through 30 rebuffer cells in a row that the
route stage's setup repair left there (3.5 ns of the path)::

    u_core.u_builder.compose_position[5]_reg/Q         0.368    3.307
    rebuffer39121/X (sg13g2_buf_2)   1  0.003 pF  0.136    3.833
    ...  (28 more rebuffer cells)
    rebuffer39092/X (sg13g2_buf_8)   1  0.009 pF  0.110    7.194

The final ECO's first round removes rebuffer strings on failing paths, as it did on route-12.

Setup through the ECO rounds
----------------------------

The local ECO's second round could only size cells and left setup where it was (-0.965 ns). The final ECO's first
round removed 77 rebuffer cells from failing paths, among them the string of 30 in the builder's queue, and setup
came to -0.791 ns with 45 failing endpoints. What was left then ran through gates that come in one size and drive
long wires with 1 to 2 ns of slew, at the tracker's bank bytes and at the overflow enables::

    _204837_/Y (sg13g2_nor4_2)       1  0.088 pF  1.199   5.019
    _204842_/Y (sg13g2_a22oi_1)      1  0.112 pF  1.195   6.521
    ...
    _326415_/Y (sg13g2_nand3_1)      1  0.113 pF  1.532  10.739
    u_core.u_tracker.bank_bytes[21]_reg/D               -0.791   slack (VIOLATED)

The fourth round put a buf_8 beside 23 such gates and left one failing path, in the message filter's overflow
data, through two gates that had not been on a failing path when the round started::

    _192440_/Y (sg13g2_nor3_2)       1  0.200 pF  1.956   7.542
    _192453_/Y (sg13g2_nand4_1)      1  0.089 pF  1.839   9.784
    u_core.u_msg_filter.overflow_data[4]_reg/D          -0.093   slack (VIOLATED)

The last ECO stage (``flow/scripts/eco_last.tcl``) does the same once more on the fourth round's extraction. It
buffered those two gates, and the final database has no failing endpoint in the flow's extraction (worst +0.020 ns).

From this run on, each ECO round is a flow stage of its own. The first local round's database, made by the same
script before that change, was kept for its new stage.

Final database
--------------

.. image:: rc-3_final_2026-12-27.png
   :width: 400

The project's checks on the final database, each run as ``make checks`` runs it:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Check
     - Result
   * - ``scripts/clock_tree.py`` (own extraction)
     - CLOCK TREE PASS. Slow corner: core_clk 2.666 to 3.066 ns, skew 0.400 ns; ref_clk 2.062 to 2.439 ns, skew
       0.377 ns; spi_sck 1.689 to 2.228 ns, skew 0.539 ns; spi_miso branch 0.317 ns; scan_clk insertion 3.066 ns
       (skew 1.100 ns, reported only). Fast corner: core_clk skew 0.17 ns
   * - ``scripts/scan_sim.py``
     - SCAN SIM PASS, four chains of 6,802 to 6,804 flops, 34,100 shift cycles at 20 MHz, no mismatch
   * - ``scripts/utilization.py``
     - UTILIZATION PASS, 52.64% at the floorplan, 65.93% on the final database (133,622 cells, 2,970,002 um2)

Sign-off of the final database
------------------------------

A whole sign-off run takes about three hours, most of it in DRC, and did not fit in the session that made the
final database. Its checks ran in two parts on the final database instead, each with its own output folder:
``signoff run signoff/sfe_chip.toml --only lock,design,logic,layout,timing -j 4`` (signoff 1.6d, 2,820 s) and
``--only lvs``. The first ended with::

    SIGNOFF PARTIAL sfe_chip (not signed off): 21 passed; open: routing; not applicable: frozen; not run: bench, coverage, mutants, gatesim, drc, lvs, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Sign-off figure
     - Rc-3
   * - Setup, func and mbist: slow, typical, fast
     - +0.020 ns (output path to scan_out[3]; +0.043 ns inside the core), +2.864 ns, +4.020 ns
   * - Hold, every mode: slow, typical, fast
     - +0.195, +0.121, +0.069 ns
   * - Setup, shift and capture: slow, typical, fast
     - +6.504, +9.183, +10.537 ns
   * - Clock-pin slew at typical (limit 150 ps)
     - 60.2 ps
   * - Placed cells, cell area, utilization
     - 138,555, 2,996,854 um2, 66.34%
   * - Wire length, vias, router violations
     - 12.74 m, 1,161,062, 0
   * - Power on the workload, IR drop VDD / VSS
     - 78.54 mW, 3.71 / 2.57 mV
   * - Equivalence, RTL match, structure, crossings, macros, grid, antennas
     - pass
   * - LVS
     - pass, 26 of 26 items

Routing stays open on its 'tool:' row, the same top_layer item (45 bond-pad nets) as on every earlier run.
``scripts/ir_clock.py`` read the IR run of the first part: 3.14 mV on VDD and 2.57 mV on VSS at clock cells, 61.36
mA through the pads of each rail. The LVS part passed (26 of 26 items, 5,946 s), on the first layout routed with the
router's Via1 rule. A third part, ``--only gatesim``, was stopped at the end of the session with 48 of its 96 bench
runs finished (32 on the synthesized netlist, 16 on the final one), each with BENCH PASS, so the check has no
verdict.

Whole sign-off run
------------------

``make signoff`` then ran in a clone of commit 6f20f84 whose build folder held every stage. Each flow
stage was kept by hash, and the sign-off run (signoff 1.6d, ``-j 6``) took 13,364 s, most of it in DRC. It ended::

    SIGNOFF FAIL sfe_chip (not signed off): 27 passed; failed: record; open: routing, goals; not applicable: frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Check
     - Result
     - Time (s)
   * - DRC
     - pass, 3 of 3 items: 863 KLayout rules and density, 0 shapes missing from the GDS
     - 13,418
   * - LVS
     - pass, 26 of 26 items, 388,746 instances and 134,323 nets compared
     - 7,543
   * - Gate-level bench
     - pass, 24 of 24 items: all twelve runs on the synthesized and the final netlist, from three random starts
       and from all ones
     - 10,666
   * - Bench on the RTL, coverage
     - pass, 17 of 17 items; lines 98.4%, branches 97.3%
     - 311, 621
   * - Mutants
     - pass, 26 of 30 and 18 of 20 in control
     - 12,731
   * - Timing, layout, logic
     - pass, with the figures of the table above (setup +0.020 ns, hold +0.069 ns, 78.54 mW, 3.71 mV)
     -
   * - Routing
     - open on the top_layer item of its 'tool:' row (45 bond-pad nets)
     - 8,278
   * - Goals
     - open: bench_response_cycles 27 against 12, its pending row
     -
   * - Record
     - fail: five of the figures recorded at route-12 moved, power_mw 78.542 against 85.694, timed_endpoints
       293,380 against 261,370, excepted_endpoints 2,432 against 2,356, exceptions 14 against 15 and
       bench_response_cycles 27 against 12
     -

The record holds route-12's figures, of the RTL before both rounds of mends, and every one of the five moved with
those mends and their constraints. Only the bench figure was recorded again (27, from the bench of commit ca027df),
since the others belong to the layout of the newest RTL, run rc-4. The record item stands in ``signoff/pending``
until then. The project's checks after the run passed again on the same database::

    SCAN SIM PASS: 4 chains, lengths 6802 6803 6803 6804, 34100 shift cycles at 20 MHz
    CLOCK TREE PASS: insertion/skew slow core_clk 3.07/0.40 ns, slow ref_clk 2.44/0.38 ns, slow spi_sck 2.23/0.54 ns, slow scan_clk 3.07/1.10 ns, ...
    UTILIZATION PASS: 52.64% at the floorplan against the specification's starting 52% (within 1.0 points), 65.93% on the final database
    IR CLOCK PASS: worst drop at a clock cell VDD 3.14 mV, VSS 2.57 mV at the workload's power (limit 14.4 mV, 18.0 mV at 1.25 times)

Rc-3 is therefore clean in every check that does not rest on a recorded figure or a goal, apart from the routing
item that the pending list gives as a fault of the check. It is the layout of the RTL before the mends of mend-2,
so it is not the release.
