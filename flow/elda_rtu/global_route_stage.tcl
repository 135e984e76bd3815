# Elda-RTU top global routing stage

# The flow's own stage runs its incremental routes without -allow_congestion,
# so it stops at any overflow left after the first route. Run the same steps
# here and carry the few overflows to the detailed router.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc

# Read the project's constraints again on the built tree, as the tree stage
# does, so that the port budgets take the registers' mean clock arrival on
# these routes, as sign-off takes it on the final layout
set ::clock_tree_built 1
read_sdc $::env(ELDA_SDC_FILE)
source [file join [file dirname [info script]] global_route.tcl]

# Keep the clock nets on the layers of the flow's setting
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Route the trunk and H-tree at minimum width and double spacing, as the
# tile's tree, from the start, so that repair sees the wires that detailed
# routing draws. Double-width wires break the kit's rectangles-only rule at
# their vias and its rule against short wires of an even multiple of the
# minimum width (M5.W.3, M6.W.3).
set clock_rule [[ord::get_db_block] findNonDefaultRule elda_clock]
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  set layer_rule [$clock_rule getLayerRule $layer]
  if {$layer_rule ne "NULL"} { $layer_rule setWidth [$layer getWidth] }
}

# Find pin access, then route with the pin obstructions of global_route.tcl
pin_access
set pin_obstructions [elda_pin_obstructions_create]
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt \
  -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose

# Repair slew, load and timing on the global routes, with the stage's own
# margins (see config.mk)
set flow_setup_margin $::env(SETUP_SLACK_MARGIN)
set ::env(SLEW_MARGIN) $::env(ELDA_GRT_SLEW_MARGIN)
set ::env(CAP_MARGIN) $::env(ELDA_GRT_CAP_MARGIN)
set ::env(SETUP_SLACK_MARGIN) $::env(ELDA_GRT_SETUP_MARGIN)
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

# Repair setup only here. Hold is padded below by the project's own
# procedure (hold_pad.tcl), since the resizer's hold repair on the global
# routes of run top-25 did not end.
estimate_parasitics -global_routing
repair_timing_helper -setup
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

# Repair slew once more on the final global routes, which left nine pins
# over the limit after the setup repair (run top-25)
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_final.rpt

# Pad hold at both corners on the final global routes. Run top-25 read
# -16.1 ps of hold at global route and -15.9 ps at sign-off on the same
# paths, so the global routes judge hold well; the margin covers the
# uncertainty of that agreement. Padded endpoints keep the flow's setup
# margin.
source [file join [file dirname [info script]] hold_pad.tcl]
estimate_parasitics -global_routing
# Each round's buffers go in with the parasitics taken from placement: with
# the global routes as their source, the first insertion made the estimator
# route the new net at once, without -allow_congestion, and the stage
# stopped on GRT-0232 (congestion too high) and EST-0104. The round's end
# routes the new nets and estimates from the global routes again.
elda_hold_pad $::env(ELDA_HOLD_PAD_MARGIN) $flow_setup_margin $::env(ELDA_HOLD_PAD_BUFFER) \
  $::env(ELDA_HOLD_PAD_STEP) 5 {
    global_route -start_incremental
    est::set_parasitics_src placement
  } {
    detailed_placement
    global_route -end_incremental -allow_congestion \
      -congestion_report_file $::env(REPORTS_DIR)/congestion_post_hold_pad.rpt
    estimate_parasitics -global_routing
  }

# Report on the global routes
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay min -group_path_count 5 -format end
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_guides $::env(RESULTS_DIR)/route.guide
elda_pin_obstructions_destroy $pin_obstructions

# Restore the tile's master class
set tile_master [[ord::get_db] findMaster elda_tile]
$tile_master setType BLOCK

# The detour step (detour_stage.tcl) reads this result and writes 5_1_grt
orfs_write_db $::env(RESULTS_DIR)/5_1_grt_stage.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt_stage.sdc
