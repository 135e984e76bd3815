# Own checks beside the sign-off

# Final databases and sign-off run folders of both levels
CHECKS_TILE_ODB ?= build/elda_tile/results/6_final.odb
CHECKS_TOP_ODB ?= build/elda_rtu/results/6_final.odb
CHECKS_TILE_RUN ?= build/signoff/elda_tile
CHECKS_TOP_RUN ?= build/signoff/elda_rtu
CHECKS_THREADS ?= 3

CHECKS_DATABASES = TILE_ODB=$(CHECKS_TILE_ODB) TOP_ODB=$(CHECKS_TOP_ODB)
CHECKS_RUNS = TILE_SIGNOFF_DIR=$(CHECKS_TILE_RUN) TOP_SIGNOFF_DIR=$(CHECKS_TOP_RUN)
CHECKS_OPENROAD = openroad -exit -no_init -no_splash

.PHONY: own-checks scan-shift flat-timing clock-tree targets slices

# Shift through every chain of the tile and of the top with its tiles
scan-shift:
	$(CHECKS_DATABASES) CHECK_THREADS=$(CHECKS_THREADS) tclsh scripts/check_scan_shift.tcl

# Check the tile's parasitics, then time both levels flat in every mode at SS and FF
flat-timing:
	$(CHECKS_RUNS) tclsh scripts/check_flat_timing.tcl

# Measure insertion delay, skew and clock-path slew of the tile alone and flat
clock-tree:
	$(CHECKS_RUNS) tclsh scripts/check_clock_tree.tcl

# Measure utilisation, channels, outline and SLVT share
targets:
	$(CHECKS_DATABASES) $(CHECKS_OPENROAD) scripts/check_targets.tcl

# Hold the slice registers to their sites on the routed tile
slices:
	TILE_ODB=$(CHECKS_TILE_ODB) $(CHECKS_OPENROAD) scripts/check_slices.tcl

# Run every check of a group even after one fails, and fail if any did
OWN_CHECKS_LAYOUT := scan-shift targets slices
OWN_CHECKS_TIMING := flat-timing clock-tree

.PHONY: own-checks-layout own-checks-timing
own-checks own-checks-layout own-checks-timing:
	@failed=""; \
	for check in $(if $(filter own-checks-layout,$@),$(OWN_CHECKS_LAYOUT),$(if $(filter own-checks-timing,$@),$(OWN_CHECKS_TIMING),$(OWN_CHECKS_LAYOUT) $(OWN_CHECKS_TIMING))); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "$@ failed:$$failed"; exit 1; fi; \
	echo "$@ passed"
