RC-7: the layout of the RTL with both age-step mends
=====================================================

Run rc-7 lays out the RTL of commit c87e242 at 8 threads from an empty build folder. The RTL is that of rc-6
with the tracker's class look-ahead ended at a word that ends its frame, so it carries the mends of mend-1 and
mend-2 and both mends of the connection age steps. The flow is rc-6's, with the legalizer's wider reach and 100
congestion rounds, and from its second start the cap on the placer's target density below (commit b7a83e6).

First start: clock trees
------------------------

The legalization after the hold repair of the clock-tree stage left 9 flops of the host head buffer unplaced, as in
rc-6's first start, although every legalization now has the wider reach::

    [INFO RSZ-0032] Inserted 1670 hold buffers.
    [INFO DPL-0005] Max displacement: +/- 2083 sites horizontally, +/- 52 rows vertically.
    [INFO DPL-0034] Detailed placement failed on the following 9 instances:
    [INFO DPL-0035]  u_core.g_head\[3\].u_head.g_word\[24\].stored_word\[29\]_reg
    ...
    [ERROR DPL-0036] Detailed placement failed.

The flops sat in the bottom rows of the south-west corner (y = 362.88 um). On the database saved before that
legalization, the same legalization without the cell padding of one site on each side moved no cell more than
100 um, while with the padding it failed on 11 cells at 4 threads and needed moves of up to 440 um at twice the
reach. The logic band there was about 70% covered by cells, which with the padding leaves too few gaps for a flop.
The cause was in global placement. Its routability mode raises the target density each time it inflates cells,
and on this netlist it ended at 0.869 with 17.4% inflation, where rc-5's ended at 0.817 and 16.2%. The placer now
caps that density at 0.82 (commit b7a83e6). In trials from the same floorplan, caps of 0.82 and 0.78 both placed
every cell through the clock-tree stage. The 0.82 cap ended at a target of 0.821 with 11.8% inflation, placed
core_clk at +0.104 ns (0.78: +0.043 ns) and left the corner's 50 um bins at 58 to 78% instead of 56 to 91%. The run
was started again from global placement.

Second and third starts
-----------------------

The second start, from global placement, reached the ECO stage and its first local rounds, and its build folder was
then lost with the machine. The third start ran ``make gds`` of commit b7a83e6 from an empty folder and gave the
second start's figures at every stage compared: placed core_clk +0.104 ns, routed -0.166 ns with hold -0.016 ns,
and -0.021 ns with hold +0.044 ns after the ECO stage. The table holds the third start's figures and times. Its
stages up to the ECO stage ran beside mutant checks on 6 cores, so the route took 4,401 s (second start 3,548 s)
and the ECO stage 6,772 s (rc-5 alone: 3,826 s).

The local ECO rounds closed setup in the flow's extraction (+0.032 ns after the first, +0.021 ns after the second,
TNS 0) and kept hold at +0.051 ns. The final rounds kept those figures and ended with no setup or hold endpoint
left::

    worst slack max 0.021
    worst slack min 0.051
    tns max 0.000
    ECO violations: setup 0 endpoints, hold 0 endpoints, slew, capacitance and fanout 79 pins

The 79 pins are the output pads' pins, whose slew the flow holds to 1.20 ns, and nets with a fanout over 8, as in
every earlier run. Every round routed with 0 violations and left no antenna violation.

.. list-table::
   :header-rows: 1
   :widths: 22 56 22

   * - Stage
     - Figures
     - Time
   * - Synthesis
     - the netlist of rc-6 with the look-ahead's one more gate
     - 150 s
   * - Placement
     - core_clk +0.104 ns (TNS 0), ref_clk +4.495 ns, spi_sck +0.859 ns, ideal clocks; 125,437 cells, 60.6% of the
       core (first start: +0.151 ns, 125,485 cells; rc-5: -0.027 ns, 117,557 cells)
     - 396 s and 418 s
   * - Clock trees, capture hold
     - every cell legalized (largest move 128 um); setup repair after the trees from -3.142 ns (545 endpoints) to
       -1.077 ns at scan_out[0] (TNS -2.3 ns, 4 endpoints; rc-5: -1.010 ns); hold repair 1,752 buffers, +0.051 ns;
       capture-mode hold 141 buffers, +0.050 ns
     - 301 s, 77 s
   * - Route
     - global route 0 overflow after 6 extra rounds (25.39% of resources; rc-5: 24.15%), 15.38 m of wire; setup
       -1.179 ns before and -0.753 ns after repair at global route (rc-5: -0.869 and -0.436 ns), hold +0.050 ns; 0
       router violations, 191 nets with antenna violations before the ECO stage (rc-5: 155); routed setup -0.166 ns,
       TNS -1.103 ns, hold -0.016 ns in the flow's report (rc-5: -0.690 ns, TNS -37.3 ns, hold +0.009 ns)
     - 4,401 s
   * - ECO stage
     - setup -0.021 ns (TNS -0.021 ns), hold +0.044 ns; 283 and then 19 diodes, no antenna violation, 0 router
       violations
     - 6,772 s
   * - Local ECO rounds
     - setup +0.032 ns and +0.021 ns (TNS 0), hold +0.047 ns and +0.051 ns; capture-mode round setup +6.437 ns,
       hold +0.051 ns
     - 1,762 s, 1,267 s, 639 s
   * - Final ECO rounds
     - setup +0.021 ns, hold +0.051 ns after each; third (capture-mode) +6.442 ns; 0 router violations, no antenna
       violation
     - 1,078 s, 638 s, 647 s, 669 s

What was not run
----------------

The last ECO stage ended (``5_eco_last: exit 0 after 665 s``), but its reports were not read, and the build folder
was lost with the machine while the finishing stage ran. Fill, seal ring and GDS, the whole sign-off run and the
project's checks of the final database were therefore not run for this layout, and they need it built again from an
empty folder. A whole sign-off run takes nearly four hours on this machine, more than was left of the working time
after the layout from an empty folder.
