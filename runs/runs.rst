Runs
====

One row per run of the flow that decided something. WNS and TNS are at the slow corner (1.08 V, 125 C) with 5%
derates and ideal clocks after placement. Hold, overflow and DRC need the clock tree and routing, which only route-1
reaches. Areas are standard-cell areas without the SRAMs (1,307,928 um2) and pads.

.. list-table::
   :header-rows: 1
   :widths: 14 12 22 12 12 8 8 8 14

   * - Run
     - Stage
     - WNS core_clk / ref_clk / spi_sck (ns)
     - TNS core_clk (ns)
     - Cells
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
   * - place-1
     - placement
     - -21.28 / 2.08 / -0.12
     - -21972
     - 98,875
     - not run
     - not run
     - not run
     - 1,981,356
   * - place-2
     - placement
     - -12.17 / 3.80 / 1.10
     - -15737
     - 104,972
     - not run
     - not run
     - not run
     - 2,103,886
   * - place-3
     - placement
     - -12.54 / 3.84 / 0.49
     - -14464
     - 104,474
     - not run
     - not run
     - not run
     - 2,096,381
   * - place-4
     - placement, setup repair
     - -4.08 / 3.40 / 1.08
     - -2540
     - 111,162
     - -0.29 core_clk, -0.42 ref_clk (fast, before the tree)
     - not run
     - not run
     - 2,212,873
   * - place-5
     - placement, setup repair
     - -2.24 / 2.30 / 1.03
     - -1846
     - not kept
     - -0.29 / -0.42 (fast, before the tree)
     - not run
     - not run
     - 2,319,282
   * - place-6
     - placement, setup repair
     - -2.65 / 1.76 / 1.11
     - -1221
     - not kept
     - -0.29 / -0.42 (fast, before the tree)
     - not run
     - not run
     - 2,308,136
   * - place-7
     - placement, setup repair
     - -2.70 / not kept / not kept
     - -932
     - not kept
     - not kept
     - not run
     - not run
     - 2,316,766
   * - place-8
     - placement, setup repair
     - -3.09 / not kept / not kept
     - -1181
     - not kept
     - not kept
     - not run
     - not run
     - 2,318,731
   * - place-9
     - placement, setup repair (all review fixes merged)
     - -6.38 / 1.96 / -0.28
     - -6690
     - 140,648
     - -0.29 core_clk, -0.42 ref_clk (fast, before the tree)
     - not run
     - not run
     - 2,800,459
   * - place-10
     - placement, setup repair (tracker and builder enables registered)
     - -4.12 / 2.40 / 0.19
     - -689
     - 143,421
     - -0.29 core_clk, -0.41 ref_clk (fast, before the tree)
     - not run
     - not run
     - 2,837,302
   * - route-1
     - clock tree, global route (place-4 netlist)
     - not repaired
     - not repaired
     - 123,173 after the tree
     - -1.65 core_clk after hold repair (slow and fast loaded)
     - 11,422 (GRT-0116, 30 rounds); 1,858 with lower adjustments
     - not reached
     - not kept
   * - route-2
     - clock tree, global route (place-9 netlist)
     - not repaired
     - not repaired
     - not kept
     - hold repair stopped (RSZ-0064) after 3,056 buffers
     - 9,723 (GRT-0116, 30 rounds, 3,117 s)
     - not reached
     - not kept
   * - place-11
     - placement, setup repair (units' second round, shared tie cells)
     - -3.27 / 2.12 / -0.45
     - -234
     - 117,269
     - -0.30 core_clk, -0.42 ref_clk (fast, before the tree)
     - not run
     - not run
     - 2,523,072
   * - cts-1
     - clock tree with timing repair (place-10 database)
     - -3.90 / 1.93 / 0.32 (propagated clocks)
     - -834
     - 155,434 after the tree
     - -0.76 core_clk after hold repair, RSZ-0064 after 2,649 buffers
     - not run
     - not run
     - not kept
   * - route-3
     - clock tree, global route (94c7b56)
     - -2.53 after the tree (propagated clocks)
     - -491
     - 129,653 after the tree
     - -0.80 core_clk, RSZ-0064 after 3,406 buffers
     - 11,603 (GRT-0116, 30 rounds, 64 min)
     - not reached
     - 2,520,800 placed
   * - cts-2
     - clock tree with timing repair (database of main at 94c7b56)
     - -2.87 / 1.78 / 0.41 (propagated clocks)
     - -176
     - 129,892 placed after the tree
     - +0.04 after two rounds of hold repair (2,256 and 483 buffers)
     - not run
     - not run
     - not kept
   * - place-12
     - placement, setup repair (units' third round, landing checks)
     - -0.59 / 1.96 / 0.23
     - -6.7
     - 116,422
     - -0.29 core_clk, -0.39 ref_clk (fast, before the tree)
     - not run
     - not run
     - 2,532,442
   * - place-13
     - placement, setup repair over every endpoint (landing checks of 9c6fd48)
     - -0.06 / 1.96 / 0.23
     - -0.15
     - 116,441
     - -0.29 core_clk, -0.39 ref_clk (fast, before the tree)
     - not run
     - not run
     - 2,532,634

   * - place-14
     - placement with channel blockages (commit 6ac2ede), global route of the placed database
     - -0.30 / 2.68 / 0.38
     - -1.9
     - 116,667
     - -0.29 core_clk, -0.41 ref_clk (fast, before the tree)
     - 0 (placed database, no tree)
     - not run
     - 2,538,462
   * - cts-3
     - clock tree with timing repair (database of main at 6f29771)
     - -1.54 (scan_out ports, propagated clocks)
     - -4.3
     - not counted
     - +0.04 after two rounds of hold repair (2,745 and 775 buffers)
     - not run
     - not run
     - not kept

   * - route-4
     - detailed route and ECO (layout-1: 068bf93's RTL, route stage of fa2eb7e)
     - +0.50 routed and extracted (placed -0.008 / 2.68 / 0.38)
     - 0.0 routed
     - 116,687 placed
     - -0.42 core_clk routed, before the ECO
     - 0 (global route)
     - 0 (detailed route)
     - 2,538,454 placed

   * - route-5
     - GDS and sign-off (e5c0c65's RTL, stages of 241bf8f); the antenna ECO of 046673b on a copy
     - -3.62 sign-off, slow (placed -0.284 / 3.43 / 0.14)
     - -247.7 sign-off, slow
     - 136,158 final
     - +0.003 func (fast), -0.062 shift (fast)
     - 0 (global route)
     - 0 (router); 28,224 minimum-area in the sign-off's check
     - 3,039,327 final
   * - route-6
     - GDS and sign-off without DRC and LVS verdicts (route-5's clock-tree database, stages of route-6 with the ECO that routes again)
     - -1.28 sign-off, slow (routed before the ECO -3.31)
     - -45.1 sign-off, slow
     - not counted
     - -0.163 func and shift (fast), 2 and 14 endpoints
     - 0 (global route)
     - 0 (router); top_layer only in the sign-off's check
     - 3,065,800 final (sign-off figure)
   * - route-8
     - GDS and sign-off without DRC and LVS (balanced core_clk tree, SRAM read registers at their pins)
     - -1.05 sign-off, slow (placed -0.284 / 3.43 / 0.14; routed before the ECO -1.84)
     - -20.6 sign-off, slow
     - 131,470 final
     - -0.240 every mode, bank 0 SRAM data input
     - 0 (global route)
     - 0 (router); top_layer only in the sign-off's check
     - 2,986,200 final (sign-off figure)
   * - route-9
     - route-8 with two functional rounds of the local ECO, GDS and sign-off without DRC and LVS
     - -0.355 sign-off, slow (flow: -1.051 before, -0.652 after round 1)
     - -4.0 sign-off, slow
     - 131,582 final
     - +0.050 func; -0.172 capture and shift, 26 synchronizer first stages
     - 0 (global route)
     - 0 (router); top_layer only in the sign-off's check
     - 2,988,970 final (sign-off figure)
   * - route-10
     - route-9 with the local ECO's capture round, GDS and sign-off without DRC
     - -0.355 sign-off, slow
     - -4.0 sign-off, slow
     - 131,618 final
     - +0.050 every mode and corner
     - 0 (global route)
     - 0 (router); top_layer only in the sign-off's check
     - 2,989,560 final (sign-off figure)
   * - route-11 (tried)
     - route-10 with a fourth local ECO round that removes rebuffer strings; not released
     - -0.010 sign-off, slow, with 4 merged nets left unrouted
     - -0.02 sign-off, slow
     - not counted
     - +0.050 every mode and corner
     - 0 (global route)
     - 4 nets unrouted (sign-off parasitics check)
     - not counted
   * - route-12
     - route-10 with the final ECO's four rounds, GDS and sign-off
     - +0.080 sign-off, slow
     - 0
     - 131,754 final
     - +0.050 every mode and corner
     - 0 (global route)
     - 0 (router), DRC deck clean; top_layer only in the sign-off's check
     - 2,991,090 final (sign-off figure)
   * - clock-eco-1 (tried)
     - route-12's final ECO database with a clock-balancing round in seven versions; not released
     - +0.043 flow, slow (the version with the smallest skew, 1.069 ns)
     - 0 flow
     - not counted
     - -0.158 on 59 endpoints, flow
     - 0 (global route)
     - not run
     - not counted
   * - rebuild-1
     - make signoff from a clean checkout of route-12's flow (6fd4769): GDS and the whole sign-off; not released (one LVS short at a Via1 pair)
     - +0.093 sign-off, slow
     - 0
     - 131,674 final
     - +0.051 every mode and corner
     - 0 (global route)
     - 0 (router), DRC deck clean; LVS 1 short; top_layer only in the sign-off's check
     - 2,990,793 final (sign-off figure)
   * - cts-4 (tried)
     - clock-tree stage from the clean rebuild's placement with core_clk balanced on global-route parasitics (skew 0.613 ns at global route); not released
     - -1.93 at global route, slow
     - -302.6 at global route
     - not counted
     - -0.47 at global route
     - not recorded
     - not run
     - not counted
   * - cts-5 (tried)
     - designed core_clk distribution, first build: trunk, chains to 24 taps, fixed depth below each (skew 0.647 ns at global route)
     - -1.26 at global route, slow
     - -308.4 at global route
     - not counted
     - -0.13 at global route
     - not recorded
     - not run
     - not counted
   * - cts-6 (tried)
     - gates driving their leaves directly (skew 1.004 ns at global route)
     - -1.41 at global route, slow
     - -321.9 at global route
     - not counted
     - -0.25 at global route
     - not recorded
     - not run
     - not counted
   * - cts-7 (tried)
     - element buffers back, trim stages on global route (skew 0.413 ns, latest 3.670 ns)
     - -1.30 at global route, slow
     - -257.0 at global route
     - not counted
     - -0.30 at global route
     - not recorded
     - not run
     - not counted
   * - cts-8 (tried)
     - repeaters per 900 um, gate cell as stand-in (skew 0.431 ns, latest 3.393 ns at global route)
     - -1.37 at global route, slow
     - -268.0 at global route
     - not counted
     - -0.25 at global route
     - not recorded
     - not run
     - not counted
   * - cts-9 (tried)
     - cts-8 with a second buf_4 in the spi_miso flop's clock branch (spi_sck skew 0.645 ns at global route)
     - -1.45 at global route, slow
     - -270.3 at global route
     - not counted
     - -0.24 at global route
     - not recorded
     - not run
     - not counted
   * - cts-10 (tried)
     - cts-9 with a second buffer ahead of spi_sck's rising group; core_clk 2.962 to 3.397 ns, skew 0.436 ns, spi_sck 0.571 ns at global route; the flow's clock-tree stage
     - -1.37 at global route, slow
     - -261.7 at global route
     - not counted
     - -0.19 at global route
     - not recorded
     - not run
     - not counted
   * - via-1 (tried)
     - route and ECO stages of rebuild-1 again with Via1 cuts held 0.23 um apart: 0 router violations, the short's pair 0.255 um apart
     - -1.827 route, -0.949 ECO (placement-repair figures of the stages)
     - -37.1 route, -17.4 ECO
     - not counted
     - -0.073 route, -0.243 ECO
     - 0
     - 0 router violations
     - not counted
   * - rc-1 (cut)
     - clean make signoff of c3dd4e1 with the designed clock tree and the Via1 rule; route stage done (core_clk 2.676 to 3.194 ns, skew 0.518 ns) and the ECO stage (setup -1.626 ns, TNS -68.15, hold +0.028 ns); cut in the first local ECO round, and its build folder was lost with the machine it ran on; the RTL mends that followed replace it; record in cts-5.rst
     - -2.172 routed, before the ECO stages
     - -85.7
     - not counted
     - +0.021
     - 0
     - 0 router violations
     - not counted
   * - rc-2 (stopped)
     - clean make signoff of 9f74c53, the RTL with the mends of mend-1; placed at -0.010 / +3.519 / +0.443 ns (ideal clocks, TNS -0.03); stopped in its ECO stage, since every routed miss was the tracker's message-end logic; record in rc-2.rst
     - -3.758 routed
     - -287.3
     - not counted
     - +0.008
     - 0
     - 0 router violations
     - not counted
   * - rc-3
     - clean make signoff of 5caa308, with the tracker's message-end mask a stage later, over three sessions from one build folder; global route 0 overflow (26.65%); routed -2.575 ns; ECO stage -2.629 ns; its first local ECO round left 41 clock trunk nets open and ran again with the ECO scripts of 58b5cca; after the local and final ECO rounds -0.093 ns on one path, which the last ECO stage of aadf0c4 buffered; final database +0.020 ns, hold +0.069 ns; whole sign-off run SIGNOFF FAIL with 27 checks passed (DRC, LVS, gate-level bench and mutants among them), routing open on its tool: item, the TCP latency goal open and the record failed on figures recorded at route-12; clock trees and scan shift pass; record in rc-3.rst
     - -0.577 / +3.488 / +0.666 placed; -2.629 after the ECO stage; +0.020 final (flow's extraction)
     - -6.887 placed; -203.1 after the ECO stage; 0 final
     - 133,622 final
     - +0.069
     - 0
     - 0 router violations; DRC pass
     - 2,970,002
   * - rc-4
     - clean make signoff of the RTL with the mends of mend-2 (b1e1b56 onward), the flow of rc-3; first start stopped at placement on the reset synchronizer's data pin, constrained in b1e1b56; global route 0 overflow (26.34%); routed -2.546 ns, hold +0.004 ns; ECO stage -2.421 ns, hold +0.037 ns, 0 router violations; first local ECO round -2.642 ns (TNS -112.6 ns, 74 rebuffer cells in series on the tracker's slot_free path), second -2.638 ns, hold +0.048 ns; third (capture) hold +0.053 ns; first final ECO round -4.614 ns after removing 258 rebuffer cells, -4.095 ns with repeaters on the merged nets (7e87802): the tracker's slot paths cross a 1.2 to 1.4 mm gap three times in this placement, so the run was stopped there; record in rc-4.rst
     - -1.088 / +4.344 / +0.720 placed; -2.705 after repair at global route; -2.546 routed; -2.421 after the ECO stage; -4.095 after the first final ECO round (flow's extraction)
     - -30.8 placed; -144.0 routed; -172.4 after the ECO stage; -171.2 after the first final ECO round
     - 118,200 placed
     - +0.053
     - 0
     - 0 router violations
     - 2,561,007 placed
   * - rc-5
     - clean make signoff of the RTL of rc-4 with timing-driven placement (cfb7079), repeaters in the final ECO (7e87802) and no flow hold check from scan_en in func (b9addfb), after a first start whose hold repair after the clock tree did not end a pass on 16,704 scan enable pins; global route 0 overflow (24.15%); routed -0.690 ns, hold +0.009 ns, 0 router violations; ECO stage -0.003 ns; +0.040 ns and hold +0.056 ns after the first local ECO round and through the second final ECO round, 0 router violations, no antenna violation; the same figures again in two rebuilds from an empty folder, the second through its third final ECO round (hold +0.056 ns, capture +6.470 ns); the folder was lost with the machine in the fourth final round and the run is not continued; record in rc-5.rst
     - -0.027 / +3.182 / +0.718 placed; -1.010 after the clock trees; -0.436 after repair at global route; -0.690 routed; +0.040 after the second final ECO round (flow's extraction)
     - -0.027 placed; -37.3 routed; 0 after the first local ECO round
     - 117,557 placed
     - +0.056
     - 0
     - 0 router violations
     - 2,523,794 placed
   * - rc-6
     - clean make signoff of the RTL with the tracker's age steps (d508c70); first start stopped at the clock trees' legalization (21 host head buffer cells), then the legalizer's reach was widened (d63956e); second start one global-route overflow after 30 rounds, 0 after 39 in a copy (99b794a, 26.42%); third start lost with the machine at capture-mode hold; not continued; record in rc-6.rst
     - +0.019 / +3.632 / +0.836 placed; -0.779 at global route before repair
     - 0 placed
     - 125,199 placed
     - not recorded
     - 0 (copy with 100 rounds)
     - not run
     - not recorded
   * - rc-7
     - make gds of the RTL of c87e242 (both age-step mends) with the placer's density cap (b7a83e6); first start stopped at the clock trees' legalization after hold repair (9 host head buffer flops), second start lost with the machine after its ECO stage; third start from an empty folder repeated every figure compared; global route 0 overflow (25.39%); routed -0.166 ns, hold -0.016 ns; ECO stage -0.021 ns, hold +0.044 ns; +0.021 ns and hold +0.051 ns after the local and the four final ECO rounds, 0 router violations, no antenna violation; record in rc-7.rst
     - +0.104 / +4.495 / +0.859 placed; -1.077 after the clock trees; -0.753 after repair at global route; -0.166 routed; -0.021 after the ECO stage; +0.021 after the final ECO rounds (flow's extraction)
     - 0 placed; -1.103 routed; -0.021 after the ECO stage; 0 after the local ECO rounds
     - 125,437 placed
     - +0.051
     - 0
     - 0 router violations
     - 2,620,964 placed
   * - rc-8
     - make gds of commit 4cd51dc (rc-7's RTL, constraints and flow) from an empty folder, continued by make signoff from its kept stages; every figure through the fourth final ECO round equal to rc-7's; route stage 7,584 s and ECO stage 11,113 s on a slower machine; bench on the synthesized netlist 48 of 48 runs pass; last ECO stage with nothing left to buffer (+0.021 ns, hold +0.051 ns) finishing stage and GDS with seal ring and fill done; whole sign-off run started, not ended at the record; utilization at the floorplan 54.02%, missed; record in rc-8.rst
     - +0.104 / +4.495 / +0.859 placed; -0.753 after repair at global route; -0.166 routed; -0.021 after the ECO stage; +0.021 after the final ECO rounds (flow's extraction)
     - 0 placed; -1.103 routed; -0.021 after the ECO stage; 0 after the local ECO rounds
     - 125,437 placed
     - +0.044 after the ECO stage; +0.051 after the final ECO rounds
     - 0
     - 0 router violations
     - 2,620,964 placed
   * - rc-9
     - make signoff of commit ac386ff (rc-8's RTL, constraints and flow) from an empty folder after rc-8's folder was lost with its machine; every figure compared equal to rc-8's; route stage 7,188 s, ECO stage running at the record; record in rc-9.rst
     - +0.104 / +4.495 / +0.859 placed; -0.753 after repair at global route; -0.166 routed
     - 0 placed; -1.103 routed
     - 125,437 placed
     - -0.016 routed
     - 0
     - 0 router violations
     - 2,620,964 placed
   * - rc-10
     - rc-8's flow with the tie cells shared at the floorplan (c5fcca2); utilization at the floorplan 51.96%; stopped in its route stage because its timing fell apart; record in rc-10.rst
     - -0.334 / +3.397 / +0.440 placed; -2.420 after repair at global route
     - -2.704 placed
     - 125,720 placed
     - +0.051 at global route
     - not run
     - not run
     - 2,623,343 placed
   * - rc-11
     - rc-8's flow with the tie cells made after global placement (4bc174a); utilization at the floorplan 51.67%; clock-tree legalization failed on 84 head buffer cells; record in rc-11.rst
     - +0.122 / +2.874 / +0.619 placed
     - 0 placed
     - 125,583 placed
     - not run
     - not run
     - not run
     - 2,621,458 placed

Records: ``place-1-3.rst`` covers the first three placements of the whole RTL, ``place-4.rst`` the first placement with timing repair, ``fifo-depth-4.rst`` the bench
trial that set ``FIFO_DEPTH``, and ``reset-sim.rst`` the four-state reset simulation and its bad input, ``place-5-8.rst`` the pipeline stages
that took placed core_clk from -4.08 to about -2.2 to -3.1 ns, ``route-1.rst`` the first clock tree and global
route, ``place-9.rst`` the placement of the merged fixes for the second review, ``route-2.rst`` its clock tree and
global route, ``place-10.rst`` the placement after the tracker and builder enables were registered, ``cts-1.rst`` the
clock trees designed against their targets on that placement, ``place-11.rst`` the placement of the units' second
round of timing and size work with shared tie cells, ``grid-1.rst`` the power grids compared on a power estimate,
``gatesim-1.rst`` the bench on the synthesized netlist and the arbiter fault it found, ``route-3.rst`` the clock
tree and global route of the merged unit work, ``cts-2.rst`` the clock trees redesigned on that run's placement, ``place-12.rst`` the landing checks' placements of the
units' third round (place-12 and place-13), ``place-14.rst`` the soft blockages over the SRAM channels, ``cts-3.rst`` why the core_clk tree of main's placement
is unbalanced between gated and ungated registers, ``route-4.rst`` the first detailed route of the whole chip, its ECO and GDS, ``route-5.rst`` the first layout of the frozen RTL, its ECO tries and its sign-off, ``route-6.rst`` the sign-off's corner scaling in the flow and the ECO that routes again, and ``route-8.rst`` the balanced core_clk tree, the SRAM read registers at their pins and the timing-driven placement that was tried and left off, ``route-9.rst`` the local ECO of routes 9 to 11, which keeps the routed wires, ``route-12.rst`` the final ECO, which closes setup, slew and clock slew, ``clock-eco-1.rst`` the clock-balancing
ECO tried on route-12's routed database, ``rebuild-1.rst`` the first ``make signoff`` from a clean checkout, ``cts-4.rst`` core_clk balanced on global-route parasitics at the
clock-tree stage, ``cts-5.rst`` the designed core_clk distribution in its versions cts-5 to cts-10, ``via-1.rst`` the router's Via1 spacing rule, ``mend-1.rst`` the RTL defects and constraint budgets mended before rc-2, ``rc-2.rst`` the first layout of the mended RTL and the tracker path that stopped it, ``rc-3.rst`` the layout of the mended RTL, with the open trunk nets of the local ECO, the spi_sck skew, the
overflow-entry gate enables, the ECO rounds to its final database and its whole sign-off run, ``mend-2.rst`` the four
RTL defects mended after rc-3, ``rc-4.rst`` the first layout of that RTL and the placement split that stopped it, and
``rc-5.rst`` its layout with timing-driven placement, ``rc-6.rst`` the layout of the RTL with the tracker's age steps and the legalizer's reach, ``rc-7.rst`` the layout of the RTL with both age-step mends and the placer's density cap, ``rc-8.rst`` that layout built again, ``rc-9.rst`` the same layout built a third time, ``rc-10.rst`` the tie cells shared at the floorplan for the utilization target, and ``rc-11.rst`` the tie cells made after global placement.
