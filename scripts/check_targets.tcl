# Layout targets of both levels

source [file join [file dirname [info script]] check_common.tcl]

set tile_odb [setting TILE_ODB build/elda_tile/results/6_final.odb]
set top_odb [setting TOP_ODB build/elda_rtu/results/6_final.odb]
set top_config [setting TOP_CONFIG flow/elda_rtu/config.mk]

# The tile outline is sized for 58% on the routed cells of the frozen RTL,
# so the routed tile must land within one point of it
set utilisation_target 58.0
set utilisation_band 1.0
set aspect_low 1.05
set aspect_high 1.15
set channel_limit 10.0
set slvt_limit 35.0
set tiles_expected 16

proc open_block {level path design} {
  if {![file exists $path]} {
    report 0 "$level: database $path missing"
    return ""
  }
  set db [odb::dbDatabase_create]
  if {[catch {
    odb::read_db $db $path
    set block [[$db getChip] getBlock]
  } message]} {
    report 0 "$level: database $path cannot be read ($message)"
    return ""
  }
  report [expr {[$block getName] eq $design}] "$level: $path holds [$block getName] ($design)"
  return [expr {[$block getName] eq $design ? $block : ""}]
}

proc um {block value} {
  return [expr {double($value) / [$block getDefUnits]}]
}

# Fill and decap cells take no part in utilisation or the Vt count
proc physical_only {master} {
  return [regexp {^(FILLER|DECAP)} [$master getName]]
}

proc is_tap {master} {
  return [string match TAPCELL* [$master getName]]
}

# Count the cells with a signal pin and the SLVT ones among them. A cell of
# no known flavour fails, because it would count as not SLVT unseen.
proc vt_count {level block} {
  set cells 0
  set slvt 0
  set unknown {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [physical_only $master] || [is_tap $master]} continue
    incr cells
    switch -glob -- [$master getName] {
      *_ASAP7_75t_SL { incr slvt }
      *_ASAP7_75t_L -
      *_ASAP7_75t_R {}
      default { lappend unknown [$master getName] }
    }
  }
  set unknown [lsort -unique $unknown]
  report [expr {$cells > 0 && ![llength $unknown]}] \
    "$level: $cells cells with a signal pin, each of them LVT, RVT or SLVT[expr {[llength $unknown] ? ", except [llength $unknown] masters such as [lrange $unknown 0 2]" : ""}]"
  return [list $cells $slvt]
}

proc share {part whole} {
  return [expr {$whole ? 100.0 * $part / $whole : 100.0}]
}

# Check the tile
puts "Checking the tile"
set tile [open_block tile $tile_odb elda_tile]
if {$tile ne ""} {
  set core [$tile getCoreArea]
  set area 0.0
  foreach inst [$tile getInsts] {
    set master [$inst getMaster]
    if {[physical_only $master]} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set utilisation [share $area [expr {double([$core dx]) * [$core dy]}]]
  report [expr {abs($utilisation - $utilisation_target) <= $utilisation_band}] \
    [format "tile: utilisation %.1f%% (cells and taps over a %.2f x %.2f um core, %.0f%% within %.1f points)" \
      $utilisation [um $tile [$core dx]] [um $tile [$core dy]] $utilisation_target $utilisation_band]
  lassign [vt_count tile $tile] tile_cells tile_slvt
  report [expr {$tile_cells > 0 && [share $tile_slvt $tile_cells] <= $slvt_limit}] \
    [format "tile: %d of %d cells SLVT, %.1f%% (at most %.0f%%)" $tile_slvt $tile_cells [share $tile_slvt $tile_cells] $slvt_limit]
}

# Check the top
puts "Checking the top"
set top [open_block top $top_odb elda_rtu]
if {$top ne ""} {
  set die [$top getDieArea]
  set aspect [expr {double([$die dy]) / [$die dx]}]
  report [expr {$aspect >= $aspect_low && $aspect <= $aspect_high}] \
    [format "top: die %.2f um wide, %.2f um tall, %.3f tall to 1 wide (%.2f to %.2f)" \
      [um $top [$die dx]] [um $top [$die dy]] $aspect $aspect_low $aspect_high]

  # Measure the gap from each tile to its nearest neighbour east and north
  set boxes [lmap inst [$top getInsts] { expr {[[$inst getMaster] getName] eq "elda_tile" ? [$inst getBBox] : [continue]} }]
  report [expr {[llength $boxes] == $tiles_expected}] "top: [llength $boxes] tiles ($tiles_expected)"
  set gaps {}
  foreach box $boxes {
    set east ""
    set north ""
    foreach other $boxes {
      if {[$other yMin] < [$box yMax] && [$other yMax] > [$box yMin] && [$other xMin] >= [$box xMax]} {
        set gap [expr {[$other xMin] - [$box xMax]}]
        if {$east eq "" || $gap < $east} { set east $gap }
      }
      if {[$other xMin] < [$box xMax] && [$other xMax] > [$box xMin] && [$other yMin] >= [$box yMax]} {
        set gap [expr {[$other yMin] - [$box yMax]}]
        if {$north eq "" || $gap < $north} { set north $gap }
      }
    }
    if {$east ne ""} { lappend gaps [um $top $east] }
    if {$north ne ""} { lappend gaps [um $top $north] }
  }
  set strip ""
  if {[file exists $top_config]} {
    set handle [open $top_config]
    regexp -line {^\s*export\s+ELDA_STRIP_HEIGHT\s*\??=\s*([0-9.]+)} [read $handle] -> strip
    close $handle
  }
  if {$strip eq "" || ![llength $boxes]} {
    report 0 "top: no strip height (ELDA_STRIP_HEIGHT in $top_config) or no tiles, so the channel above the strip is not measured"
  } else {
    set lowest [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]
    lappend gaps [expr {[um $top [expr {$lowest - [$die yMin]}]] - $strip}]
  }
  if {[llength $gaps]} {
    set widest [tcl::mathfunc::max {*}$gaps]
    set narrowest [tcl::mathfunc::min {*}$gaps]
    report [expr {[llength $gaps] == 25 && $narrowest > 0 && $widest <= $channel_limit}] \
      [format "top: %d channels between tiles and above the %s um strip, %.3f to %.3f um (above 0, at most %.1f)" \
        [llength $gaps] $strip $narrowest $widest $channel_limit]
  }

  lassign [vt_count top $top] top_cells top_slvt
  report [expr {$top_cells > 0 && [share $top_slvt $top_cells] <= $slvt_limit}] \
    [format "top: %d of %d cells of its own SLVT, %.1f%% (at most %.0f%%)" $top_slvt $top_cells [share $top_slvt $top_cells] $slvt_limit]
  if {$tile ne ""} {
    set cells [expr {$top_cells + [llength $boxes] * $tile_cells}]
    set slvt [expr {$top_slvt + [llength $boxes] * $tile_slvt}]
    report [expr {[share $slvt $cells] <= $slvt_limit}] \
      [format "design: %d of %d cells SLVT with %d tiles, %.1f%% (at most %.0f%%)" $slvt $cells [llength $boxes] [share $slvt $cells] $slvt_limit]
  }
}

finish
