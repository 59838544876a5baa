RC-8: the layout of the mended RTL, built again
================================================

Run rc-8 lays out the RTL of commit c87e242, with every mend of mend-1 and mend-2 and both connection age-step
mends, by ``make gds`` of commit 4cd51dc at 8 threads from an empty build folder. RTL, constraints and flow are
those of rc-7 (commit b7a83e6). The only change to a flow input is the wording of a comment in the clock-tree
script, so every stage runs again from its new hash but no command differs. Rc-7's build folder was lost during its
finishing stage, and this run is meant to carry its layout through fill, seal ring and GDS to the whole sign-off
run.

Every stage compared so far, through the fourth final ECO round, has given rc-7's figures exactly, which is what
the pinned thread count should give. The machine of this run is slower than rc-7's: the route stage took 7,584 s
alone, where rc-7's second start took 3,548 s alone and its third start 4,401 s beside mutant checks, and the ECO
rounds took 2.2 to 2.8 times rc-7's times.

The first session's stop ended the first local ECO round. In the next session the build folder was still there,
and ``make signoff`` of commit 43c031a (the same flow inputs) kept every stage through the ECO stage by its hash
(``5_eco: inputs unchanged, kept``) and went on from the first local ECO round, at 8 threads and alone on the
machine.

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
   * - Local ECO rounds
     - setup +0.032 ns and +0.021 ns (TNS 0), hold +0.047 ns and +0.051 ns; capture-mode round setup +6.437 ns,
       hold +0.051 ns; 0 router violations and no antenna violation after each (rc-7: the same)
     - 4,715 s, 3,302 s, 1,501 s
   * - Final ECO rounds
     - setup +0.021 ns, hold +0.051 ns after the first, second and fourth; third (capture-mode) +6.442 ns; no
       setup or hold endpoint left, 0 router violations, no antenna violation (rc-7: the same)
     - 2,752 s, 1,429 s, 1,837 s, 1,715 s
   * - Last ECO
     - no failing path, so no weak driver buffered; its detailed routing ended with 0 router violations, no antenna
       violation; setup +0.021 ns, hold +0.051 ns, no setup or hold endpoint left
     - 1,921 s
   * - Finish
     - no filler added, both supply nets connected, 0 antenna violations, 0 router violations in the last ECO's
       report
     - 639 s
   * - Seal ring, fill, GDS
     - the kit's seal ring, then the project's fill: Activ and GatPoly over 1.291 mm2, and 57,911 to 278,023 pieces
       on each of the five metal fill layers; a GDS of 301 MB. A step of the stage printed ``fatal: not a git
       repository``, which was not traced; the stage ended with exit 0 and wrote the GDS
     - 422 s

.. image:: rc-8_route_2026-12-30.png
   :width: 400

The route stage's picture (``route.png`` of the flow).

.. image:: rc-8_final_2026-12-31.png
   :width: 400

The finishing stage's picture of the final database (``final.png`` of the flow).

The fourth final ECO round ended with no setup or hold endpoint left in the flow's extraction, as rc-7's did
(``build/flow/logs/5_eco_final.log``)::

    worst slack max 0.021
    worst slack min 0.051
    tns max 0.000
    ECO violations: setup 0 endpoints, hold 0 endpoints, slew, capacitance and fanout 79 pins

The 79 pins are the output pads' pins, whose slew the flow holds to 1.20 ns, and nets with a fanout over 8, as in
rc-7.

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

The GDS of this layout exists (``6_final.gds``, with seal ring and fill). ``make signoff`` then started the whole
sign-off run (``signoff run signoff/sfe_chip.toml -j 6``, signoff 1.6d). That run took 13,364 s on rc-3's machine
and had not ended when this record was written, and the session's stop ends it, so it gives no verdict here. The project's utilization check ran on the floorplan and final
databases and failed::

    floorplan /work/main/build/flow/2_1_floorplan.odb: core 6488623 um2, 124592 cells of 2197452 um2, macros 1307928 um2, 54.02%
    final     /work/main/build/flow/6_final.odb: core 6488623 um2, 139455 cells of 2990256 um2, macros 1307928 um2, 66.24%
    UTILIZATION FAIL: 54.02% at the floorplan against the specification's starting 52% (within 1.0 points), 66.24% on the final database

The outline was fixed at RTL freeze for 52%, and the mends since then made the logic larger (rc-3: 52.64%). The
project's clock-tree check had been started on the final database and had not ended. The whole sign-off run, the project's checks and the record of
runs/signoff.csv therefore remain to be done. Every stage through the GDS is kept by its hash, so a ``make signoff``
in the same build folder starts at the sign-off run.
