# Elda tile flow targets

FLOW_HOME ?= /opt/orfs/flow
TILE_BUILD := build/elda_tile
TILE_RESULTS := $(TILE_BUILD)/results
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

.PHONY: tile-synth tile-floorplan tile-place tile-cts tile-route tile-final tile-views

tile-synth:
	$(TILE_ORFS_SYNTH) synth

$(TILE_RESULTS)/1_synth.odb:
	$(TILE_ORFS_SYNTH) synth

$(TILE_RESULTS)/2_floorplan.odb:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) tile-floorplan

$(TILE_RESULTS)/3_place.odb:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) tile-place

$(TILE_RESULTS)/4_cts.odb:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) tile-cts

$(TILE_RESULTS)/5_route.odb:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) tile-route

$(TILE_RESULTS)/6_final.odb:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) tile-final

# Each stage starts again from the saved database of the stage before
tile-floorplan: $(TILE_RESULTS)/1_synth.odb
	$(TILE_ORFS) do-floorplan

tile-place: $(TILE_RESULTS)/2_floorplan.odb
	$(TILE_ORFS) do-place

tile-cts: $(TILE_RESULTS)/3_place.odb
	$(TILE_ORFS) do-cts

# Global and detailed routing, antenna repair and fill cells
tile-route: $(TILE_RESULTS)/4_cts.odb
	$(TILE_ORFS) do-route

# Final database, extraction, report and GDS
tile-final: $(TILE_RESULTS)/5_route.odb
	$(TILE_ORFS) do-finish
	$(TILE_ORFS) do-gds

# Write the abstract and one timing view per corner, each in its own session,
# from the final database when it is newer than the placed one
tile-views: $(TILE_RESULTS)/3_place.odb
	mkdir -p $(TILE_BUILD)/views
	source=3_place; test $(TILE_RESULTS)/6_final.odb -nt $(TILE_RESULTS)/3_place.odb && source=6_final; \
	for corner in slow fast typ; do \
	  $(TILE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/elda_tile/views.tcl \
	    RUN_LOG_NAME_STEM=views_$$corner CORNERS=$$corner VIEW_SOURCE=$$source \
	    VIEW_DIR=$(CURDIR)/$(TILE_BUILD)/views || exit 1; \
	done
