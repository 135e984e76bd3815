# Elda-RTU hold padding: delay buffers in front of hold endpoints
#
# The resizer's hold repair on the global routes of run top-25 added and
# removed buffers on one repeater register for over 250 iterations, with a
# 10 ps and a 5 ps margin, and neither -max_passes nor -max_iterations
# stopped it. This procedure does the same job in bounded rounds: each round
# finds every endpoint whose hold slack at any loaded corner is under the
# margin and puts delay buffers between the endpoint and its net, as far as
# the endpoint's setup slack allows. The caller legalises them and updates
# the routes and parasitics between rounds through the commands it passes.
#
# elda_hold_pad margin_ps setup_guard_ps buffer_cell step_ps rounds begin end
#   margin_ps       hold slack to reach at every corner
#   setup_guard_ps  setup slack that each padded endpoint keeps
#   buffer_cell     the delay buffer
#   step_ps         the buffer's delay at the fast corner, for the count;
#                   the slow corner's delay is taken as twice that
#   rounds          rounds at most
#   begin           command run before each round's edits (global_route
#                   -start_incremental, say)
#   end             command run after each round's edits, which must
#                   legalise the new buffers and bring routes and parasitics
#                   up to date

proc elda_hold_pad_setup_slack {pin} {
  set paths [find_timing_paths -to $pin -path_delay max -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    # No setup path ends here (a port or an unconstrained check)
    return 1e6
  }
  return [sta::time_sta_ui [[lindex $paths 0] slack]]
}

proc elda_hold_pad {margin_ps setup_guard_ps buffer_cell step_ps rounds begin end} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_cell]
  if {$master eq "NULL"} {
    error "elda_hold_pad: no master $buffer_cell"
  }
  set lib_cell [get_lib_cells */$buffer_cell]
  if {[llength $lib_cell] == 0} {
    error "elda_hold_pad: no Liberty cell $buffer_cell"
  }
  set lib_cell [lindex $lib_cell 0]
  set added 0
  for {set round 1} {$round <= $rounds} {incr round} {
    # find_timing_paths takes its slack bound in the user's unit (ps here)
    set ends [find_timing_paths -path_delay min -slack_max $margin_ps \
      -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} {
      utl::report "hold pad round $round: no endpoint under [format %.1f $margin_ps] ps"
      break
    }
    # Read every endpoint's figures before the next search or edit, either
    # of which frees the path ends that this search returned
    set worst_ps [sta::time_sta_ui [[lindex $ends 0] slack]]
    set hold {}
    set pins {}
    foreach path_end $ends {
      set pin [$path_end pin]
      set pin_name [get_full_name $pin]
      if {![dict exists $hold $pin_name]} {
        dict set hold $pin_name [sta::time_sta_ui [$path_end slack]]
        dict set pins $pin_name $pin
      }
    }
    set plan {}
    set skipped {}
    dict for {pin_name slack_ps} $hold {
      set need_ps [expr {$margin_ps - $slack_ps}]
      set pin [dict get $pins $pin_name]
      if {[$pin is_top_level_port]} {
        lappend skipped "$pin_name (a port, [format %.1f $slack_ps] ps)"
        dict set plan $pin_name 0
        continue
      }
      set setup_ps [elda_hold_pad_setup_slack $pin]
      set count [expr {int(ceil($need_ps / double($step_ps)))}]
      set room [expr {int(floor(($setup_ps - $setup_guard_ps) / (2.0 * $step_ps)))}]
      set count [expr {min($count, max($room, 0), 4)}]
      if {$count == 0} {
        lappend skipped "$pin_name (hold [format %.1f $slack_ps] ps, setup [format %.1f $setup_ps] ps)"
      }
      dict set plan $pin_name $count
    }

    # Put the buffers in, each between the endpoint and its net
    uplevel #0 $begin
    set round_added 0
    dict for {pin_name count} $plan {
      if {$count == 0} continue
      # Place the buffers at the pin itself. At the instance's origin, those
      # of the tile pins stood at each tile's corner, up to 80 um from their
      # pins, and drew long wires (516 ps of slew at one in run top-26).
      set pin [dict get $pins $pin_name]
      set box [[sta::sta_to_db_pin $pin] getBBox]
      set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
      for {set i 0} {$i < $count} {incr i} {
        set index [expr {$added + $round_added}]
        insert_buffer -buffer_cell $lib_cell -load_pins $pin -location $location \
          -buffer_name elda_hold_pad_$index -net_name elda_hold_net_$index
        incr round_added
      }
    }
    incr added $round_added
    utl::report "hold pad round $round: [dict size $plan] endpoints under\
      [format %.1f $margin_ps] ps, worst [format %.1f $worst_ps] ps;\
      $round_added buffers added, [llength $skipped] endpoints not padded"
    foreach item [lrange $skipped 0 19] {
      utl::report "hold pad round $round: not padded: $item"
    }
    uplevel #0 $end
    if {$round_added == 0} break
  }
  utl::report "hold pad: $added buffers of $buffer_cell in all"
  return $added
}
