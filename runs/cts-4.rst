CTS-4: balancing core_clk on global-route parasitics
====================================================

The clock-tree stage balances core_clk with buf_2 delay stages, judged on placement estimates. On those estimates
the clean rebuild's tree spread over 0.85 ns, but the routed tree spread over 1.29 ns, and the same database spread
over 1.158 ns once globally routed. On route-12 global routing had predicted the routed skew within 0.03 ns. This
trial therefore moved the balancing onto global-route parasitics, to see whether the skew target can be met at the
clock-tree stage. It was run from the clean rebuild's placement (3_place.odb of commit 6fd4769) on 4 threads, with
copies of the stage script in a build of their own. The scripts are not committed and nothing here is part of the
flow.

What the stage leaves
---------------------

Every figure below is the slow corner with the sign-off's capacitance scaling, after global routing with the route
stage's layer adjustments (0.4, 0.3 and 0.05). The flow's own clock-tree database has most core_clk registers
within 0.4 ns and a tail of about 1,100 registers behind it:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - core_clk arrival at global route (ns)
     - Registers
   * - 2.7 to 3.0
     - 14,025
   * - 3.0 to 3.3
     - 9,235
   * - 3.3 to 3.6
     - 967
   * - 3.6 to 3.93
     - 111

The tail is the reassembly read registers (bank_read_q, 108 of them, up to 3.929 ns), the tracker's bank and append
words, the BIST capture registers of the west column and some parser contexts. All of them sit in the channels of
the west SRAM column in the north rows. Their paths show where the time goes::

    clkbuf_6_43__f_core_clk_core (737, 2434)   2.498 ns
    clock_repeater_1137335 (756, 2710)         3.136 ns   one load, 0.161 pF
    clkbuf_leaf_74_core_clk_core (775, 3032)   3.381 ns
    ...
    clkbuf_5_21_0_core_clk_core_regs (697, 2665)  2.790 ns   after a 0.518 ns stage
    clkbuf_leaf_128_core_clk_core_regs (425, 3016) 3.413 ns  after a 0.455 ns stage

In the middle of the core, a stage of the same tree takes 0.16 to 0.20 ns. In the west column, upper nets carry
0.25 to 0.4 pF each, because their loads stand in channels on both sides of an SRAM, and single stages take 0.36
to 0.64 ns. The first 1.13 ns of every path is the same: the pad (0.46 ns), its drive buffer and a repeater to the
tree's root at the centre of the sinks, 1.3 mm east and 0.9 mm north of the pad.

Trials
------

In the first version the stage routed the design globally once the tree and its repeaters stood, read global-route
parasitics, and ran each of the three balancing passes on them, routing globally again after each pass. The target
stayed 0.35 ns below the latest register, as in the flow. Timing repair and legalization then ran as in the flow.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - At global route
     - Flow's tree (placement estimates)
     - Balanced on global-route parasitics
   * - Delay stages added
     - 765
     - 3,346 (1,884, 963 and 499 in three passes)
   * - core_clk arrivals
     - 2.771 to 3.929 ns
     - 3.603 to 4.216 ns
   * - core_clk skew
     - 1.158 ns
     - 0.613 ns
   * - Setup, worst and total
     - -1.09 ns, -255.1 ns
     - -1.93 ns, -302.6 ns
   * - Hold, worst
     - -0.35 ns
     - -0.47 ns
   * - Hold buffers of the stage
     - 1,956 and 725
     - 2,034 and 613

Balancing on global-route parasitics brought the skew to 0.613 ns, 0.013 ns over the target, but only by delaying
the bulk of the registers by about 1.1 ns towards the tail. The insertion delay rose by 0.29 ns, further over the
3.5 ns target, and setup at global route lost 0.84 ns, which the route stage's repair would have to win back.

A second version also put repeaters on every core_clk tree wire longer than 300 um, in place of 600 um, to cut the
long stages of the west column. It added 218 repeaters instead of 12, and the latest register at global route moved
from 4.18 to 5.66 ns, since each repeater added a full stage on paths that already held the most stages. It was
stopped after its second balancing pass.

Outcome
-------

Neither version was adopted. The skew can be balanced at the clock-tree stage once it is judged on global-route
parasitics, but both targets can only be met together if the tail in the west column comes in by about 0.5 ns
first, so that the bulk need not be delayed. That needs the upper tree in the west column to be built around the
SRAMs, with each net's loads kept on one side of a macro, rather than more stages. The balancing itself should then
run on global-route parasitics. These are the next steps for the clock_tree item in ``signoff/pending``.
