# Chaves-SFE

Chaves-SFE is a SOME/IP and DoIP service filter and response generator chip in IHP SG13G2. It sits between three
100BASE-T1 PHYs and the MAC of a zonal controller on four RMII ports, answers routine service traffic from
templates (SOME/IP requests, SOME/IP-SD subscriptions, DoIP requests and TCP connections on its served ports),
copies host events to their subscribers and passes everything else to the host. The core runs at 120 MHz on one
32-bit word a cycle, with ten SRAMs and a pad ring. The RTL is SystemVerilog; the flow is OpenROAD-flow-scripts
through synthesis, then the project's own OpenROAD stages.

![Routed chip (run rc-3, the RTL before the mends of mend-2)](runs/rc-3_final_2026-12-27.png)

The RTL at this commit is the frozen RTL (e5c0c65) with the mends of runs mend-1 and mend-2 (runs/mend-1.rst,
runs/mend-2.rst) and the tracker's age-step mends of commits d508c70 and c87e242. Ten functional defects, the reset
hazard at the SRAM inputs (mended in two steps), an SRAM assertion that failed under a C++-driven clock and a port
that a short template could stop are mended, each with a check that failed before its mend, and the SPI inputs and
scan_en are timed in every mode. The tracker takes each connection age step within a few hundred core cycles of
its tick at any traffic, also after a bad frame that ends at a PHY port's word 8 or 9, and passes over the rows and
slots that segments in flight hold (test=tcp, Testbench of sfe_chip, section Runs).

The chip is **not signed off**. The last finished layout, with a GDS and a whole sign-off run, is run rc-3
(runs/rc-3.rst) of commit 6f20f84, the RTL with the mends of mend-1 only. Its whole sign-off run (signoff 1.6d,
13,364 s) ended SIGNOFF FAIL. 27 checks passed, DRC, LVS and the gate-level bench among them. The routing item
stands in `signoff/pending` as a fault of the check, and the TCP response latency goal is the known miss below. The
record check failed because runs/signoff.csv still held route-12's figures, which the mends moved. Its clock trees,
scan chains, utilization and IR drop at the clock buffers pass the project's checks.

Run rc-7 (runs/rc-7.rst) laid out the RTL of commit c87e242, which is this commit's RTL, with the flow of this
commit, at 8 threads from an empty build folder. Its third start was routed with 0 router violations and closed
setup (+0.021 ns) and hold (+0.051 ns) in the flow's extraction through its final ECO rounds, with no antenna
violation, but its build folder was lost during the finishing stage. Run rc-8 (runs/rc-8.rst) built that layout
again and gave rc-7's figures at every stage. Its last ECO found no failing path, and its finishing stage and GDS
with seal ring and fill were done, but its build folder was lost with its machine before its whole sign-off run
ended, so that layout has no sign-off verdict and no clock, scan or IR check of the project. Run rc-9
(runs/rc-9.rst) builds it a third time by `make signoff` from an empty folder, and every figure compared so far
equals rc-8's. Runs rc-10 and rc-11 (runs/rc-10.rst, runs/rc-11.rst) tried two ways of taking the tie cells out
of the floorplan database for the utilization target. Rc-10 lost 1.7 ns at global route and rc-11 could not
legalize its clock trees, so neither is in the flow. Rows below name the run of each figure. The RTL figures are
of this commit. The layout figures after global routing are mostly of rc-3, so they show what the flow reached
on older RTL and are not figures of this RTL.

## Targets and results

| Target | Specification | Result | Run |
|---|---|---|---|
| Bench on the RTL, twelve runs | BENCH PASS | all pass (17 of 17 items) | `make bench-mutants`, 736e51e |
| Bench on the synthesized and final netlists | BENCH PASS from every start | this RTL's synthesized netlist: all twelve runs from three random starts and from all ones (12 items, 1,515 s); its final netlist not yet built, so the check has no verdict. rc-3 (RTL of mend-1): 24 of 24 items on both netlists | rc-8 `signoff run --only gatesim`, rc-3 sign-off gatesim |
| Final netlist against the RTL | proved, or matched over random cycles | rc-3 (RTL of mend-1): pass (6 of 6 items); the final netlist is also proved equal to the synthesized one (equiv, 6 of 6) | rc-3, sign-off rtl and equiv |
| Line and branch coverage | 90% each | lines 98.5%, branches 97.7% | `make bench-mutants`, 736e51e |
| Cycles per minimum-size frame | at most 40 | 23 | `make bench-mutants`, 736e51e, test=workload |
| Response latency, first word to transmit | at most 12 core cycles | UDP requests 12; requests over a served TCP connection 27, **missed** | `make bench-mutants`, 736e51e, test=workload |
| Mutants caught | 85% of 30, 70% of 20 in control | 27 of 30, 19 of 20 (one more proved equivalent); the four survivors are of the kinds in tb/README.rst | `make bench-mutants`, 736e51e |
| Instances | about 32,000 (the requirements' estimate); planned 95,000 logic cells, at most 190,000 | 103,531 logic cells with buffers and ties aside, 214,006 cells in all, in the sign-off's size check of this RTL's synthesized netlist (rc-8); 96,554 cells other than buffers at synthesis by the flow's count (rc-4); 138,555 placed cells on rc-3's final database in the sign-off's placement check. The tracker's per-row valid, tag and age flops with their compares and the 44-word host head buffer, both fixes of plan review cases, make most of the difference from the estimate | rc-8 sign-off size, rc-4 synthesis report, rc-3 sign-off placement |
| Core utilization at the floorplan | 52% | this RTL: 54.02% at the floorplan, outside the check's 1.0 points, **missed**, with one tie cell for each of 21,061 tied pins; 66.24% on the final database. With the tie cells shared at the floorplan 51.96%, but that placement lost 1.7 ns at global route (rc-10); with them made after global placement 51.67%, but the clock-tree stage could not legalize (rc-11). rc-3 (RTL of mend-1): 52.64%, 65.93% | rc-8 final, rc-10 and rc-11 floorplans, rc-3, `scripts/utilization.py` |
| Die and core | die width from the 29 south pads | die 2960 x 3598 um, core 2249.76 x 2884.14 um | frozen outline, rc-3 floorplan |
| Placed setup slack, slow corner, ideal clocks | core_clk no worse than -0.42 ns | rc-7, rc-8 and rc-9 (this RTL): core_clk +0.104 ns (TNS 0), ref_clk +4.495 ns, spi_sck +0.859 ns. rc-5: core_clk -0.027 ns (TNS -0.027 ns), ref_clk +3.182 ns, spi_sck +0.718 ns. rc-4 (same RTL, placement not timing-driven): -1.088 ns, missed | rc-9, rc-8, rc-7, rc-5 and rc-4 placement |
| Insertion delay 3.5 ns, core skew 0.6 ns | from each clock pad | core_clk 2.666 to 3.066 ns, skew 0.400 ns; ref_clk 2.062 to 2.439 ns, skew 0.377 ns; spi_sck 1.689 to 2.228 ns, skew 0.539 ns; scan_clk insertion 3.066 ns (skew 1.100 ns, reported) | rc-3 final, `scripts/clock_tree.py` |
| spi_sck branch to the spi_miso flop | at most 0.8 ns | 0.317 ns | rc-3 final, `scripts/clock_tree.py` |
| Global routing on Metal2 to Metal5 | no overflow | rc-7, rc-8 and rc-9: 0 overflows (25.39% of resources used); rc-5: 0 (24.15%); rc-3: 0 (26.65%) | rc-9, rc-8, rc-7, rc-5 and rc-3 route stage |
| Detailed routing | no violation | 0 after the route, the ECO and every ECO round; 0 opens and 0 shorts of 134,142 nets, 12.74 m of wire, none on TopMetal1 or TopMetal2; the sign-off's top_layer item counts the bond pads (open) | rc-3, sign-off routing |
| Routed setup and hold, every mode and corner | not negative | setup +0.043 ns in the core and +0.020 ns at scan_out[3] (func and mbist, slow), hold +0.069 ns (fast); recovery, removal and pulse width pass | rc-3, sign-off slack |
| Slew and capacitance | Liberty's limits | no pin over in any mode or corner | rc-3, sign-off electrical |
| Clock-pin slew at the typical corner | at most 150 ps | 60.2 ps, no pin over | rc-3, sign-off clocks |
| Antennas | none | none | rc-3, sign-off antenna |
| LVS | every pin and port on its net | pass (26 of 26 items, 7,543 s), 388,746 instances and 134,323 nets compared | rc-3, sign-off lvs |
| DRC | clean | pass, the whole deck: 863 KLayout rules and density (13,418 s) | rc-3, sign-off drc |
| Static IR drop, 19.2 mV a rail at the workload's power | 24 mV at 1.25 times | 3.71 mV on VDD (0.31%), 2.57 mV on VSS, at 78.54 mW | rc-3, sign-off ir and power |
| IR drop at clock buffers | 14.4 mV (18 mV at 1.25 times) | 3.14 mV VDD, 2.57 mV VSS; 61.36 mA through the pads of each rail, equal to the power | rc-3, `scripts/ir_clock.py` on the sign-off IR run |
| Scan shift through every chain | every bit | four chains of 6,803 to 6,804 flops, no mismatch | rc-3 final netlist, `scripts/scan_sim.py` |
| Early sign-off of constraints on the placed database | pass | pass (sdc 40 of 40, constrained 33 of 33, exceptions 3 of 3) | rc-7 placement, `signoff run --early` |
| Floorplan and scan targets | `make check-floorplan` | all held; four chains of 6,915 to 6,916 flops | rc-7 placement, `scripts/check_floorplan.py` |
| Four-state reset simulation | no unknown output after rst_n, with a frame in and out of every port | pass, 6 of 6 frames, no unknown sample in 61.1 us | `make reset-sim`, a140200 |

## What is open

Every known miss stands in `signoff/pending` with its figure.

- The layout of this RTL. Rc-7 and rc-8 closed setup and hold in the flow's extraction through their final ECO
  rounds (above), and rc-8 reached GDS, but both build folders were lost before a whole sign-off run ended. Rc-9
  builds the layout again from an empty folder. The whole sign-off run and the project's clock, scan and IR checks
  of its final database are still to come, and the last finished layout remains rc-3 of commit 6f20f84. On the
  machine of rc-8 and rc-9 the stages from synthesis to GDS took 41,013 s together (rc-8), and the whole sign-off
  run took 13,364 s on rc-3's faster machine, so a layout from an empty folder and its sign-off take more than one
  working session (an estimate from the flow's times). Every stage is kept by the hash of its inputs, so `make
  signoff` in a build folder that keeps its stages goes on from the last stage saved.
- Core utilization at the floorplan. On rc-8's databases `scripts/utilization.py` gives 54.02% (124,592 cells of
  2,197,452 um2 and 1,307,928 um2 of macros in a core of 6,488,623 um2) against the specification's starting 52%,
  outside its 1.0 points, so it fails (UTILIZATION FAIL). Of those cells, 21,061 are tie cells, one for each tied
  pin, which the placement stage shares down to about 3,800. The outline is held by the frozen die area and the
  pad ring. Two changes that take the per-pin tie cells out of the floorplan database were tried. Shared at the
  floorplan (51.96%), they cost 1.7 ns of core_clk slack at global route (rc-10). Made after global placement
  (51.67%), they left the head buffers packed too tightly for the clock tree's cells (rc-11), because the per-pin
  tie cells had also reserved that room. Neither is in the flow. The floorplan check in CI allows 3 points and
  passes.
- The clock-gate enables of the message filter's overflow entries. They were the slowest nets that rc-3's ECOs left
  (the lower half of each entry has 8 to 13 gate clones spread over 1 mm), and they were rc-5's worst endpoints
  (-5.005 ns) before the repair after its clock trees.
- The sign-off's record check. runs/signoff.csv holds route-12's figures, and the mends moved four of them beyond
  its 2% (rc-3: power 78.54 mW against 85.69, 293,380 timed endpoints against 261,370, 2,432 excepted endpoints
  against 2,356, 14 exceptions against 15). The size check of this RTL's synthesized netlist
  also gives 214,006 cells against 192,365 recorded (rc-8). They are recorded again from the whole sign-off run of
  this RTL's layout; the pending list holds the item until then.
- Response latency over TCP (goal bench_response_cycles). A request that arrives over a served TCP connection takes
  27 core cycles to its first word in the TX FIFO, against 12. The tracker decides after the segment's last word: it
  reads the message header back from reassembly and looks the message up in series (plan, section "Response
  path"). UDP requests take 12. The design is kept, and the interface specification gives the figure for each kind.
- The sign-off's routing check counts the 45 signal nets that end on the kit's bond pads (TopMetal2) as nets above
  Metal5, although no signal is routed there. That item stands in `signoff/pending` as a fault of the check, and the
  run's own wire-length figures stand in for it: 0 um of routed wire on TopMetal1 and TopMetal2 (rc-3, tried again
  with signoff 1.6d).

Weaknesses that are known and not settled:

- The sign-off's power run counts 0.011 mW for the ten SRAMs, which is what the kit's Liberty characterizes, against
  9.5 mW in the plan's estimate of their access power. Even with that estimate added, the drop stays far inside its
  limits (5.30 mV at 85.67 mW in rebuild-1), but the IR maps carry the Liberty figure.
- The specification lets a SYN cut by a port reset hold its tag "a few core cycles", with no bound, so the bench
  accepts either outcome of a segment from another port in those cycles (tb/README.rst).
- The core_clk resets assert at a core_clk edge, two or three cycles after rst_n falls, so nothing in front of an
  SRAM changes between edges. The clears then act through the flops' clear-to-output arcs, which timing analysis
  leaves untimed, so that the cleared state reaches an SRAM input register only after its hold time at the
  asserting edge rests on the delay of the reset tree, not on a check. The enables and writes take the synchronized
  reset as data, on timed paths.
- A runt SPI request can still arise if rst_n falls within a few hundred picoseconds of the spi_sck edge of a
  request point; a table write would then also need the core to take it before its reset asserts.
- At FIFO_DEPTH 4, which the plan allows, a forwarded frame that starts with a full head buffer could overflow its
  receive FIFO even behind a whole frame (plan, FIFO depth budget). The chip uses 8.
- The four-state reset simulation carries frames in and out of every port but makes no lookup or response, so a
  flop without reset that reaches an output only through a response cannot fail it.
- The twelve bench runs take about 681 s together (736e51e), against the sign-off command's guideline of 40 s, so
  gatesim and mutants are slow.
- The held tick of the subscription table can no longer be reached, since every scan ends before the next tick, and
  the 540-cycle scan bound rests on its derivation; the bench reached 526 cycles. The SPI writes that test=bist aims
  at rows held by the scan, and the resets of test=reset_sweep, are timed from a measurement in a scratch build, and
  nothing in the bench checks that they still meet their window after a change of latency.

## Using the repository

The project needs the machine's `signoff` command (the sign-off), OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, the IHP SG13G2 kit in `$PDK_ROOT`, and
`rumur` for `make model`.

| Command | What it does |
|---|---|
| `make ci` | The test command: model self-tests, four-state reset simulation, bench with coverage and mutants, flow through placement, early sign-off and the floorplan check |
| `make bench` | `signoff run signoff/sfe_chip.toml --only lock,design,bench` |
| `make sram-assert` | The SRAM input assertions under a C++-driven clock: the SRAM wrapper with good and bad inputs, and sfe_core with every SRAM written and rst_n dropped against each write |
| `make place` | Synthesis, floorplan, pads, macros, scan, power grid, placement under `build/flow/` |
| `make early` | Early sign-off of the constraints on the placed database |
| `make model` | Murphi models of the TCP tracker (outside CI) |
| `make cts`, `make route`, `make gds` | Clock trees, capture-mode hold repair, routing with its ECO, the three local and four final ECO rounds and the last ECO, fill, seal ring and GDS under `build/flow/` |
| `make signoff` | GDS, then the whole sign-off run and the project's own checks (`make checks`) |
| `make ir-estimate` | Power estimate and static drop of both rails on the placed database (an estimate, not the sign-off IR run) |
| `make checks` | Scan shift through every chain, clock insertion and skew, utilization, IR drop at the clock buffers with pad currents |
| `make handoff` | Hand-off views (GDS, LEF, Liberty by corner, netlist, SPEF, SDC) |

Every flow stage runs on 8 threads, pinned in `flow/Makefile.inc` whatever the command line says, because the
detailed placer and the router give slightly different results at different thread counts. `make signoff` runs the
sign-off command with 6 jobs (`SIGNOFF_JOBS`), which peaks near 44 GB, so it needs the machine to itself. Route-12
was built before the pin, with its placement and clock-tree stages on 4 threads and its ECO rounds run one by one,
so a rebuild does not repeat it. Every ECO round is now a make stage with hashed inputs. Two runs of the new
clock-tree stage at 8 threads on one placement gave identical databases (runs/cts-5.rst).

| Folder | Contents |
|---|---|
| `rtl/` | RTL, one module per file |
| `tb/`, `tests/` | Top-level bench, its case generator and case images |
| `model/` | Reference model and the Murphi models |
| `sdc/` | Constraints of the func, mbist, shift and capture modes |
| `flow/`, `scripts/` | Flow settings and stages, the project's own checks |
| `signoff/` | Sign-off configuration, locked limits, open items |
| `doc/` | Plan, interface specification, design review, integration notes |
| `runs/` | Runs table and run records |
