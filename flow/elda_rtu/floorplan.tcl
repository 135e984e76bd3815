# Elda-RTU top floorplan

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDefUnits]

# Read the die, core and row grid
set die [$block getDieArea]
set core [$block getCoreArea]
set core_x [$core xMin]
set core_y [$core yMin]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
proc to_dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDefUnits])}]
}
set channel [to_dbu $::env(ELDA_CHANNEL)]
set west_margin [to_dbu $::env(ELDA_WEST_MARGIN)]
set bank_gap [to_dbu $::env(ELDA_BANK_GAP)]

# Snap a coordinate down onto the site or row grid
proc snap {value origin step} {
  return [expr {$origin + (($value - $origin) / $step) * $step}]
}

# Find the tiles and SRAMs
set tiles {}
set row_srams {}
set id_srams {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    elda_tile { lappend tiles $inst }
    fakeram_256x128 { lappend row_srams $inst }
    fakeram7_256x32 { lappend id_srams $inst }
  }
}
if {[llength $tiles] != 16 || [llength $row_srams] != 6 || [llength $id_srams] != 2} {
  utl::error FLW 910 "floorplan: found [llength $tiles] tiles, [llength $row_srams] row SRAMs and [llength $id_srams] ID SRAMs, expected 16, 6 and 2"
}

# Read each tile's index from the ties on its tile_index pins
proc tile_index {inst} {
  set index 0
  for {set bit 3} {$bit >= 0} {incr bit -1} {
    set net [[$inst findITerm "tile_index\[$bit\]"] getNet]
    set value ""
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          switch -glob [[[$iterm getInst] getMaster] getName] {
            TIEHI* { set value 1 }
            TIELO* { set value 0 }
          }
        }
      }
    }
    if {$value eq ""} {
      utl::error FLW 911 "floorplan: tile_index\[$bit\] of [$inst getName] is not tied"
    }
    set index [expr {2 * $index + $value}]
  }
  return $index
}

# Place the 4 x 4 tile array north of the strip. The tile corners stay on
# the site and row grid and on the M5 and M4 track grids, so that the tile
# pins stand on the top's tracks as they do on the tile's own. The common
# grid, from the die origin, is 0.432 um across and 2.16 um up.
proc common_step {first second} {
  set step $first
  while {$step % $second} { incr step $first }
  return $step
}
set tile_master [[lindex $tiles 0] getMaster]
set tile_width [$tile_master getWidth]
set tile_height [$tile_master getHeight]
set grid_x [common_step $site_width [[$tech findLayer M5] getPitch]]
set grid_y [common_step $row_height [[$tech findLayer M4] getPitch]]
if {$core_x % $site_width || $core_y % $row_height} {
  utl::error FLW 919 "floorplan: the core origin is off the site and row grid counted from the die origin"
}
set pitch_x [expr {(($tile_width + $channel) / $grid_x) * $grid_x}]
set pitch_y [expr {(($tile_height + $channel) / $grid_y) * $grid_y}]
set array_x [expr {(([$die xMin] + $west_margin + $grid_x - 1) / $grid_x) * $grid_x}]
set strip_top [snap [expr {[$die yMin] + [to_dbu $::env(ELDA_STRIP_HEIGHT)]}] $core_y $row_height]
set array_y [expr {(($strip_top + $channel) / $grid_y) * $grid_y}]
set placed_indices {}
foreach inst $tiles {
  set index [tile_index $inst]
  lappend placed_indices $index
  set row [expr {$index / 4}]
  set column [expr {$index % 4}]
  $inst setOrient R0
  $inst setLocation [expr {$array_x + $column * $pitch_x}] [expr {$array_y + $row * $pitch_y}]
  $inst setPlacementStatus FIRM
}
if {[lsort -integer -unique $placed_indices] ne {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15}} {
  utl::error FLW 912 "floorplan: tile indices are [lsort -integer $placed_indices], expected 0 to 15 once each"
}
set array_right [expr {$array_x + 3 * $pitch_x + $tile_width}]
set array_top [expr {$array_y + 3 * $pitch_y + $tile_height}]
if {$array_right > [$core xMax] || $array_top > [$core yMax]} {
  utl::error FLW 913 "floorplan: the tile array does not fit the core"
}
utl::info FLW 914 [format "floorplan: tiles at pitch %.3f x %.3f um, channels %.3f and %.3f um" \
  [expr {double($pitch_x) / $dbu}] [expr {double($pitch_y) / $dbu}] \
  [expr {double($pitch_x - $tile_width) / $dbu}] [expr {double($pitch_y - $tile_height) / $dbu}]]

# Keep the placer out of the narrow channels beside the tiles. Over a tile
# the top has only M7, which runs north, so a register placed there would
# need its horizontal wires to detour through the channels above or below.
# The blockages are soft: legalisation may still use them.
set column_lefts {}
set column_rights {}
foreach column {0 1 2 3} {
  lappend column_lefts [expr {$array_x + $column * $pitch_x}]
  lappend column_rights [expr {$array_x + $column * $pitch_x + $tile_width}]
}
set gap_lefts [concat [list [$core xMin]] $column_rights]
set gap_rights [concat $column_lefts [list [$core xMax]]]
for {set row 0} {$row < 4} {incr row} {
  set bottom [expr {$array_y + $row * $pitch_y}]
  foreach left $gap_lefts right $gap_rights {
    set blockage [odb::dbBlockage_create $block $left $bottom $right [expr {$bottom + $tile_height}]]
    $blockage setSoft
  }
}

# Name each SRAM by bank and word from its generate labels
proc sram_key {inst} {
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {g_bank\[([01])\]} $name -> bank]} {
    utl::error FLW 915 "floorplan: no bank in the SRAM name $name"
  }
  set word 3
  regexp {g_row\[([0-2])\]} $name -> word
  return "$bank,$word"
}
set srams {}
foreach inst [concat $row_srams $id_srams] {
  dict set srams [sram_key $inst] $inst
}
if {[dict size $srams] != 8} {
  utl::error FLW 916 "floorplan: SRAM names give [dict size $srams] distinct bank and word pairs, expected 8"
}

# Place the SRAMs in the middle of the strip: word pairs face across the bank
# multiplexer gap (bank 0 mirrored, pins east; bank 1 pins west), and the two
# ID SRAMs stack in one column east of them with their pins west.
set row_width [[[lindex $row_srams 0] getMaster] getWidth]
set row_sram_height [[[lindex $row_srams 0] getMaster] getHeight]
set id_width [[[lindex $id_srams 0] getMaster] getWidth]
set id_height [[[lindex $id_srams 0] getMaster] getHeight]
set group_width [expr {3 * (2 * $row_width + $bank_gap) + $bank_gap + $id_width}]
set centre_x [expr {($array_x + $array_right) / 2}]
set sram_x [snap [expr {$centre_x - $group_width / 2}] $core_x $site_width]
# Keep the SRAM origins on the common grid too. Their M4 pins then stand on
# the top's M4 tracks; at 3.78 um up they lay 36 nm off the tracks, and the
# detailed router found no path into bank 0 word 0 (DRT-0255).
set sram_y [snap [expr {([$die yMin] + $strip_top - $row_sram_height) / 2}] [$die yMin] $grid_y]
for {set word 0} {$word < 3} {incr word} {
  set bank0 [dict get $srams "0,$word"]
  $bank0 setOrient MY
  $bank0 setLocation $sram_x $sram_y
  $bank0 setPlacementStatus FIRM
  set bank1 [dict get $srams "1,$word"]
  $bank1 setOrient R0
  $bank1 setLocation [snap [expr {$sram_x + $row_width + $bank_gap}] $core_x $site_width] $sram_y
  $bank1 setPlacementStatus FIRM
  set sram_x [snap [expr {$sram_x + 2 * $row_width + $bank_gap + $site_width - 1}] $core_x $site_width]
}
set id_x [snap [expr {$sram_x + $bank_gap}] $core_x $site_width]
set id_y [snap [expr {$sram_y + ($row_sram_height - 2 * $id_height) / 2}] [$die yMin] $grid_y]
foreach bank {0 1} {
  set inst [dict get $srams "$bank,3"]
  $inst setOrient R0
  $inst setLocation $id_x [expr {$id_y + $bank * (($id_height + $grid_y - 1) / $grid_y) * $grid_y}]
  $inst setPlacementStatus FIRM
}
if {[$inst getBBox] ne "" && [[$inst getBBox] yMax] > $strip_top} {
  utl::error FLW 917 "floorplan: the ID SRAMs reach above the strip"
}

# Keep the top's wires off M1 to M6 over the tiles, which route up to M6.
# M4 and M5 stay open at the tile edge for access to the tile pins. The
# layers without tile pins reach a little beyond the edge, since wires and
# via ends of the top's nets right at the edge shorted to the tile's M6
# supply pins and broke the M2 spacing to its obstruction (run top-23).
set pin_access [to_dbu 0.5]
set edge_halo [to_dbu 0.2]
foreach inst $tiles {
  set box [$inst getBBox]
  foreach layer_name {M1 M2 M3 M4 M5 M6} {
    set inset [expr {$layer_name in {M4 M5} ? $pin_access : -$edge_halo}]
    odb::dbObstruction_create $block [$tech findLayer $layer_name] \
      [expr {[$box xMin] + $inset}] [expr {[$box yMin] + $inset}] \
      [expr {[$box xMax] - $inset}] [expr {[$box yMax] - $inset}]
  }
}

utl::info FLW 918 [format "floorplan: strip %.2f um tall, SRAMs from x %.2f to %.2f um" \
  [expr {double($strip_top - [$die yMin]) / $dbu}] \
  [expr {double([[[dict get $srams 0,0] getBBox] xMin]) / $dbu}] \
  [expr {double($id_x + $id_width) / $dbu}]]

# Replace the flops by scan flops
source $::env(ELDA_SCAN_REPLACE)
