RC-11: tie cells made after global placement
=============================================

Run rc-11 was the second try at the utilization target (runs/rc-10.rst gives the cause of the miss). Its flow is
rc-8's with the tie cells made at the end of the global placement stage instead of at the floorplan, one beside
each tied pin, and then shared by tile in the placement stage as before (commit 4bc174a, kept in the history of
main but not in its tree). The floorplan database then holds the synthesized netlist, and the utilization check
passed on it::

    floorplan .../2_1_floorplan.odb: core 6488623 um2, 103533 cells of 2044615 um2, macros 1307928 um2, 51.67%

Counted with the 3,764 tie cells that the placement stage leaves, the same netlist fills 52.09% of the core.

Placement was as good as rc-9's, and the floorplan check and the early sign-off passed on it:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - rc-9
     - rc-11
   * - Placed setup, ideal clocks (core_clk / ref_clk / spi_sck)
     - +0.104 / +4.495 / +0.859 ns
     - +0.122 / +2.874 / +0.619 ns
   * - Global placement's final target density
     - 0.821, 9.29% inflation
     - 0.795, 13.73% inflation
   * - Tie cells after placement
     - 3,801
     - 3,764
   * - Placed cells
     - 125,437
     - 125,583

The clock-tree stage then stopped at its first legalization, after the trees were built::

    [INFO DPL-0005] Max displacement: +/- 2083 sites horizontally, +/- 52 rows vertically.
    [INFO DPL-0034] Detailed placement failed on the following 84 instances:
    [INFO DPL-0035]  u_core.g_head\[0\].u_head.g_word\[25\].stored_word\[14\]_reg
    ...
    [ERROR DPL-0036] Detailed placement failed.

The 84 cells are flops of head buffer 0 (its stored words and select register). Head buffer words have no reset, so each of their flops
has a tied reset pin. In rc-8's flow the global placer sees one tie cell beside each of those pins, about 7% of
the cell area, and the placement stage then removes more than four in five of them, which leaves room among the flops for
the clock gates and tree buffers that come later. Without them the placer packed the head buffer tighter, and the
tie cells that placement then kept went into that space as well. So the per-pin tie cells at the floorplan also
reserve room that the flow relies on. Keeping that room with the tie cells made later would need the placer's
padding or density changed in the head buffers, a change of its own that has not been tried.

The run ended there, and the layout of the mended RTL stays on rc-8's flow (rc-9).
