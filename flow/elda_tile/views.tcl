# Tile abstract and timing views

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).odb

# Read the constraints with both test inputs free and no clock port driver.
# After the tree the clock is propagated, so the model's arcs carry the
# tile's own insertion delay.
set corner $::env(CORNERS)
set ::env(SIGNOFF_MODE) flow
set ::env(CLOCK_PORT_DRIVER) 0
set ::clock_tree_built [expr {$::env(VIEW_SOURCE) ne "3_place"}]
read_sdc $::env(SDC_FILE)

# Set the derates back to one, because the top derates the model's arcs itself
foreach kind {-cell_delay -net_delay} {
  set_timing_derate -early 1.0 $kind
  set_timing_derate -late 1.0 $kind
}

# Take the extracted parasitics of the final layout, else estimate them
source $::env(PLATFORM_DIR)/setRC.tcl
if {$::env(VIEW_SOURCE) eq "6_final"} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  estimate_parasitics -placement
}

# Write this corner's model and the abstract
write_timing_model -scene $corner -library_name elda_tile_$corner -cell_name elda_tile \
  $::env(VIEW_DIR)/elda_tile_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/elda_tile.lef
utl::info FLW 950 "views: elda_tile_$corner.lib and elda_tile.lef in $::env(VIEW_DIR) from $::env(VIEW_SOURCE)"
