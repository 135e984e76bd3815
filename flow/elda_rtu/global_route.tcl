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

# Keep the global routes off M5 to M7 at the tiles' west-edge control pins.
# As a core cell the tile lets FastRoute reach those M4 pins from M7 through
# the tile, and detailed routing cannot follow such guides past the tile's
# M6: run top-26 stalled at about 250 violations there. With these
# obstructions, the pins' 112 nets routed alone went from 233 violations to
# 3. They exist only while the global router runs.
proc elda_pin_obstructions_create {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set margin_x [ord::microns_to_dbu 1.5]
  set margin_y [ord::microns_to_dbu 1.0]
  set made {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "elda_tile"} continue
    set edge [[$inst getBBox] xMin]
    set y0 {}
    set y1 {}
    foreach iterm [$inst getITerms] {
      set name [[$iterm getMTerm] getName]
      if {$name ni {clk rst_n scan_en test_mode} && ![string match "tile_index*" $name]} continue
      set box [$iterm getBBox]
      set y0 [expr {$y0 eq "" ? [$box yMin] : min($y0, [$box yMin])}]
      set y1 [expr {$y1 eq "" ? [$box yMax] : max($y1, [$box yMax])}]
    }
    if {$y0 eq ""} {
      error "global route: [$inst getName] has no control pin"
    }
    foreach layer {M5 M6 M7} {
      lappend made [odb::dbObstruction_create $block [$tech findLayer $layer] \
        [expr {$edge - $margin_x}] [expr {$y0 - $margin_y}] [expr {$edge + $margin_x}] [expr {$y1 + $margin_y}]]
    }
  }
  utl::info FLW 996 "global route: [llength $made] obstructions over the tiles' control pins"
  return $made
}

proc elda_pin_obstructions_destroy {made} {
  foreach obstruction $made {
    odb::dbObstruction_destroy $obstruction
  }
}
