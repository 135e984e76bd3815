# Flat timing of the top with every tile

set script [file normalize [info script]]
source [file join [file dirname $script] check_common.tcl]

# Count the drivers without parasitics, and those among them with a load.
# Unread input ports and the tree builder's dummy loads drive no net.
proc unannotated_drivers {path} {
  report_parasitic_annotation -report_unannotated > $path
  set handle [open $path]
  set lines [split [read $handle] "\n"]
  close $handle
  if {![regexp {Found (\d+) unannotated drivers} [lindex $lines 0] -> count]} { return {-1 -1} }
  set loaded 0
  foreach line [lrange $lines 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set nets {}
    set driver [get_ports -quiet $name]
    if {[llength $driver]} {
      set nets [get_nets -quiet $name]
    } else {
      set driver [get_pins -quiet $name]
      if {[llength $driver]} { set nets [get_nets -quiet -of_objects $driver] }
    }
    set loads 0
    foreach net $nets {
      if {$net eq "NULL"} continue
      foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] eq "input"} { incr loads }
      }
      foreach port [get_ports -quiet -of_objects $net] {
        if {[get_property $port direction] eq "output"} { incr loads }
      }
    }
    if {![llength $driver] || $loads} { incr loaded }
  }
  return [list $count $loaded]
}

# Check the parasitics, and time setup and hold of the flat design
proc time_design {level directory} {
  lassign [unannotated_drivers $directory/unannotated.txt] unannotated loaded
  set values [dict create unannotated $unannotated unannotated_loaded $loaded]
  if {$level eq "tile"} { return $values }
  foreach {check side} {setup max hold min} {
    dict set values ${check}_wns [ps [sta::worst_slack_cmd $side]]
    dict set values ${check}_tns [ps [sta::total_negative_slack_cmd $side]]
    dict set values ${check}_violations [sta::endpoint_violation_count $side]
  }
  report_checks -path_delay max -group_path_count 5 -sort_by_slack -digits 1 -format full_clock_expanded > $directory/setup_paths.txt
  report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 1 -format full_clock_expanded > $directory/hold_paths.txt
  return $values
}

if {[info commands link_design] ne ""} { measure_session time_design }

# Run the tile once at each corner, the flat design in every mode and corner
set work [file normalize [setting FLAT_TIMING_DIR build/checks/flat_timing]]
set results [run_level_sessions "flat timing" $script $work func]

# Judge each session
foreach result $results {
  lassign $result name directory took values
  set level [lindex $name 0]
  set label [expr {[dict get $values spef] ? "extracted parasitics" : "no parasitics"}]
  if {$level eq "tile"} {
    report [expr {[dict get $values spef] && [dict get $values unannotated_loaded] == 0}] \
      "$name: tile netlist linked, [dict get $values unannotated_loaded] loaded drivers without parasitics ([dict get $values unannotated] in all, $label, list in $directory/unannotated.txt)"
    continue
  }
  report [expr {[dict get $values tiles] == 16}] "$name: [dict get $values tiles] tiles linked into the top"
  if {[dict get $values spef]} {
    report [expr {[dict get $values unannotated_loaded] == 0}] \
      "$name: [dict get $values unannotated_loaded] loaded drivers without parasitics ([dict get $values unannotated] in all, list in $directory/unannotated.txt)"
  }

  # An infinite slack means that no path was timed, which is no pass
  foreach check {setup hold} {
    set wns [dict get $values ${check}_wns]
    set timed [expr {[string is double -strict $wns] && abs($wns) < 1e6}]
    report [expr {$timed && $wns >= 0}] [format "%s: %s WNS %s, TNS %s ps, %s violating endpoints (%s, %d s)" \
      $name $check [expr {$timed ? "$wns ps" : "none, as no path was timed"}] [dict get $values ${check}_tns] [dict get $values ${check}_violations] $label $took]
  }
}
finish
