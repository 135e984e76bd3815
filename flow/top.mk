# Elda-RTU top flow targets

TOP_CONFIG := $(abspath flow/elda_rtu/config.mk)
TOP_WORK := $(abspath build/elda_rtu)
TOP_RESULTS := $(TOP_WORK)/results
# Threads of each top stage. Detailed routing repeats exactly only at the
# same count, so the recorded runs use this one.
TOP_THREADS ?= 12

# Restart a stage from the saved database of the one before it, whatever the
# time stamps say, with TOP_RESTART=1.
TOP_RESTART ?= 0

# The platform sets DONT_USE_CELLS after the design's settings, so the list
# goes on the command line. DFFHQx4 has no scan twin.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_CONFIG) \
  WORK_HOME=$(TOP_WORK) RESULTS_DIR=$(TOP_RESULTS) LOG_DIR=$(TOP_WORK)/logs REPORTS_DIR=$(TOP_WORK)/reports \
  OBJECTS_DIR=$(TOP_WORK)/objects NUM_CORES=$(TOP_THREADS) DONT_USE_CELLS='$(TOP_DONT_USE)' \
  $(if $(TILE_VIEWS),TILE_VIEWS=$(abspath $(TILE_VIEWS)))

.PHONY: top-synth top-floorplan top-place top-place-report top-cts top-grt top-grt-detour top-route top-detail-route top-final

top-synth:
	@test -n "$(FLOW_HOME)" || { echo "top-synth: FLOW_HOME is not set"; exit 1; }
	$(TOP_ORFS) synth

top-floorplan:
ifeq ($(TOP_RESTART),1)
	$(TOP_ORFS) do-floorplan
else
	$(TOP_ORFS) floorplan
endif

top-place:
ifeq ($(TOP_RESTART),1)
	$(TOP_ORFS) do-place
else
	$(TOP_ORFS) place
endif
	$(MAKE) --no-print-directory -f flow/top.mk top-place-report

# Placed timing at both corners in functional mode, cell count and area
top-place-report:
	SIGNOFF_MODE=func $(TOP_ORFS) run RUN_SCRIPT=$(abspath flow/elda_rtu/report_place.tcl) \
	  RUN_LOG_NAME_STEM=3_place_report

# Clock trunk, H-tree and tree, then timing repair on the built tree
top-cts:
ifeq ($(TOP_RESTART),1)
	$(TOP_ORFS) do-cts
else
	$(TOP_ORFS) cts
endif

# Global routing in the project's own stage script, then the flow's detailed
# routing, antenna repair and filler cells
TOP_GRT_SCRIPT := $(abspath flow/elda_rtu/global_route_stage.tcl)

TOP_DETOUR_SCRIPT := $(abspath flow/elda_rtu/detour_stage.tcl)

top-grt:
	rm -f $(TOP_RESULTS)/5_1_grt_stage.odb $(TOP_RESULTS)/5_1_grt.odb
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_GRT_SCRIPT) RUN_LOG_NAME_STEM=5_1_grt
	test -f $(TOP_RESULTS)/5_1_grt_stage.odb
	$(MAKE) --no-print-directory -f flow/top.mk top-grt-detour

# Repeater chains off the straight line laid again on the stage's result
top-grt-detour:
	rm -f $(TOP_RESULTS)/5_1_grt.odb
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_DETOUR_SCRIPT) RUN_LOG_NAME_STEM=5_1_grt_detour
	test -f $(TOP_RESULTS)/5_1_grt.odb

top-route: top-grt
	$(TOP_ORFS) do-5_2_route do-5_3_fillcell

# Detailed routing alone, from the saved global routes
top-detail-route:
	$(TOP_ORFS) do-5_2_route do-5_3_fillcell

# Final report and GDS
top-final:
ifeq ($(TOP_RESTART),1)
	$(TOP_ORFS) do-finish do-gds
else
	$(TOP_ORFS) finish
endif

# ECO on the routed database, which gives the routed stage 5_route. The
# routed database is extracted in a session of its own; the repair session
# reads that extraction in the flow's mode, and passes the database through
# unchanged when no setup, hold, slew or load limit is missed. Otherwise it
# repairs slew and load, setup and hold, and routes again; the final stage
# extracts its result.
TOP_ECO_SCRIPT := $(abspath flow/elda_rtu/eco.tcl)

.PHONY: top-eco

# Threads of the ECO stage, which runs alone at the end of the top's flow
# (the tile's sign-off beside the flow ends before it), pinned as TOP_THREADS
TOP_ECO_THREADS ?= 15

# A round whose database is newer than its input's and than the stage's
# stamp was made from the current inputs, and is kept when the stage runs
# again after a stop (each round writes its database only at its end).
TOP_REPORTS := $(TOP_WORK)/reports

# Rounds of the ECO stage. Each round reads the database and the routing
# report of the one before, and passes the database through when nothing
# misses. In run top-26d the first round's detailed route put setup back to
# -27.9 ps on one read path, which its repair had brought to +1.1 ps with
# placement estimates on the new nets.
TOP_ECO_ROUNDS := 2
# The swaps' setup target on the extracted wires, which they keep (ps)
TOP_SWAP_SETUP_MARGIN := 3
# The hold swaps' target, and the setup slack that a cell keeps to be swapped
# to a slower threshold voltage for hold (ps)
TOP_SWAP_HOLD_MARGIN := 3
TOP_SWAP_HOLD_SETUP_GUARD := 10

top-eco:
	rm -f $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route.sdc
	input=5_3_fillcell; drc=5_route_drc.rpt; \
	for round in $$(seq 1 $(TOP_ECO_ROUNDS)); do \
	  output=5_4_eco$$round; \
	  if [ $(TOP_RESULTS)/$$output.odb -nt $(TOP_RESULTS)/$$input.odb -a \
	       $(TOP_RESULTS)/$$output.odb -nt $(STAMP_DIR)/top-eco.sha256 -a -f $(TOP_REPORTS)/$${output}_drc.rpt ]; then \
	    echo "top-eco: round $$round kept: $$output.odb is newer than its input and than the stage's inputs"; \
	  else \
	    ELDA_ECO_STEP=extract ELDA_ECO_INPUT=$$input \
	      $(TOP_ORFS) NUM_CORES=$(TOP_ECO_THREADS) run RUN_SCRIPT=$(TOP_ECO_SCRIPT) RUN_LOG_NAME_STEM=$${output}_extract || exit 1; \
	    ELDA_ECO_INPUT=$$input ELDA_ECO_INPUT_SDC=5_1_grt ELDA_ECO_OUTPUT=$$output ELDA_ECO_ROUTE_DRC=$$drc \
	      $(TOP_ORFS) NUM_CORES=$(TOP_ECO_THREADS) run RUN_SCRIPT=$(TOP_ECO_SCRIPT) RUN_LOG_NAME_STEM=$$output || exit 1; \
	  fi; \
	  input=$$output; drc=$${output}_drc.rpt; \
	done; \
	ELDA_ECO_STEP=extract ELDA_ECO_INPUT=$$input \
	  $(TOP_ORFS) NUM_CORES=$(TOP_ECO_THREADS) run RUN_SCRIPT=$(TOP_ECO_SCRIPT) RUN_LOG_NAME_STEM=5_4_eco_swap_extract || exit 1; \
	ELDA_ECO_STEP=swap ELDA_ECO_INPUT=$$input ELDA_ECO_INPUT_SDC=5_1_grt ELDA_ECO_OUTPUT=5_route \
	  ELDA_SWAP_SETUP_MARGIN=$(TOP_SWAP_SETUP_MARGIN) ELDA_SWAP_HOLD_MARGIN=$(TOP_SWAP_HOLD_MARGIN) \
	  ELDA_SWAP_HOLD_SETUP_GUARD=$(TOP_SWAP_HOLD_SETUP_GUARD) \
	  $(TOP_ORFS) NUM_CORES=$(TOP_ECO_THREADS) run RUN_SCRIPT=$(TOP_ECO_SCRIPT) RUN_LOG_NAME_STEM=5_4_eco_swap
	test -f $(TOP_RESULTS)/5_route.odb -a -f $(TOP_RESULTS)/5_route.sdc
