# Timing repair on the built clock tree

# Read the constraints again with the tree built, so that the port budgets
# count from the registers' mean clock arrival
set ::clock_tree_built 1
source $::env(TILE_SDC_FILE)
estimate_parasitics -placement

# Buffer the enable nets that now reach every gate copy
repair_design_helper

# Repair setup, then hold, at both corners, and legalize what repair added.
# The kit's delay cells are barred with the other weak cells, but give hold
# on the input ports, whose budget starts at the mean arrival, and on the scan
# links two to three times the delay of a buffer of the same area.
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_*}]
repair_timing_helper
set_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_*}]
detailed_placement
check_placement -verbose

# Connect the supplies of the tree's buffers and the repair cells
global_connect

# Report the tree and the slack
estimate_parasitics -placement
set ::report_stage 4_cts
source $::env(TILE_FLOW_DIR)/stage_report.tcl
