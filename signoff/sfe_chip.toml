include = "signoff/sfe_chip.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

# Corners, with the I/O cells' Liberty beside the core cells'
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# Modes
[[mode]]
name = "func"
sdc = ["sdc/sfe_func.sdc"]

[[mode]]
name = "mbist"
sdc = ["sdc/sfe_mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/sfe_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["sdc/sfe_capture.sdc"]

# Scan added by the flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chain wiring and lockup latches are inserted after synthesis; scan_out is tied low in the RTL"

# Lockup latches between the clock domains of a scan chain
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each holds the last bit of one clock domain's part of a chain for half a scan_clk period, so that the next domain's first flop captures it without a hold race"

# Clock-domain crossings
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_spi.*"]
modes = ["func", "mbist"]
reason = "the spi_sck flops are cleared while rst_n is low or spi_cs_n is high, with no synchronizer because spi_sck runs only during a transfer; rst_n rises only while spi_cs_n is high, so the release comes at spi_cs_n falling and is timed as recovery against spi_sck"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist"]
reason = "outside reset pin. It clears the ref_clk side of each port as it falls and is released there through a reset synchronizer. The core_clk domain takes it only as the data input of its reset synchronizers (reset_sync with SYNC_ASSERT: rst_n, first and second synchronizer flop, test-mode bypass mux, reset tree to the clears of the core_clk flops), so every core_clk reset asserts and releases at a core_clk edge and no flop in front of an SRAM input register changes between edges. The SRAM input registers take no clear: enables and writes are cleared from the synchronized reset at an edge, and address, data and mask have no reset, so an SRAM's inputs change only at a clock edge. The SPI held address, data and direction have no reset, so rst_n does not change a request that the core_clk side may still take before its reset asserts"

[[crossing]]
scheme = "reset"
from = ["u_core.u_csr.control[*]_reg"]
modes = ["func", "mbist"]
reason = "port soft resets from the register file, released into each port's ref_clk domain through a reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.g_mac[*].u_rx_fifo.read_gray[*]_reg", "u_core.g_mac[*].u_rx_fifo.write_gray[*]_reg", "u_core.g_mac[*].u_tx_fifo.read_gray[*]_reg", "u_core.g_mac[*].u_tx_fifo.write_gray[*]_reg"]
reason = "Gray-coded FIFO pointers, each bit through a two-flop synchronizer in the other clock's domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi.request_reg", "u_core.u_csr.spi_acknowledge_reg"]
reason = "request and acknowledge toggles of an SPI transaction, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_core.g_mac[*].u_rx_fifo.g_word[*].word[*]_reg", "u_core.g_mac[*].u_tx_fifo.g_word[*].word[*]_reg"]
reason = "FIFO words, read only at a read pointer that the synchronized write pointer has passed"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi.request_write_reg", "u_core.u_spi.request_address[*]_reg", "u_core.u_spi.request_data[*]_reg", "u_core.u_csr.spi_acknowledge_data[*]_reg"]
reason = "SPI request and read data, held from the toggle until its synchronized acknowledge"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "in test_mode every reset comes straight from rst_n through the synchronizer bypass, held inactive by the tester during shift"

# Port budgets that the specification leaves to the design
# The scan ports carry nothing in the functional modes. In the scan modes the tester changes every input a fifth of the 50 ns
# scan period after the clock edge at the pin and strobes every output a fifth of the period before the next edge.
[[timing.port]]
name = ["scan_in*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["func", "mbist"]
output_ns = [0.0, 0.0]

[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [10.0, 10.0]
output_ns = [0.0, 10.0]

# Board load at the output pads
# The 16 mA pads' Liberty limits stop below the 10 pF board load of the specification, while their delay tables reach
# it, so the outside pins are held to the tables' range.
[[timing.macro_pin]]
name = ["u_pad_*.u_cell/pad"]
reason = "the board's 10 pF at the RMII, SPI and scan outputs lies above the pads' Liberty capacitance limit and inside their tables"

# Power and IR drop of the workload run
# The grid is fed where its straps land on the pad ring's supply buses next to the supply pads, not over every strap.
# The points are generated by scripts/power_sources.py (make power-sources) from the placed database, since the
# grid does not change after the pdn stage. The ones below come from the pdn stage on the 2960 x 3598 um die of the frozen outline and
# must be generated again whenever the floorplan moves a pad, the core ring or a strap.
[power]
workload = "test=workload"

# Power is averaged over the second and third of the three virus periods of test=workload, when every receiver and
# transmitter runs at its steady rate. Most of the rest of the 731 us run loads tables over SPI with the ports idle.
# In a run of the bench on the RTL the four receivers start those periods together at 469.297 and 499.217 us, and
# the next period would start at 529.137 us. The bench prints no figure for these times yet.
from_ns = 469297
to_ns = 529137

sources.VDD = [["TopMetal2", 2660.000, 439.995], ["TopMetal2", 2660.000, 619.995], ["TopMetal2", 1402.500, 3297.250], ["TopMetal2", 1417.500, 3297.250], ["TopMetal2", 1432.500, 3297.250], ["TopMetal2", 1447.500, 3297.250], ["TopMetal2", 300.000, 439.995], ["TopMetal2", 300.000, 619.995]]
sources.VSS = [["TopMetal2", 2650.000, 466.655], ["TopMetal2", 2650.000, 540.000], ["TopMetal2", 2650.000, 646.655], ["TopMetal2", 2650.000, 736.655], ["TopMetal1", 1525.200, 3288.000], ["TopMetal2", 310.000, 466.655], ["TopMetal2", 310.000, 540.000], ["TopMetal2", 310.000, 646.655], ["TopMetal2", 310.000, 736.655]]
