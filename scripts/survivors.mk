# Surviving mutants: port traces and proofs

# survivor-trace is a report target outside CI and takes about 8 min with three
# jobs from a clean build folder; survivor-proofs runs in make ci, about 1.7 min. The trace
# fails on a crashed run, a missing or cut trace, an unread line or a port
# without a trace, and when a survivor fails a bench run or a caught mutant
# (SURVIVOR_LIST=tile-93) shows no difference. It does not fail on a
# difference.
SURVIVOR_DIR := build/survivors
SURVIVOR_LIST ?= tile-4 tile-100 top-2 top-7 top-98 top-105
SURVIVOR_JOBS ?= 3
SURVIVOR_TIMEOUT ?= 600
SURVIVOR_VERILATOR ?= verilator
SURVIVOR_BENCH := tb/models/fakeram_256x128.sv tb/models/fakeram7_256x32.sv tb/models/ICGx1_ASAP7_75t_L.sv \
  tb/elda_rtu_tb.sv scripts/survivor_monitor.sv

# bench runs, as the designs' bench lists give them
SURVIVOR_RUNS := workload random_1 spacing partial backpressure extremes fill specials reset_core reset_apb \
  reset_both apb
survivor_args_workload := +test=workload
survivor_args_random_1 := +test=random +seed=1
survivor_args_spacing := +test=spacing
survivor_args_partial := +test=partial
survivor_args_backpressure := +test=backpressure
survivor_args_extremes := +test=extremes
survivor_args_fill := +test=fill
survivor_args_specials := +test=specials
survivor_args_reset_core := +test=reset_core
survivor_args_reset_apb := +test=reset_apb
survivor_args_reset_both := +test=reset_both +verilator+rand+reset+2
survivor_args_apb := +test=apb

# The sign-off's mutant check runs each entry with these around it: a fixed
# seed and every variable starting at all ones.
SURVIVOR_ARGS_BEFORE := +verilator+seed+1 +verilator+rand+reset+1
SURVIVOR_ARGS_AFTER := +period_ns=0.941

# Copy of the RTL with the change, bench binary and runs, for one mutant.
# The copy's digest file changes only with its content, so an edit of the
# scripts rebuilds no bench whose RTL stays the same.
# The build keeps every module instance out of line (-fno-inline). Verilator
# otherwise inlines the one tile that a top-level change makes unique and
# starts its output registers at 0 instead of the random reset value, which
# shows as a difference before the first reset.
define survivor_variant
$(SURVIVOR_DIR)/$(1)/rtl/digest: scripts/survivor_trace.py $(wildcard rtl/*.sv)
	$(PYTHON) scripts/survivor_trace.py apply $(1) $(SURVIVOR_DIR)/$(1)/rtl

$(SURVIVOR_DIR)/$(1)/obj/bench: $(SURVIVOR_DIR)/$(1)/rtl/digest $(SURVIVOR_BENCH) scripts/survivors.mk
	@echo "survivor-trace: building $(1)"
	$(SURVIVOR_VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --x-initial unique --x-assign unique -fno-inline --top-module elda_rtu_tb -Mdir $(SURVIVOR_DIR)/$(1)/obj -o bench -j 1 \
	  -f $(SURVIVOR_DIR)/$(1)/rtl/files.f $(SURVIVOR_BENCH) > $(SURVIVOR_DIR)/$(1)/build.log 2>&1 \
	  || (tail -30 $(SURVIVOR_DIR)/$(1)/build.log; exit 1)

$(foreach run,$(SURVIVOR_RUNS),$(SURVIVOR_DIR)/$(1)/runs/$(run).trace): $(SURVIVOR_DIR)/$(1)/runs/%.trace: $(SURVIVOR_DIR)/$(1)/obj/bench
	@mkdir -p $$(@D)
	@rm -f $$@ $$(@:.trace=.status)
	@timeout $(SURVIVOR_TIMEOUT) $$< $(SURVIVOR_ARGS_BEFORE) $$(survivor_args_$$*) $(SURVIVOR_ARGS_AFTER) \
	  +survivor_trace=$$@ > $$(@:.trace=.log) 2>&1; echo $$$$? > $$(@:.trace=.status)
	@echo "survivor-trace: $(1) $$* exit $$$$(cat $$(@:.trace=.status))"
endef

SURVIVOR_VARIANTS = design $(SURVIVOR_LIST)
$(foreach variant,$(sort $(SURVIVOR_VARIANTS)),$(eval $(call survivor_variant,$(variant))))
SURVIVOR_TRACES = $(foreach variant,$(SURVIVOR_VARIANTS),$(foreach run,$(SURVIVOR_RUNS),$(SURVIVOR_DIR)/$(variant)/runs/$(run).trace))

.PHONY: survivor-trace survivor-traces survivor-proofs

survivor-traces: $(SURVIVOR_TRACES)

# Rerun every run, then compare. The traces are always rebuilt, so that no
# trace of an earlier build stands in for this one. The inner make is called
# through a variable, so that make -n prints the recipe and runs nothing.
SURVIVOR_SUBMAKE = $(MAKE) --no-print-directory

survivor-trace:
	@start=$$(date +%s); \
	rm -f $(SURVIVOR_TRACES); \
	$(SURVIVOR_SUBMAKE) -j$(SURVIVOR_JOBS) survivor-traces SURVIVOR_LIST="$(SURVIVOR_LIST)" || exit 1; \
	$(PYTHON) scripts/survivor_trace.py compare $(SURVIVOR_DIR) --runs "$(SURVIVOR_RUNS)" $(SURVIVOR_LIST); \
	status=$$?; \
	echo "survivor-trace: $$(( $$(date +%s) - start )) s"; \
	exit $$status

# Proofs, each on the changed unit alone. A task expected to fail shows that
# its assertions can fail.
SURVIVOR_UNIT_DIR := $(SURVIVOR_DIR)/unit
SURVIVOR_UNITS := tile-4/elda_operand_register_survivor.sv top-105/elda_operand_register_survivor.sv \
  top-7/elda_result_queue_survivor.sv top-2/elda_rcp_survivor.sv
SURVIVOR_PROOFS := \
  formal/survivor_004.sby:unit:pass formal/survivor_004.sby:cover:pass formal/survivor_004.sby:ports:fail \
  formal/survivor_105.sby:unit:pass formal/survivor_105.sby:cover:pass formal/survivor_105.sby:ports:fail \
  formal/survivor_hold_reads.sby:prove:pass formal/survivor_hold_reads.sby:cover:pass \
  formal/survivor_hold_reads.sby:mutant:fail \
  formal/survivor_007.sby:queue:pass formal/survivor_007.sby:queue_cover:pass formal/survivor_007.sby:four:fail \
  formal/survivor_007.sby:chain:pass formal/survivor_007.sby:chain_cover:pass formal/survivor_007.sby:over:fail \
  formal/survivor_002.sby:finite:pass formal/survivor_002.sby:nan:fail \
  formal/survivor_100.sby:alternate:pass formal/survivor_100.sby:cover:pass formal/survivor_100.sby:mutant:fail

$(SURVIVOR_UNIT_DIR)/%_survivor.sv: scripts/survivor_trace.py $(wildcard rtl/*.sv)
	$(PYTHON) scripts/survivor_trace.py unit $(patsubst %/,%,$(dir $*)) $(@D)

# sign-off mutant 97 of the tile, for the failing run of the read proof
$(SURVIVOR_UNIT_DIR)/tile-97/elda_test_datapath.sv: scripts/survivor_trace.py $(wildcard rtl/*.sv)
	$(PYTHON) scripts/survivor_trace.py unit tile-97 $(@D) --keep-name

# sign-off mutant 100 of the tile, for the failing run of the hop proof
$(SURVIVOR_UNIT_DIR)/tile-100/elda_result_hop.sv: scripts/survivor_trace.py $(wildcard rtl/*.sv)
	$(PYTHON) scripts/survivor_trace.py unit tile-100 $(@D) --keep-name

survivor-proofs: $(addprefix $(SURVIVOR_UNIT_DIR)/,$(SURVIVOR_UNITS)) $(SURVIVOR_UNIT_DIR)/tile-97/elda_test_datapath.sv \
  $(SURVIVOR_UNIT_DIR)/tile-100/elda_result_hop.sv
	scripts/survivor_proofs.sh $(SURVIVOR_DIR)/proofs $(SURVIVOR_PROOFS)
