# Elda-RTU top flow settings

export DESIGN_NAME = elda_rtu
export DESIGN_NICKNAME = elda_rtu
export PLATFORM = asap7

ELDA_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
ELDA_FLOW := $(ELDA_ROOT)/flow/elda_rtu

# Hardened tile views, written by the tile flow
TILE_VIEWS ?= $(ELDA_ROOT)/build/elda_tile/views
export TILE_LEF = $(TILE_VIEWS)/elda_tile.lef
export TILE_LIB_SLOW = $(TILE_VIEWS)/elda_tile_slow.lib
export TILE_LIB_FAST = $(TILE_VIEWS)/elda_tile_fast.lib
TILE_GDS ?= $(ELDA_ROOT)/build/elda_tile/results/6_final.gds

# Triangle buffer macros
SRAM_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
export ADDITIONAL_LEFS = $(SRAM_LEFS) $(TILE_LEF)
export ADDITIONAL_LIBS = $(SRAM_LIBS) $(TILE_LIB_SLOW)

# Sources and constraints
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(ELDA_ROOT)/rtl/elda_pkg.sv $(filter-out %/elda_pkg.sv,$(sort $(wildcard $(ELDA_ROOT)/rtl/*.sv)))
export SDC_FILE = $(ELDA_ROOT)/constraints/elda_rtu.sdc
# The flow reads ABC's period from the SDC's text, where it is a variable here.
export ABC_CLOCK_PERIOD_IN_PS = 941

# Cells and corners
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) $(TILE_LIB_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(TILE_LIB_FAST)

# Synthesis
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Floorplan
ELDA_TILE_SIZE := $(shell awk '$$1 == "SIZE" { print $$2, $$4; exit }' $(TILE_LEF) 2>/dev/null)
ifeq ($(ELDA_TILE_SIZE),)
  $(error no tile outline in $(TILE_LEF): build the tile views first)
endif
export ELDA_TILE_WIDTH = $(word 1,$(ELDA_TILE_SIZE))
export ELDA_TILE_HEIGHT = $(word 2,$(ELDA_TILE_SIZE))
export ELDA_CHANNEL = 10
export ELDA_STRIP_HEIGHT = 92
export ELDA_EDGE_MARGIN = 5
# The west margin faces the column-0 tiles' clock, reset, scan and test pins.
# At 5 um its rows held registers and buffers with no room left: the router
# ended M6 vias inside the tile outline there (8 violations, an LVS short),
# and hold repair could not pad a register's scan input (runs top-24, top-25).
export ELDA_WEST_MARGIN = 10
export ELDA_BANK_GAP = 15
export ELDA_CORE_INSET = 1.08
# Size the die from the tile outline: four columns and rows of tiles with their
# channels, the strip and one channel below them, and a margin on the other sides.
ELDA_DIE := $(shell awk -v w=$(ELDA_TILE_WIDTH) -v h=$(ELDA_TILE_HEIGHT) -v c=$(ELDA_CHANNEL) \
  -v s=$(ELDA_STRIP_HEIGHT) -v m=$(ELDA_EDGE_MARGIN) -v west=$(ELDA_WEST_MARGIN) \
  'BEGIN { if (w > 0) printf "%.3f %.3f", west + m + 4 * w + 3 * c, s + c + 4 * h + 3 * c + m }')
export DIE_AREA = 0 0 $(ELDA_DIE)
export CORE_AREA = $(ELDA_CORE_INSET) $(ELDA_CORE_INSET) \
  $(shell awk -v i=$(ELDA_CORE_INSET) -v d="$(ELDA_DIE)" 'BEGIN { split(d, a, " "); printf "%.3f %.3f", a[1] - i, a[2] - i }')
export POST_FLOORPLAN_TCL = $(ELDA_FLOW)/floorplan.tcl
export ELDA_SCAN_REPLACE ?= $(ELDA_ROOT)/flow/common/scan_replace.tcl
export IO_CONSTRAINTS = $(ELDA_FLOW)/pins.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export PDN_TCL = $(ELDA_FLOW)/pdn.tcl

# Placement
export PLACE_DENSITY = 0.45
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(ELDA_FLOW)/scan_stitch.tcl
export SCAN_CHAIN_FILE = $(RESULTS_DIR)/elda_rtu_scan_chains.txt
export SCAN_MAX_LENGTH = 300
export POST_RESIZE_TCL = $(ELDA_FLOW)/place_repair.tcl
export TNS_END_PERCENT = 100

# Clock tree
# The trunk and the H-tree are built by script ahead of the tree builder,
# which then works below their taps. The repair hook reads the constraints
# again on the built tree, so the flow's own repair after the tree is off.
export PRE_CTS_TCL = $(ELDA_FLOW)/clock_tree.tcl
export POST_CTS_TCL = $(ELDA_FLOW)/clock_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export ELDA_SDC_FILE := $(SDC_FILE)
export ELDA_SPLIT_GATES = $(ELDA_ROOT)/flow/elda_tile/split_clock_gates.tcl
export GATE_CLUSTER_SINKS = 32
# Half-perimeter of a clock gate copy's registers. At 40 um, in run top-26d a
# copy drove two registers 38 um apart, the far one at 109.8 ps of clock slew
# at TT against the 60 ps limit; the top's registers are sparser than the
# tile's, which keeps 40.
export GATE_CLUSTER_SPAN_UM = 20
export GATE_CLUSTER_CELL = ICGx5_ASAP7_75t_L
export ELDA_TRUNK_BUFFER = BUFx16f_ASAP7_75t_L
export ELDA_TRUNK_SPACING = 200
export ELDA_TAP_BUFFER = BUFx12f_ASAP7_75t_L
export ELDA_CTS_BUFFERS = BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
export ELDA_CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 30 \
  -sink_clustering_max_diameter 50 -distance_between_buffers 100
export ELDA_DELAY_BUFFER = BUFx2_ASAP7_75t_L
export ELDA_DELAY_STEP = 22
export ELDA_TRIM_PERCENTILE = 90
export ELDA_LEAF_BUFFER = BUFx4_ASAP7_75t_L
export ELDA_LEAF_SINKS = 16
export ELDA_LEAF_SPAN_UM = 30
# SRAM clock advance (ps), for the SRAMs' read path and their 50 ps hold. On
# the routed database of run top-26d with the corrected swap step, at 40 ps:
# read path -3.8 ps of setup at SS, write and address paths +44.4 ps, hold
# at the SRAM inputs +15.6 ps at FF, hold from the SRAMs +175.9 ps at FF.
# At 60 ps the read and write paths' setup stand nearer one another.
export ELDA_SRAM_ADVANCE = 60
# Flops of one tile at the first synthesis, the weight of a tile when the
# register groups are trimmed to a common arrival
export ELDA_TILE_FLOPS = 4136
export ELDA_BALANCE_TOLERANCE = 8
export ELDA_TILE_LATENCY = 170
export ELDA_TILE_PIN_BUDGET = 380
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 10

# Slew and load margins. On run top-25, the extracted capacitance of the
# nets that broke the 320 ps slew limit after detailed routing was 0.95 to
# 1.80 times the global-route estimate (median 1.29), and their slews 1.03 to
# 2.25 times (median 1.29, 90th percentile 1.55): long parallel broadcast and
# fill wires couple more than the layer average. Slew and load are repaired
# to 65% and 70% of the limits at placement, where each repair is cheap; on
# the global routes, repair with these margins took about 4 s a net (over
# 3,000 nets to repair), so the routing stage repairs to the limits
# themselves. Setup is repaired to 30 ps on the global routes, which the one
# failing path of top-25 lost between global and detailed routing (24 ps).
export SLEW_MARGIN = 35
export CAP_MARGIN = 30
export ELDA_GRT_SLEW_MARGIN = 0
export ELDA_GRT_CAP_MARGIN = 0
export ELDA_GRT_SETUP_MARGIN = 30
# The ECO stage repairs on extracted parasitics, and estimates only the nets
# that it changes, from their placement
export ELDA_ECO_SLEW_MARGIN = 10
export ELDA_ECO_CAP_MARGIN = 10
# The buffer that the ECO stage puts halfway along a net still over the
# slew limit on its extracted wires
export ELDA_ECO_REPEATER = BUFx6f_ASAP7_75t_L
# Hold is padded on the global routes to 15 ps at both corners with delay
# buffers of about 12 ps each at FF (hold_pad.tcl).
export ELDA_HOLD_PAD_MARGIN = 15
export ELDA_HOLD_PAD_BUFFER = BUFx2_ASAP7_75t_R
export ELDA_HOLD_PAD_STEP = 12

# Routing layers
# Clock nets keep to M6 and M7, the layers of the clock wire estimate that
# built and balanced the tree. On the default layers the long wire from the
# trunk tap to the top's own tree took 108 ps at FF (run top-21).
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M6

# Global routing runs in the project's own stage script
# (global_route_stage.tcl, called from top.mk) in place of the flow's.

# Final layout: the tile's own GDS goes into the top's
export ADDITIONAL_GDS = $(TILE_GDS)
