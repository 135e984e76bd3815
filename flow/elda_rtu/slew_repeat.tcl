# Elda-RTU repeaters on nets over the slew limit on their extracted wires
#
# repair_design judges a net by the placement estimate of its route, so a
# net whose routed wire is longer keeps its slew: in run top-26d the second
# ECO round's repair_design left 6 of its 7 slew violators, and routed anew
# result_tri_id[63], which a tile output drives 60 um to the hit merge (34 fF
# of wire, 331 ps at SS against 320). The ECO stage calls this with the
# extracted parasitics loaded, before legalization and routing: each such
# net gets one buffer halfway between its driver and the loads over the
# limit, which drives those loads. Clock nets are left to the tree. Needs
# elda_slew_violator_iterms (vt_swap.tcl).

# The STA pin of an ITerm; a pin that STA does not find stops the caller
proc elda_sta_pin {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  foreach candidate [list $name [string map {\\ {}} $name]] {
    set pin [get_pins -quiet $candidate]
    if {[llength $pin] == 1} { return $pin }
  }
  error "slew_repeat: no STA pin for $name"
}

# Insert the repeaters; returns how many. buffer_cell is a Liberty cell name.
proc elda_slew_repeaters {buffer_cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set loads_of {}
  foreach iterm [elda_slew_violator_iterms] {
    set net [$iterm getNet]
    if {[$net getSigType] ne "SIGNAL"} continue
    if {[$iterm isInputSignal]} {
      dict lappend loads_of [$net getName] $iterm
    } else {
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} { dict lappend loads_of [$net getName] $load }
      }
    }
  }
  set count 0
  dict for {name loads} $loads_of {
    set net [$block findNet $name]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} {
      utl::warn FLW 997 "slew_repeat: net $name has no cell driver; left without a repeater"
      continue
    }
    set loads [lsort -unique $loads]
    set sx 0.0
    set sy 0.0
    foreach load $loads {
      set box [$load getBBox]
      set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2.0}]
      set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set box [$driver getBBox]
    set dx [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set dy [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set x [expr {($dx + $sx / [llength $loads]) / 2.0 / $dbu}]
    set y [expr {($dy + $sy / [llength $loads]) / 2.0 / $dbu}]
    set pins [lmap load $loads { elda_sta_pin $load }]
    set buffer [insert_buffer -buffer_cell $buffer_cell -load_pins $pins -location [list $x $y] \
      -buffer_name slew_repeat -net_name slew_repeat_net]
    utl::report [format "slew_repeat: %s, %d loads, repeater at (%.1f, %.1f) um" \
      $name [llength $loads] $x $y]
    incr count
  }
  utl::report "slew_repeat: $count repeaters"
  return $count
}
