# Elda-RTU repeater chains off the straight line

proc elda_pin_centre {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    set box [$iterm getBBox]
  } else {
    set box [$inst getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc elda_manhattan {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc elda_is_repeater {inst} {
  regexp {^BUF} [[$inst getMaster] getName]
}

proc elda_signal_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  if {[llength [$net getBTerms]]} { lappend loads PORT }
  return $loads
}

proc elda_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# Find chains of single-load buffers between a driver and one sink whose path
# through the buffers is longer than ratio times the direct distance plus
# excess (um). Each is a list: driver pin, sink pin, buffers in order.
proc elda_detour_chains {ratio excess} {
  set block [ord::get_db_block]
  set excess [ord::microns_to_dbu $excess]
  set chains {}
  foreach inst [$block getInsts] {
    if {![elda_is_repeater $inst]} continue
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[llength [elda_signal_loads $net]] != 1} continue
    set driver [elda_net_driver $net]
    if {$driver eq "" || [elda_is_repeater [$driver getInst]]} continue

    # Follow the chain to its sink
    set buffers {}
    set length 0
    set previous [elda_pin_centre $driver]
    set current $inst
    set sink ""
    while {1} {
      set here [elda_pin_centre [$current findITerm A]]
      incr length [elda_manhattan $previous $here]
      set previous $here
      lappend buffers $current
      set loads [elda_signal_loads [[$current findITerm Y] getNet]]
      if {[llength $loads] != 1 || [lindex $loads 0] eq "PORT"} {
        set sink ""
        break
      }
      set sink [lindex $loads 0]
      if {![elda_is_repeater [$sink getInst]]} break
      set current [$sink getInst]
    }
    if {$sink eq ""} continue
    incr length [elda_manhattan $previous [elda_pin_centre $sink]]
    set direct [elda_manhattan [elda_pin_centre $driver] [elda_pin_centre $sink]]
    if {$length > $ratio * $direct + $excess} {
      lappend chains [list $driver $sink $buffers]
      utl::info FLW 970 [format "detour: %s to %s, %.0f um through %d buffers, %.0f um direct" \
        [[$driver getInst] getName] [[$sink getInst] getName] [ord::dbu_to_microns $length] \
        [llength $buffers] [ord::dbu_to_microns $direct]]
    }
  }
  return $chains
}

# Replace each chain by buffers of one master spaced evenly on the straight
# line from its driver to its sink, one for each spacing (um) of the direct
# distance. Returns the number of buffers placed.
proc elda_detour_rebuffer {chains master_name spacing} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { error "detour: no master $master_name" }
  set spacing [ord::microns_to_dbu $spacing]
  set placed 0
  foreach chain $chains {
    lassign $chain driver sink buffers
    set start_net [$driver getNet]

    # Remove the old buffers and the nets between them
    $sink disconnect
    foreach buffer $buffers {
      set out [[$buffer findITerm Y] getNet]
      odb::dbInst_destroy $buffer
      if {$out ne "NULL" && $out ne $start_net} { odb::dbNet_destroy $out }
    }

    # Lay new buffers along the line
    lassign [elda_pin_centre $driver] x0 y0
    lassign [elda_pin_centre $sink] x1 y1
    set count [expr {int([elda_manhattan [list $x0 $y0] [list $x1 $y1]] / $spacing)}]
    set net $start_net
    for {set i 1} {$i <= $count} {incr i} {
      set fraction [expr {double($i) / ($count + 1)}]
      set name "detour_repeater_[incr ::elda_detour_count]"
      set buffer [odb::dbInst_create $block $master $name]
      $buffer setLocation [expr {round($x0 + $fraction * ($x1 - $x0))}] [expr {round($y0 + $fraction * ($y1 - $y0))}]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $net
      set net [odb::dbNet_create $block "${name}_out"]
      [$buffer findITerm Y] connect $net
      incr placed
    }
    $sink connect $net
  }
  return $placed
}
set ::elda_detour_count 0
