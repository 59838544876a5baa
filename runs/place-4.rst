Placement with timing repair
============================

place-4 ran the whole flow from an empty ``build/flow`` on 8 threads in 15 minutes 29 seconds, with the builder's
two-cycle word stage, one port reset copy per unit, and a place stage that now runs ``repair_design`` and a bounded
``repair_timing`` with the slow and fast corners loaded. From ``build/flow/3_place_timing.rpt``::

    Placed timing: core_clk setup WNS -4.082 ns, TNS -2539.806 ns (slow), hold WNS -0.294 ns (fast)
    Placed timing: ref_clk  setup WNS 3.395 ns, TNS 0.000 ns (slow), hold WNS -0.417 ns (fast)
    Placed timing: spi_sck  setup WNS 1.081 ns, TNS 0.000 ns (slow), hold WNS 0.142 ns (fast)

Synthesis gave 78,247 cells (1,587,422 um2) and the floorplan stage a core of 2250 x 2472 um in a die of
2960 x 3185 um, 54.1% utilized at the start and 63.3% after placement. The floorplan check passed.

Cause of the remaining miss
---------------------------

The response builder no longer appears among the worst paths. They now run from
``g_head[3].u_head.verdict_count[1]_reg`` to ``u_msg_filter.u_verdict.desc[126..134]_reg`` through 35 to 36
levels, -4.08 to -3.72 ns: the verdict logic selects a port, checks the head buffer's verdict queue and builds the
whole descriptor in one cycle. Setup repair took core_clk from -9.43 ns to -4.07 ns before it stopped at its bound
(``TNS_END_PERCENT = 1``, ``SETUP_REPAIR_PASSES = 5``), which keeps the flow inside the CI budget. A wider bound
ran past 1,000 iterations in 8 minutes without passing -5.58 ns, so the fix is in the RTL: one more register
stage in the verdict logic.

Also changed
------------

``repair_design`` took 417 s in place-3. Most of it went to a few nets such as ``u_msg_filter.memory_wdata``,
because synthesis had merged equal registers of different units, so one flop drove SRAM pins on both sides of the
core. The registers in front of the SRAM pins are now kept one copy per unit (714 more flops), and ``repair_design``
takes 102 to 169 s. Hold is reported before the clock tree and not repaired at this stage.
