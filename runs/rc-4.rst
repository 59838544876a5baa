RC-4: the layout of the RTL with the mends of mend-2
====================================================

Run rc-4 is the clean ``make signoff`` of the RTL with the mends of runs mend-1 and mend-2, at 8 threads, from an
empty build folder. Its flow scripts are those of rc-3, so every ECO stage that closed rc-3 will run on it too. Its
first start stopped in the placement stage on an unconstrained endpoint, the data pin of the first flop of the
core_clk reset synchronizer, which now takes rst_n as data::

    Warning: There is 1 unconstrained endpoint.
      u_core.u_core_reset.u_sync.meta_reg/D
    Error: place.tcl, 65 check_setup: Warning: There is 1 unconstrained endpoint.

The one-period bound from rst_n had no clocked start. rst_n now has an input delay of 0 against core_clk in the func
constraints (commit b1e1b56), and the run was started again. The early sign-off and the floorplan check then passed
on its placed database.

.. list-table::
   :header-rows: 1
   :widths: 22 56 22

   * - Stage
     - Figures
     - Time
   * - Synthesis
     - 96,554 cells other than buffers in the synthesis report (96,675 by the same count for rc-3)
     - 126 s
   * - Placement
     - core_clk -1.088 ns (TNS -30.8 ns, the builder's queue: compose_flags to entry_word, through two strings of
       rebuffer cells), ref_clk +4.344 ns, spi_sck +0.720 ns, ideal clocks; 118,200 cells, 59.6% of the core;
       floorplan check: all targets held; early sign-off: sdc 40 of 40, constrained 33 of 33
     - 1,051 s
   * - Clock trees, capture hold
     - setup repair after the trees ended at -1.467 ns (TNS -59.2 ns, rc-3: -1.145 ns), and hold repair left it at
       -1.943 ns with hold +0.050 ns
     - 471 s, 80 s
   * - Route
     - global route 0 overflow (26.34% of resources); setup -3.671 ns before and -2.705 ns after repair at global
       route (rc-3: -2.831 and -1.027 ns, the worst endpoint now the tracker's slot_free); 0 router violations;
       routed setup -2.546 ns, TNS -144.0 ns, hold +0.004 ns in the flow's report (rc-3: -2.575 ns, TNS
       -223.2 ns)
     - 4,566 s
   * - ECO
     - setup repair on the route's extraction -2.178 ns (TNS -75.4 ns, worst endpoint the tracker's slot_free),
       every net routed again, three antenna rounds, 0 router violations; setup -2.421 ns, TNS -172.4 ns, hold
       +0.037 ns (rc-3: -2.629 ns, TNS -203.1 ns, hold +0.042 ns)
     - 4,504 s
   * - First local ECO round
     - repair estimate -2.133 ns (TNS -88.2 ns) at the tracker's slot_free, one antenna round, 0 router
       violations; setup -2.642 ns, TNS -112.6 ns, hold +0.053 ns in the extraction
     - 1,856 s
   * - Local ECO, second round
     - 1 driver over slew or capacitance sized up, 42 cells resized, no antenna violation, 0 router violations;
       setup -2.638 ns, TNS -116.1 ns, hold +0.048 ns
     - 723 s
   * - Local ECO, third round (capture)
     - 12 hold buffers; capture setup +6.407 ns, hold +0.053 ns
     - 854 s

The placement's worst path is of the same kind as rc-3's, in the response builder's queue, made longer by the
rebuffer strings that the placement's setup repair leaves (42 rebuffer cells on the worst path of its
report). The final ECO's first round removes such strings on failing paths. The routed database and the ECO
stage's are close to rc-3's at the same stages, slightly better in setup. The first local ECO round, however, left
-2.642 ns where rc-3's left -0.902 ns. Its worst paths end at the tracker's slot allocation (slot_free, port_slot,
stage1_slot), not in the builder and filter as rc-3's did. A timing report of the round's database at the slow
corner (OpenSTA on its slow SPEF, without the derates, so a little optimistic) shows why::

    Startpoint: _332434_ (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_core.u_tracker.slot_free[2]_reg (rising edge triggered flip-flop clocked by core_clk)
      ... 74 cells rebuffer38072 to rebuffer39666 (sg13g2_buf_16 and buf_8, fanout 1 each, in series) ...
                                        -2.642   slack (VIOLATED)

Seventy-four rebuffer cells, each driving the next, make up about 8.8 ns of a 10.3 ns data path. They are a string
of the kind that the setup repair of the route and ECO stages leaves behind, and that the final ECO's first round
removes on failing paths (it removed 77 on rc-3). Whether the final ECO rounds close rc-4 is not shown yet.

.. image:: rc-4_route_2026-12-27.png
   :width: 400

What was not run
----------------

The final ECO rounds, the last ECO, the GDS, the whole sign-off run and the project's checks of the final database
have not run yet. The build folder keeps every stage by hash, so ``make signoff`` goes on
from the last stage saved.
