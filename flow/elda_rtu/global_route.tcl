# Elda-RTU global routing settings

# Derate the lower layers, crowded by cell pins, more than M6 and M7, which
# carry the long straight wires over the tiles and the SRAMs
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M5 0.2
set_global_routing_layer_adjustment M6-M7 0.1

# Route over the tiles on M7. FastRoute closes every layer over a block
# master, M7 included, while the tile's abstract blocks only M1 to M6 itself.
# The tile counts as a core cell while the global router runs, and is a
# block again before the database is written.
set tile_master [[ord::get_db] findMaster elda_tile]
$tile_master setType CORE
utl::info FLW 930 "global route: elda_tile routed over as a core cell"
