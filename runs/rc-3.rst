RC-3: the mended RTL to its local ECO
=====================================

Run rc-3 is the clean ``make signoff`` of the mended RTL with the tracker's message-end mask a stage later (commit
5caa308), at 8 threads. It was resumed in a second session from its build folder, where every stage up to the
clock trees was kept by hash, and it reached the first local ECO round. There two faults of the flow showed up.
The ECO rounds left the clock trunk's double-width nets open, and the spi_sck tree spread over 0.64 ns. Both are
mended in the ECO scripts (commit 58b5cca), and the run was started again from its kept ECO stage. Its first local
ECO round then left setup at -0.902 ns, on a string of rebuffer cells in the builder's queue that the final ECO is
written to remove.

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
of the run, and rc-3's final database still has to show the same.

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

Not run when this record was written: the second and third local ECO rounds, the final ECO, GDS, sign-off and the
project's checks on the final database.
