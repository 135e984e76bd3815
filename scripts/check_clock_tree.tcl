# Clock tree of the tile and of the flat top

set script [file normalize [info script]]
source [file join [file dirname $script] check_common.tcl]

set latency_limit 595.0
set skew_limit 100.0

# Keep the clock-path transition limits that the constraints set. A limit on
# a clock without -data_path covers its clock paths, even without -clock_path.
set clock_path_limits {}
proc wrap_max_transition {} {
  rename ::sta::set_max_transition ::sta::constraint_max_transition
  proc ::sta::set_max_transition {args} {
    if {"-clock_path" in $args || "-data_path" ni $args} {
      set values [lmap word $args { expr {[string match -* $word] ? [continue] : $word} }]
      ::sta::parse_clk_cell_port_args [lindex $values 1] clocks cells ports
      if {[llength $clocks]} { lappend ::clock_path_limits [lindex $values 0] }
    }
    uplevel 1 [list ::sta::constraint_max_transition {*}$args]
  }
  if {[namespace which ::set_max_transition] ne ""} { rename ::set_max_transition "" }
  interp alias {} ::set_max_transition {} ::sta::set_max_transition
}

# Read the rising clock arrival at every register of a clock, late and
# early, and list the register clock pins that have none
proc register_arrivals {clock} {
  set arrivals {}
  set unread {}
  foreach pin [all_registers -clock_pins -clock [get_clocks $clock]] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $cell] || [string match fakeram* $cell]} continue
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) >= 1e6 || abs($early) >= 1e6} {
      lappend unread [get_full_name $pin]
      continue
    }
    lappend arrivals [list [get_full_name $pin] $late $early]
  }
  return [list $arrivals $unread]
}

proc spread {arrivals index} {
  set sorted [lsort -real -index $index $arrivals]
  return [list [lindex $sorted 0] [lindex $sorted end]]
}

# Measure clock arrivals and clock-path slew
proc measure_clocks {level directory} {
  set values [dict create]
  set tile_names [lmap tile [get_cells -quiet -filter "ref_name == elda_tile" *] { get_full_name $tile }]

  # Measure insertion delay and skew over each clock's registers
  foreach clock {clk pclk} {
    dict set values ${clock}_registers 0
    dict set values ${clock}_unread 0
    if {![llength [get_clocks -quiet $clock]]} continue
    lassign [register_arrivals $clock] arrivals unread
    dict set values ${clock}_registers [llength $arrivals]
    dict set values ${clock}_unread [llength $unread]
    dict set values ${clock}_unread_first [lindex $unread 0]
    if {![llength $arrivals]} continue
    set groups [dict create top {} tiles {}]
    foreach entry $arrivals {
      set group [expr {[lsearch -exact $tile_names [lindex [split [lindex $entry 0] /] 0]] >= 0 ? "tiles" : "top"}]
      dict lappend groups $group [lindex $entry 1]
    }
    dict set values ${clock}_tile_registers [llength [dict get $groups tiles]]
    dict for {group latencies} $groups {
      if {![llength $latencies]} continue
      dict set values ${clock}_${group}_range [format "%.1f to %.1f" [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies]]
    }
    lassign [spread $arrivals 1] first last
    dict set values ${clock}_latency_max [format %.1f [lindex $last 1]]
    dict set values ${clock}_latency_max_pin [lindex $last 0]
    dict set values ${clock}_latency_min [format %.1f [lindex $first 1]]
    dict set values ${clock}_latency_min_pin [lindex $first 0]
    dict set values ${clock}_skew [format %.1f [expr {[lindex $last 1] - [lindex $first 1]}]]
    lassign [spread $arrivals 2] first last
    dict set values ${clock}_early_skew [format %.1f [expr {[lindex $last 2] - [lindex $first 2]}]]
  }

  # Read the slew at every pin of the clock network
  dict set values clock_path_limit [expr {[llength $::clock_path_limits] ? [tcl::mathfunc::min {*}$::clock_path_limits] : "none"}]
  set worst 0.0
  set worst_pin ""
  set over 0
  set count 0
  set unread 0
  foreach pin [get_pins -hierarchical *] {
    if {[$pin is_hierarchical] || ![sta::is_clock $pin]} continue
    incr count
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew] || abs($slew) >= 1e6} {
      incr unread
      continue
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
    if {[llength $::clock_path_limits] && $slew > [dict get $values clock_path_limit]} { incr over }
  }
  dict set values clock_pins $count
  dict set values slew_worst [format %.1f $worst]
  dict set values slew_worst_pin $worst_pin
  dict set values slew_over $over
  dict set values slew_unread $unread
  return $values
}

if {[info commands link_design] ne ""} {
  wrap_max_transition
  measure_session measure_clocks
}

# Run the tile alone and the flat design in every mode and corner
set work [file normalize [setting CLOCK_TREE_DIR build/checks/clock_tree]]
set results [run_level_sessions "clock tree" $script $work $modes]

foreach result $results {
  lassign $result name directory took values
  lassign $name level mode corner
  set label "[expr {[dict get $values spef] ? "extracted parasitics" : "no parasitics"}], $took s"
  set judged [expr {$mode eq "func" && $corner eq "SS"}]

  # Fail on a register of a clock that has no arrival
  foreach clock {clk pclk} {
    if {[dict get $values ${clock}_unread]} {
      report 0 "$name: [dict get $values ${clock}_unread] registers of $clock have no clock arrival, such as [dict get $values ${clock}_unread_first]"
    }
  }

  # Judge the insertion delay and skew of clk in the functional mode at SS.
  # The tile alone is held to the same limits from its own clock pin, which
  # every tile must meet before the flat design can.
  set registers [dict get $values clk_registers]
  if {$level eq "flat" && $mode eq "func"} {
    report [expr {[dict get $values tiles] == 16 && $registers > 0 && [dict get $values clk_tile_registers] > 0 && [dict get $values clk_tile_registers] < $registers}] \
      "$name: clk reaches $registers registers, [dict get $values clk_tile_registers] of them in [dict get $values tiles] tiles"
  }
  if {$level eq "tile" && $judged} {
    report [expr {$registers > 0}] "$name: clk reaches $registers registers of the tile"
  }
  if {$registers > 0} {
    set latency [dict get $values clk_latency_max]
    set skew [dict get $values clk_skew]
    set source [expr {$level eq "tile" ? "the tile's clk pin" : "the corner pin"}]
    set latency_text "$name: clk insertion delay from $source [dict get $values clk_latency_min] to $latency ps (latest at [dict get $values clk_latency_max_pin], $label)"
    set skew_text "$name: clk skew $skew ps over $registers registers (early arrivals [dict get $values clk_early_skew] ps, $label)"
    foreach group {top tiles} {
      if {$level eq "flat" && [dict exists $values clk_${group}_range]} {
        puts "info  $name: clk reaches the registers of the $group at [dict get $values clk_${group}_range] ps"
      }
    }
    if {$judged} {
      report [expr {$latency <= $latency_limit}] "$latency_text, at most $latency_limit"
      report [expr {$skew <= $skew_limit}] "$skew_text, at most $skew_limit"
    } else {
      puts "info  $latency_text"
      puts "info  $skew_text"
    }
  }
  if {[dict get $values pclk_registers] > 0 && $mode eq "func"} {
    puts "info  $name: pclk insertion delay [dict get $values pclk_latency_min] to [dict get $values pclk_latency_max] ps, skew [dict get $values pclk_skew] ps over [dict get $values pclk_registers] registers"
  }

  # Judge the clock-path slew where the constraints limit it
  set limit [dict get $values clock_path_limit]
  set slew_text "$name: worst clock-path slew [dict get $values slew_worst] ps at [dict get $values slew_worst_pin], over [dict get $values clock_pins] clock network pins ($label)"
  if {[dict get $values slew_unread]} {
    report 0 "$name: [dict get $values slew_unread] clock network pins have no slew"
  }
  if {$limit eq "none"} {
    puts "info  $slew_text; the constraints set no clock-path transition limit in $mode mode"
  } else {
    report [expr {[dict get $values slew_over] == 0 && [dict get $values clock_pins] > 0}] \
      "$slew_text, [dict get $values slew_over] over the limit of $limit ps"
  }
}
finish
