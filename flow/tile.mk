# Elda tile flow targets

FLOW_HOME ?= /opt/orfs/flow
TILE_BUILD := build/elda_tile
TILE_RESULTS := $(TILE_BUILD)/results
TILE_VIEWS ?= $(TILE_BUILD)/views
TILE_CONFIG ?= $(CURDIR)/flow/elda_tile/config.mk
TILE_CORES ?= 6

# The platform overwrites DONT_USE_CELLS, so it is given on the command line.
# DFFHQx4 has no scan twin, and DFFASRHQN and SDFL have no place in this
# design, so their absence keeps synthesis on DFFHQN.
TILE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* SDFL* DFFHQx4_ASAP7* DFFASRHQN*

# Synthesis maps to LVT alone. Given every threshold voltage, ABC put 23% to
# 45% of an FMA's cells in SLVT, so SLVT is left to timing repair on the paths
# that need it, which keeps it under the specification's 35%.
TILE_SYNTH_DONT_USE := $(TILE_DONT_USE) *_ASAP7_75t_R *_ASAP7_75t_SL

TILE_ORFS_COMMON = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(TILE_CONFIG) \
	WORK_HOME=$(CURDIR)/$(TILE_BUILD) \
	RESULTS_DIR=$(CURDIR)/$(TILE_RESULTS) \
	LOG_DIR=$(CURDIR)/$(TILE_BUILD)/logs \
	REPORTS_DIR=$(CURDIR)/$(TILE_BUILD)/reports \
	OBJECTS_DIR=$(CURDIR)/$(TILE_BUILD)/objects \
	NUM_CORES=$(TILE_CORES) \
	OPENROAD_EXE=$(shell command -v openroad) \
	YOSYS_EXE=$(shell command -v yosys)
TILE_ORFS = $(TILE_ORFS_COMMON) DONT_USE_CELLS='$(TILE_DONT_USE)'
TILE_ORFS_SYNTH = $(TILE_ORFS_COMMON) DONT_USE_CELLS='$(TILE_SYNTH_DONT_USE)'

# Inputs of each stage besides the database before it, whose content each
# stage's stamp holds (flow/stamps.mk). The settings file is
# an input of synthesis, so a change there restarts the tile from the start:
# give make -o build/stamps/tile-synth.sha256 to keep the stages that it
# leaves alone.
TILE_RTL := $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/elda_tile.json)
TILE_SYNTH_INPUTS := $(TILE_RTL) designs/elda_tile.json constraints/elda_tile.sdc flow/elda_tile/config.mk
TILE_FLOORPLAN_INPUTS := $(addprefix flow/elda_tile/,pins.tcl slice_grid.tcl post_floorplan.tcl pdn.tcl post_pdn.tcl) \
	flow/common/scan_replace.tcl
TILE_PLACE_INPUTS := $(addprefix flow/elda_tile/,elda_slice_place.tcl post_global_place.tcl post_resize.tcl) \
	flow/common/scan_stitch.tcl
TILE_CTS_INPUTS := $(addprefix flow/elda_tile/,pre_cts.tcl split_clock_gates.tcl post_cts.tcl)
TILE_ROUTE_INPUTS := flow/elda_tile/route_setup.tcl
STAMP_INPUTS_tile-synth = $(TILE_SYNTH_INPUTS)
STAMP_INPUTS_tile-floorplan = $(TILE_FLOORPLAN_INPUTS)
STAMP_INPUTS_tile-place = $(TILE_PLACE_INPUTS)
STAMP_INPUTS_tile-cts = $(TILE_CTS_INPUTS)
STAMP_INPUTS_tile-route = $(TILE_ROUTE_INPUTS)

.PHONY: tile-synth tile-floorplan tile-place tile-cts tile-route tile-final

tile-synth: $(TILE_RESULTS)/1_synth.odb
tile-floorplan: $(TILE_RESULTS)/2_floorplan.odb
tile-place: $(TILE_RESULTS)/3_place.odb
tile-cts: $(TILE_RESULTS)/4_cts.odb
tile-route: $(TILE_RESULTS)/5_route.odb
tile-final: $(TILE_RESULTS)/6_final.gds

# Run each stage again from the saved database of the stage before
$(TILE_RESULTS)/1_synth.odb: $(STAMP_DIR)/tile-synth.sha256
	$(TILE_ORFS_SYNTH) do-yosys-canonicalize do-yosys do-1_synth

$(TILE_RESULTS)/2_floorplan.odb: $(TILE_RESULTS)/1_synth.odb $(STAMP_DIR)/tile-floorplan.sha256
	$(TILE_ORFS) do-floorplan

$(TILE_RESULTS)/3_place.odb: $(TILE_RESULTS)/2_floorplan.odb $(STAMP_DIR)/tile-place.sha256
	$(TILE_ORFS) do-place

$(TILE_RESULTS)/4_cts.odb: $(TILE_RESULTS)/3_place.odb $(STAMP_DIR)/tile-cts.sha256
	$(TILE_ORFS) do-cts

# Global and detailed routing, antenna repair and fill cells
$(TILE_RESULTS)/5_route.odb: $(TILE_RESULTS)/4_cts.odb $(STAMP_DIR)/tile-route.sha256
	$(TILE_ORFS) do-route

# Final database, extraction, report and GDS
$(TILE_RESULTS)/6_final.odb $(TILE_RESULTS)/6_final.spef $(TILE_RESULTS)/6_final.gds &: $(TILE_RESULTS)/5_route.odb
	$(TILE_ORFS) do-finish
	$(TILE_ORFS) do-gds
