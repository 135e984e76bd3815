# Elda tile flow settings

export PLATFORM = asap7
export DESIGN_NAME = elda_tile
export DESIGN_NICKNAME = elda_tile

TILE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export TILE_FLOW_DIR = $(TILE_ROOT)/flow/elda_tile
export FLOW_COMMON_DIR = $(TILE_ROOT)/flow/common

# Synthesis
# The RTL file list is the design's own, from the sign-off design file.
export VERILOG_FILES = $(addprefix $(TILE_ROOT)/,$(shell python3 -c 'import json, sys; \
	print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TILE_ROOT)/designs/elda_tile.json))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(TILE_ROOT)/constraints/elda_tile.sdc
export ABC_CLOCK_PERIOD_IN_PS = 941
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =

# Map with ABC's speed script, which gave an FMA more slack and fewer cells
# than the area script
export ABC_AREA = 0

# Timing corners for repair
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES)
export HOLD_SLACK_MARGIN = 10

# Floorplan
# The die has one row more above and below the 288 core rows and four sites
# more on either side, so that the rails end inside it and carry no pins.
# The core is sized for the specification's 58% utilization on the frozen RTL:
# the routed tile of run tile-10 held 3,982 um2 of cells and taps on a
# 88.128 x 75.06 um core (60.2%), and 288 rows of 0.27 um give 88.128 x 77.76
# um (58.1%). The tile grows in height, not width, so that the slice columns,
# the broadcast pin map and the distance from the SRAMs to column 3 stay.
export DIE_AREA = 0 0 88.560 78.30
export CORE_AREA = 0.216 0.27 88.344 78.03
export FOOTPRINT_TCL = $(TILE_FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(TILE_FLOW_DIR)/post_floorplan.tcl
export PDN_TCL = $(TILE_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(TILE_FLOW_DIR)/post_pdn.tcl
export MAX_ROUTING_LAYER = M6

# Placement
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(TILE_FLOW_DIR)/elda_slice_place.tcl
export POST_GLOBAL_PLACE_TCL = $(TILE_FLOW_DIR)/post_global_place.tcl
export SCAN_CHAIN_FILE = $(RESULTS_DIR)/elda_tile_scan_chains.txt
export SLICE_SITE_FILE = $(RESULTS_DIR)/elda_tile_slice_sites.txt
export POST_RESIZE_TCL = $(TILE_FLOW_DIR)/post_resize.tcl
export POST_DETAIL_PLACE_TCL = $(TILE_FLOW_DIR)/place_report.tcl
export PLACE_DENSITY = 0.62

# Repair setup to 40 ps above zero at placement, for the clock tree's skew and
# the routed parasitics still to come. ORFS erases SETUP_SLACK_MARGIN in this
# stage, so the hook reads its own variable.
export PLACE_SETUP_MARGIN = 40
export SLVT_LIMIT_PCT = 35

# Clock tree
# The flow erases SDC_FILE before the tree's hook reads the constraints again.
export TILE_SDC_FILE = $(SDC_FILE)
export PRE_CTS_TCL = $(TILE_FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(TILE_FLOW_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export SETUP_SLACK_MARGIN = 10

# Each gate copy clocks at most 32 registers within a 40 um half perimeter,
# which an ICGx5 drives with no buffer below it.
export GATE_CLUSTER_SINKS = 32
export GATE_CLUSTER_SPAN_UM = 40
export GATE_CLUSTER_CELL = ICGx5_ASAP7_75t_L

# The tree is built on the root net alone, up to the gate copies and the
# free-running registers, so that no gate gets a subtree of its own. Gates
# are clustered eight to a leaf buffer. Left to choose, the builder put BUFx24
# at every level; BUFx6f leaves and BUFx12f above them give the same insertion
# delay at less than half the buffers' internal power.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -clk_nets clk \
	-macro_clustering_size 8 -macro_clustering_max_diameter 30 \
	-root_buf BUFx12f_ASAP7_75t_L -tree_buf BUFx12f_ASAP7_75t_L \
	-sink_clustering_buffer BUFx6f_ASAP7_75t_L -apply_ndr none

# Routing
# Clock nets take M5 and M6, and the tree above the register leaf nets runs
# there at double spacing.
export MIN_CLK_ROUTING_LAYER = M5
export PRE_GLOBAL_ROUTE_TCL = $(TILE_FLOW_DIR)/route_setup.tcl

# Repair slew 10% under the limit after global routing only. The extracted
# wires gave the enable nets of the clock gate copies up to 1.4% more slew
# than the estimate. The same margin from placement on moved the whole
# repair and left the gate enables 18.5 ps short at SS.
export ROUTE_SLEW_MARGIN = 10
export POST_GLOBAL_ROUTE_TCL = $(TILE_FLOW_DIR)/route_report.tcl

# Final report
export POST_FINAL_REPORT_TCL = $(TILE_FLOW_DIR)/final_report.tcl
