# Slice column and strap geometry

# The core is cut into 32 bit-slice columns of equal width, bit 0 at the
# west. Pins, straps and slice registers all use this one grid.
set slice_block [ord::get_db_block]
set slice_dbu [$slice_block getDbUnitsPerMicron]
set slice_die [$slice_block getDieArea]
set slice_core [$slice_block getCoreArea]
set ::tile_width [expr {[$slice_die dx] / double($slice_dbu)}]
set ::tile_height [expr {[$slice_die dy] / double($slice_dbu)}]
set ::slice_x0 [expr {[$slice_core xMin] / double($slice_dbu)}]
set ::slice_count 32
set ::slice_width [expr {[$slice_core dx] / double($slice_dbu) / $::slice_count}]

# Check that every column is a whole number of sites wide
set slice_rows [$slice_block getRows]
if {![llength $slice_rows]} {
  utl::error FLW 955 "slice_grid: the block has no rows to cut into $::slice_count slice columns"
}
set slice_site [[[lindex $slice_rows 0] getSite] getWidth]
if {[$slice_core dx] % ($::slice_count * $slice_site)} {
  utl::error FLW 956 [format "slice_grid: the core is %.3f um wide, which does not cut into %d slice columns of whole %.3f um sites" \
    [expr {[$slice_core dx] / double($slice_dbu)}] $::slice_count [expr {$slice_site / double($slice_dbu)}]]
}

# M5 strap pairs (VDD then VSS) sit on every second column boundary, so that
# pins and slice registers lie between them. The offset counts from the core.
set ::m5_strap_width 0.120
set ::m5_strap_spacing 0.072
set ::m5_pair_width [expr {2 * $::m5_strap_width + $::m5_strap_spacing}]
set ::m5_strap_pitch [expr {round(2 * $::slice_width * 1000) / 1000.0}]
set ::m5_strap_offset [expr {round((2 * $::slice_width - $::m5_pair_width / 2) * 1000) / 1000.0}]

# M6 strap pairs every 20 rows
set ::m6_strap_width 0.288
set ::m6_strap_spacing 0.096
set ::m6_strap_pitch 5.400
set ::m6_strap_offset 0.513

# Left edge of a slice column in microns
proc slice_left {column} {
  return [expr {$::slice_x0 + $column * $::slice_width}]
}

# True where an M5 pin at x would touch a strap pair or its clearance
proc m5_strap_blocks {x clearance} {
  set first [expr {$::slice_x0 + $::m5_strap_offset}]
  set strap [expr {floor(($x - $first + $clearance) / $::m5_strap_pitch)}]
  set strap_start [expr {$first + $strap * $::m5_strap_pitch}]
  if {$strap < 0 || $strap_start + $::m5_pair_width > $::slice_x0 + $::slice_count * $::slice_width} {
    return 0
  }
  return [expr {$x < $strap_start + $::m5_pair_width + $clearance}]
}
