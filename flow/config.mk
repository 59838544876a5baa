# Chaves-SFE flow settings, read by OpenROAD-flow-scripts and by the flow's own stages

SFE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# Design
export DESIGN_NAME = sfe_chip
export DESIGN_NICKNAME = sfe_chip
export PLATFORM = ihp-sg13g2
export VERILOG_FILES ?= $(addprefix $(SFE_ROOT)/,$(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("$(SFE_ROOT)/design.json"))["files"]))'))
export SDC_FILE ?= $(SFE_ROOT)/sdc/sfe_func.sdc

# SRAM views, read in place from the kit
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/sg13g2_io.lef \
                         $(PLATFORM_DIR)/lef/bondpad_70x70.lef \
                         $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_SLOW_LIBS = $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                              $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(PLATFORM_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
                              $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(PLATFORM_DIR)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
                             $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/sg13g2_io.gds \
                        $(PLATFORM_DIR)/gds/bondpad_70x70.gds \
                        $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)

# Corners
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export SYNTH_SCRIPT = $(SFE_ROOT)/flow/scripts/synth.tcl
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8333
export REMOVE_ABC_BUFFERS = 1
export DONT_BUFFER_PORTS = 1

# Input pads would otherwise serve ABC as buffers, and the platform's list
# already bars the clock gate that the RTL instantiates by name.
export DONT_USE_CELLS += sg13g2_IOPad*

# Floorplan
export DIE_WIDTH = 2960
export CORE_UTILIZATION = 52

# Core height, fixed at RTL freeze
# The floorplan database of the frozen RTL holds 2,069,897 um2 of cells, one
# tie cell for each tied pin among them, and 1,307,928 um2 of SRAMs, which at
# 52% and a core 2249.76 um wide need 2887.3 um. Sized on shared tie cells, as
# the stage derives it, the core was 2781 um high and 54.0% full at the
# floorplan.
export CORE_HEIGHT = 2888
export IO_OFFSET = 320
export CORE_RING_CLEARANCE = 35
export MANUFACTURING_GRID = 0.005

# Bands and macros
# The port band (MACs and FIFOs above their pads) and the logic band above it
# hold no macro. The columns hang from the core's north edge, north to south.
export PORT_BAND_HEIGHT = 250
export LOGIC_BAND_HEIGHT = 550
export MACRO_WEST_COLUMN = u_reasm0 u_reasm2 u_conn_key u_filter u_tmpl0
export MACRO_EAST_COLUMN = u_reasm1 u_reasm3 u_conn_state u_subscr u_tmpl1
export MACRO_CHANNEL = 120
export MACRO_HALO = 10
export MACRO_MOUTH = 60
# Rows left open under each SRAM's pins in its channel, 31,000 um2 against
# the 13,000 um2 of registers, buffers and diodes at a 512x64's pins.
export MACRO_PIN_STRIP = 40
# Each column stands this far off the core edge. The corridor holds no cells,
# so that nets between the channels of one column can pass the SRAMs there.
export MACRO_EDGE_CORRIDOR = 40

# Power grid
# TopMetal1 and TopMetal2 carry power only, so their straps are wide. TopMetal2
# straps are twice as dense over the port and logic bands, where activity is
# highest and the supply pads are furthest away. The ring spacing keeps the
# 5 um that TopMetal2 lines wider than 5 um need.
export PDN_RING_WIDTH = 10
export PDN_RING_SPACING = 5
export PDN_RING_OFFSET = 4
export PDN_TM1_WIDTH = 20
export PDN_TM1_PITCH = 60
export PDN_TM2_WIDTH = 9
export PDN_TM2_PITCH = 60
export PDN_TM2_BAND_PITCH = 30

# Via stacks from the Metal1 rails to TopMetal1 keep 7 cuts a row, the
# footprint of a 3 um strap, because every stack blocks Metal2 to Metal5
# tracks in every row under the strap.
export PDN_RAIL_VIA_COLUMNS = 7

# Metal5 straps over the SRAMs take signal tracks, so they come every 60 um,
# which still crosses the periphery VDD! pins in the lowest 38 um of every
# macro and the VDDARRAY! pins above them.
export PDN_MACRO_M5_WIDTH = 2
export PDN_MACRO_M5_PITCH = 60

# Scan
export SCAN_CHAINS = 4
export SCAN_LOCKUP_CELL = sg13g2_dllrq_1

# Placement
# Tie cells are shared by the tied pins of one 40 um tile, up to Liberty's
# default fanout of 8.
export TIE_TILE = 40
export TIE_MAX_FANOUT = 8
export PLACE_DENSITY = 0.68
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Setup repair after placement
# Every violating endpoint gets up to 50 passes. On the database of run
# place-12 (-0.59 ns, TNS -6.7 ns after the 20% and 30-pass bound) this met
# core_clk in 13 s. The bound of 1% and 5 passes was set while the RTL still
# missed by 4 to 6 ns and repair only traded buffers.
export TNS_END_PERCENT = 100
export SETUP_REPAIR_PASSES = 50

# Routing layers
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Clock tree
# core_clk is built by the stage's own script: a trunk from the pad to the root,
# equal chains from the root to one tap in each region, and a fixed depth below
# every tap (two distribution levels, the gate or its stand-in, its buffer
# and a leaf). The lower area is cut into a grid of 4 x 3 regions and the
# centre channel above it into 3, and every channel between two SRAMs is a
# region of its own.
export CTS_LOWER_GRID = 4 3
export CTS_CENTRE_REGIONS = 3
# Trunk, chain and feed repeaters stand one for every 900 um of their path, so
# segments are 600 to 900 um long, and a buf_16 stage on them costs 0.18 to
# 0.24 ns at global route. At 600 um the extra stages made the far taps later.
export CTS_CHAIN_SEGMENT = 900
# A gate or its stand-in drives one buf_16, that at most 8 leaves, and a leaf
# at most 8 registers.
export CTS_ELEMENT_SINKS = 64
export CTS_ELEMENT_LEAVES = 8
export CTS_ELEMENT_SPAN = 300
export CTS_LEAF_SINKS = 8
export CTS_LEAF_SPAN = 120
# Delay of one buf_2 trim stage ahead of a chain head at global route, slow
# corner (0.175 to 0.20 ns in run cts-7)
export CTS_TRIM_STEP = 0.19

# ref_clk is built by the tree builder. The Liberty fanout limit of 8 binds
# every clock buffer, so its clusters hold at most 8 sinks.
export CTS_BUF_LIST = sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export CTS_ROOT_BUF = sg13g2_buf_16
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 100
export CTS_MACRO_CLUSTER_SIZE = 8
export CTS_MACRO_CLUSTER_DIAMETER = 200
export CTS_BUF_DISTANCE = 400
export CTS_SETUP_REPAIR_ITERATIONS = 300
export HOLD_SLACK_MARGIN = 0.05
export HOLD_BUFFER_PERCENT = 20

# Routing
# The mended tracker's placement left one Metal5 gcell at the south core edge above the rmii0 pads one track over
# after 30 rounds (rc-6's second start); 39 rounds cleared it, at 26.42% of the resources.
export GRT_CONGESTION_ITERATIONS = 100
export GRT_ALLOW_CONGESTION = 0
# A diode at every SRAM input (2,750) cost 5% of the global-route overflow:
# 11,422 against 10,843 without them, both with the placement's adjustments.
export SRAM_INPUT_DIODES = 1
export ANTENNA_DIODE = sg13g2_antennanp
export ANTENNA_RATIO_MARGIN = 10
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export DETAILED_ROUTE_END_ITERATION = 64

