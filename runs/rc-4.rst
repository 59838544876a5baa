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
removes on failing paths (it removed 77 on rc-3). On rc-4 that removal did not close the slot paths, as the next
section shows.

.. image:: rc-4_route_2026-12-27.png
   :width: 400

Final ECO's first round
-----------------------

The first final ECO round removed 258 rebuffer cells on failing paths, merged into 37 nets, and sized cells on an
estimate with wire-load models, which read -1.145 ns. Its extraction read -4.614 ns (TNS -202.5 ns, 85 failing
endpoints, hold +0.053 ns, 0 router violations, 1,207 s)::

    _202760_/Y (sg13g2_nand4_1)      1  0.104 pF  1.872   1.602    8.627
    wire20737/X (sg13g2_buf_8)       2  0.440 pF  0.180   0.609    9.236
    ...
    load_slew20656/X (sg13g2_buf_16) 5  0.531 pF  0.060   0.208   11.565
    fanout20654/X (sg13g2_buf_16)    8  0.104 pF  0.105   1.208   12.773
    ...
    _205724_/Y (sg13g2_nor2_2)       4  0.528 pF  1.854   0.695   13.941
    _308335_/Y (sg13g2_a21oi_2)      1  0.004 pF  0.315   1.124   15.066
    u_core.u_tracker.port_slot_new[2]_reg/D                -4.614   slack (VIOLATED)

The cause is in the placement, not in the ECO. Rc-4's placer put the tracker's connection rules and port state
(pre_match, pre_ack, port_slot_new) in the centre channel at y = 1,700 to 1,950 um, at the height of the filter,
and its slot state (pre_slot, stage1_slot, slot_take, port_slot) beside the reassembly banks at y = 3,000 to
3,220 um. The path from a slot_free bit to port_slot_new crosses that gap three times, 1.2 to 1.4 mm each time.
Rc-3's placement had the same split over about 1.0 mm. The rebuffer strings had stood on those crossings, wound
in 100 um hops inside a 230 x 230 um patch beside the banks, and their removal left bare wires of up to 0.53 pF.

The round was run again with repeaters on the merged nets (commit 7e87802): a buf_8 beside the driver and more on
the line to the far loads, at most 300 um apart. It placed 19, and the crossings fell to 0.9 to 1.4 ns each, but
the extraction still read -4.095 ns (TNS -171.2 ns, 85 failing endpoints, 1,220 s). What is left is the path's
logic, 30 gates deep with three long crossings, against an 8.1 ns budget. No ECO round could recover that, so the
run was stopped there, and the layout of this RTL is made again as run rc-5 with timing-driven placement. A trial
placement of the same netlist with it (6 threads) gave core_clk -0.027 ns, TNS -0.027 ns, and held the port and
slot state within 1.1 mm of each other (port_slot_new at y = 2,530 um, port_slot at 2,760 um, stage1_slot at
2,850 um).

What was not run
----------------

Rc-4 ends at its first final ECO round. The remaining final ECO rounds, the last ECO, the GDS, the whole sign-off
run and the project's checks of a final database were not run on it.
