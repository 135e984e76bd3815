# Elda-RTU top scan chains

# The tiles' chains are wired to their top ports in the RTL. The top's own
# flops go on the scan ports that the RTL leaves unread (scan_in) or ties low
# (scan_out). Each chain holds flops of one clock only, and a synchroniser's
# two stages stay next to each other, first stage first, so that no chain ends
# on a first stage. SDFH has only QN, so every link inverts.

set stitch_block [ord::get_db_block]
set stitch_db [ord::get_db]
set stitch_dbu [$stitch_block getDefUnits]
set stitch_max_length [expr {[info exists ::env(SCAN_MAX_LENGTH)] ? $::env(SCAN_MAX_LENGTH) : 300}]

# Find the free chain ports
set free_inputs {}
set free_outputs {}
foreach bterm [$stitch_block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {[regexp {^scan_in\[([0-9]+)\]$} $name -> index]} {
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
      lappend free_inputs [list $index $bterm]
    }
  } elseif {[regexp {^scan_out\[([0-9]+)\]$} $name -> index]} {
    set tied 0
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
          set tied 1
        }
      }
    }
    if {$tied} {
      lappend free_outputs [list $index $bterm]
    }
  }
}
set free_inputs [lsort -integer -index 0 $free_inputs]
set free_outputs [lsort -integer -index 0 $free_outputs]
if {[lmap entry $free_inputs { lindex $entry 0 }] ne [lmap entry $free_outputs { lindex $entry 0 }]} {
  utl::error FLW 960 "scan_stitch: free scan inputs [lmap e $free_inputs {lindex $e 0}] and outputs [lmap e $free_outputs {lindex $e 0}] differ"
}
set chain_count [llength $free_inputs]
if {$chain_count < 2} {
  utl::error FLW 961 "scan_stitch: $chain_count free scan ports, at least one per clock needed"
}

# Sort the flops by clock, following buffers, inverters and clock gates
proc clock_flops {clock_net} {
  set flops {}
  set nets [list $clock_net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "CLK"} {
        lappend flops $inst
      } elseif {[string match ICG* $master] && $pin eq "CLK"} {
        lappend nets [[$inst findITerm GCLK] getNet]
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} { lappend nets $output }
      }
    }
  }
  return $flops
}
set domains {}
set stitched 0
foreach clock {clk pclk} {
  set flops [clock_flops [[$stitch_block findBTerm $clock] getNet]]
  dict set domains $clock $flops
  incr stitched [llength $flops]
}
set flop_count 0
foreach inst [$stitch_block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr flop_count
    if {[[$inst findITerm SI] getNet] ne "NULL"} {
      utl::error FLW 962 "scan_stitch: [$inst getName] is already stitched"
    }
  }
}
if {$stitched != $flop_count} {
  utl::error FLW 963 "scan_stitch: $flop_count scan flops, but only $stitched on clk and pclk"
}

# Pair each synchroniser's first stage with the other flop of its instance
proc flop_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc flop_units {flops} {
  set by_prefix {}
  foreach inst $flops {
    set name [$inst getName]
    if {[regexp {^(.*\.)stage1\$} $name -> prefix]} {
      dict set by_prefix $prefix first $inst
    }
  }
  set paired {}
  foreach inst $flops {
    set name [$inst getName]
    dict for {prefix entry} $by_prefix {
      if {[string first $prefix $name] == 0 && ![regexp {\.stage1\$} $name]} {
        if {[dict exists $entry second]} {
          utl::error FLW 964 "scan_stitch: synchroniser $prefix holds more than two flops"
        }
        dict set by_prefix $prefix second $inst
        dict set paired [$inst getName] 1
      }
    }
  }
  set units {}
  dict for {prefix entry} $by_prefix {
    if {![dict exists $entry second]} {
      utl::error FLW 965 "scan_stitch: no second stage beside [[dict get $entry first] getName]"
    }
    set first [dict get $entry first]
    dict set paired [$first getName] 1
    lappend units [concat [list [list $first [dict get $entry second]]] [flop_centre $first]]
  }
  foreach inst $flops {
    if {![dict exists $paired [$inst getName]]} {
      lappend units [concat [list [list $inst]] [flop_centre $inst]]
    }
  }
  return $units
}

# Cut a set of units into groups of equal size by recursive bisection
proc unit_weight {units} {
  set weight 0
  foreach unit $units { incr weight [llength [lindex $unit 0]] }
  return $weight
}
proc bisect {units groups} {
  if {$groups == 1} {
    return [list $units]
  }
  set xs [lmap unit $units { lindex $unit 1 }]
  set ys [lmap unit $units { lindex $unit 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set units [lsort -integer -index $axis $units]
  set west_groups [expr {$groups / 2}]
  set target [expr {round([unit_weight $units] * double($west_groups) / $groups)}]
  set weight 0
  set cut 0
  foreach unit $units {
    if {$weight >= $target} break
    incr weight [llength [lindex $unit 0]]
    incr cut
  }
  return [concat [bisect [lrange $units 0 [expr {$cut - 1}]] $west_groups] \
    [bisect [lrange $units $cut end] [expr {$groups - $west_groups}]]]
}

# Order one group from the unit nearest its scan input, always to the nearest
# unit left
proc order_group {units x y} {
  set order {}
  while {[llength $units]} {
    set best 0
    set best_distance -1
    set index 0
    foreach unit $units {
      set distance [expr {abs([lindex $unit 1] - $x) + abs([lindex $unit 2] - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set unit [lindex $units $best]
    set units [lreplace $units $best $best]
    lappend order {*}[lindex $unit 0]
    set x [lindex $unit 1]
    set y [lindex $unit 2]
  }
  return $order
}

# Share the chains between the clocks by flop count, at least one each
set pclk_count [llength [dict get $domains pclk]]
set pclk_chains [expr {max(1, round(double($pclk_count) * $chain_count / $flop_count))}]
set clk_chains [expr {$chain_count - $pclk_chains}]

# Cut each clock's flops into groups, west to east. The pclk chains come last,
# so they take the highest free ports.
set groups {}
foreach {clock chains} [list clk $clk_chains pclk $pclk_chains] {
  set clock_groups [bisect [flop_units [dict get $domains $clock]] $chains]
  set clock_groups [lsort -real -index 0 [lmap group $clock_groups {
    list [expr {[tcl::mathop::+ {*}[lmap unit $group { lindex $unit 1 }]] / double([llength $group])}] $group
  }]]
  foreach entry $clock_groups {
    lappend groups [list $clock [lindex $entry 1]]
  }
}

# Name a port's buffer without brackets, which netlists and parasitics would
# escape differently
proc scan_port_name {bterm} {
  return [string map {[ _ ] {}} [$bterm getName]]
}

# Give a scan input port a buffer at its pin
proc scan_input_net {bterm} {
  set block [ord::get_db_block]
  set port_net [$bterm getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block [$bterm getName]]
    $bterm connect $port_net
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "[scan_port_name $bterm]_buffer"]
  set net [odb::dbNet_create $block "[scan_port_name $bterm]_buffered"]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $net
  set box [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  return $net
}

# Hand a scan output port from its tie cell to a buffer driven by the chain
proc scan_drive_output {bterm net} {
  set block [ord::get_db_block]
  set port_net [$bterm getNet]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "[scan_port_name $bterm]_buffer"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  set box [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
}

# Stitch each group onto the next free port pair
set chain_file [open $::env(SCAN_CHAIN_FILE) w]
puts $chain_file "# chain scan_in scan_out length clock, then the flops from scan_in to scan_out; every link inverts"
puts $chain_file "# the tiles' chains run from scan_in\[16k+j\] to scan_out\[16k+j\] through chain j of the tile with tile_index k"
set lengths {}
foreach group $groups input $free_inputs output $free_outputs {
  lassign $group clock units
  lassign $input index input_bterm
  set output_bterm [lindex $output 1]
  set pin [[lindex [$input_bterm getBPins] 0] getBBox]
  set order [order_group $units [$pin xMin] [$pin yMin]]
  if {[llength $order] > $stitch_max_length} {
    utl::error FLW 966 "scan_stitch: chain $index has [llength $order] flops, over $stitch_max_length"
  }
  if {[regexp {\.stage1\$} [[lindex $order end] getName]]} {
    utl::error FLW 967 "scan_stitch: chain $index ends on the first stage [[lindex $order end] getName]"
  }

  set link [scan_input_net $input_bterm]
  foreach inst $order {
    [$inst findITerm SI] connect $link
    set output_iterm [$inst findITerm QN]
    if {[$output_iterm getNet] eq "NULL"} {
      $output_iterm connect [odb::dbNet_create $stitch_block "[$inst getName]_scan_link"]
    }
    set link [$output_iterm getNet]
  }
  scan_drive_output $output_bterm $link

  puts $chain_file "chain $index scan_in\[$index\] scan_out\[$index\] [llength $order] $clock"
  foreach inst $order { puts $chain_file "  [$inst getName]" }
  lappend lengths "$clock:[llength $order]"
  utl::info FLW 968 "scan_stitch: chain $index on $clock, [llength $order] flops"
}
close $chain_file

utl::info FLW 969 "scan_stitch: $flop_count flops in $chain_count chains ($clk_chains on clk, $pclk_chains on pclk), order in $::env(SCAN_CHAIN_FILE)"
