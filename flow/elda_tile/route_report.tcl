# Global route timing report

# Report on the global route's parasitics, which the stage has estimated
set ::clock_tree_built 1
set ::report_stage 5_1_grt
source $::env(TILE_FLOW_DIR)/stage_report.tcl
