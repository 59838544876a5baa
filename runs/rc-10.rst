RC-10: tie cells shared at the floorplan
========================================

Run rc-10 tried to bring the core utilization at the floorplan back to the specification's starting 52%, in the
same layout as the mended RTL. The RTL, constraints and flow are rc-8's (commit ac386ff) except for the tie cells
(commit c5fcca2, kept in the history of main but not in its tree). It ran at 8 threads from an empty build folder,
beside rc-9 on the same machine, and was stopped in its route stage.

Cause of the miss
-----------------

The utilization check reads the floorplan database, and on rc-8's floorplan it gave 54.02%. The floorplan stage's
own log shows where the cells come from::

    Synthesis: 103533 cells (ABC buffers removed), 2044615 um2 cells, 10 macros, 1307928 um2 macros, 61 pads
    Tie cells to come: 2631, 19095 um2
    Core height fixed at 2888 um (51.9% of the core at synthesis)

``repair_tie_fanout`` then gives each of the 21,061 tied pins a tie cell of its own, 20,415 of them the reset pins
of flops without a reset, and the placement stage shares them again, at most 8 pins a cell in 40 um tiles (3,801
cells after sharing on rc-9). So 18,400 of the 21,061 tie cells that the check counts, 2.3 points, never reach
placement. The die is held to the frozen outline by the goal die_area_um2 and the core to the pad ring, so the
outline cannot grow, and the netlist itself has nothing to cut without cutting function.

What was changed
----------------

The floorplan stage shares the tie cells right after ``repair_tie_fanout``, grouping the tied pins by name so that
the bits of one register share a cell, and the placement stage groups every tied pin again by tile
(``flow/scripts/tie_share.tcl`` of c5fcca2). The utilization check then passed on the floorplan::

    floorplan .../2_1_floorplan.odb: core 6488623 um2, 106164 cells of 2063709 um2, macros 1307928 um2, 51.96%

The floorplan check and the early sign-off (sdc 40 of 40, constrained 33 of 33, exceptions 3 of 3) passed on its
placement.

What it cost
------------

Timing fell apart from the first placed figure on. Rc-9 is the same flow without the change, on the same machine.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (core_clk, slow corner)
     - rc-9
     - rc-10
   * - Placed setup, ideal clocks
     - +0.104 ns, TNS 0
     - -0.334 ns, TNS -2.704 ns
   * - Clock-tree stage, setup repair
     - -3.142 ns on 545 endpoints to -1.077 ns, 4 left
     - -2.993 ns on 769 endpoints to -1.031 ns, 96 left
   * - Global route, before and after setup repair
     - -1.179 ns, then -0.753 ns
     - -3.088 ns, then -2.420 ns
   * - Tie cells after placement
     - 3,801
     - 3,694

The worst endpoints of rc-10 are the tracker's slot registers (``port_slot``, ``stage1_slot``). On the placed
database the register ``_368198_`` that starts the worst path sits at y = 2,892 um, against 1,822 um on rc-9, and
the path crosses the centre channel through a string of 44 ``buf_2`` cells. We take the grouped tie nets as the
likely cause: to the global placer each is a real net of nine pins, so it pulls together flops that share nothing
but a register name. A second run that would prove this was not made.

The route stage was stopped in detailed routing, since a layout 2.4 ns short at global route is not one that the
ECO rounds close. The sign-off of the mended RTL comes first, so it is laid out with rc-8's flow (rc-9), and the
utilization miss stays open in ``signoff/pending``.

.. image:: rc-10_place_2027-01-01.png
   :width: 400

The placement stage's picture (``place.png`` of the flow), which shows the power grid over the cells.
