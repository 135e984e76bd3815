# Placed timing report

set report_file $::env(REPORTS_DIR)/3_place_timing.rpt
set report [open $report_file w]

# Summarize slack at each corner
estimate_parasitics -placement
foreach scene [sta::scenes] {
  set setup [sta::worst_slack_scene $scene max]
  set hold [sta::worst_slack_scene $scene min]
  set tns [sta::total_negative_slack_scene_cmd $scene max]
  puts $report [format "corner %-5s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps" \
    $scene [sta::time_sta_ui $setup] [sta::time_sta_ui $tns] [sta::time_sta_ui $hold]]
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
  utl::error FLW 932 [format "place_report: SLVT is %.1f%% of the cells, over %s%%" $slvt_pct $::env(SLVT_LIMIT_PCT)]
}
if {[info exists far] && $far > 0} {
  utl::error FLW 931 "place_report: $far slice registers lie over 2 um from their sites or are missing"
}

report_design_area
utl::info FLW 930 "placed timing in $report_file"
puts [exec cat $report_file]
