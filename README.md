# Chaves-SFE

Chaves-SFE is a SOME/IP and DoIP service filter and response generator chip in IHP SG13G2. It sits between three
100BASE-T1 PHYs and the MAC of a zonal controller on four RMII ports, answers routine service traffic from
templates (SOME/IP requests, SOME/IP-SD subscriptions, DoIP requests and TCP connections on its served ports),
copies host events to their subscribers and passes everything else to the host. The core runs at 120 MHz on one
32-bit word a cycle, with ten SRAMs and a pad ring. The RTL is SystemVerilog; the flow is OpenROAD-flow-scripts
through synthesis, then the project's own OpenROAD stages.

![Placed chip](runs/place_2026-12-22.png)

This release reaches a placed chip (run place-4, commit of this README). It is **not signed off**: clock trees, routing, GDS, power and the whole
sign-off run come next, and placed timing misses its bar (see below).

## Targets and results

| Target | Specification | Result | Run |
|---|---|---|---|
| Bench on the RTL, eleven runs | BENCH PASS | all pass | `make bench`, commit of this README |
| Cycles per minimum-size frame | at most 40 | 23 | test=workload |
| Response latency, first word to transmit | at most 12 core cycles | 19 at the pins (open) | test=workload |
| Mutants caught | 85% of 30, 70% of 20 in control | 21 of 30 (70%, open), control bar met | `make bench-mutants`, commit e73835b |
| Instances | about 32,000 (estimate) | 78,247 cells at synthesis, 111,162 placed (open) | place-4 |
| Core utilization at the floorplan | 52% | 54.1% (63.3% placed) | place-4 |
| Die and core | die width from the 29 south pads | die 2960 x 3185 um, core 2250 x 2472 um | place-4 |
| Placed setup slack, slow corner, ideal clocks | core_clk no worse than -0.42 ns | core_clk -4.08 ns (open), ref_clk +3.40 ns, spi_sck +1.08 ns | place-4 |
| Early sign-off of constraints on the placed database | pass | SIGNOFF PARTIAL, lock, sdc, constrained and exceptions pass | `make early` |
| Four-state reset simulation | no unknown output | pass | `make reset-sim` |
| Setup uncertainty 3%, hold 50 ps, 5% OCV | in the SDC | set in every mode | `sdc/` |
| RMII, SPI port budgets | at the pins | in the SDC, not yet timed with a clock tree | |
| Insertion delay 3.5 ns, core skew 0.6 ns | | not reached (no clock tree yet) | |
| Static IR drop 24 mV, 18 mV at clock buffers | at 1.25 x virus power | not reached | |

## What is open

Every miss stands in `signoff/pending` with its figure. In short: placed timing on core_clk, the response
latency goal, the mutant score, the cell count against the estimate, and the TCP tracker rules, which follow the
interface specification rather than six decisions of the Murphi segment model. Nothing after placement has run.

## Using the repository

The project needs the machine's `signoff` command (the sign-off), OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, the IHP SG13G2 kit in `$PDK_ROOT`, and
`rumur` for `make model`.

| Command | What it does |
|---|---|
| `make ci` | The test command: model self-tests, four-state reset simulation, bench with mutants, flow through placement, early sign-off and the floorplan check |
| `make bench` | `signoff run signoff/sfe_chip.toml --only lock,design,bench` |
| `make place` | Synthesis, floorplan, pads, macros, scan, power grid, placement under `build/flow/` |
| `make early` | Early sign-off of the constraints on the placed database |
| `make model` | Murphi models of the TCP tracker (outside CI) |
| `make signoff` | The whole sign-off run |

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
