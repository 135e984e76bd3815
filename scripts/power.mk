# Power breakdown of the routed levels

POWER_DIR := build/power
POWER_TILE_ODB ?= build/elda_tile/results/6_final.odb
POWER_TOP_ODB ?= build/elda_rtu/results/6_final.odb
POWER_TILE_RUN ?= build/signoff/elda_tile
POWER_TOP_RUN ?= build/signoff/elda_rtu

.PHONY: gate-activity power-breakdown leakage-ss

# Share of open cycles of every clock gate in the workload run, on the RTL
gate-activity:
	@mkdir -p $(POWER_DIR)
	$(MAKE) --no-print-directory -f tb/bench.mk BENCH_DIR=$(POWER_DIR)/bench \
	  BENCH_MODELS="tb/models/fakeram_256x128.sv tb/models/fakeram7_256x32.sv tb/models/ICGx1_ASAP7_75t_L.sv scripts/gate_activity.sv" \
	  bench-build
	$(POWER_DIR)/bench/obj/elda_rtu_tb +test=workload +period_ns=0.941 > $(POWER_DIR)/gate_activity.log 2>&1
	@grep -q "^BENCH PASS" $(POWER_DIR)/gate_activity.log || { echo "gate-activity: the workload run failed"; exit 1; }
	@grep "^GATE " $(POWER_DIR)/gate_activity.log | sed 's/elda_rtu_tb\.dut\.//; s/\.u_activity//' | \
	  awk '{ printf "%-70s %5d of %5d  %5.1f%%\n", $$2, $$3, $$4, 100 * $$3 / $$4 }' > $(POWER_DIR)/gate_activity.txt
	@test -s $(POWER_DIR)/gate_activity.txt || { echo "gate-activity: no gate counted"; exit 1; }
	@echo "gate-activity: $$(wc -l < $(POWER_DIR)/gate_activity.txt) gates, table in $(POWER_DIR)/gate_activity.txt"

# Power at TT on the workload by unit and group, from each level's sign-off
power-breakdown:
	@mkdir -p $(POWER_DIR)
	ODB=$(POWER_TILE_ODB) INSTANCES=$(POWER_TILE_RUN)/power/instances.tsv LEVEL=tile \
	  openroad -exit -no_init -no_splash scripts/power_breakdown.tcl > $(POWER_DIR)/breakdown_tile.txt 2>&1 || \
	  { tail -5 $(POWER_DIR)/breakdown_tile.txt; exit 1; }
	ODB=$(POWER_TOP_ODB) INSTANCES=$(POWER_TOP_RUN)/power/instances.tsv LEVEL=top \
	  openroad -exit -no_init -no_splash scripts/power_breakdown.tcl > $(POWER_DIR)/breakdown_top.txt 2>&1 || \
	  { tail -5 $(POWER_DIR)/breakdown_top.txt; exit 1; }
	@echo "power-breakdown: tables in $(POWER_DIR)/breakdown_tile.txt and breakdown_top.txt"

# Leakage of both levels at SS, 100 C
leakage-ss:
	@mkdir -p $(POWER_DIR)
	ODB=$(POWER_TILE_ODB) openroad -exit -no_init -no_splash scripts/leakage_ss.tcl > $(POWER_DIR)/leakage_tile.txt 2>&1
	ODB=$(POWER_TOP_ODB) openroad -exit -no_init -no_splash scripts/leakage_ss.tcl > $(POWER_DIR)/leakage_top.txt 2>&1
	@grep -h "^leakage" $(POWER_DIR)/leakage_tile.txt $(POWER_DIR)/leakage_top.txt
