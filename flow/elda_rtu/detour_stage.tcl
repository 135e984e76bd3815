# Elda-RTU repeater chains laid again after global routing

# The global routing stage's repair buffers each net along its global route.
# In run top-32 the router took some hit queue data nets round the crowded
# channel between the strip and the tiles, up to 624 um for 183 um direct,
# and setup missed by 52.8 ps at the end of that stage. This step lays such
# chains again on the straight line between driver and sink.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt_stage.odb 5_1_grt_stage.sdc
set ::clock_tree_built 1
read_sdc $::env(ELDA_SDC_FILE)
source [file join [file dirname [info script]] global_route.tcl]
source [file join [file dirname [info script]] detour.tcl]
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set pin_obstructions [elda_pin_obstructions_create]
estimate_parasitics -global_routing
report_worst_slack -max -digits 1

# Replace each detoured chain by repeaters every 60 um on the line
set detours [elda_detour_chains 1.5 50]
if {[llength $detours]} {
  global_route -start_incremental
  set repeaters [elda_detour_rebuffer $detours $::env(ELDA_ECO_REPEATER) 60]
  utl::info FLW 971 "detour: [llength $detours] chains laid again with $repeaters repeaters"
  global_connect
  detailed_placement
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_detour.rpt
}
utl::info FLW 972 "detour: [llength [elda_detour_chains 1.5 50]] chains off the straight line after the step"

# Report on the global routes
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_guides $::env(RESULTS_DIR)/route.guide
elda_pin_obstructions_destroy $pin_obstructions

# Restore the tile's master class
set tile_master [[ord::get_db] findMaster elda_tile]
$tile_master setType BLOCK

orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
