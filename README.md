# Chaves-SFE

Chaves-SFE is a SOME/IP and DoIP service filter and response generator chip in IHP SG13G2. It sits between three
100BASE-T1 PHYs and the MAC of a zonal controller on four RMII ports, answers routine service traffic from
templates (SOME/IP requests, SOME/IP-SD subscriptions, DoIP requests and TCP connections on its served ports),
copies host events to their subscribers and passes everything else to the host. The core runs at 120 MHz on one
32-bit word a cycle, with ten SRAMs and a pad ring. The RTL is SystemVerilog; the flow is OpenROAD-flow-scripts
through synthesis, then the project's own OpenROAD stages.

![Routed chip (run route-4)](runs/route_2026-12-23.png)

This release reaches the first detailed route of the whole chip without a routing violation (run route-4), on the
units' third round of RTL. It is **not signed off**. The routed chip was taken through the ECO stage and the GDS
as the branch `layout-1` (commit 56eee29), whose RTL is that of 068bf93, and a sign-off run was started on it
(runs/route-4.rst gives the checks that had ended). After it, two tracker
faults in the port-reset handling were found by new bench runs and fixed, and the RTL is frozen at e5c0c65. The
outline is fixed at that freeze (core 2250 x 2888 um, die 2960 x 3598 um), so the next layout differs from
route-4's (core 2250 x 2778 um, die 2960 x 3492 um).

## Targets and results

| Target | Specification | Result | Run |
|---|---|---|---|
| Bench on the RTL, twelve runs | BENCH PASS | all pass (378 s of runs against the 40 s guideline) | `signoff run ... --only design,bench`, e5c0c65 |
| Bench on the synthesized netlist | BENCH PASS from every start | all eleven runs of the time pass | gatesim-1 |
| Line and branch coverage | 90% each | lines 97.9%, branches 96.4% | `make bench-mutants`, 8796260 |
| Cycles per minimum-size frame | at most 40 | 23 | test=workload |
| Response latency, first word to transmit | at most 12 core cycles | 12 (RESP_LATENCY, checked against the pins) | test=workload |
| Mutants caught | 85% of 30, 70% of 20 in control | 26 of 30, 18 of 20 | `make bench-mutants`, 8796260, 2585 s on 6 threads |
| Synthesized cells | at most 96,000 (1.5 x the planned 64,000) | 94,791, 116,687 placed | route-4 |
| Instances | about 32,000 (estimate) | 94,791 at synthesis (open) | route-4 |
| Core utilization at the floorplan | 52% | 54.1% on route-4's outline; the frozen outline is sized for 52% | route-4, `scripts/utilization.py` |
| Die and core | die width from the 29 south pads | route-4: die 2960 x 3492 um, core 2250 x 2778 um; frozen: die 2960 x 3598 um, core 2250 x 2888 um | route-4, a4b03db |
| Placed setup slack, slow corner, ideal clocks | core_clk no worse than -0.42 ns | core_clk -0.008 ns, ref_clk +2.68 ns, spi_sck +0.38 ns | route-4 |
| Insertion delay 3.5 ns, core skew 0.6 ns | from each clock pad | core_clk 2.87 to 3.75 ns, skew 0.88 ns (open, placement estimate) | cts-3 |
| spi_sck branch to the spi_miso flop | at most 0.8 ns | 0.21 ns (placement estimate) | cts-3 |
| Global routing on Metal2 to Metal5 | no overflow | 0 overflows, 15.84 m of wire | route-4 |
| Detailed routing | no violation | 0 violations after 9 iterations (1 h 49 min on 8 threads) | route-4 |
| Routed setup and hold, every mode and corner | not negative | sign-off on layout-1: func slow setup -7.76 ns (1,227 endpoints), hold -0.30 ns; shift hold -2.03 ns; the flow's own session read +0.504 ns (open) | route-4 |
| Antennas | none | 151 nets, 169 pins after detailed routing (open) | route-4 |
| Static IR drop 19.2 mV a rail, 14.4 mV at clock buffers | at the workload's power | estimate 3.92 mV VDD, 3.78 mV VSS at an estimated 119 mW on the placed database | grid-1 |
| Early sign-off of constraints on the placed database | pass | pass | `make early` |
| Floorplan and scan targets | `make check-floorplan` | all held | `make check-floorplan` |
| Four-state reset simulation | no unknown output | pass | `make reset-sim` |

## What is open

Every miss stands in `signoff/pending` with its figure. In short: the core_clk tree's insertion and skew, the
antennas on the detailed wires, every sign-off item that needs the final layout of the frozen RTL, the utilization
and outline of the next layout, and the size of the design against the estimate.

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
| `make cts`, `make route`, `make gds` | Clock trees, capture-mode hold repair, routing with its ECO, fill, seal ring and GDS under `build/flow/` |
| `make signoff` | GDS, then the whole sign-off run and the project's own checks (`make checks`) |
| `make ir-estimate` | Power estimate and static drop of both rails on the placed database (an estimate, not the sign-off IR run) |
| `make checks` | Scan shift through every chain, clock insertion and skew, utilization, IR drop at the clock buffers with pad currents |
| `make handoff` | Hand-off views (GDS, LEF, Liberty by corner, netlist, SPEF, SDC) |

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
