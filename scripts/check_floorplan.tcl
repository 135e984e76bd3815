# Floorplan and scan targets of both levels

# Take the placed databases and flow settings from the environment or the flow
proc setting {name default} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}
set top_odb [setting TOP_ODB build/elda_rtu/results/3_place.odb]
set tile_odb [setting TILE_ODB build/elda_tile/results/3_place.odb]
set top_config [setting TOP_CONFIG flow/elda_rtu/config.mk]
set tile_config [setting TILE_CONFIG flow/elda_tile/config.mk]

# Targets
set tile_utilisation_target 58.0
set tile_utilisation_band 5.0
set aspect_low 1.05
set aspect_high 1.15
set channel_limit 10.0
set chain_limit 300
set allowed_orients {R0 MY MX R180}
set bank_gap_low 10.0
set bank_gap_high 20.0
set fill_reach 30.0

set passed 0
set failed 0
proc report {ok text} {
  if {$ok} {
    incr ::passed
    puts "PASS  $text"
  } else {
    incr ::failed
    puts "FAIL  $text"
  }
}

# Read a make variable from a flow configuration
proc config_value {file name} {
  set handle [open $file]
  set value ""
  foreach line [split [read $handle] "\n"] {
    if {[regexp "^\\s*(?:export\\s+)?$name\\s*\[:?\]?=\\s*(.*?)\\s*$" $line -> found]} {
      set value $found
    }
  }
  close $handle
  return $value
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc to_dbu_value {microns} {
  if {![string is double -strict $microns]} { return 0 }
  return [expr {round($microns * $::dbu)}]
}

proc is_cell {master} {
  return [expr {![$master isBlock] && ![$master isPad] && ![$master isCover]}]
}

# Edge of the die that a port's first pin touches
proc port_edge {bterm die} {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMin] <= [$die xMin]} { return west }
      if {[$box xMax] >= [$die xMax]} { return east }
      if {[$box yMin] <= [$die yMin]} { return south }
      if {[$box yMax] >= [$die yMax]} { return north }
      return inside
    }
  }
  return none
}

proc port_layers {bterm} {
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend layers [[$box getTechLayer] getRoutingLevel]
    }
  }
  return $layers
}

# Pin sides: each entry is a glob of port names and the test on the pin
proc check_sides {level block rules} {
  set die [$block getDieArea]
  foreach {pattern edge test description} $rules {
    set count 0
    set wrong {}
    foreach bterm [$block getBTerms] {
      if {![string match $pattern [$bterm getName]]} continue
      incr count
      set side [port_edge $bterm $die]
      set ok [expr {$side eq $edge}]
      if {$ok && $test ne ""} {
        set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
        set ok [expr $test]
      }
      if {!$ok} { lappend wrong [$bterm getName] }
    }
    report [expr {$count > 0 && ![llength $wrong]}] \
      "$level: $count ports matching $pattern on the $edge edge$description[expr {[llength $wrong] ? ", not so: [lrange $wrong 0 3]" : ""}]"
  }
}

# Highest routing level of any signal pin, and the levels of the supply pins
proc check_layers {level block config limit} {
  set tech [[$block getDataBase] getTech]
  set limit_level [[$tech findLayer $limit] getRoutingLevel]
  set setting [config_value $config MAX_ROUTING_LAYER]
  report [expr {$setting eq $limit}] "$level: flow setting MAX_ROUTING_LAYER = '$setting' (must be $limit)"
  set highest 0
  set supply_levels {}
  foreach bterm [$block getBTerms] {
    set levels [port_layers $bterm]
    if {[$bterm getSigType] in {POWER GROUND}} {
      lappend supply_levels {*}$levels
    } elseif {[llength $levels]} {
      set highest [expr {max($highest, [tcl::mathfunc::max {*}$levels])}]
    }
  }
  report [expr {$highest > 0 && $highest <= $limit_level}] "$level: signal pins up to routing level $highest ($limit is $limit_level)"
  set supply_levels [lsort -unique -integer $supply_levels]
  report [expr {$supply_levels eq $limit_level}] "$level: supply pins on routing levels {$supply_levels} (must be $limit only)"
  set above 0
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach {layer} [lsort -unique [lmap shape [$wire getShapes] { expr {[$shape isVia] ? 0 : [[$shape getTechLayer] getRoutingLevel]} }]] {
      if {$layer > $limit_level} { incr above }
    }
  }
  report [expr {$above == 0}] "$level: no signal wire above $limit ($above found)"
}

# Follow scan chains from each scan_in port through buffers to the next SI pin
proc next_links {net} {
  set links {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
      lappend links [list block $inst $pin]
    } elseif {$pin eq "SI"} {
      lappend links [list flop $inst $pin]
    } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend links {*}[next_links [$out getNet]]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} { lappend links [list port $bterm ""] }
  }
  return $links
}

proc check_chains {level block limit} {
  set lengths {}
  set broken {}
  set to_blocks 0
  foreach bterm [$block getBTerms] {
    if {![string match {scan_in*} [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
    set links [next_links [$bterm getNet]]
    if {[llength [lsearch -all -index 0 $links block]]} { incr to_blocks }
    set length 0
    while {1} {
      set flops [lsearch -all -inline -index 0 $links flop]
      if {[llength $flops] > 1} {
        lappend broken "[$bterm getName] forks"
        break
      }
      if {![llength $flops]} break
      incr length
      if {$length > 100000} {
        lappend broken "[$bterm getName] loops"
        break
      }
      set flop [lindex $flops 0 1]
      set links {}
      foreach iterm [$flop getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend links {*}[next_links [$iterm getNet]]
        }
      }
    }
    if {$length > 0} { lappend lengths $length }
  }
  set blocks_note [expr {$to_blocks ? ", $to_blocks scan inputs wired to macro chains" : ""}]
  if {![llength $lengths]} {
    report [expr {![llength $broken]}] "$level: no chain of its own flops stitched yet, so the $limit-flop limit has nothing to judge$blocks_note"
    return
  }
  set longest [tcl::mathfunc::max {*}$lengths]
  report [expr {$longest <= $limit && ![llength $broken]}] \
    "$level: [llength $lengths] scan chains of its own flops, longest $longest (at most $limit)$blocks_note[expr {[llength $broken] ? ", broken: [lrange $broken 0 3]" : ""}]"
}

# Open a placed database of its own
proc open_level {level path} {
  if {![file exists $path]} {
    report 0 "$level: placed database $path is missing"
    return ""
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  report 1 "$level: read $path"
  return $block
}

# Flow settings
foreach {level config} [list top $top_config tile $tile_config] {
  report [file exists $config] "$level: flow settings $config exist"
}
if {[file exists $top_config]} {
  set channel [config_value $top_config ELDA_CHANNEL]
  report [expr {[string is double -strict $channel] && $channel <= $channel_limit}] \
    "top: flow setting ELDA_CHANNEL = '$channel' um (at most $channel_limit)"
}

# Top level, unless only the tile is placed (CI places the tile alone)
set levels [setting CHECK_LEVELS "top tile"]
set top ""
if {"top" in $levels} {
  puts "Checking the top"
  set top [open_level top $top_odb]
} else {
  puts "Not checking the top's placed database: CHECK_LEVELS is '$levels'"
}
if {$top ne ""} {
  set dbu [$top getDefUnits]
  set die [$top getDieArea]
  set aspect [expr {double([$die dy]) / [$die dx]}]
  report [expr {$aspect >= $aspect_low && $aspect <= $aspect_high}] \
    [format "top: die %.2f x %.2f um, height to width %.3f (%.2f to %.2f)" [um [$die dx]] [um [$die dy]] $aspect $aspect_low $aspect_high]

  # Macros by kind
  set tiles {}
  set row_srams {}
  set id_srams {}
  set macros {}
  foreach inst [$top getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    lappend macros $inst
    switch [$master getName] {
      elda_tile { lappend tiles $inst }
      fakeram_256x128 { lappend row_srams $inst }
      fakeram7_256x32 { lappend id_srams $inst }
    }
  }
  report [expr {[llength $tiles] == 16 && [llength $row_srams] == 6 && [llength $id_srams] == 2 && [llength $macros] == 24}] \
    "top: [llength $tiles] tiles, [llength $row_srams] + [llength $id_srams] SRAMs, [llength $macros] macros in all (16, 6 + 2, 24)"

  set wrong {}
  foreach inst $macros {
    if {[$inst getOrient] ni $allowed_orients || ![$inst isFixed]} { lappend wrong "[$inst getName] [$inst getOrient] [$inst getPlacementStatus]" }
  }
  report [expr {[llength $macros] && ![llength $wrong]}] "top: every macro fixed in R0, MY, MX or R180[expr {[llength $wrong] ? ", not so: [lrange $wrong 0 2]" : ""}]"
  set wrong [lmap inst $tiles { expr {[$inst getOrient] eq "R0" ? [continue] : [$inst getName]} }]
  report [expr {[llength $tiles] && ![llength $wrong]}] "top: every tile in R0[expr {[llength $wrong] ? ", not so: [lrange $wrong 0 2]" : ""}]"

  # Tile array: four columns and four rows, channels between them
  set columns [lsort -integer -unique [lmap inst $tiles { [$inst getBBox] xMin }]]
  set rows [lsort -integer -unique [lmap inst $tiles { [$inst getBBox] yMin }]]
  report [expr {[llength $columns] == 4 && [llength $rows] == 4}] "top: tiles in [llength $columns] columns and [llength $rows] rows (4 and 4)"
  if {[llength $tiles] && [llength $columns] == 4 && [llength $rows] == 4} {
    set tile_width [[[lindex $tiles 0] getMaster] getWidth]
    set tile_height [[[lindex $tiles 0] getMaster] getHeight]
    set gaps {}
    for {set i 1} {$i < 4} {incr i} {
      lappend gaps [um [expr {[lindex $columns $i] - [lindex $columns [expr {$i - 1}]] - $tile_width}]]
      lappend gaps [um [expr {[lindex $rows $i] - [lindex $rows [expr {$i - 1}]] - $tile_height}]]
    }
    report [expr {[tcl::mathfunc::max {*}$gaps] <= $channel_limit && [tcl::mathfunc::min {*}$gaps] > 0}] \
      "top: channels between tiles [format %.3f [tcl::mathfunc::min {*}$gaps]] to [format %.3f [tcl::mathfunc::max {*}$gaps]] um (above 0, at most $channel_limit)"
    if {[file exists $top_config]} {
      set strip [config_value $top_config ELDA_STRIP_HEIGHT]
      set strip_channel [expr {[um [lindex $rows 0]] - [um [$die yMin]] - $strip}]
      report [expr {$strip_channel > 0 && $strip_channel <= $channel_limit}] \
        [format "top: channel from the %s um strip to tile row 0 %.3f um (at most %.1f)" $strip $strip_channel $channel_limit]
      set high [lmap inst [concat $row_srams $id_srams] { expr {[um [[$inst getBBox] yMax]] - [um [$die yMin]] > $strip ? [$inst getName] : [continue]} }]
      report [expr {[llength $row_srams] && ![llength $high]}] "top: every SRAM inside the strip[expr {[llength $high] ? ", not so: [lrange $high 0 2]" : ""}]"
    }
    set centre_channel [um [expr {([lindex $columns 1] + $tile_width + [lindex $columns 2]) / 2}]]
  }

  # SRAM pairs: each row SRAM faces another one's pins across the bank gap.
  # fakeram pins lie on the master's left edge.
  set faces {}
  foreach inst $row_srams {
    set box [$inst getBBox]
    if {[$inst getOrient] in {R0 MX}} {
      lappend faces [list [$inst getName] west [um [$box xMin]] [um [$box yMin]]]
    } else {
      lappend faces [list [$inst getName] east [um [$box xMax]] [um [$box yMin]]]
    }
  }
  set unpaired {}
  foreach face $faces {
    lassign $face name side x y
    set partner ""
    foreach other $faces {
      lassign $other other_name other_side other_x other_y
      set gap [expr {$side eq "east" ? $other_x - $x : $x - $other_x}]
      if {$other_side ne $side && abs($other_y - $y) < 0.5 && $gap >= $bank_gap_low && $gap <= $bank_gap_high} {
        set partner $other_name
      }
    }
    if {$partner eq ""} { lappend unpaired $name }
  }
  report [expr {[llength $row_srams] == 6 && ![llength $unpaired]}] \
    "top: row SRAMs in facing pairs, pins $bank_gap_low to $bank_gap_high um apart[expr {[llength $unpaired] ? ", unpaired: [lrange $unpaired 0 2]" : ""}]"
  set id_columns [lsort -unique [lmap inst $id_srams { [$inst getBBox] xMin }]]
  report [expr {[llength $id_srams] == 2 && [llength $id_columns] == 1}] "top: ID SRAMs stacked in one column"

  # Keep-outs: no standard cell inside a macro's halo
  set halo_x 0
  set halo_y 0
  if {[file exists $top_config]} {
    set halo_x [to_dbu_value [config_value $top_config MACRO_ROWS_HALO_X]]
    set halo_y [to_dbu_value [config_value $top_config MACRO_ROWS_HALO_Y]]
  }
  report [expr {$halo_x > 0 && $halo_y > 0}] "top: flow settings give the macros a halo ([um $halo_x] x [um $halo_y] um)"
  set inside {}
  set boxes [lmap inst $macros { set box [$inst getBBox]; list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}] }]
  set cells 0
  foreach inst [$top getInsts] {
    if {![is_cell [$inst getMaster]] || ![$inst isPlaced]} continue
    incr cells
    set box [$inst getBBox]
    foreach keep $boxes {
      lassign $keep x0 y0 x1 y1
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        lappend inside [$inst getName]
        break
      }
    }
  }
  report [expr {$cells > 0 && ![llength $inside]}] \
    "top: $cells placed cells, none within the macro halo ([um $halo_x] x [um $halo_y] um)[expr {[llength $inside] ? ", inside: [llength $inside] such as [lrange $inside 0 2]" : ""}]"

  # Pin sides
  set strip_top [expr {[info exists strip] ? $strip : 92.0}]
  set fill_test [expr {[info exists centre_channel] ? "abs(\$x - $centre_channel) <= $fill_reach" : "0"}]
  check_sides top $top [list \
    clk west {$y <= 5.0} " within 5 um of the south-west corner" \
    rst_n west "\$y <= $strip_top" " beside the strip" \
    ray_* west "\$y <= $strip_top" " beside the strip" \
    cmd_* west "\$y <= $strip_top" " beside the strip" \
    fill_* north $fill_test " within $fill_reach um of the centre channel" \
    hit_* east "\$y <= $strip_top" " beside the strip" \
    apb_* south "" "" \
    pclk south "" "" \
    presetn south "" "" \
    scan_* south "" "" \
    test_mode south "" ""]

  # Layers and chains
  if {[file exists $top_config]} { check_layers top $top $top_config M7 }
  check_chains top $top $chain_limit
}

# Tile level
puts "Checking the tile"
set tile [open_level tile $tile_odb]
if {$tile ne ""} {
  set dbu [$tile getDefUnits]
  set core [$tile getCoreArea]
  set area 0.0
  foreach inst [$tile getInsts] {
    set master [$inst getMaster]
    if {[is_cell $master] && [$inst isPlaced]} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  set utilisation [expr {100.0 * $area / (double([$core dx]) * [$core dy])}]
  report [expr {abs($utilisation - $tile_utilisation_target) <= $tile_utilisation_band}] \
    [format "tile: utilisation %.1f%% of a %.2f x %.2f um core (%.0f%% within %.0f points)" $utilisation [um [$core dx]] [um [$core dy]] $tile_utilisation_target $tile_utilisation_band]
  set rows [expr {[um [[$tile getDieArea] dy]] / 0.27}]
  report [expr {abs($rows - round($rows)) < 0.001}] [format "tile: outline height %.2f um, %.2f rows of 0.27 um" [um [[$tile getDieArea] dy]] $rows]
  set wrong {}
  foreach inst [$tile getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getOrient] ni $allowed_orients} { lappend wrong [$inst getName] }
  }
  report [expr {![llength $wrong]}] "tile: macros, if any, in R0, MY, MX or R180"
  check_sides tile $tile [list \
    clk west "" "" \
    rst_n west "" "" \
    tile_index* west "" "" \
    scan_en west "" "" \
    test_mode west "" "" \
    bcast_* south "" "" \
    result_out_* south "" "" \
    scan_in* south "" "" \
    scan_out* south "" "" \
    result_in_* north "" ""]
  if {[file exists $tile_config]} { check_layers tile $tile $tile_config M6 }
  check_chains tile $tile $chain_limit
}

puts "$passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
