# Elda-RTU build

.DEFAULT_GOAL := all
SHELL := /bin/bash
PYTHON ?= python3
export FLOW_HOME ?= /opt/orfs/flow

include flow/tile.mk
include flow/top.mk
include tb/bench.mk
include tb/unit/unit.mk
include tb/reset_x.mk
-include scripts/checks.mk

.PHONY: all model-test apb-unit ci early signoff-function

# Both levels through placement
all: tile-place tile-views top-place

model-test:
	$(PYTHON) model/test_model.py

apb-unit:
	$(MAKE) -f tb/unit/apb.mk

# Function checks of the sign-off at both levels
signoff-function:
	signoff run signoff/elda_tile.toml --only lock,design,bench,mutants --out build/signoff-ci/elda_tile
	signoff run signoff/elda_rtu.toml --only lock,design,bench,mutants --out build/signoff-ci/elda_rtu

# Constraints before routing: the tile on its placed database, the top on its netlist
early: tile-place tile-views top-synth
	signoff run signoff/elda_tile.toml --early $(TILE_RESULTS)/3_place.odb
	signoff run signoff/elda_rtu.toml --early $(TOP_RESULTS)/1_2_yosys.v

ci: model-test unit signoff-function tile-place early
	openroad -exit -no_init scripts/check_floorplan.tcl
