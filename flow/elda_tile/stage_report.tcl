# Tile stage report

# The caller names the stage (::report_stage) and says whether the clock tree
# is built (::clock_tree_built). Parasitics are the caller's.
set report_file $::env(REPORTS_DIR)/$::report_stage\_timing.rpt
set report [open $report_file w]

# Summarize slack at each corner
foreach scene [sta::scenes] {
  set setup [sta::worst_slack_scene $scene max]
  set hold [sta::worst_slack_scene $scene min]
  set tns [sta::total_negative_slack_scene_cmd $scene max]
  puts $report [format "corner %-5s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps" \
    $scene [sta::time_sta_ui $setup] [sta::time_sta_ui $tns] [sta::time_sta_ui $hold]]
}

# Measure the tree inside the tile: late latency from the clock pin to every
# register clock pin at each corner, and the worst clock pin slew
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  sta::worst_slack_cmd max
  set clock_pins [sta::all_registers -clock_pins]
  set worst_slew 0.0
  foreach pin $clock_pins {
    set worst_slew [expr {max($worst_slew, [get_property $pin slew_max_rise])}]
  }
  puts $report [format "clock pin slew up to %.1f ps over %d register clock pins" $worst_slew [llength $clock_pins]]
  foreach scene [sta::scenes] {
    # Take the top's driver out: the clock reaches the first cells after the pin
    # at the earliest arrival on the clock port's net
    set entry ""
    foreach iterm [[[ord::get_db_block] findNet clk] getITerms] {
      if {![$iterm isInputSignal]} continue
      set entry_pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set path [[lindex [$entry_pin vertices] 0] path_iterator rise max]
      while {[$path has_next]} {
        set clock_path [$path next]
        if {[regexp "^\\S+ $scene " [$clock_path tag]]} {
          set arrival [$clock_path arrival]
          if {$entry eq "" || $arrival < $entry} { set entry $arrival }
        }
      }
      $path finish
    }
    set latencies {}
    foreach pin $clock_pins {
      set vertex [lindex [$pin vertices] 0]
      set path [$vertex path_iterator rise max]
      while {[$path has_next]} {
        set clock_path [$path next]
        if {[regexp "^\\S+ $scene " [$clock_path tag]]} {
          lappend latencies [$clock_path arrival]
        }
      }
      $path finish
    }
    set latencies [lsort -real $latencies]
    set latest [lindex $latencies end]
    set earliest [lindex $latencies 0]
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    puts $report [format "corner %-5s clock latency %6.1f to %6.1f ps, mean %6.1f ps, spread %5.1f ps; after the driver %6.1f to %6.1f ps, mean %6.1f ps" \
      $scene [sta::time_sta_ui $earliest] [sta::time_sta_ui $latest] [sta::time_sta_ui $mean] \
      [sta::time_sta_ui [expr {$latest - $earliest}]] [sta::time_sta_ui [expr {$earliest - $entry}]] \
      [sta::time_sta_ui [expr {$latest - $entry}]] [sta::time_sta_ui [expr {$mean - $entry}]]]
  }
}

# List the worst endpoints with their logic depth
puts $report "\nworst setup endpoints (slack ps, cells, start -> end)"
foreach path_end [find_timing_paths -path_delay max -group_path_count 40 -endpoint_path_count 1 -sort_by_slack] {
  set cells 0
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output" && ![$pin is_top_level_port]} { incr cells }
  }
  puts $report [format "%8.1f %4d  %s -> %s" [get_property $path_end slack] $cells \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}

# Count cells by threshold voltage
set counts [dict create L 0 R 0 SL 0]
set instances 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  incr instances
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} { dict incr counts $vt }
}
set slvt_pct [expr {100.0 * [dict get $counts SL] / max($instances, 1)}]
puts $report [format "\ncore cells %d: LVT %d, RVT %d, SLVT %d (%.1f%%)" $instances \
  [dict get $counts L] [dict get $counts R] [dict get $counts SL] $slvt_pct]

# Measure how far the slice registers are from their sites
if {[info exists ::env(SLICE_SITE_FILE)]} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set worst 0.0
  set far 0
  set sites 0
  set site_file [open $::env(SLICE_SITE_FILE)]
  while {[gets $site_file line] >= 0} {
    if {[string match #* $line]} continue
    lassign [regexp -all -inline {\S+} $line] name x y
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      incr far
      continue
    }
    lassign [$inst getLocation] inst_x inst_y
    set distance [expr {hypot($inst_x / double($dbu) - $x, $inst_y / double($dbu) - $y)}]
    set worst [expr {max($worst, $distance)}]
    if {$distance > 2.0} { incr far }
    incr sites
  }
  close $site_file
  puts $report [format "slice registers %d: largest distance from site %.3f um, %d over 2 um or missing" $sites $worst $far]
}
close $report
if {$slvt_pct > $::env(SLVT_LIMIT_PCT)} {
  utl::error FLW 932 [format "stage_report: SLVT is %.1f%% of the cells, over %s%%" $slvt_pct $::env(SLVT_LIMIT_PCT)]
}
if {[info exists far] && $far > 0} {
  utl::error FLW 931 "stage_report: $far slice registers lie over 2 um from their sites or are missing"
}

report_design_area
utl::info FLW 930 "$::report_stage timing in $report_file"
puts [exec cat $report_file]
