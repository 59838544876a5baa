# Chaves-SFE

Chaves-SFE is a SOME/IP and DoIP service filter and response generator chip in IHP SG13G2. It sits between three
100BASE-T1 PHYs and the MAC of a zonal controller on four RMII ports, answers routine service traffic from
templates (SOME/IP requests, SOME/IP-SD subscriptions, DoIP requests and TCP connections on its served ports),
copies host events to their subscribers and passes everything else to the host. The core runs at 120 MHz on one
32-bit word a cycle, with ten SRAMs and a pad ring. The RTL is SystemVerilog; the flow is OpenROAD-flow-scripts
through synthesis, then the project's own OpenROAD stages.

![Routed chip (run route-12, RTL before the mends of run mend-1)](runs/route-12_2026-12-25.png)

The RTL at this commit is the frozen RTL (e5c0c65) with the mends of run mend-1 (runs/mend-1.rst): seven functional
defects, a reset hazard at the SRAM inputs and a port that a short template could stop are mended, each with a bench
check that failed before its mend. The SPI inputs are now timed against the falling edge of spi_sck, and scan_en in
the capture mode. This RTL has **no signed-off layout yet**. The first clean `make signoff` of the mends (run rc-2,
runs/rc-2.rst) routed without overflow or router violations but missed setup by 3.76 ns in the tracker's new
message-end logic, which now works a stage later. The clean `make signoff` of this RTL (run rc-3, runs/rc-3.rst)
routed without router violations and reached the local ECO, where two faults of the ECO scripts showed up: the
rounds left the clock trunk's double-width nets open, and spi_sck spread over 0.64 ns. Both are mended (commit
58b5cca), and rc-3 runs again from its kept ECO stage. Its first local ECO round, with no open net, left setup at
-0.902 ns on a string of rebuffer cells in the builder's queue, which the final ECO is written to remove. The
layout figures in the table come from route-12, the last layout that went through a whole sign-off run, unless a
row names rc-3. Route-12 is of the RTL before the mends, so those figures show what the flow reached and are not
figures of this RTL. Route-12 was not signed off either: its core_clk tree spread its registers over 1.13 ns against
the 0.6 ns skew target and reached 3.65 ns against the 3.5 ns insertion target. Its flow, whose clock-tree stage
used the tree builder with patches and delay stages, is the one of commit 6fd4769: `make signoff` at that commit
rebuilds run rebuild-1, the clean build of route-12's flow, RTL and constraints (route-12 itself ran some stages on
4 threads, so it is not repeated exactly).

## Targets and results

| Target | Specification | Result | Run |
|---|---|---|---|
| Bench on the RTL, twelve runs | BENCH PASS | all pass (17 of 17 items) | `make bench`, 5caa308 |
| Bench on the synthesized and final netlists | BENCH PASS from every start | synthesized netlist of the mended RTL at 9f74c53: all twelve runs pass from three random starts and from all ones (12 of 12 synth items); final netlist not yet built. Route-12 (earlier RTL): 24 of 24 items | rc-2 synthesis (9f74c53) with `signoff --only gatesim`; route-12 (earlier RTL), sign-off gatesim |
| Final netlist against the RTL | proved, or matched over random cycles | pass (6 of 6 items); the final netlist is also proved equal to the synthesized one (equiv, 6 of 6) | route-12 (earlier RTL), sign-off rtl and equiv |
| Line and branch coverage | 90% each | lines 98.4%, branches 97.3% | `make bench-mutants`, 5caa308 |
| Cycles per minimum-size frame | at most 40 | 23 | `make bench`, 5caa308, test=workload |
| Response latency, first word to transmit | at most 12 core cycles | UDP requests 12; requests over a served TCP connection 27, **missed** | `make bench`, 5caa308, test=workload |
| Mutants caught | 85% of 30, 70% of 20 in control | 26 of 30, 18 of 20 (the same six survivors, tb/README.rst) | `make bench-mutants`, 5caa308 |
| Instances | about 32,000 (the requirements' estimate); planned 95,000 logic cells, at most 190,000 | 96,666 logic cells at synthesis (rc-3); 136,852 placed with the trees, repairs and diodes in rebuild-1 (earlier RTL, 95,142 at synthesis). The tracker's per-row valid, tag and age flops with their compares and the 44-word host head buffer, both fixes of plan review cases, make most of the difference from the estimate | rc-3 synthesis, rebuild-1 sign-off |
| Core utilization at the floorplan | 52% | 52.06%, 65.82% on the final database | route-12 (earlier RTL), `scripts/utilization.py` |
| Die and core | die width from the 29 south pads | die 2960 x 3598 um, core 2249.76 x 2884.14 um | frozen outline, rc-3 floorplan |
| Placed setup slack, slow corner, ideal clocks | core_clk no worse than -0.42 ns | core_clk -0.577 ns (TNS -6.9 ns, a builder queue path), missed; ref_clk +3.488 ns, spi_sck +0.666 ns (inputs against the falling edge) | rc-3 placement |
| Insertion delay 3.5 ns, core skew 0.6 ns | from each clock pad | route stage of rc-3: core_clk 2.753 to 3.182 ns, skew 0.429 ns; ref_clk 0.391 ns; spi_sck 0.640 ns, missed; a trial round of the mended final ECO on that database passed (core_clk 0.431 ns, spi_sck 0.574 ns); scan_clk 1.179 ns, reported. Final database of route-12 (earlier RTL): core_clk 2.513 to 3.647 ns, skew 1.134 ns | rc-3 route stage and route-12 final, `scripts/clock_tree.py` |
| spi_sck branch to the spi_miso flop | at most 0.8 ns | 0.21 ns | route-12 (earlier RTL), `scripts/clock_tree.py` |
| Global routing on Metal2 to Metal5 | no overflow | 0 overflows, 15.59 m of wire | route-8 (earlier RTL) |
| Detailed routing | no violation | 0 after the route, the ECO and each round of the local and final ECOs; the sign-off's top_layer item counts the bond pads (open) | route-12 (earlier RTL), sign-off |
| Routed setup and hold, every mode and corner | not negative | setup +0.080 ns (func and mbist, slow), output setup +0.121 ns, hold +0.050 ns (fast); recovery, removal and pulse width pass | route-12 (earlier RTL), sign-off |
| Slew and capacitance | Liberty's limits | no pin over in any mode or corner | route-12 (earlier RTL), sign-off |
| Clock-pin slew at the typical corner | at most 150 ps | 117.17 ps, no pin over | route-12 (earlier RTL), sign-off |
| Antennas | none | none | route-12 (earlier RTL), sign-off |
| LVS | every pin and port on its net | pass (26 of 26 items, 4,190 s) | route-12 (earlier RTL), sign-off lvs |
| DRC | clean | pass, the whole deck (10,888 s; 739 Pad.fR markers inside the kit's IO cells, where a bond pad meets its cell, not counted by the check) | route-12 (earlier RTL), sign-off drc |
| Static IR drop, 19.2 mV a rail at the workload's power | 24 mV at 1.25 times | 5.41 mV on VDD (0.45%), 2.64 mV on VSS, at 85.69 mW | route-12 (earlier RTL), sign-off ir |
| IR drop at clock buffers | 14.4 mV (18 mV at 1.25 times) | 5.41 mV VDD, 2.64 mV VSS; 67.28 mA through the pads of each rail, equal to the power | route-12 (earlier RTL), `scripts/ir_clock.py` |
| Scan shift through every chain | every bit | four chains of 6,703 to 6,705 flops, no mismatch | route-12 (earlier RTL), `scripts/scan_sim.py` |
| Early sign-off of constraints on the placed database | pass | pass | `make early` |
| Floorplan and scan targets | `make check-floorplan` | all held | `make check-floorplan` |
| Four-state reset simulation | no unknown output after rst_n, with a frame in and out of every port | pass, 6 of 6 frames, no unknown sample in 61.1 us | `make reset-sim` |

## What is open

Every known miss stands in `signoff/pending` with its figure.

- The layout of this RTL. Run rc-3 (`make signoff` of commit 5caa308, resumed with the ECO scripts of 58b5cca)
  rebuilds every stage from synthesis with the mended RTL and constraints, the designed clock tree and the Via1 rule.
  Its placement misses the placed setup target (core_clk -0.577 ns against -0.42 ns with ideal clocks, in the
  response builder's queue). It routed with no overflow and no router violation, and the ECO stage left setup at
  -2.629 ns (TNS -203.1 ns) and hold at +0.042 ns, at the clock-gate enables of the message filter's overflow
  entries: the lower half of each entry has 8 to 13 gate clones spread over 1 mm, and the ECO stage buffered their
  enable nets while they had no wire. The first local ECO round sized those drivers on the extracted wires and left
  -0.902 ns (TNS -57.4 ns), hold +0.072 ns, worst in the builder's queue behind 30 rebuffer cells (runs/rc-3.rst).
  The other local and final ECO rounds, GDS, sign-off and project checks of rc-3 are still to come.
- Response latency over TCP (goal bench_response_cycles). A request that arrives over a served TCP connection takes
  27 core cycles to its first word in the TX FIFO, against 12. The tracker decides after the segment's last word: it
  reads the message header back from reassembly and looks the message up in series (plan, section "Response
  path"). UDP requests take 12. The design is kept, and the interface specification gives the figure for each kind.
- The core_clk tree's skew and insertion delay (project check). Route-12's tree came from the tree builder with
  patches and delay stages, and no tree of that kind met the skew (runs/cts-4.rst, runs/clock-eco-1.rst). The
  clock-tree stage now builds core_clk from the floorplan: a trunk from the pad to a root, chains of repeaters to one
  tap in each of 24 regions, so that no clock wire crosses an SRAM, a fixed depth below each tap, and trim stages set
  on global-route parasitics (plan, section "Clock distribution"; runs/cts-5.rst). In rc-3's route stage it gives
  core_clk 2.753 to 3.182 ns with 0.429 ns of skew and ref_clk 0.391 ns, inside the limits, and spi_sck 0.640 ns.
  The final ECO now feeds the spi_sck falling group one buffer earlier, which gave 0.574 ns in a trial round. No final
  database of this tree has been measured yet.
- LVS with the Via1 rule. Rebuild-1's LVS found one short where the router had put the Via1 cuts of two nets
  0.22 um apart, the kit's minimum, which the extraction that LVS uses joins into one contact. Every detailed route now
  holds Via1 cuts 0.23 um apart (`flow/scripts/via_spacing.tcl`, runs/via-1.rst). No LVS has yet run on a layout
  routed with the rule.
- The sign-off's routing check counts the 45 signal nets that end on the kit's bond pads (TopMetal2) as nets above
  Metal5, although no signal is routed there. That item stands in `signoff/pending` as a fault of the check, and the
  run's own wire-length figures stand in for it: 0 um of routed wire on TopMetal1 and TopMetal2.

Weaknesses that are known and not settled:

- The sign-off's power run counts 0.011 mW for the ten SRAMs, which is what the kit's Liberty characterizes, against
  9.5 mW in the plan's estimate of their access power. Even with that estimate added, the drop stays far inside its
  limits (5.30 mV at 85.67 mW in rebuild-1), but the IR maps carry the Liberty figure.
- The specification lets a SYN cut by a port reset hold its tag "a few core cycles", with no bound, so the bench
  accepts either outcome of a segment from another port in those cycles (tb/README.rst).
- rst_n still clears the units' other state asynchronously. When it falls within the setup and hold window of the
  registers that drive an SRAM, an enable can take its old value while an address or data register takes a new one.
  That window is the registers' own, far narrower than the macro's, and timing analysis does not check it.
- An in-order segment with a bad FCS writes its payload into its reassembly slot before the FCS is known, where the
  model writes nothing. Only an SPI read of the slot shows the difference.
- The four-state reset simulation carries frames in and out of every port but makes no lookup or response, so a
  flop without reset that reaches an output only through a response cannot fail it.
- The twelve bench runs take about 360 s together, against the sign-off command's guideline of 40 s, so gatesim and
  mutants are slow.

## Using the repository

The project needs the machine's `signoff` command (the sign-off), OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, the IHP SG13G2 kit in `$PDK_ROOT`, and
`rumur` for `make model`.

| Command | What it does |
|---|---|
| `make ci` | The test command: model self-tests, four-state reset simulation, bench with coverage and mutants, flow through placement, early sign-off and the floorplan check |
| `make bench` | `signoff run signoff/sfe_chip.toml --only lock,design,bench` |
| `make place` | Synthesis, floorplan, pads, macros, scan, power grid, placement under `build/flow/` |
| `make early` | Early sign-off of the constraints on the placed database |
| `make model` | Murphi models of the TCP tracker (outside CI) |
| `make cts`, `make route`, `make gds` | Clock trees, capture-mode hold repair, routing with its ECO, the three local and four final ECO rounds, fill, seal ring and GDS under `build/flow/` |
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
