# Placed timing report

estimate_parasitics -placement
set ::report_stage 3_place
source $::env(TILE_FLOW_DIR)/stage_report.tcl
