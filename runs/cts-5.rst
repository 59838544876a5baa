CTS-5 to CTS-10: a designed core_clk distribution
=================================================

Every earlier core_clk tree came from the tree builder with patches and delay stages, and none met the skew target
(runs cts-1 to cts-4, route-8, clock-eco-1). The clock-tree stage now builds core_clk itself, from the floorplan:
a trunk from the pad to a root, chains of buf_16 repeaters from the root to one tap in each of 24 regions (the
lower area in a grid of 4 x 3, the centre channel in three, every SRAM channel alone), and a fixed depth below
each tap. The plan's section "Clock distribution" describes the result, and the design review's clock table lists
what a reviewer found before the first build. Six versions were built from the placement of run rebuild-1
(3_place.odb of commit 6fd4769) on 8 threads and judged after global routing with the route stage's layer
adjustments, at the slow corner with sign-off's capacitance scaling and 5% late derate. None of them has been
routed yet.

.. list-table:: Clock figures at global route, slow corner (ns)
   :header-rows: 1
   :widths: 16 36 16 8 8 8 16

   * - Run
     - Tree
     - core_clk
     - Skew
     - spi_sck skew
     - ref_clk skew
     - Setup WNS / TNS, hold WNS
   * - rebuild-1
     - Tree builder, gate splitting, delay stages (from run cts-4)
     - 2.771 to 3.929
     - 1.158
     -
     -
     - -1.09 / -255.1, -0.35
   * - cts-5
     - Trunk, root, splitters, chain heads, two repeaters a chain, two distribution levels, gate or buf_2
       stand-in, element buf_16, leaf buf_8
     - 2.853 to 3.500
     - 0.647
     - 0.888
     - 0.473
     - -1.26 / -308.4, -0.13
   * - cts-6
     - Gates drive two leaves directly, elements of 16 registers within 300 um, delay-cell stand-in, trim
     - 3.060 to 4.063
     - 1.004
     - 0.785
     - 0.473
     - -1.41 / -321.9, -0.25
   * - cts-7
     - Element buf_16 back, no root buffer, repeaters every 600 um, trim on global route
     - 3.257 to 3.670
     - 0.413
     - 0.811
     - 0.473
     - -1.30 / -257.0, -0.30
   * - cts-8
     - One repeater per 900 um, the gate cell as stand-in with its enables tied
     - 2.962 to 3.393
     - 0.431
     - 0.661
     - 0.473
     - -1.37 / -268.0, -0.25
   * - cts-9
     - cts-8 with a second buf_4 in the spi_miso flop's branch
     - 2.961 to 3.392
     - 0.431
     - 0.645
     - 0.473
     - -1.45 / -270.3, -0.24
   * - cts-10
     - cts-9 with a second buffer ahead of spi_sck's rising group; the stage as committed
     - 2.962 to 3.397
     - 0.436
     - 0.571
     - 0.473
     - -1.37 / -261.7, -0.19

What each version showed
------------------------

In cts-5 the taps themselves were 1.89 to 2.24 ns after the pad, so the chains, not the local trees, made most of
the skew. The far taps' chains ran 2 mm in three segments, and on global-route wires a buf_16 stage over 660 um
took 0.21 to 0.24 ns against 0.17 ns from the Liberty tables alone. Inside a region the registers spread over
0.11 to 0.30 ns. The tmpl0 SRAM's clock pins, which lie just inside its south edge, fell outside every region and
were clocked from the channel above, 0.4 ns late, so regions now reach 2 um into the SRAM above them. The ungated
registers behind buf_2 stand-ins were 0.1 to 0.17 ns earlier than the gated ones.

cts-6 took the element buffer out, so that a gate drove its two leaves itself. With elements up to 300 um wide the
gate's single drive made each region spread over 0.45 ns and the latest register 4.06 ns, so the buffer came back.

cts-7 added the trim. After the trees are built, the stage routes the design globally once and gives each region's
chain head buf_2 stages until its latest register lines up with the latest of all. The spread inside the regions,
0.08 to 0.26 ns, was then most of the skew, 0.413 ns. A trim stage took 0.175 to 0.20 ns there, more than the
0.15 ns assumed, so some regions ended 0.13 ns past the target, and the delay-cell stand-in was 0.11 ns slower than
a gate. Under the placement's heavier layer adjustments the stage's global route had not ended after 20 minutes, so
it uses the route stage's.

A version between cts-7 and cts-8 cut regions with more than 64 elements into slices, so that one distribution
level would do. It needed 65 and then 68 taps, more than eight splitters of eight can feed, and was stopped.

cts-8 has one repeater for every 900 um of path, which removed two stages from the longest paths, and uses the gate
cell itself as the stand-in, with its enable tied high and its test enable low. Its latest register is 3.393 ns
after the pad and its skew 0.431 ns, against the aims of 3.3 ns and 0.4 ns at global route and the limits of 3.5
and 0.6 ns.

Lines from the judge of cts-8::

    JUDGE core_clk                           n 24338  2.962 .. 3.393  mean 3.225  spread 0.431
    JUDGE kind:core_clk:gate                 n 19353  2.962 .. 3.393  mean 3.221  spread 0.431
    JUDGE kind:core_clk:stand                n  4985  3.054 .. 3.377  mean 3.242  spread 0.323
    JUDGE tap:clock_tap_lower_2_0            n  1682  2.962 .. 3.222  mean 3.078  spread 0.260
    JUDGE tap:clock_tap_lower_1_0            n  1947  3.224 .. 3.393  mean 3.308  spread 0.169

Repeatability
-------------

The stage was run twice more at 8 threads on the same placement, once as cts-10 and once from the committed script
(c3dd4e1), whose only changes were comments and how the region list is walked. The two databases are identical:
129,421 cells, each in the same place with the same orientation, and every net with the same pins. Earlier
rebuilds had varied in the detailed placer's legalization at the end of the stage (README), but at the pinned
thread count this stage now repeats. The clock-tree stage of the clean ``make signoff`` of commit c3dd4e1 (release
candidate rc-1) gave the same database a third time, from a placement byte-identical to rebuild-1's.

Routed, in release candidate rc-1
---------------------------------

The clean ``make signoff`` of commit c3dd4e1 (rc-1) routed this tree in its route stage: global route without
overflow (26% of the tracks in use), 0 router violations with the Via1 rule, setup -2.172 ns (TNS -85.7 ns) and hold
+0.021 ns on the extracted wires before the ECO stages, the worst setup path into the tracker's append word.
scripts/clock_tree.py on that database, with the stage's own scaled SPEF, gave at the slow corner::

    slow core_clk: 24338 registers, insertion 2.676 to 3.194 ns (limit 3.5), skew 0.518 ns (limit 0.6), ok
    slow ref_clk: 2361 registers, insertion 2.242 to 2.678 ns (limit 3.5), skew 0.435 ns (limit 0.6), ok
    slow spi_sck: 131 registers, insertion 1.718 to 2.318 ns (limit 3.5), skew 0.600 ns (limit 0.6), over
    slow spi_miso launch flop: branch from u_core.u_spi_clk_mux.u_cell/X 0.333 ns (limit 0.8), ok
    slow scan_clk: 26830 registers, insertion 2.034 to 3.202 ns (limit 3.5), skew 1.168 ns (reported only), ok

The routed tree is 0.2 ns faster than its global-route estimate (3.397 ns), as the double-width chain wires, which
that estimate does not model, suggested, and its skew is 0.08 ns wider (0.518 against 0.436 ns). At the fast
corner core_clk spreads over 0.213 ns. spi_sck misses its limit by less than a picosecond, between the spi_miso
flop (1.718 ns) and the falling-edge group (2.318 ns). These are figures of the route stage; the three ECO stages
that follow still change the database.

What is open
------------

* spi_sck spreads over 0.661 ns: the spi_miso launch flop beside its pad is 1.641 ns after the pad, the
  falling-edge group in the centre channel up to 2.30 ns. Run cts-9 gave the flop's branch a second buf_4, which
  left core_clk as it was (2.961 to 3.392 ns) but showed the rising-edge group to be as early as the flop
  (1.638 ns, spread 0.645 ns), so cts-10 puts a second buffer ahead of the rising group. spi_sck then spreads over
  0.571 ns at global route, inside its limit with little room.
* The lower_2_0 region ends 0.17 ns before the others, since its trim was rounded down, and holds the earliest
  registers. A second trim pass on the trimmed database would take the rest.
* Setup at global route is 0.28 ns worse than with the tree builder's tree, on paths into clock gates, whose clock
  pins now sit about 0.6 ns before their registers. The route stage's repair has closed a -1.09 ns start before.
* The trunk and chain wires carry a double-width rule, which the global-route parasitics do not model, so the
  routed chains can come out faster than judged here. Only a routed run shows by how much.
* spi_sck at 0.600 ns after routing needs a few tens of picoseconds more in the spi_miso flop's branch, which has
  0.47 ns to spare under its 0.8 ns limit, or less ahead of the falling group.
* Rc-1 was cut in its ECO stages and its build folder was lost. Run rc-3 took this tree to a final database, where
  core_clk spreads over 0.400 ns and spi_sck over 0.539 ns (runs/rc-3.rst).

The judging script and the trial build folders are not committed. The stage script is flow/scripts/cts.tcl.

.. image:: cts-8_clock.png

The picture shows the clock-tree database of cts-8: registers coloured by their tap region, the trunk from the
west pad to the root, the chains up the centre channel and into the SRAM channels, and the taps circled.
