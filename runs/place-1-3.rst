First placements of the whole RTL
=================================

These three runs took the complete RTL from synthesis through global placement, scan stitching and placement with
``make place`` on 8 threads, 16 to 17 minutes each. The floorplan stage sizes the core from the synthesized area.
From the last of them (place-3)::

    Synthesis: 76614 cells (ABC buffers removed), 1535447 um2 cells, 10 macros, 1307928 um2 macros, 61 pads
    Core height at 52%: (1535447 + 1307928) um2 / 0.52 / 2250 um = 2430 um
    Placed timing, slow corner: core_clk   WNS -12.535 ns, TNS -14464.271 ns
    Placed timing, slow corner: ref_clk    WNS 3.839 ns, TNS 0.000 ns
    Placed timing, slow corner: spi_sck    WNS 0.492 ns, TNS 0.000 ns

Cause
-----

In place-1 and place-2 the worst core_clk path ran from ``u_core.u_builder.tag_port[5]_reg`` to
``u_core.u_builder.queue[14]_reg``: 19.8 ns in about 60 levels, with three nets behind buffer trees of four or
five stages. The response builder chose the next port and built its word in the same cycle, and that choice fanned
out across every slot. The next paths started at the port reset synchronizers: each ``port_reset`` bit drove
thousands of flops, and 7 to 9 ns of buffers sat in front of the logic.

Fix
---

The builder now picks a port in one registered cycle from candidates built only from registers and builds the word
in the next, and ``sfe_core`` gives each pipeline unit its own registered copy of the port resets. Those changes
came after place-3, so its figures still show the old builder. The place stage also ran no timing repair, which the
next run adds.

Also seen
---------

The die came out 2960 x 3141 um against the plan's first estimate of about 2960 x 2860 um, because the cells take
1.54 mm2 at synthesis against the estimate of 1.2 mm2. Utilization was 54.0% at the floorplan (15,000 tie cells
included) and 62.3% after placement. The early sign-off run on place-3's database passed lock, sdc, constrained and
exceptions in every mode once the scan ports had port budgets of their own.
