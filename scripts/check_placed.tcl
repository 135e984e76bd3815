# Placement gate

set_thread_count 2

# Take the level and its inputs from the environment
proc setting {name default} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}
set level [setting CHECK_LEVEL ""]

set passed 0
set failed 0
proc report {ok text {items {}}} {
  if {$ok} {
    incr ::passed
    puts "PASS  $text"
  } else {
    incr ::failed
    puts "FAIL  $text"
    foreach item $items {
      puts "        $item"
    }
  }
}

# Find the slow-corner Liberty that the flow reads
set lib_dir [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7/lib/NLDM
set libs {}
set missing {}
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    if {[llength $found] != 1} {
      lappend missing "$lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib* ([llength $found] found)"
    }
    lappend libs {*}$found
  }
}
switch $level {
  tile {
    set odb_file [setting CHECK_ODB build/elda_tile/results/3_place.odb]
    set sdc_file [setting CHECK_SDC constraints/elda_tile.sdc]
    set macro_count 0
  }
  top {
    set odb_file [setting CHECK_ODB build/elda_rtu/results/3_place.odb]
    set sdc_file [setting CHECK_SDC constraints/elda_rtu.sdc]
    set tile_views [setting TILE_VIEWS build/elda_tile/views]
    lappend libs $lib_dir/fakeram_256x128.lib $lib_dir/fakeram7_256x32.lib $tile_views/elda_tile_slow.lib
    set macro_count 24
  }
  default {
    report 0 "CHECK_LEVEL is '$level', not tile or top"
    puts "$passed passed, $failed failed"
    exit 1
  }
}

# Stop at once when an input is missing
foreach file [concat $odb_file $sdc_file $libs] {
  if {![file readable $file]} {
    lappend missing $file
  }
}
if {[llength $missing]} {
  report 0 "$level: inputs missing" $missing
  puts "$passed passed, $failed failed"
  exit 1
}

# Judge the constraints of one mode in a session of its own. A session keeps
# what every earlier read_sdc set, so the modes can't share one.
if {[info exists ::env(CHECK_MODE)]} {
  set mode $::env(CHECK_MODE)

  # Read the clock gates without the condition on their falling-only arc.
  # With it, a gate that test_mode holds open passes no rising edge, and every
  # register behind it would count as unconstrained in shift mode.
  set work_dir build/gate/$level/$mode
  file mkdir $work_dir
  set mended 0
  foreach lib $libs {
    if {![string match *_SEQ_* [file tail $lib]]} continue
    set handle [open $lib]
    set text [read $handle]
    close $handle
    incr mended [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
    set copy $work_dir/[file tail $lib]
    set handle [open $copy w]
    puts -nonewline $handle $text
    close $handle
    lset libs [lsearch -exact $libs $lib] $copy
  }
  puts "NOTE  $mode: clock gate arcs freed of the test-enable condition in $mended places ($work_dir)"

  suppress_message STA 1212
  foreach lib $libs {
    read_liberty $lib
  }
  read_db $odb_file

  # Read the SDC as the sign-off reads it, keeping every message
  set ::SIGNOFF_MODE $mode
  sta::redirect_string_begin
  set broken [catch {read_sdc $sdc_file} error_text]
  set messages [split [string trim [sta::redirect_string_end]] "\n"]
  # Sort out the warnings of object queries that found nothing (port 0366,
  # pin 0363, instance 0349, net 0361, clock 0351, library 0353, lib cell
  # 0354) and of exceptions left without objects (0471 to 0473)
  set unmatched {}
  set warnings {}
  foreach line $messages {
    if {[regexp {\[(WARNING|ERROR) STA-(0349|0351|0353|0354|0361|0363|0366|0471|0472|0473)\]} $line]} {
      lappend unmatched $line
    } elseif {[regexp {\[(WARNING|ERROR) } $line]} {
      lappend warnings $line
    } elseif {$line ne ""} {
      puts "        $line"
    }
  }
  report [expr {!$broken}] "$mode: $sdc_file read to its end" [list $error_text]
  report [expr {![llength $unmatched]}] "$mode: every object that the SDC names exists ([llength $unmatched] match nothing)" $unmatched
  report [expr {![llength $warnings]}] "$mode: no other warning while reading the SDC ([llength $warnings] found)" $warnings

  # Count what the timer leaves unconstrained
  foreach {kind flags} {
    "inputs without an input delay" {1 0 0 0 0 0 0}
    "outputs without an output delay" {0 1 0 0 0 0 0}
    "register clock pins without a clock" {0 0 0 1 0 0 0}
  } {
    set pins [lrange [lindex [sta::check_timing_cmd {*}$flags] 0] 1 end]
    report [expr {![llength $pins]}] "$mode: [llength $pins] $kind" $pins
  }

  # Scan chains may be unstitched here, so scan inputs and enables of cells
  # that nothing drives yet are not judged.
  set open_scan {}
  set endpoints {}
  foreach name [lrange [lindex [sta::check_timing_cmd 0 0 0 0 1 0 0] 0] 1 end] {
    if {[regexp {/(SI|SE)$} $name]} {
      set iterm [sta::sta_to_db_pin [sta::find_pin $name]]
      set net [$iterm getNet]
      set driven 0
      if {$net ne "NULL"} {
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} { set driven 1 }
        }
        foreach bterm [$net getBTerms] {
          if {[$bterm getIoType] ne "OUTPUT"} { set driven 1 }
        }
      }
      if {!$driven && ![[[$iterm getInst] getMaster] isBlock]} {
        lappend open_scan $name
        continue
      }
    }
    lappend endpoints $name
  }
  if {[llength $open_scan]} {
    puts "NOTE  $mode: [llength $open_scan] scan inputs and enables have no driver yet and are not judged, such as [lrange $open_scan 0 2]"
  }
  set handle [open $work_dir/unconstrained.txt w]
  puts -nonewline $handle [join $endpoints "\n"]
  close $handle
  puts "NOTE  $mode: [llength $endpoints] endpoints unconstrained in this mode ($work_dir/unconstrained.txt)"

  puts "$mode mode: $passed passed, $failed failed"
  exit
}

# Judge the constraints, one session for each mode
foreach mode {func shift} {
  puts "Checking $sdc_file in $mode mode"
  file delete build/gate/$level/$mode/unconstrained.txt
  set ::env(CHECK_MODE) $mode
  set worker [open |[list openroad -exit -no_init -no_splash [info script] 2>@1] r]
  unset ::env(CHECK_MODE)
  set summary 0
  while {[gets $worker line] >= 0} {
    if {[regexp "^$mode mode: (\\d+) passed, (\\d+) failed$" $line -> mode_passed mode_failed]} {
      incr passed $mode_passed
      incr failed $mode_failed
      set summary 1
    } elseif {![string match {\[INFO ORD-0030\]*} $line]} {
      puts $line
    }
  }
  catch {close $worker}
  if {!$summary} {
    report 0 "$mode: the constraint session ended without its result"
  }
}

# A mode may leave endpoints unconstrained on purpose, such as the functional
# inputs in shift mode. Only endpoints that no mode constrains fail.
set lists {}
foreach mode {func shift} {
  set list_file build/gate/$level/$mode/unconstrained.txt
  if {![file readable $list_file]} {
    report 0 "$mode: no list of unconstrained endpoints"
    continue
  }
  set handle [open $list_file]
  dict set lists $mode [lsearch -all -inline -not -exact [split [read $handle] "\n"] ""]
  close $handle
}
if {[dict size $lists] == 2} {
  set shift_names {}
  foreach name [dict get $lists shift] {
    dict set shift_names $name 1
  }
  set nowhere {}
  foreach name [dict get $lists func] {
    if {[dict exists $shift_names $name]} {
      lappend nowhere $name
    }
  }
  report [expr {![llength $nowhere]}] "$level: [llength $nowhere] endpoints constrained in no mode" $nowhere
}

puts "Checking the layout of $odb_file"
read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

# Macros: placed, turned only as their straps allow, on the grid, apart
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
report [expr {[llength $macros] == $macro_count}] "$level: [llength $macros] macros ($macro_count expected)"
set unplaced {}
set turned {}
set outside {}
set off_grid {}
foreach inst $macros {
  set name "[$inst getName] ([[$inst getMaster] getName])"
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    lappend unplaced "$name [$inst getPlacementStatus]"
    continue
  }
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    lappend turned "$name [$inst getOrient]"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend outside "$name at ([um [$box xMin]], [um [$box yMin]]) to ([um [$box xMax]], [um [$box yMax]])"
  }
  if {([$box xMin] - [$core xMin]) % [$site getWidth] || ([$box yMin] - [$core yMin]) % [$site getHeight]} {
    lappend off_grid "$name at ([um [$box xMin]], [um [$box yMin]])"
  }
}
set overlaps {}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set box [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set other [[lindex $macros $j] getBBox]
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      lappend overlaps "[[lindex $macros $i] getName] and [[lindex $macros $j] getName]"
    }
  }
}
report [expr {![llength $unplaced]}] "$level: [llength $unplaced] macros unplaced" $unplaced
report [expr {![llength $turned]}] "$level: [llength $turned] macros in an orientation other than R0, MY, MX or R180" $turned
report [expr {![llength $outside]}] "$level: [llength $outside] macros outside the core" $outside
report [expr {![llength $off_grid]}] "$level: [llength $off_grid] macros off the site and row grid from the core origin ([um [$site getWidth]] x [um [$site getHeight]] um)" $off_grid
report [expr {![llength $overlaps]}] "$level: [llength $overlaps] pairs of overlapping macros" $overlaps

# Standard cells: legal placement
sta::redirect_string_begin
set broken [catch {check_placement -verbose} error_text]
set lines [split [string trim [sta::redirect_string_end]] "\n"]
if {$broken} {
  lappend lines $error_text
}
report [expr {!$broken && ![llength [lsearch -all -regexp $lines {WARNING|ERROR}]]}] "$level: check_placement finds every cell legal" $lines

# Supplies: every power and ground pin on its net
set wrong_supply {}
set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    incr supply_pins
    set want [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    set net [$iterm getNet]
    set have [expr {$net eq "NULL" ? "nothing" : [$net getName]}]
    if {$have ne $want} {
      lappend wrong_supply "[$inst getName]/[[$iterm getMTerm] getName] on $have, not $want"
    }
  }
}
report [expr {$supply_pins && ![llength $wrong_supply]}] "$level: [expr {$supply_pins - [llength $wrong_supply]}] of $supply_pins supply pins on VDD or VSS" $wrong_supply
foreach net {VDD VSS} {
  sta::redirect_string_begin
  set broken [catch {check_power_grid -net $net} connected]
  set lines [split [string trim [sta::redirect_string_end]] "\n"]
  report [expr {!$broken && $connected == 1 && ![llength [lsearch -all -regexp $lines {WARNING|ERROR}]]}] "$level: check_power_grid -net $net" $lines
}

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
