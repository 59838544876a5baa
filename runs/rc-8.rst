RC-8: the layout of the mended RTL, built again
================================================

Run rc-8 lays out the RTL of commit c87e242, with every mend of mend-1 and mend-2 and both connection age-step
mends, by ``make gds`` of commit 4cd51dc at 8 threads from an empty build folder. RTL, constraints and flow are
those of rc-7 (commit b7a83e6). The only change to a flow input is the wording of a comment in the clock-tree
script, so every stage runs again from its new hash but no command differs. Rc-7's build folder was lost during its
finishing stage, and this run is meant to carry its layout through fill, seal ring and GDS to the whole sign-off
run.

Every stage compared so far, through the ECO stage, has given rc-7's figures exactly, which is what the pinned thread count should give.
The machine of this run is slower than rc-7's: the route stage took 7,584 s alone, where rc-7's second start took
3,548 s alone and its third start 4,401 s beside mutant checks.

.. list-table::
   :header-rows: 1
   :widths: 22 56 22

   * - Stage
     - Figures
     - Time
   * - Synthesis
     - the sign-off's size check passed (2 of 2 items): 214,006 cells, 103,531 of them logic cells once buffers and
       ties are set aside, and 27,663 registers
     - 239 s
   * - Placement
     - core_clk +0.104 ns (TNS 0), ref_clk +4.495 ns, spi_sck +0.859 ns, ideal clocks; 125,437 cells, 60.6% of the
       core, 2,620,964 um2 of cells (rc-7: the same)
     - 703 s and 589 s
   * - Clock trees, capture hold
     - every cell legalized; 1,752 hold buffers after the trees, hold +0.050 ns; 141 capture-mode hold buffers,
       +0.050 ns (rc-7: the same)
     - 459 s, 93 s
   * - Route
     - global route 0 overflow (25.39% of resources); setup -1.179 ns before and -0.753 ns after repair at global
       route, hold +0.050 ns; 0 router violations, 12.02 m of wire, none on TopMetal1 or TopMetal2; 191 nets with
       antenna violations before the ECO stage; routed setup -0.166 ns, TNS -1.103 ns, hold -0.016 ns in the flow's
       report (rc-7: the same)
     - 7,584 s
   * - ECO stage
     - every net routed again, 0 router violations, no antenna violation after its diode rounds; setup -0.021 ns
       (TNS -0.021 ns), hold +0.044 ns (rc-7: the same)
     - 11,113 s

.. image:: rc-8_route_2026-12-30.png
   :width: 400

The route stage's picture (``route.png`` of the flow).

Gate-level bench on the synthesized netlist
-------------------------------------------

While the route stage ran, ``signoff run signoff/sfe_chip.toml --only lock,design,gatesim,size -j 6`` (signoff
1.6d) ran the bench on this RTL's synthesized netlist. All 48 runs there, the twelve bench runs from three random
starts and from all ones, ended with BENCH PASS, and the check's 12 items on that netlist passed in 1,515 s. Its
13th item, the build of the final netlist, failed because no final database existed yet::

    ERROR gatesim      12 of 13 items passed, 1515 s
            error final/build: files.odb: there is no file build/flow/6_final.odb

So the check has no verdict for this layout. The whole sign-off run runs it again on both netlists.

What is not run yet
-------------------

The local and final ECO rounds (the first local round was running), the last ECO stage, fill, seal ring and GDS had not ended when this
record was written. The whole sign-off run, the project's checks of the final database and the record of
runs/signoff.csv follow the GDS.
