# Elda-RTU build

.DEFAULT_GOAL := all
SHELL := /bin/bash
PYTHON ?= python3
export FLOW_HOME ?= /opt/orfs/flow

include flow/tile.mk
include flow/top.mk
include tb/bench.mk
include tb/unit/unit.mk
include tb/unit/tile.mk
include tb/reset_x.mk
-include scripts/checks.mk
-include scripts/own_checks.mk

.PHONY: all model-test apb-unit ci ci-flow ci-function early floorplan-check signoff-function

# Both levels through placement
all: tile-place tile-views top-place

model-test:
	$(PYTHON) model/test_model.py

apb-unit:
	$(MAKE) -f tb/unit/apb.mk

# Function checks of the sign-off at both levels
signoff-function:
	signoff run signoff/elda_tile.toml --only lock,design,bench,coverage,mutants --out build/signoff-ci/elda_tile
	signoff run signoff/elda_rtu.toml --only lock,design,bench,coverage,mutants --out build/signoff-ci/elda_rtu

# Constraints before routing: the tile on its placed database, the top on its netlist
early: tile-place tile-views top-synth
	signoff run signoff/elda_tile.toml --early $(TILE_RESULTS)/3_place.odb
	signoff run signoff/elda_rtu.toml --early $(TOP_RESULTS)/1_2_yosys.v

# The tile placed, its settings and the top's held to the floorplan and scan targets
floorplan-check: tile-place
	CHECK_LEVELS=tile openroad -exit -no_init -no_splash scripts/check_floorplan.tcl

# Continuous integration: the function checks run beside the flow
ci-flow:
	$(MAKE) --no-print-directory -j1 early floorplan-check check-placed-tile

ci-function:
	$(MAKE) --no-print-directory -j1 model-test unit tile-unit reset-x signoff-function

ci:
	$(MAKE) --no-print-directory -j2 ci-function ci-flow
