# Tile floorplan additions

# Replace every flop by its scan twin
source $::env(FLOW_COMMON_DIR)/scan_replace.tcl

# Report the utilization that the outline gives
set outline_block [ord::get_db_block]
set outline_dbu [$outline_block getDbUnitsPerMicron]
set cell_area 0.0
set flop_count 0
foreach inst [$outline_block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / $outline_dbu / $outline_dbu}]
  if {[string match SDFH* [$master getName]]} { incr flop_count }
}
set core_box [$outline_block getCoreArea]
set core_area [expr {[$core_box dx] * double([$core_box dy]) / $outline_dbu / $outline_dbu}]
utl::info FLW 947 [format "outline: %.0f um2 of cells with %d scan flops, %.0f um2 with 10%% for tree and repair, core %.2f x %.2f um, utilization %.1f%% (%.1f%% with the allowance)" \
  $cell_area $flop_count [expr {1.1 * $cell_area}] [expr {[$core_box dx] / double($outline_dbu)}] \
  [expr {[$core_box dy] / double($outline_dbu)}] [expr {100 * $cell_area / $core_area}] [expr {110 * $cell_area / $core_area}]]
