# Elda-RTU clock trunk and H-tree

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set trunk_master [$db findMaster $::env(ELDA_TRUNK_BUFFER)]
set tap_master [$db findMaster $::env(ELDA_TAP_BUFFER)]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Copy each clock gate for every cluster of its registers, so that gated and
# free-running registers hang on one tree at the same depth
source $::env(ELDA_SPLIT_GATES)

# Estimate clock wires on the layers of the trunk, M6 across and M7 up
set_wire_rc -clock -layers {M6 M7}

# Give the trunk and the H-tree double width and spacing
create_ndr -name elda_clock -width {*2} -spacing {*2}
set clock_rule [$block findNonDefaultRule elda_clock]

# Sort the sinks of clk
set clock_net [[$block findBTerm clk] getNet]
set tile_pins {}
set gate_pins {}
set flop_pins {}
foreach iterm [$clock_net getITerms] {
  set master [[$iterm getInst] getMaster]
  set name [$master getName]
  if {$name eq "elda_tile"} {
    lappend tile_pins $iterm
  } elseif {[string match ICG* $name] && [[$iterm getMTerm] getName] eq "CLK"} {
    lappend gate_pins $iterm
  } elseif {[string match SDFH* $name] && [[$iterm getMTerm] getName] eq "CLK"} {
    lappend flop_pins $iterm
  } else {
    utl::error FLW 970 "clock_tree: clk reaches [[$iterm getInst] getName]/[[$iterm getMTerm] getName] ($name), which is no clock pin"
  }
}
if {[llength $tile_pins] != 16} {
  utl::error FLW 971 "clock_tree: clk reaches [llength $tile_pins] tile clock pins, expected 16"
}
utl::info FLW 972 "clock_tree: clk reaches 16 tiles, [llength $gate_pins] clock gates and [llength $flop_pins] flops"

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Move a point off the SRAMs and their halo, sideways to the nearest free x,
# so that buffers meant for the strip land in the multiplexer gaps
proc clear_of_macros {x y} {
  set block [ord::get_db_block]
  set halo [expr {round(1.5 * [$block getDefUnits])}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne "elda_tile"} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  set step [expr {[$block getDefUnits] / 2}]
  for {set move 0} {$move < 200} {incr move} {
    foreach candidate [list [expr {$x - $move * $step}] [expr {$x + $move * $step}]] {
      set inside 0
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$candidate > $x0 && $candidate < $x1 && $y > $y0 && $y < $y1} { set inside 1 }
      }
      if {!$inside} { return [list $candidate $y] }
    }
  }
  return [list $x $y]
}

# Create a clock buffer at a point, on a legal site as near as possible, and
# return its output net
proc clock_buffer {name master x y input} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  lassign [clear_of_macros $x $y] x y
  set site [[lindex [$block getRows] 0] getSite]
  set width [$master getWidth]
  set left [expr {[$core xMin] + round(($x - $width / 2 - [$core xMin]) / double([$site getWidth])) * [$site getWidth]}]
  set bottom [expr {[$core yMin] + round(($y - [$site getHeight] / 2 - [$core yMin]) / double([$site getHeight])) * [$site getHeight]}]
  set orient R0
  foreach row [$block getRows] {
    if {[lindex [$row getOrigin] 1] == $bottom} { set orient [$row getOrient] }
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $left $bottom
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set net [odb::dbNet_create $block "${name}_clk"]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $net
}

# Read the tile grid from the tile clock pins and the tile outlines
set pin_columns {}
set pin_rows {}
set tile_boxes {}
foreach iterm $tile_pins {
  lassign [pin_centre $iterm] x y
  dict lappend pin_columns $x $iterm
  dict lappend pin_rows $y $iterm
  lappend tile_boxes [[$iterm getInst] getBBox]
}
set pin_xs [lsort -integer [dict keys $pin_columns]]
set pin_ys [lsort -integer [dict keys $pin_rows]]
if {[llength $pin_xs] != 4 || [llength $pin_ys] != 4} {
  utl::error FLW 973 "clock_tree: tile clock pins stand in [llength $pin_xs] columns and [llength $pin_ys] rows, expected 4 and 4"
}
set array_bottom [tcl::mathfunc::min {*}[lmap box $tile_boxes { $box yMin }]]
set column_lefts [lsort -integer -unique [lmap box $tile_boxes { $box xMin }]]
set column_rights [lsort -integer -unique [lmap box $tile_boxes { $box xMax }]]

# Centre the H-tree on the tile clock pins
set root_x [expr {([tcl::mathop::+ {*}$pin_xs]) / 4}]
set root_y [expr {([tcl::mathop::+ {*}$pin_ys]) / 4}]

# Run the lead from the pin north in the west margin and east in the channel
# below the array to the fork in the first channel. From the fork one branch
# runs north and east to the H-tree root, the other into the strip.
set core [$block getCoreArea]
set trunk_width [$trunk_master getWidth]
lassign [pin_centre [lindex [[$block findBTerm clk] getBPins] 0]] pin_x pin_y
set start_x [expr {max($pin_x, [$core xMin] + $trunk_width)}]
set start_y [expr {max($pin_y, [$core yMin] + $row_height)}]
set below_array [expr {$array_bottom - round($::env(ELDA_CHANNEL) * $dbu / 2)}]
set first_channel [expr {([lindex $column_rights 0] + [lindex $column_lefts 1]) / 2}]
set lead [list [list $start_x $start_y] [list $start_x $below_array] [list $first_channel $below_array]]
proc path_length {corners} {
  set length 0
  foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
    incr length [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  }
  return $length
}
proc path_point {corners distance} {
  foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
    lassign $from x0 y0
    lassign $to x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$distance <= $length} {
      set fraction [expr {$length ? $distance / double($length) : 0}]
      return [list [expr {round($x0 + ($x1 - $x0) * $fraction)}] [expr {round($y0 + ($y1 - $y0) * $fraction)}]]
    }
    set distance [expr {$distance - $length}]
  }
  return [lindex $corners end]
}

# Space the lead's buffers evenly from the pin, with the fork buffer at its end
set lead_length [path_length $lead]
set stages [expr {max(1, int(ceil(double($lead_length) / ($::env(ELDA_TRUNK_SPACING) * $dbu))))}]
set trunk_nets [list $clock_net]
set net $clock_net
for {set stage 0} {$stage < $stages} {incr stage} {
  lassign [path_point $lead [expr {$stage * double($lead_length) / $stages}]] x y
  set net [clock_buffer clock_trunk_$stage $trunk_master $x $y $net]
  lappend trunk_nets $net
}
set fork_net [clock_buffer clock_fork $trunk_master $first_channel $below_array $net]
lappend trunk_nets $fork_net

# Drive the H-tree root through one buffer half way along the array branch
set branch [list [list $first_channel $below_array] [list $first_channel $root_y] [list $root_x $root_y]]
lassign [path_point $branch [expr {[path_length $branch] / 2}]] x y
set net [clock_buffer clock_branch $trunk_master $x $y $fork_net]
lappend trunk_nets $net
utl::info FLW 974 [format "clock_tree: lead of %.1f um with %d buffers, array branch of %.1f um" \
  [expr {double($lead_length) / $dbu}] $stages [expr {double([path_length $branch]) / $dbu}]]

# Build the H-tree: root, two column pairs and two row pairs in each, which
# drive a buffer beside each of their four tiles' clock pins. The tile pins
# are M4 pins inside the tile's obstructions, and a row-pair net that reached
# them directly was routed on M2 and M3 (runs top-23 and top-24), where its
# 94 um branch to a tap took 130 ps at FF against 59 ps estimated. The top's
# registers in the channels hang on taps at the depth of the pin buffers:
# under each row-pair node, and under a second buffer at each column-pair
# node for the channel between rows 1 and 2.
set column_centres [lmap left $column_lefts right $column_rights { expr {($left + $right) / 2} }]
set tap_points {}
set root_net [clock_buffer clock_htree_root $trunk_master $root_x $root_y $net]
lappend trunk_nets $root_net
foreach pair {0 1} {
  set pair_x [expr {([lindex $pin_xs [expr {2 * $pair}]] + [lindex $pin_xs [expr {2 * $pair + 1}]]) / 2}]
  set pair_net [clock_buffer clock_htree_${pair} $trunk_master $pair_x $root_y $root_net]
  lappend trunk_nets $pair_net
  set middle_net [clock_buffer clock_htree_${pair}m $trunk_master $pair_x [expr {$root_y - $row_height}] $pair_net]
  lappend trunk_nets $middle_net
  foreach column [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
    lappend tap_points [list m$column [lindex $column_centres $column] $root_y $middle_net]
  }
  foreach half {0 1} {
    set rows [lrange $pin_ys [expr {2 * $half}] [expr {2 * $half + 1}]]
    set half_y [expr {([lindex $rows 0] + [lindex $rows 1]) / 2}]
    set half_net [clock_buffer clock_htree_${pair}${half} $trunk_master $pair_x $half_y $pair_net]
    lappend trunk_nets $half_net
    foreach column [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
      lappend tap_points [list h$half$column [lindex $column_centres $column] $half_y $half_net]
      foreach iterm [dict get $pin_columns [lindex $pin_xs $column]] {
        lassign [pin_centre $iterm] x y
        if {$y in $rows} {
          set name [string map {\\ {} [ {} ] {} . _} [[$iterm getInst] getName]]
          set leaf_net [clock_buffer clock_pin_${name} $tap_master [expr {$x - [$tap_master getWidth]}] $y $half_net]
          $iterm disconnect
          $iterm connect $leaf_net
        }
      }
    }
  }
}

# Build the strip's tree from the fork with as many buffers as the array
# branch: its centre, two column-pair nodes and a node under each column,
# which feeds taps in the lower and upper halves of the strip
set strip_bottom [$core yMin]
set strip_middle [expr {($strip_bottom + $below_array) / 2}]
set strip_quarter [expr {($below_array - $strip_bottom) / 4}]
set strip_x [expr {([lindex $column_centres 0] + [lindex $column_centres 3]) / 2}]
set strip_net [clock_buffer clock_strip_root $trunk_master $strip_x $strip_middle $fork_net]
lappend trunk_nets $strip_net
foreach pair {0 1} {
  set left [lindex $column_centres [expr {2 * $pair}]]
  set right [lindex $column_centres [expr {2 * $pair + 1}]]
  set pair_net [clock_buffer clock_strip_${pair} $trunk_master [expr {($left + $right) / 2}] $strip_middle $strip_net]
  lappend trunk_nets $pair_net
  foreach column [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
    set x [lindex $column_centres $column]
    set column_net [clock_buffer clock_strip_${pair}${column} $trunk_master $x $strip_middle $pair_net]
    lappend trunk_nets $column_net
    foreach part {l u} offset {-1 1} {
      set y [expr {$strip_middle + $offset * $strip_quarter}]
      set part_net [clock_buffer clock_strip_${column}${part} $trunk_master $x $y $column_net]
      lappend trunk_nets $part_net
      lappend tap_points [list s$column$part $x $y $part_net]
    }
  }
}

# Hand each of the top's registers to the nearest tap point
proc nearest_tap {taps iterm} {
  lassign [pin_centre $iterm] x y
  set best ""
  set best_distance -1
  foreach tap $taps {
    set distance [expr {abs([lindex $tap 1] - $x) + abs([lindex $tap 2] - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best [lindex $tap 0]
      set best_distance $distance
    }
  }
  return $best
}
set tap_loads {}
foreach kind {flop gate} pins [list $flop_pins $gate_pins] {
  foreach iterm $pins {
    dict lappend tap_loads "$kind [nearest_tap $tap_points $iterm]" $iterm
  }
}

# Create a flop tap and a gate tap at each point that has registers
set tap_nets {}
foreach tap $tap_points {
  lassign $tap node x y input
  foreach kind {flop gate} offset {1 -1} {
    if {![dict exists $tap_loads "$kind $node"]} continue
    set net [clock_buffer clock_${kind}_tap_${node} $tap_master $x [expr {$y + $offset * $row_height}] $input]
    foreach iterm [dict get $tap_loads "$kind $node"] {
      $iterm disconnect
      $iterm connect $net
    }
    lappend tap_nets $net
    utl::info FLW 975 "clock_tree: tap [$net getName] drives [llength [dict get $tap_loads "$kind $node"]] ${kind}s"
  }
}

# Set the trunk and the H-tree as built wires of double width and spacing
foreach net $trunk_nets {
  $net setNonDefaultRule $clock_rule
}
set ::elda_trunk_nets [lmap net $trunk_nets { $net getName }]

# Legalise the new buffers and hold them where they are
detailed_placement
foreach inst [$block getInsts] {
  if {[string match clock_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# Build the tree below the taps, down to the clock gate copies and the
# free-running flops, and for pclk
set tree_nets [lmap net $tap_nets { $net getName }]
lappend tree_nets [[[$block findBTerm pclk] getNet] getName]
set ::env(CTS_ARGS) [concat $::env(ELDA_CTS_ARGS) [list -buf_list $::env(ELDA_CTS_BUFFERS) \
  -clk_nets [join $tree_nets " "]]]
utl::info FLW 976 "clock_tree: [llength $tree_nets] nets for the tree builder"
