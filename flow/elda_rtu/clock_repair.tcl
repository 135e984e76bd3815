# Elda-RTU clock tree completion and timing repair

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
source /opt/signoff/sdc.tcl

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Follow a clock net down through buffers, inverters and clock gates; return
# the register clock pins below it and the nets that drive flops directly
proc clock_fanout {net {through_gates 1}} {
  set registers {}
  set leaves {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} continue
    set leaf 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] || [string match fakeram* $master]} {
        lappend registers $iterm
        set leaf 1
      } elseif {[string match ICG* $master]} {
        if {$through_gates} { lappend nets [[$inst findITerm GCLK] getNet] }
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
    if {$leaf} { lappend leaves $net }
  }
  return [list $registers $leaves]
}

# Hang each SRAM on the register tree: a copy of the nearest leaf buffer of
# the free-running tree, driven from the same net, stands at the SRAM's clock
# pin, so the SRAM is clocked with the flops
set leaf_buffers {}
foreach net [$block getNets] {
  if {[regexp {^clock_flop_tap_[a-z0-9]+_clk$} [$net getName]]} {
    foreach leaf [lindex [clock_fanout $net 0] 1] {
      foreach iterm [$leaf getITerms] {
        if {[$iterm isOutputSignal]} { lappend leaf_buffers [$iterm getInst] }
      }
    }
  }
}
set sram_count 0
foreach entry $::elda_sram_clock_pins {
  lassign $entry inst_name pin_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    utl::error FLW 984 "clock_repair: no SRAM $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance -1
  foreach buffer $leaf_buffers {
    lassign [inst_centre $buffer] buffer_x buffer_y
    set distance [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $buffer
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 985 "clock_repair: no leaf of the register tree for $inst_name"
  }
  set name "clock_sram_[incr sram_count]"
  set copy [odb::dbInst_create $block [$best getMaster] $name]
  set net [odb::dbNet_create $block "${name}_clk"]
  $net setSigType CLOCK
  [$copy findITerm A] connect [[$best findITerm A] getNet]
  [$copy findITerm Y] connect $net
  $iterm connect $net
  $copy setOrient R0
  $copy setLocation [expr {$x - [[$best getMaster] getWidth] / 2}] $y
  $copy setPlacementStatus PLACED
  utl::info FLW 980 [format "clock_repair: %s on %s beside %s, %.1f um away" $inst_name $name [$best getName] \
    [expr {double($best_distance) / $dbu}]]
}
detailed_placement

# Time the tree as built
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Latest rise of clk at a pin at the slow corner, in ps
proc late_arrival {pin_name} {
  set pin [sta::find_pin $pin_name]
  set found [::clock_arrival::edges [lindex [$pin vertices] 0] rise max]
  return [expr {[dict get $found [list clk slow rise]] * 1e12}]
}
proc mean_arrival {iterms} {
  sta::worst_slack_cmd max
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [late_arrival "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]}]
  }
  return [expr {$sum / [llength $iterms]}]
}

# Read the tile's own insertion delay from its slow view, or take the budget
# while the view comes from a tile without a tree
set tile_latency $::env(ELDA_TILE_LATENCY)
set view [open $::env(TILE_LIB_SLOW)]
set text [read $view]
close $view
if {[regexp {pin\("?clk"?\)\s*\{.*?min_clock_tree_path.*?cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\).*?max_clock_tree_path.*?cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> early late]
    && $late < 2 * $tile_latency && $early > 0} {
  set tile_latency [expr {($early + $late) / 2}]
} else {
  utl::warn FLW 981 "clock_repair: the tile view gives no usable insertion delay, so the budget of $tile_latency ps stands in"
}

# Find the tile clock pins
set tile_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "elda_tile"} { lappend tile_pins [$inst findITerm clk] }
}

# Put delay buffers ahead of an input pin of the tree
set ::elda_delay_count 0
proc insert_delays {iterm count} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(ELDA_DELAY_BUFFER)]
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  for {set i 0} {$i < $count} {incr i} {
    set name "clock_delay_[incr ::elda_delay_count]"
    set delay [odb::dbInst_create $block $master $name]
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    set between [odb::dbNet_create $block "${name}_clk"]
    $between setSigType CLOCK
    set source [$iterm getNet]
    $iterm disconnect
    [$delay findITerm A] connect $source
    [$delay findITerm Y] connect $between
    $iterm connect $between
  }
}

# Give the registers on a net that also feeds further tree cells a buffer of
# their own, so that every register group has a trim point of its own
set split 0
set nets {}
foreach net [$block getNets] {
  if {[regexp {^clock_(flop|gate)_tap_[a-z0-9]+_clk$} [$net getName]]} { lappend nets $net }
}
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  if {$net eq "NULL"} continue
  set registers {}
  set cells 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] || [string match fakeram* $master]} {
      lappend registers $iterm
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      incr cells
      lappend nets [[$inst findITerm Y] getNet]
    } elseif {[string match ICG* $master]} {
      incr cells
    }
  }
  if {[llength $registers] && $cells} {
    set name "clock_leaf_[incr split]"
    set leaf [odb::dbInst_create $block [$db findMaster $::env(ELDA_LEAF_BUFFER)] $name]
    set leaf_net [odb::dbNet_create $block "${name}_clk"]
    $leaf_net setSigType CLOCK
    [$leaf findITerm A] connect $net
    [$leaf findITerm Y] connect $leaf_net
    set xs {}
    set ys {}
    foreach iterm $registers {
      lassign [inst_centre [$iterm getInst]] x y
      lappend xs $x
      lappend ys $y
      $iterm disconnect
      $iterm connect $leaf_net
    }
    $leaf setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
      [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $leaf setPlacementStatus PLACED
  }
}
if {$split} {
  utl::info FLW 988 "clock_repair: $split leaf buffers for registers on shared tree nets"
  detailed_placement
  estimate_parasitics -placement
}

# Give each register clocked ahead of the others its own buffer on the
# flop tap's net, so that its group can be trimmed to an earlier arrival
set early_count 0
foreach name $::env(ELDA_EARLY_FLOPS) {
  set flop [$block findInst $name]
  if {$flop eq "NULL"} {
    utl::error FLW 989 "clock_repair: no register $name to clock early"
  }
  set name "clock_early_[incr early_count]"
  set early [odb::dbInst_create $block [$db findMaster $::env(ELDA_LEAF_BUFFER)] $name]
  set early_net [odb::dbNet_create $block "${name}_clk"]
  $early_net setSigType CLOCK
  [$early findITerm A] connect [$block findNet clock_flop_tap_top_clk]
  [$early findITerm Y] connect $early_net
  set pin [$flop findITerm CLK]
  $pin disconnect
  $pin connect $early_net
  $early setLocation {*}[$flop getLocation]
  $early setPlacementStatus PLACED

  # Give the scan link out of it a net of its own, which hold repair can pad
  # without delaying the register's functional fanout. Placement repair may
  # have put the link behind the buffers of that fanout.
  set output [[$flop findITerm QN] getNet]
  set links {}
  set nets [list $output]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend links $iterm
      } elseif {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  foreach iterm $links {
    set link [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] "${name}_scan"]
    set link_net [odb::dbNet_create $block "${name}_scan_link"]
    [$link findITerm A] connect $output
    [$link findITerm Y] connect $link_net
    $iterm disconnect
    $iterm connect $link_net
    $link setLocation {*}[[$iterm getInst] getLocation]
    $link setPlacementStatus PLACED
  }
}

# Group the top's registers by their last clock stage: the registers of each
# clock gate, and the flops or SRAM of each leaf net of the free-running tree.
# Each group is trimmed at the input of that stage.
set groups {}
foreach net [$block getNets] {
  if {![regexp {^clock_(flop|gate)_tap_[a-z0-9]+_clk$} [$net getName]]} continue
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} continue
    set registers {}
    set driver ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$iterm isOutputSignal]} {
        set driver $inst
      } elseif {[string match SDFH* $master] || [string match fakeram* $master]} {
        lappend registers $iterm
      } elseif {[string match ICG* $master]} {
        lappend groups [list $iterm [lindex [clock_fanout [[$inst findITerm GCLK] getNet]] 0] 0]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
    if {[llength $registers]} {
      set first [[lindex $registers 0] getInst]
      set advance 0
      if {[string match fakeram* [[$first getMaster] getName]]} {
        set advance $::env(ELDA_SRAM_ADVANCE)
      } elseif {[$first getName] in $::env(ELDA_EARLY_FLOPS)} {
        set advance $::env(ELDA_EARLY_ADVANCE)
      }
      lappend groups [list [$driver findITerm A] $registers $advance]
    }
  }
}

# Trim the groups to a common arrival: the given percentile of the group
# means, weighted by register count. Each SRAM is clocked ahead of it by the
# set advance, which both its 50 ps hold and its read path want, and so is the
# core reset register, whose wires to the far tiles are the longest in the
# top.
set means [lmap group $groups { mean_arrival [lindex $group 1] }]
set weighted {}
foreach group $groups mean $means {
  if {![lindex $group 2]} { lappend weighted [list $mean [llength [lindex $group 1]]] }
}
set weighted [lsort -real -index 0 $weighted]
set total [tcl::mathop::+ {*}[lmap entry $weighted { lindex $entry 1 }]]
set running 0
foreach entry $weighted {
  incr running [lindex $entry 1]
  set target [lindex $entry 0]
  if {$running >= $total * $::env(ELDA_TRIM_PERCENTILE) / 100.0} break
}
utl::info FLW 986 [format "clock_repair: %d register groups, mean arrival %.1f to %.1f ps, trimmed to %.1f ps" \
  [llength $groups] [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] $target]
set history [lmap mean $means { format %.1f $mean }]
set totals [lmap group $groups { expr {0} }]
set added 0
for {set pass 0} {$pass < 4} {incr pass} {
  set inserted {}
  foreach group $groups mean $means {
    set deficit [expr {$target - [lindex $group 2] - $mean}]
    set count [expr {int($deficit / $::env(ELDA_DELAY_STEP) + 0.5)}]
    if {$deficit <= $::env(ELDA_BALANCE_TOLERANCE)} { set count 0 }
    if {$count} { insert_delays [lindex $group 0] $count }
    lappend inserted $count
    incr added $count
  }
  if {[tcl::mathop::+ {*}$inserted] == 0} break
  estimate_parasitics -placement
  set means [lmap group $groups { mean_arrival [lindex $group 1] }]
  set totals [lmap total $totals count $inserted { expr {$total + $count} }]
  set history [lmap entry $history mean $means { format "%s %.1f" $entry $mean }]
}
utl::info FLW 987 [format "clock_repair: %d delay buffers, group means now %.1f to %.1f ps" \
  $added [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means]]

# Write each group's trim point, size, delay buffers and means pass by pass
set report [open $::env(REPORTS_DIR)/4_clock_groups.rpt w]
puts $report "# trim pin, registers, delay buffers, mean arrival (ps, slow) before and after each pass"
foreach group $groups total $totals entry $history {
  set pin [lindex $group 0]
  puts $report [format "%-60s %4d %2d  %s" "[[$pin getInst] getName]/[[$pin getMTerm] getName]" \
    [llength [lindex $group 1]] $total $entry]
}
close $report

# Meet the tiles: delay the H-tree when the top's registers come later than
# the tiles' registers, as far as the tile pins' budget allows, or the taps
# when they come earlier
set top_registers {}
foreach group $groups {
  if {![lindex $group 2]} { lappend top_registers {*}[lindex $group 1] }
}
for {set round 0} {$round < 10} {incr round} {
  set top_mean [mean_arrival $top_registers]
  set tile_target [expr {[mean_arrival $tile_pins] + $tile_latency}]
  set gap [expr {$top_mean - $tile_target}]
  if {abs($gap) <= $::env(ELDA_BALANCE_TOLERANCE)} break
  set count [expr {max(1, round(abs($gap) / $::env(ELDA_DELAY_STEP)))}]
  if {$gap > 0} {
    set latest_pin [tcl::mathfunc::max {*}[lmap iterm $tile_pins {
      late_arrival "[[$iterm getInst] getName]/clk"
    }]]
    set count [expr {min($count, int(($::env(ELDA_TILE_PIN_BUDGET) - $latest_pin) / $::env(ELDA_DELAY_STEP)))}]
    if {$count <= 0} {
      utl::warn FLW 990 [format "clock_repair: the tile pins at %.1f ps leave no room under the %s ps budget; the top's registers stay %.1f ps later" \
        $latest_pin $::env(ELDA_TILE_PIN_BUDGET) $gap]
      break
    }
    insert_delays [[$block findInst clock_htree_root] findITerm A] $count
  } else {
    foreach kind {flop gate} {
      set tap [$block findInst clock_${kind}_tap_top]
      if {$tap ne "NULL"} { insert_delays [$tap findITerm A] $count }
    }
  }
  incr added $count
  estimate_parasitics -placement
}
utl::info FLW 982 [format "clock_repair: top registers at %.1f ps, tile registers at %.1f ps" \
  [mean_arrival $top_registers] [expr {[mean_arrival $tile_pins] + $tile_latency}]]
detailed_placement
# Read the constraints again, so that the port budgets count from the
# registers' mean arrival on the built tree
set ::clock_tree_built 1
read_sdc $::env(ELDA_SDC_FILE)
estimate_parasitics -placement

# Report the insertion delay to every tile and the spread of the top's own registers
set report [open $::env(REPORTS_DIR)/4_clock_tree.rpt w]
puts $report "# clk at the slow corner, latest rise, ps; tile registers add $tile_latency ps inside"
set tile_times {}
sta::worst_slack_cmd max
foreach iterm [lsort -command {apply {{a b} { string compare [[$a getInst] getName] [[$b getInst] getName] }}} $tile_pins] {
  set name "[[$iterm getInst] getName]/clk"
  set time [late_arrival $name]
  lappend tile_times $time
  puts $report [format "tile pin %-40s %6.1f" $name $time]
}
set top_times {}
foreach net [$block getNets] {
  if {[regexp {^clock_(flop|gate)_tap_[a-z0-9]+_clk$} [$net getName]]} {
    foreach iterm [lindex [clock_fanout $net] 0] {
      lappend top_times [late_arrival "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
}
set tile_registers [lmap time $tile_times { expr {$time + $tile_latency} }]
set all_times [concat $top_times $tile_registers]
set lines [list \
  [format "tile pins      min %6.1f  max %6.1f  spread %5.1f" [tcl::mathfunc::min {*}$tile_times] \
    [tcl::mathfunc::max {*}$tile_times] [expr {[tcl::mathfunc::max {*}$tile_times] - [tcl::mathfunc::min {*}$tile_times]}]] \
  [format "top registers  min %6.1f  mean %6.1f  max %6.1f  count %d" [tcl::mathfunc::min {*}$top_times] \
    [expr {[tcl::mathop::+ {*}$top_times] / [llength $top_times]}] [tcl::mathfunc::max {*}$top_times] [llength $top_times]] \
  [format "tile registers mean %6.1f (pin mean plus %.1f)" [expr {[tcl::mathop::+ {*}$tile_registers] / 16}] $tile_latency] \
  [format "all registers  skew %6.1f (latest %6.1f)" \
    [expr {[tcl::mathfunc::max {*}$all_times] - [tcl::mathfunc::min {*}$all_times]}] [tcl::mathfunc::max {*}$all_times]]]
foreach line $lines {
  puts $report $line
  utl::info FLW 983 "clock_repair: $line"
}
close $report
report_clock_latency -clocks clk
report_clock_latency -clocks pclk

# Repair setup and hold at both corners on the built tree
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
