# Timing and hand-off views

VIEWS_SCRIPT := flow/common/write_views.tcl
VIEWS_DIR ?= build/views
VIEWS_CORNERS := slow fast

# Write views of one level in one session a corner:
# $(call write_views,flow command,folder,source stage,corners,kinds)
write_views = for corner in $(4); do \
	  $(1) run RUN_SCRIPT=$(abspath $(VIEWS_SCRIPT)) RUN_LOG_NAME_STEM=views_$$corner \
	    LOG_DIR=$(abspath $(2))/logs CORNERS=$$corner VIEW_SOURCE=$(3) \
	    VIEW_DIR=$(abspath $(2)) VIEW_KINDS='$(5)' || exit 1; \
	done

# Write the constraints of one level resolved in each sign-off mode:
# $(call write_mode_sdcs,flow command,folder,source stage)
write_mode_sdcs = for mode in func shift; do \
	  $(1) run RUN_SCRIPT=$(abspath $(VIEWS_SCRIPT)) RUN_LOG_NAME_STEM=views_$$mode \
	    LOG_DIR=$(abspath $(2))/logs CORNERS=slow VIEW_SOURCE=$(3) VIEW_MODE=$$mode \
	    VIEW_DIR=$(abspath $(2)) VIEW_KINDS=sdc || exit 1; \
	done

.PHONY: tile-views tile-views-placed views tile-handoff top-handoff

# The views' sources besides the databases, whose content the stamps hold
# (flow/stamps.mk)
STAMP_INPUTS_tile-views = $(VIEWS_SCRIPT) constraints/elda_tile.sdc
STAMP_INPUTS_top-views = $(VIEWS_SCRIPT) constraints/elda_rtu.sdc

# Tile views for the top, from the routed tile
TILE_VIEWS_STAMP := $(TILE_VIEWS)/routed.stamp

tile-views: $(TILE_VIEWS_STAMP)

$(TILE_VIEWS_STAMP): $(TILE_RESULTS)/6_final.odb $(TILE_RESULTS)/6_final.spef $(STAMP_DIR)/tile-views.sha256
	rm -f $@
	$(call write_views,$(TILE_ORFS),$(TILE_VIEWS),6_final,slow fast typ,lib lef)
	touch $@

# Write views of the placed tile for the early checks, which run before the
# tile is routed. Views newer than the placement, routed ones too, are kept.
tile-views-placed: $(TILE_RESULTS)/3_place.odb
	if [ $(TILE_VIEWS)/elda_tile.lef -nt $(TILE_RESULTS)/3_place.odb ]; then \
	  echo "tile-views-placed: keeping the views in $(TILE_VIEWS), which are newer than the placement"; \
	else \
	  rm -f $(TILE_VIEWS_STAMP); \
	  $(call write_views,$(TILE_ORFS),$(TILE_VIEWS),3_place,slow fast typ,lib lef); \
	fi

# Hand-off views of both levels: GDS, LEF, Liberty at each corner, netlist,
# SPEF, the SDC (mode chosen by SIGNOFF_MODE) and the SDC resolved in each
# sign-off mode (elda_*_func.sdc, elda_*_shift.sdc)
views: tile-handoff top-handoff

TILE_HANDOFF := $(VIEWS_DIR)/elda_tile
TILE_HANDOFF_FILES := $(addprefix $(TILE_HANDOFF)/elda_tile,.lef .v $(foreach corner,$(VIEWS_CORNERS),_$(corner).lib _$(corner).spef))

tile-handoff: $(TILE_HANDOFF_FILES) $(TILE_HANDOFF)/elda_tile.gds $(TILE_HANDOFF)/elda_tile.sdc

$(TILE_HANDOFF_FILES) &: $(TILE_RESULTS)/6_final.odb $(TILE_RESULTS)/6_final.spef $(STAMP_DIR)/tile-views.sha256
	$(call write_views,$(TILE_ORFS),$(TILE_HANDOFF),6_final,$(VIEWS_CORNERS),lib lef verilog spef)

$(TILE_HANDOFF)/elda_tile.gds: $(TILE_RESULTS)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

$(TILE_HANDOFF)/elda_tile.sdc: $(TILE_RESULTS)/6_final.odb $(STAMP_DIR)/tile-views.sha256
	mkdir -p $(@D)
	$(call write_mode_sdcs,$(TILE_ORFS),$(TILE_HANDOFF),6_final)
	cp constraints/elda_tile.sdc $@

TOP_HANDOFF := $(VIEWS_DIR)/elda_rtu
TOP_HANDOFF_FILES := $(addprefix $(TOP_HANDOFF)/elda_rtu,.lef .v $(foreach corner,$(VIEWS_CORNERS),_$(corner).lib _$(corner).spef))

top-handoff: $(TOP_HANDOFF_FILES) $(TOP_HANDOFF)/elda_rtu.gds $(TOP_HANDOFF)/elda_rtu.sdc

$(TOP_HANDOFF_FILES) &: $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.spef $(STAMP_DIR)/top-views.sha256
	$(call write_views,$(TOP_ORFS),$(TOP_HANDOFF),6_final,$(VIEWS_CORNERS),lib lef verilog spef)

$(TOP_HANDOFF)/elda_rtu.gds: $(TOP_RESULTS)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

$(TOP_HANDOFF)/elda_rtu.sdc: $(TOP_RESULTS)/6_final.odb $(STAMP_DIR)/top-views.sha256
	mkdir -p $(@D)
	$(call write_mode_sdcs,$(TOP_ORFS),$(TOP_HANDOFF),6_final)
	cp constraints/elda_rtu.sdc $@
