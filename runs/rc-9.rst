RC-9: the layout of the mended RTL, built a third time
======================================================

Run rc-9 lays out the RTL of commit c87e242 with rc-8's constraints and flow (commit ac386ff), by ``make signoff``
at 8 threads from an empty build folder. Rc-8's build folder, which held every stage through its GDS, was lost with
its machine before its whole sign-off run ended, so this run builds the same layout again and is meant to carry it
through GDS to the whole sign-off run and the project's checks.

Every stage compared so far has given rc-8's figures exactly. Up to its route stage it ran beside rc-10 and rc-11 (runs/rc-10.rst,
runs/rc-11.rst) on the same machine, 16 threads on 15 cores.

.. list-table::
   :header-rows: 1
   :widths: 22 56 22

   * - Stage
     - Figures
     - Time
   * - Synthesis
     - 27,663 flops, the same netlist as rc-10's synthesis in another checkout (same MD5)
     - 233 s
   * - Floorplan to power grid
     - 103,533 cells and 1,307,928 um2 of SRAMs at synthesis; 21,061 tie cells, one for each tied pin
     - 55 s
   * - Placement
     - core_clk +0.104 ns (TNS 0), ref_clk +4.495 ns, spi_sck +0.859 ns, ideal clocks; 21,060 tie cells shared
       down to 3,801; 125,437 cells, 2,620,964 um2, 60.6% of the core (rc-8: the same)
     - 617 s and 567 s
   * - Clock trees, capture hold
     - setup repair from -3.142 ns on 545 endpoints to -1.077 ns with 4 left; 1,752 hold buffers; 141
       capture-mode hold buffers, +0.050 ns (rc-8: the same)
     - 441 s, 116 s
   * - Route
     - global route 0 overflow (25.39% of resources); setup -1.179 ns before and -0.753 ns after repair at global
       route, hold +0.050 ns; 0 router violations, 12.02 m of wire, none on TopMetal1 or TopMetal2; 191 nets with
       antenna violations before the ECO stage; routed setup -0.166 ns, TNS -1.103 ns, hold -0.016 ns in the flow's
       report (rc-8: the same)
     - 7,188 s
   * - ECO stage
     - running at this record
     -

.. image:: rc-9_route_2027-01-01.png
   :width: 400

The route stage's picture (``route.png`` of the flow).
