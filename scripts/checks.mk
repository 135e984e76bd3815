# Placement gate targets

.PHONY: check-placed-tile check-placed-top

# Judge each level's placed database: constraints in every mode, macros and supplies
check-placed-tile:
	CHECK_LEVEL=tile openroad -exit -no_init scripts/check_placed.tcl

check-placed-top:
	CHECK_LEVEL=top $(if $(TILE_VIEWS),TILE_VIEWS=$(TILE_VIEWS)) openroad -exit -no_init scripts/check_placed.tcl
