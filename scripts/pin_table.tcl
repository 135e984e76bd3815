# Pin map of a level's layout as a reStructuredText table
#
# openroad -exit -no_init -no_splash scripts/pin_table.tcl with
#   PIN_TABLE_DB    the layout (.odb)
#   PIN_TABLE_OUT   the .rst file to write
#   PIN_TABLE_RUN   the run name that the table cites
# One row per port group (a bus or a single port): direction, edge, layer,
# bit count, first and last pin centre along the edge, and the pitches
# between neighbouring bits. Fails on a pin that touches no die edge.

foreach name {PIN_TABLE_DB PIN_TABLE_OUT PIN_TABLE_RUN} {
  if {![info exists ::env($name)]} { error "pin_table: $name is not set" }
}
read_db $::env(PIN_TABLE_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [format %.3f [expr {double($value) / $::dbu}]] }

set groups {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} {
    error "pin_table: $name has [llength $pins] pins, not one"
  }
  set boxes [[lindex $pins 0] getBoxes]
  set box [lindex $boxes 0]
  set layer [[$box getTechLayer] getName]
  set cx [expr {([$box xMin] + [$box xMax]) / 2}]
  set cy [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box xMin] <= [$die xMin]} {
    set edge west; set along $cy
  } elseif {[$box xMax] >= [$die xMax]} {
    set edge east; set along $cy
  } elseif {[$box yMin] <= [$die yMin]} {
    set edge south; set along $cx
  } elseif {[$box yMax] >= [$die yMax]} {
    set edge north; set along $cx
  } else {
    error "pin_table: $name touches no die edge"
  }
  if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
  } else {
    set base $name; set bit -1
  }
  set direction [string tolower [$bterm getIoType]]
  dict lappend groups $base [list $bit $along $edge $layer $direction]
}

set out [open $::env(PIN_TABLE_OUT) w]
puts $out ".. Written by scripts/pin_table.tcl from the layout of run $::env(PIN_TABLE_RUN); do not edit."
puts $out ""
puts $out ".. list-table:: Pins of [$block getName] (run $::env(PIN_TABLE_RUN)), sorted by edge and position"
puts $out "   :header-rows: 1"
puts $out "   :widths: 26 8 14 8 14 14 16"
puts $out ""
puts $out "   * - Port"
puts $out "     - Dir"
puts $out "     - Edge, layer"
puts $out "     - Bits"
puts $out "     - Bit 0 / only (um)"
puts $out "     - Last bit (um)"
puts $out "     - Pitch (um)"
set rows {}
dict for {base members} $groups {
  set members [lsort -integer -index 0 $members]
  set edges [lsort -unique [lmap m $members { lindex $m 2 }]]
  set layers [lsort -unique [lmap m $members { lindex $m 3 }]]
  set directions [lsort -unique [lmap m $members { lindex $m 4 }]]
  if {[llength $edges] != 1 || [llength $layers] != 1} {
    error "pin_table: $base spans edges '$edges' and layers '$layers'"
  }
  set first [lindex $members 0 1]
  set last [lindex $members end 1]
  set pitches {}
  for {set i 1} {$i < [llength $members]} {incr i} {
    lappend pitches [um [expr {abs([lindex $members $i 1] - [lindex $members [expr {$i - 1}] 1])}]]
  }
  set pitches [lsort -unique -real $pitches]
  set count [llength $members]
  set label [expr {[lindex $members 0 0] >= 0 ? "``$base\[[lindex $members 0 0]:[lindex $members end 0]\]``" : "``$base``"}]
  set axis [expr {[lindex $edges 0] in {west east} ? "y" : "x"}]
  lappend rows [list [lindex $edges 0] [expr {min($first, $last)}] $label [join $directions ", "] \
    "[lindex $edges 0], [lindex $layers 0]" $count "$axis [um $first]" \
    [expr {$count > 1 ? "$axis [um $last]" : "-"}] \
    [expr {[llength $pitches] ? [join $pitches " or "] : "-"}]]
}
foreach row [lsort -index 0 [lsort -integer -index 1 $rows]] {
  lassign $row edge position label direction place count first last pitch
  puts $out "   * - $label"
  puts $out "     - $direction"
  puts $out "     - $place"
  puts $out "     - $count"
  puts $out "     - $first"
  puts $out "     - $last"
  puts $out "     - $pitch"
}
close $out
puts "pin_table: [dict size $groups] port groups written to $::env(PIN_TABLE_OUT)"
