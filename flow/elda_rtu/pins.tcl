# Elda-RTU top pin placement

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]

# List a port's bits in index order, or the scalar port itself
proc port_bits {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL"} {
    return [list $name]
  }
  set bits {}
  set pattern [format {^%s\[([0-9]+)\]$} $name]
  foreach bterm [$block getBTerms] {
    if {[regexp $pattern [$bterm getName] -> index]} {
      lappend bits [list $index [$bterm getName]]
    }
  }
  if {![llength $bits]} {
    utl::error FLW 920 "pins: no port $name"
  }
  return [lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }]
}

# Spread pins evenly along one edge between two coordinates, each centred on a
# track of the pin layer (M4 and M5 tracks lie 48 nm apart from 12 nm)
proc place_edge {ports edge layer from to} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDefUnits]
  set pin_length 0.3
  set pin_width 0.024
  set pitch 0.048
  set offset 0.012
  set count [llength $ports]
  set step [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0}]
  if {$count > 1 && $step < 2 * $pitch} {
    utl::error FLW 921 "pins: $count pins do not fit on the $edge edge between $from and $to um"
  }
  set left [expr {double([$die xMin]) / $dbu + $pin_length / 2}]
  set right [expr {double([$die xMax]) / $dbu - $pin_length / 2}]
  set bottom [expr {double([$die yMin]) / $dbu + $pin_length / 2}]
  set top [expr {double([$die yMax]) / $dbu - $pin_length / 2}]
  set position $from
  foreach port $ports {
    set track [expr {$offset + round(($position - $offset) / $pitch) * $pitch}]
    switch $edge {
      west { set location [list $left $track]; set size [list $pin_length $pin_width] }
      east { set location [list $right $track]; set size [list $pin_length $pin_width] }
      south { set location [list $track $bottom]; set size [list $pin_width $pin_length] }
      north { set location [list $track $top]; set size [list $pin_width $pin_length] }
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size
    set position [expr {$position + $step}]
  }
}

# Find the strip, the SRAM span and the centre channel from the placed macros
set strip_top [expr {double([$die yMax]) / $dbu}]
set tile_columns {}
set sram_left [expr {double([$die xMax]) / $dbu}]
set sram_right [expr {double([$die xMin]) / $dbu}]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  if {$master eq "elda_tile"} {
    set strip_top [expr {min($strip_top, double([$box yMin]) / $dbu - $::env(ELDA_CHANNEL))}]
    dict set tile_columns [$box xMin] [$box xMax]
  } elseif {[string match fakeram* $master]} {
    set sram_left [expr {min($sram_left, double([$box xMin]) / $dbu)}]
    set sram_right [expr {max($sram_right, double([$box xMax]) / $dbu)}]
  }
}
set column_edges [lsort -integer -stride 2 -index 0 $tile_columns]
if {[llength $column_edges] != 8} {
  utl::error FLW 922 "pins: the tiles stand in [expr {[llength $column_edges] / 2}] columns, expected 4"
}
set centre_channel [expr {([lindex $column_edges 3] + [lindex $column_edges 4]) / 2.0 / $dbu}]
set die_right [expr {double([$die xMax]) / $dbu}]

# Core clock at the south-west corner, then reset, commands and rays up the west edge
place_edge [port_bits clk] west M4 0.6 0.6
set west_pins [concat [port_bits rst_n] [port_bits cmd_valid] [port_bits cmd_ready] [port_bits cmd_data] \
  [port_bits ray_valid] [port_bits ray_ready] [port_bits ray_id] [port_bits ray_data]]
place_edge $west_pins west M4 2.0 [expr {$strip_top - 2.0}]

# Triangle fill on the north edge over the centre channel
set fill_pins [concat [port_bits fill_valid] [port_bits fill_ready] [port_bits fill_addr] [port_bits fill_data]]
set fill_span [expr {[llength $fill_pins] * 0.288}]
place_edge $fill_pins north M5 [expr {$centre_channel - $fill_span / 2}] [expr {$centre_channel + $fill_span / 2}]

# Hit return up the east edge
set hit_pins [concat [port_bits hit_valid] [port_bits hit_ready] [port_bits hit_ray_id] [port_bits hit_found] \
  [port_bits hit_tri_id] [port_bits hit_t] [port_bits hit_u] [port_bits hit_v]]
place_edge $hit_pins east M4 2.0 [expr {$strip_top - 2.0}]

# Test inputs on the south edge west of the SRAMs
set test_pins [concat [port_bits scan_en] [port_bits test_mode] [port_bits scan_in]]
place_edge $test_pins south M5 2.0 [expr {$sram_left - 2.0}]

# Scan outputs and APB on the south edge east of the SRAMs
set apb_pins [concat [port_bits pclk] [port_bits presetn] [port_bits apb_psel] [port_bits apb_penable] \
  [port_bits apb_pwrite] [port_bits apb_paddr] [port_bits apb_pwdata] [port_bits apb_prdata] \
  [port_bits apb_pready] [port_bits apb_pslverr]]
place_edge [concat [port_bits scan_out] $apb_pins] south M5 [expr {$sram_right + 2.0}] [expr {$die_right - 2.0}]

# Check that every port has a place
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![llength [$bterm getBPins]] || [[lindex [$bterm getBPins] 0] getPlacementStatus] in {NONE UNPLACED}} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  utl::error FLW 923 "pins: [llength $unplaced] ports have no place, such as [lrange $unplaced 0 4]"
}
utl::info FLW 924 [format "pins: %d ports placed, fill centred on x %.2f um" [llength [$block getBTerms]] $centre_channel]
