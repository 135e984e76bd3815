# Tile routing congestion picture
# usage: QT_QPA_PLATFORM=offscreen CONGESTION_ODB=ODB CONGESTION_PNG=PNG openroad -gui -no_splash flow/elda_tile/congestion_picture.tcl

read_db $::env(CONGESTION_ODB)

# Route globally with the flow's layers and adjustment
puts "congestion_picture: global route of $::env(CONGESTION_ODB)"
set_global_routing_layer_adjustment M2-M6 0.25
set_routing_layers -signal M2-M6 -clock M5-M6
global_route -allow_congestion

# Draw the cells and the congestion heat map without wires
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { ord::dbu_to_microns $value }]
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing ShowLegend 1
save_image -area $area -width 480 $::env(CONGESTION_PNG)
puts "congestion_picture: wrote $::env(CONGESTION_PNG)"
exit
