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

detailed_placement

# Time the tree as built
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Latest rise of clk at a pin at a corner, in ps
proc late_arrival {pin_name {corner slow}} {
  set pin [sta::find_pin $pin_name]
  set found [::clock_arrival::edges [lindex [$pin vertices] 0] rise max]
  return [expr {[dict get $found [list clk $corner rise]] * 1e12}]
}
proc mean_arrival {iterms {corner slow}} {
  sta::worst_slack_cmd max
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [late_arrival "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $corner]}]
  }
  return [expr {$sum / [llength $iterms]}]
}

# Read the tile's own insertion delay from its views, or take the budget
# while a view comes from a tile without a tree
proc view_latency {file budget} {
  set view [open $file]
  set text [read $view]
  close $view
  if {[regexp {pin\("?clk"?\)\s*\{.*?min_clock_tree_path.*?cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\).*?max_clock_tree_path.*?cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> early late]
      && $late < 2 * $budget && $early > 0} {
    return [expr {($early + $late) / 2}]
  }
  utl::warn FLW 981 "clock_repair: $file gives no usable insertion delay, so the budget of $budget ps stands in"
  return $budget
}
set tile_latency [view_latency $::env(TILE_LIB_SLOW) $::env(ELDA_TILE_LATENCY)]
set tile_latency_fast [view_latency $::env(TILE_LIB_FAST) $::env(ELDA_TILE_LATENCY)]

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
  if {[[$inst getMaster] isBlock]} {
    set box [$iterm getBBox]
    set x [$box xMin]
    set y [$box yMin]
  }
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

# Give the registers on a net that also feeds further tree cells buffers of
# their own, so that every register group has a trim point of its own. The
# registers are cut into clusters along x, each within a set span and count,
# since one buffer over 24 registers and 106 um of the hit merge gave 378 ps
# of slew at the clock pins (run top-23).
proc location_clusters {iterms span count} {
  set sorted [lsort -command {apply {{a b} {
    expr {[lindex [[$a getInst] getLocation] 0] - [lindex [[$b getInst] getLocation] 0]}
  }}} $iterms]
  set clusters {}
  set cluster {}
  foreach iterm $sorted {
    set trial [concat $cluster [list $iterm]]
    set xs [lmap item $trial { lindex [[$item getInst] getLocation] 0 }]
    set ys [lmap item $trial { lindex [[$item getInst] getLocation] 1 }]
    set extent [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $cluster] && ([llength $trial] > $count || $extent > $span)} {
      lappend clusters $cluster
      set cluster [list $iterm]
    } else {
      set cluster $trial
    }
  }
  if {[llength $cluster]} { lappend clusters $cluster }
  return $clusters
}
set split 0
set nets {}
foreach net [$block getNets] {
  if {[regexp {^clock_(flop|gate)_tap_[a-z0-9]+_clk$} [$net getName]]} { lappend nets $net }
}
set span [expr {round($::env(ELDA_LEAF_SPAN_UM) * $dbu)}]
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
  if {![llength $registers] || !$cells} continue
  foreach cluster [location_clusters $registers $span $::env(ELDA_LEAF_SINKS)] {
    set name "clock_leaf_[incr split]"
    set leaf [odb::dbInst_create $block [$db findMaster $::env(ELDA_LEAF_BUFFER)] $name]
    set leaf_net [odb::dbNet_create $block "${name}_clk"]
    $leaf_net setSigType CLOCK
    [$leaf findITerm A] connect $net
    [$leaf findITerm Y] connect $leaf_net
    set xs {}
    set ys {}
    foreach iterm $cluster {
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

# Group the top's registers by their last clock stage: the registers of each
# clock gate, and the flops or SRAM of each leaf net of the free-running tree.
# Each group is trimmed at the input of that stage.
set groups {}
foreach net [$block getNets] {
  if {![regexp {^clock_(flop|gate)_tap_[a-z0-9]+_clk$} [$net getName]]} continue
  set tap [string range [$net getName] 0 end-4]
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
        set gated [lindex [clock_fanout [[$inst findITerm GCLK] getNet]] 0]
        set advance 0
        if {[llength $gated] && [string match fakeram* [[[[lindex $gated 0] getInst] getMaster] getName]]} {
          set advance $::env(ELDA_SRAM_ADVANCE)
        }
        lappend groups [list $iterm $gated $advance 0 [llength $gated] $tap]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
    if {[llength $registers]} {
      set first [[lindex $registers 0] getInst]
      set advance 0
      if {[string match fakeram* [[$first getMaster] getName]]} {
        set advance $::env(ELDA_SRAM_ADVANCE)
      }
      lappend groups [list [$driver findITerm A] $registers $advance 0 [llength $registers] $tap]
    }
  }
}

# Add each tile as a group at its clock pin, arriving at its registers the
# tile's own insertion delay later
foreach iterm $tile_pins {
  lappend groups [list $iterm [list $iterm] 0 $tile_latency $::env(ELDA_TILE_FLOPS) ""]
}

# Trim the groups to a common arrival at their registers: the given
# percentile of the group means, weighted by register count, tiles included.
# Each SRAM is clocked ahead of it by the set advance, which both its 50 ps
# hold and its read path want. A tile pin is delayed only as far as its
# budget allows.
proc group_means {groups corner} {
  lmap group $groups { expr {[mean_arrival [lindex $group 1] $corner] + [lindex $group 3]} }
}
set means [group_means $groups slow]
set weighted {}
foreach group $groups mean $means {
  if {![lindex $group 2]} { lappend weighted [list $mean [lindex $group 4]] }
}
set weighted [lsort -real -index 0 $weighted]
set total [tcl::mathop::+ {*}[lmap entry $weighted { lindex $entry 1 }]]
set running 0
foreach entry $weighted {
  incr running [lindex $entry 1]
  set target [lindex $entry 0]
  if {$running >= $total * $::env(ELDA_TRIM_PERCENTILE) / 100.0} break
}
utl::info FLW 986 [format "clock_repair: %d groups, mean arrival %.1f to %.1f ps, trimmed to %.1f ps" \
  [llength $groups] [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] $target]
set history [lmap mean $means { format %.1f $mean }]

# Delay each tap first by what nine in ten of its groups lack, so that the
# groups below it need few buffers of their own. An SRAM group on the tap caps
# that delay at its own lack, since a group can be delayed but never advanced.
set tap_deficits {}
set tap_caps {}
foreach group $groups mean $means {
  set tap [lindex $group 5]
  if {$tap eq ""} continue
  set deficit [expr {$target - [lindex $group 2] - $mean}]
  dict lappend tap_deficits $tap $deficit
  if {[lindex $group 2] && (![dict exists $tap_caps $tap] || $deficit < [dict get $tap_caps $tap])} {
    dict set tap_caps $tap $deficit
  }
}
set added 0
dict for {tap deficits} $tap_deficits {
  set deficits [lsort -real $deficits]
  set lack [lindex $deficits [expr {[llength $deficits] / 10}]]
  if {[dict exists $tap_caps $tap]} {
    set lack [expr {min($lack, [dict get $tap_caps $tap])}]
  }
  set count [expr {int($lack / $::env(ELDA_DELAY_STEP))}]
  if {$count > 0} {
    insert_delays [[$block findInst $tap] findITerm A] $count
    incr added $count
  }
}
utl::info FLW 989 "clock_repair: $added delay buffers ahead of [dict size $tap_deficits] taps"
estimate_parasitics -placement
set means [group_means $groups slow]
set history [lmap entry $history mean $means { format "%s %.1f" $entry $mean }]
set totals [lmap group $groups { expr {0} }]
for {set pass 0} {$pass < 4} {incr pass} {
  set inserted {}
  foreach group $groups mean $means {
    set deficit [expr {$target - [lindex $group 2] - $mean}]
    set count [expr {int($deficit / $::env(ELDA_DELAY_STEP) + 0.5)}]
    if {$deficit <= $::env(ELDA_BALANCE_TOLERANCE)} { set count 0 }
    set pin [lindex $group 0]
    if {$count && [[[$pin getInst] getMaster] isBlock]} {
      set room [expr {int(($::env(ELDA_TILE_PIN_BUDGET) - ($mean - [lindex $group 3])) / $::env(ELDA_DELAY_STEP))}]
      if {$room < $count} {
        utl::warn FLW 990 "clock_repair: [[$pin getInst] getName] takes $room of $count delay buffers under its pin budget"
        set count [expr {max(0, $room)}]
      }
    }
    if {$count} { insert_delays $pin $count }
    lappend inserted $count
    incr added $count
  }
  if {[tcl::mathop::+ {*}$inserted] == 0} break
  estimate_parasitics -placement
  set means [group_means $groups slow]
  set totals [lmap total $totals count $inserted { expr {$total + $count} }]
  set history [lmap entry $history mean $means { format "%s %.1f" $entry $mean }]
}
utl::info FLW 987 [format "clock_repair: %d delay buffers, group means now %.1f to %.1f ps" \
  $added [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means]]

# Write each group's trim point, size, delay buffers and means pass by pass,
# and its mean at the fast corner, with the tiles' fast insertion delay
set groups_fast [lmap group $groups {
  lreplace $group 3 3 [expr {[lindex $group 3] ? $tile_latency_fast : 0}]
}]
set means_fast [group_means $groups_fast fast]
set report [open $::env(REPORTS_DIR)/4_clock_groups.rpt w]
puts $report "# trim pin, registers, delay buffers, mean arrival at the registers (ps, slow) before and after each pass; fast"
foreach group $groups total $totals entry $history fast $means_fast {
  set pin [lindex $group 0]
  puts $report [format "%-60s %4d %2d  %s  fast %.1f" "[[$pin getInst] getName]/[[$pin getMTerm] getName]" \
    [llength [lindex $group 1]] $total $entry $fast]
}
close $report
foreach corner {slow fast} values [list $means $means_fast] {
  set plain {}
  foreach group $groups value $values {
    if {![lindex $group 2]} { lappend plain $value }
  }
  utl::info FLW 982 [format "clock_repair: %s corner, group means %.1f to %.1f ps, spread %.1f ps without the SRAMs" \
    $corner [tcl::mathfunc::min {*}$plain] [tcl::mathfunc::max {*}$plain] \
    [expr {[tcl::mathfunc::max {*}$plain] - [tcl::mathfunc::min {*}$plain]}]]
}
detailed_placement
# Read the constraints again, so that the port budgets count from the
# registers' mean arrival on the built tree
set ::clock_tree_built 1
read_sdc $::env(ELDA_SDC_FILE)
estimate_parasitics -placement

# Report the insertion delay to every tile and the spread of the top's own
# registers at both corners
set report [open $::env(REPORTS_DIR)/4_clock_tree.rpt w]
sta::worst_slack_cmd max
foreach corner {slow fast} latency [list $tile_latency $tile_latency_fast] {
  puts $report "# clk at the $corner corner, latest rise, ps; tile registers add $latency ps inside"
  set tile_times {}
  foreach iterm [lsort -command {apply {{a b} { string compare [[$a getInst] getName] [[$b getInst] getName] }}} $tile_pins] {
    set name "[[$iterm getInst] getName]/clk"
    set time [late_arrival $name $corner]
    lappend tile_times $time
    puts $report [format "tile pin %-40s %6.1f" $name $time]
  }
  set top_times {}
  set sram_lines {}
  foreach net [$block getNets] {
    if {[regexp {^clock_(flop|gate)_tap_[a-z0-9]+_clk$} [$net getName]]} {
      foreach iterm [lindex [clock_fanout $net] 0] {
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        set time [late_arrival $name $corner]
        if {[string match fakeram* [[[$iterm getInst] getMaster] getName]]} {
          lappend sram_lines [format "SRAM %-60s %6.1f" $name $time]
        } else {
          lappend top_times $time
        }
      }
    }
  }
  set tile_registers [lmap time $tile_times { expr {$time + $latency} }]
  set all_times [concat $top_times $tile_registers]
  set lines [list \
    [format "%s: tile pins      min %6.1f  max %6.1f  spread %5.1f" $corner [tcl::mathfunc::min {*}$tile_times] \
      [tcl::mathfunc::max {*}$tile_times] [expr {[tcl::mathfunc::max {*}$tile_times] - [tcl::mathfunc::min {*}$tile_times]}]] \
    [format "%s: top registers  min %6.1f  mean %6.1f  max %6.1f  count %d" $corner [tcl::mathfunc::min {*}$top_times] \
      [expr {[tcl::mathop::+ {*}$top_times] / [llength $top_times]}] [tcl::mathfunc::max {*}$top_times] [llength $top_times]] \
    [format "%s: tile registers mean %6.1f (pin mean plus %.1f)" $corner [expr {[tcl::mathop::+ {*}$tile_registers] / 16}] $latency] \
    [format "%s: registers      skew %6.1f (latest %6.1f), SRAMs apart" $corner \
      [expr {[tcl::mathfunc::max {*}$all_times] - [tcl::mathfunc::min {*}$all_times]}] [tcl::mathfunc::max {*}$all_times]]]
  foreach line [concat $lines $sram_lines] {
    puts $report $line
    utl::info FLW 983 "clock_repair: $line"
  }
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
