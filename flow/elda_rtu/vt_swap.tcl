# Elda-RTU threshold-voltage swaps on a routed database
#
# A cell's LVT, RVT and SLVT masters share one footprint and pin shapes
# (only the implant differs), so a swap to SLVT keeps every wire and needs no
# routing. The ECO stage's last step uses it for the setup and slew misses
# that its rounds leave, since each round's detailed route moves the timing
# of the nets that it changes: in run top-26d the second round's repair
# reached +10.4 ps of setup on placement estimates, and routed -12.1 ps.

# The instance of a pin named as STA names it (no escapes)
proc elda_swap_inst {pin_name} {
  set block [ord::get_db_block]
  set slash [string last / $pin_name]
  set inst_name [string range $pin_name 0 [expr {$slash - 1}]]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]] }
  if {$inst eq "NULL"} { error "vt_swap: no instance for the pin $pin_name" }
  return $inst
}

# Swap one instance to its SLVT master; 1 when swapped
proc elda_swap_to_slvt {inst} {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$master isSequential] || [$inst isDoNotTouch]} { return 0 }
  # Keep the clock network as built: a path's pins include its launch clock
  # path, and in run top-26d swapping the trunk and strip buffers on it put
  # the strip's registers 40 ps earlier and the flat skew at 124 ps
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 0 }
  }
  if {![regexp {^(.*)_ASAP7_75t_(L|R)$} [$master getName] -> base]} { return 0 }
  set target [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
  if {$target eq "NULL" || [llength [get_lib_cells -quiet */${base}_ASAP7_75t_SL]] == 0} { return 0 }
  if {[$target getWidth] != [$master getWidth] || [$target getHeight] != [$master getHeight]} { return 0 }
  $inst swapMaster $target
  return 1
}

# Swap every combinational cell on the worst path of each endpoint whose
# setup slack is under margin_ps, in rounds until none is left
proc elda_vt_swap_setup {margin_ps rounds} {
  set swapped 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set ends [find_timing_paths -path_delay max -slack_max $margin_ps \
      -group_path_count 10000 -endpoint_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} {
      utl::report "vt_swap round $round: no setup endpoint under [format %.1f $margin_ps] ps"
      return $swapped
    }
    set worst [sta::time_sta_ui [[lindex $ends 0] slack]]
    # Read the paths' pins before any edit frees them
    set pin_names {}
    foreach path_end $ends {
      foreach pin [[$path_end path] pins] {
        if {[$pin is_top_level_port]} continue
        lappend pin_names [get_full_name $pin]
      }
    }
    set count 0
    foreach pin_name [lsort -unique $pin_names] {
      incr count [elda_swap_to_slvt [elda_swap_inst $pin_name]]
    }
    utl::report "vt_swap round $round: [llength $ends] endpoints under [format %.1f $margin_ps] ps,\
      worst [format %.1f $worst] ps; $count cells to SLVT"
    incr swapped $count
    if {$count == 0} { break }
  }
  return $swapped
}

# The pins over the slew limit, as ITerms, from the report of
# report_check_types; an unread line or a pin without a net stops the caller
proc elda_slew_violator_iterms {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set iterms {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)$} $line -> pin_name]} {
      set inst [elda_swap_inst $pin_name]
      set iterm [$inst findITerm [string range $pin_name [expr {[string last / $pin_name] + 1}] end]]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "vt_swap: no net at the slew violator $pin_name" }
      lappend iterms $iterm
    } elseif {![regexp {^(max slew|Pin\s+Limit\s+Slew\s+Slack|-+|\s*)$} $line]} {
      error "vt_swap: unread line in the slew report: $line"
    }
  }
  return $iterms
}

# Swap the driver of each net over the slew limit
proc elda_vt_swap_slew {} {
  set count 0
  foreach iterm [elda_slew_violator_iterms] {
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver isOutputSignal]} { incr count [elda_swap_to_slvt [$driver getInst]] }
    }
  }
  utl::report "vt_swap slew: $count drivers to SLVT"
  return $count
}

# The next slower master of an instance (SLVT to LVT, LVT to RVT) with the
# same footprint, or NULL when there is none or the instance must keep its own
proc elda_slower_master {inst} {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$master isSequential] || [$inst isDoNotTouch]} { return NULL }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return NULL }
  }
  if {![regexp {^(.*)_ASAP7_75t_(SL|L)$} [$master getName] -> base vt]} { return NULL }
  set slower [dict get {SL L L R} $vt]
  set target [[ord::get_db] findMaster ${base}_ASAP7_75t_$slower]
  if {$target eq "NULL" || [llength [get_lib_cells -quiet */${base}_ASAP7_75t_$slower]] == 0} { return NULL }
  if {[$target getWidth] != [$master getWidth] || [$target getHeight] != [$master getHeight]} { return NULL }
  return $target
}

# The worst setup slack over every corner (ps)
proc elda_worst_setup {} {
  set worst 1e9
  foreach corner $::env(CORNERS) {
    set slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]]
    if {$slack < $worst} { set worst $slack }
  }
  return $worst
}

# Hold misses that remain after the last round's detailed route: swap the
# data cells of each endpoint's worst hold path under margin_ps to their next
# slower threshold voltage, which keeps every wire. A cell is swapped only if
# the worst setup slack through its outputs is above setup_guard_ps, and a
# round whose swaps take the design's worst setup slack below the lower of its
# value before the round and setup_guard_ps is undone. In run top-33's first
# ECO round the routed result missed hold at FF by 1.4 ps on an input port's
# path, after +10.0 ps on the round's estimates.
proc elda_vt_swap_hold {margin_ps setup_guard_ps rounds} {
  set swapped 0
  for {set round 1} {$round <= $rounds} {incr round} {
    # Any later slack query frees the paths that find_timing_paths returns
    set setup_before [elda_worst_setup]
    set ends [find_timing_paths -path_delay min -slack_max $margin_ps \
      -group_path_count 10000 -endpoint_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} {
      utl::report "vt_swap hold round $round: no hold endpoint under [format %.1f $margin_ps] ps"
      return $swapped
    }
    set worst [sta::time_sta_ui [[lindex $ends 0] slack]]
    # Read the drivers on the paths first: a setup slack query searches again
    # and frees the paths (it crashed OpenROAD when asked inside this loop)
    set path_pins {}
    foreach path_end $ends {
      foreach pin [[$path_end path] pins] {
        if {[$pin is_top_level_port]} continue
        lappend path_pins $pin
      }
    }
    set drivers {}
    foreach pin $path_pins {
      if {[get_property $pin direction] ne "output"} continue
      set slack [get_property $pin slack_max]
      if {$slack eq "" || $slack > $setup_guard_ps} { dict set drivers [get_full_name $pin] 1 }
    }
    set changes {}
    foreach pin_name [dict keys $drivers] {
      set inst [elda_swap_inst $pin_name]
      if {[lsearch -exact -index 0 $changes $inst] >= 0} continue
      set target [elda_slower_master $inst]
      if {$target eq "NULL"} continue
      lappend changes [list $inst [$inst getMaster]]
      $inst swapMaster $target
    }
    set setup_after [elda_worst_setup]
    set floor [expr {min($setup_before, $setup_guard_ps)}]
    if {$setup_after < $floor} {
      foreach change $changes { [lindex $change 0] swapMaster [lindex $change 1] }
      utl::report "vt_swap hold round $round: [llength $ends] endpoints under [format %.1f $margin_ps] ps,\
        worst [format %.1f $worst] ps; [llength $changes] swaps undone, since they took setup from\
        [format %.1f $setup_before] to [format %.1f $setup_after] ps"
      break
    }
    utl::report "vt_swap hold round $round: [llength $ends] endpoints under [format %.1f $margin_ps] ps,\
      worst [format %.1f $worst] ps; [llength $changes] cells to a slower threshold voltage\
      (setup [format %.1f $setup_before] to [format %.1f $setup_after] ps)"
    incr swapped [llength $changes]
    if {![llength $changes]} break
  }
  return $swapped
}
