# Final timing report

# Annotate the extracted parasitics at each corner by name, since one
# annotation for both left the fast corner's hold a few ps off
foreach scene [sta::scenes] {
  read_spef -corner $scene $::env(RESULTS_DIR)/6_final.spef
}
set ::clock_tree_built 1
set ::report_stage 6_final
source $::env(TILE_FLOW_DIR)/stage_report.tcl
