# Final timing report

# Annotate the extracted parasitics at each corner by name
foreach scene [sta::scenes] {
  read_spef -corner $scene $::env(RESULTS_DIR)/6_final.spef
}
set ::clock_tree_built 1
set ::report_stage 6_final
source $::env(TILE_FLOW_DIR)/stage_report.tcl
