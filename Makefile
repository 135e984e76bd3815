# Elda-RTU build

.DEFAULT_GOAL := all
SHELL := /bin/bash
PYTHON ?= python3
export FLOW_HOME ?= /opt/orfs/flow
STAMP_DIR := build/stamps

include flow/stamps.mk
include flow/tile.mk
include flow/top.mk
include flow/views.mk
include tb/bench.mk
include tb/unit/unit.mk
include tb/unit/tile.mk
include tb/reset_x.mk
-include scripts/checks.mk
-include scripts/own_checks.mk
-include formal/formal.mk
-include formal/sram_gate.mk
-include scripts/survivors.mk
-include scripts/power.mk

.PHONY: all signoff model-test apb-unit ci ci-flow ci-function early floorplan-check signoff-function

# Both levels to GDS, and the hand-off views of both
all: tile-final tile-views $(TOP_RESULTS)/6_final.gds views

# Top stage inputs besides the database before each stage, whose content
# each stage's stamp holds (flow/stamps.mk). A change of the tile's views or
# of the settings file restarts the top from synthesis.
TOP_SYNTH_INPUTS := $(wildcard rtl/*.sv) constraints/elda_rtu.sdc flow/elda_rtu/config.mk
TOP_FLOORPLAN_INPUTS := $(addprefix flow/elda_rtu/,floorplan.tcl pins.tcl pdn.tcl) flow/common/scan_replace.tcl
TOP_PLACE_INPUTS := $(addprefix flow/elda_rtu/,scan_stitch.tcl place_repair.tcl)
TOP_CTS_INPUTS := $(addprefix flow/elda_rtu/,clock_tree.tcl clock_repair.tcl) flow/elda_tile/split_clock_gates.tcl
TOP_ROUTE_INPUTS := $(addprefix flow/elda_rtu/,global_route.tcl global_route_stage.tcl hold_pad.tcl detour.tcl detour_stage.tcl)
TOP_ECO_INPUTS := $(addprefix flow/elda_rtu/,eco.tcl hold_pad.tcl global_route.tcl vt_swap.tcl slew_repeat.tcl)
STAMP_INPUTS_top-synth = $(TOP_SYNTH_INPUTS)
STAMP_INPUTS_top-floorplan = $(TOP_FLOORPLAN_INPUTS)
STAMP_INPUTS_top-place = $(TOP_PLACE_INPUTS)
STAMP_INPUTS_top-cts = $(TOP_CTS_INPUTS)
STAMP_INPUTS_top-route = $(TOP_ROUTE_INPUTS)
STAMP_INPUTS_top-eco = $(TOP_ECO_INPUTS)

# Rerun each top stage from the saved database of the stage before. The
# command is kept in a variable, so that make -n prints it and runs nothing.
TOP_STAGE = $(MAKE) --no-print-directory TOP_RESTART=1

$(TOP_RESULTS)/1_synth.odb: $(STAMP_DIR)/top-synth.sha256 $(TILE_VIEWS_STAMP)
	$(TOP_ORFS) do-yosys-canonicalize do-yosys do-1_synth

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/1_synth.odb $(STAMP_DIR)/top-floorplan.sha256
	$(TOP_STAGE) top-floorplan

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/2_floorplan.odb $(STAMP_DIR)/top-place.sha256
	$(TOP_STAGE) top-place

$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb $(STAMP_DIR)/top-cts.sha256
	$(TOP_STAGE) top-cts

$(TOP_RESULTS)/5_3_fillcell.odb: $(TOP_RESULTS)/4_cts.odb $(STAMP_DIR)/top-route.sha256
	$(TOP_STAGE) top-route

# The ECO stage on the routed database, which passes it through when it
# misses nothing
$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_3_fillcell.odb $(STAMP_DIR)/top-eco.sha256
	$(TOP_STAGE) top-eco

# Final stage, with the tile's GDS merged into the top's
$(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.spef $(TOP_RESULTS)/6_final.gds &: $(TOP_RESULTS)/5_route.odb $(TILE_RESULTS)/6_final.gds
	$(TOP_STAGE) top-final

# Write each level's figures to the run record. Its check fails for a level
# without rows there, which the top is until its first whole run.
SIGNOFF_RECORD ?= --record
SIGNOFF_CORES ?= 12
SIGNOFF_TILE_CORES ?= 3

# Sign-off of both levels and the own checks after the rebuild. The tile's
# sign-off runs beside the top's flow, and the own checks that read no
# sign-off folder run beside the top's sign-off. Each runs even after another
# fails, and any failure fails the target. The flow and the own checks are
# called through a variable, so that make -n runs no sign-off.
SIGNOFF_MAKE = $(MAKE) --no-print-directory
SIGNOFF_LOGS := build/signoff/logs

signoff:
	@mkdir -p $(SIGNOFF_LOGS); \
	failed=""; \
	$(SIGNOFF_MAKE) tile-final tile-views || { echo "signoff failed: tile flow"; exit 1; }; \
	echo "signoff: elda_tile, beside the top's flow (log $(SIGNOFF_LOGS)/elda_tile.log)"; \
	signoff run signoff/elda_tile.toml -j $(SIGNOFF_TILE_CORES) $(SIGNOFF_RECORD) --out build/signoff/elda_tile \
	  > $(SIGNOFF_LOGS)/elda_tile.log 2>&1 & tile_job=$$!; \
	$(SIGNOFF_MAKE) all || failed="$$failed flow"; \
	wait $$tile_job || failed="$$failed elda_tile"; \
	tail -n 3 $(SIGNOFF_LOGS)/elda_tile.log; \
	if [ -z "$$failed" ]; then \
	  echo "signoff: elda_rtu, beside the own checks of the layout (log $(SIGNOFF_LOGS)/own-layout.log)"; \
	  $(SIGNOFF_MAKE) own-checks-layout > $(SIGNOFF_LOGS)/own-layout.log 2>&1 & checks_job=$$!; \
	  signoff run signoff/elda_rtu.toml -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) --out build/signoff/elda_rtu || failed="$$failed elda_rtu"; \
	  wait $$checks_job || failed="$$failed own-checks-layout"; \
	  tail -n 1 $(SIGNOFF_LOGS)/own-layout.log; \
	  echo "signoff: own checks of timing"; \
	  $(SIGNOFF_MAKE) own-checks-timing || failed="$$failed own-checks-timing"; \
	fi; \
	if [ -n "$$failed" ]; then echo "signoff failed:$$failed"; exit 1; fi; \
	echo "signoff passed"

model-test:
	$(PYTHON) model/test_model.py

apb-unit:
	$(MAKE) -f tb/unit/apb.mk

# Function checks of the sign-off at both levels
signoff-function:
	signoff run signoff/elda_tile.toml --only lock,design,bench,coverage,mutants --out build/signoff-ci/elda_tile
	signoff run signoff/elda_rtu.toml --only lock,design,bench,coverage,mutants --out build/signoff-ci/elda_rtu

# Constraints before routing: the tile on its placed database, the top on its netlist
early: tile-place tile-views-placed top-synth
	signoff run signoff/elda_tile.toml --early $(TILE_RESULTS)/3_place.odb
	signoff run signoff/elda_rtu.toml --early $(TOP_RESULTS)/1_2_yosys.v

# The tile placed, its settings and the top's held to the floorplan and scan targets
floorplan-check: tile-place
	CHECK_LEVELS=tile openroad -exit -no_init -no_splash scripts/check_floorplan.tcl

# Continuous integration: the function checks run beside the flow
ci-flow:
	$(MAKE) --no-print-directory -j1 early floorplan-check check-placed-tile

ci-function:
	$(MAKE) --no-print-directory -j1 model-test unit tile-unit reset-x formal-apb-counter formal-apb-counter-mutant \
	  formal-sram-gate survivor-proofs signoff-function

ci:
	$(MAKE) --no-print-directory -j2 ci-function ci-flow
