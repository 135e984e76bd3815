# Flat timing of the top with every tile

cd [file normalize [file join [file dirname [info script]] ..]]

proc setting {name default} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}

# Take the inputs from the sign-off run folders of both levels
set tile_run [setting TILE_SIGNOFF_DIR build/signoff/elda_tile]
set top_run [setting TOP_SIGNOFF_DIR build/signoff/elda_rtu]
set sdc_file [setting FLAT_SDC constraints/elda_rtu.sdc]
set lib_dir [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7/lib/NLDM
set modes {func shift}
set corners {SS FF}

proc netlist_of {run} { return $run/layout/final.v }
proc spef_of {run corner} { return $run/parasitics/$corner.spef }

# Load the flat design at one corner: libraries, both netlists, parasitics
proc load_flat_design {corner libs} {
  suppress_msg 1212
  foreach lib $libs { read_liberty $lib }
  read_verilog [netlist_of $::tile_run]
  read_verilog [netlist_of $::top_run]

  # Stop on a cell that has no model, which the linker would leave as an
  # empty black box with a warning
  sta::redirect_string_begin
  link_design elda_rtu
  set messages [sta::redirect_string_end]
  set missing [lsort -unique [regexp -all -inline {module \S+ not found} $messages]]
  if {[llength $missing]} { error "link: [llength $missing] modules without a model, such as [lrange $missing 0 2]" }
  set tiles [get_cells -filter "ref_name == elda_tile" *]
  set spef_read 0
  if {[file exists [spef_of $::top_run $corner]] && [file exists [spef_of $::tile_run $corner]]} {
    read_spef [spef_of $::top_run $corner]
    foreach tile $tiles {
      read_spef -path [get_full_name $tile] [spef_of $::tile_run $corner]
    }
    set spef_read 1
  }
  return [list [llength $tiles] $spef_read]
}

# Read the top's constraints in one mode, with the clocks propagated
proc read_mode_sdc {mode} {
  set ::SIGNOFF_MODE $mode
  set ::clock_tree_built 1
  read_sdc $::sdc_file
}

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

proc ps {seconds} { return [format %.1f [sta::time_sta_ui $seconds]] }

proc write_result {path values} {
  set handle [open $path.part w]
  dict for {key value} $values { puts $handle "$key $value" }
  close $handle
  file rename -force $path.part $path
}

proc read_result {path} {
  set values [dict create]
  if {![file exists $path]} { return $values }
  set handle [open $path]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^(\S+) (.*)$} $line -> key value]} { dict set values $key $value }
  }
  close $handle
  return $values
}

set passed 0
set failed 0
proc report {ok text} {
  if {$ok} {
    incr ::passed
    puts "PASS  $text"
  } else {
    incr ::failed
    puts "FAIL  $text"
  }
  flush stdout
}

proc finish {} {
  puts "run time [expr {[clock seconds] - $::start_time}] s"
  puts "$::passed passed, $::failed failed"
  exit [expr {$::failed || !$::passed ? 1 : 0}]
}

# Copy the slow or fast Liberty of every flavour. The ICG arcs lose their
# enable condition, because OpenSTA passes no clock edge through a gate whose
# ENA or SE is held at 1 and would leave its registers untimed in shift mode.
proc corner_libs {corner directory} {
  file mkdir $directory
  set libs {}
  foreach vt {LVT RVT SLVT} {
    foreach {group stamp} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
      set found [glob -nocomplain $::lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$stamp.lib*]
      if {[llength $found] != 1} {
        report 0 "[llength $found] Liberty files match asap7sc7p5t_${group}_${vt}_${corner}_nldm_$stamp.lib* in $::lib_dir"
        return {}
      }
      set lib [lindex $found 0]
      if {$group eq "SEQ"} {
        set handle [open $lib]
        set text [read $handle]
        close $handle
        set removed [regsub -all {\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text "\n" text]
        if {!$removed} {
          report 0 "no ICG enable condition found in $lib"
          return {}
        }
        set lib $directory/[file tail $lib]
        set handle [open $lib w]
        puts -nonewline $handle $text
        close $handle
      }
      lappend libs $lib
    }
  }
  foreach macro {fakeram_256x128 fakeram7_256x32} {
    if {![file exists $::lib_dir/$macro.lib]} {
      report 0 "$::lib_dir/$macro.lib missing"
      return {}
    }
    lappend libs $::lib_dir/$macro.lib
  }
  return $libs
}

# Run sta sessions a few at a time
proc run_sessions {script sessions jobs limit} {
  set ::session_status [dict create]
  set waiting $sessions
  set ::sessions_running 0
  while {[llength $waiting] || $::sessions_running} {
    while {[llength $waiting] && $::sessions_running < $jobs} {
      lassign [lindex $waiting 0] name directory variables
      set waiting [lrange $waiting 1 end]
      file mkdir $directory
      file delete $directory/result.txt
      dict for {key value} $variables { set ::env($key) $value }
      set ::env(FLAT_RESULT) $directory/result.txt
      set log [open $directory/sta.log w]
      set channel [open "|timeout $limit sta -no_init -no_splash -exit -threads 1 $script 2>@1" r]
      fconfigure $channel -blocking 0
      fileevent $channel readable [list session_output $name $channel $log [clock seconds]]
      incr ::sessions_running
      puts "started $name (log $directory/sta.log)"
      flush stdout
    }
    vwait ::sessions_running
  }
  return $::session_status
}

proc session_output {name channel log started} {
  puts -nonewline $log [read $channel]
  if {![eof $channel]} return
  close $log
  fconfigure $channel -blocking 1
  set code 0
  if {[catch {close $channel} message options]} {
    set code [lindex [dict get $options -errorcode] end]
    if {![string is integer -strict $code]} { set code 1 }
  }
  dict set ::session_status $name [list $code [expr {[clock seconds] - $started}]]
  puts "finished $name in [expr {[clock seconds] - $started}] s, exit status $code"
  flush stdout
  incr ::sessions_running -1
}

# Check the inputs that every session needs
proc check_inputs {} {
  set ready 1
  foreach tool {sta timeout} {
    if {[auto_execok $tool] eq ""} {
      report 0 "tool $tool not found"
      set ready 0
    }
  }
  foreach {level run} [list tile $::tile_run top $::top_run] {
    set netlist [netlist_of $run]
    if {[file exists $netlist]} {
      report 1 "$level: netlist $netlist"
    } else {
      report 0 "$level: netlist $netlist missing"
      set ready 0
    }
  }
  if {![file exists $::sdc_file]} {
    report 0 "constraints $::sdc_file missing"
    set ready 0
  }
  foreach corner $::corners {
    set missing {}
    foreach run [list $::tile_run $::top_run] {
      if {![file exists [spef_of $run $corner]]} { lappend missing [spef_of $run $corner] }
    }
    report [expr {![llength $missing]}] [expr {[llength $missing] ? "$corner: parasitics missing ($missing), so the $corner figures below are without wire parasitics" : "$corner: parasitics of both levels"}]
  }
  return $ready
}

if {[info exists ::flat_procs_only]} return

# Time one mode at one corner in an sta session
if {[info commands link_design] ne ""} {
  set status [catch {
    set mode $::env(FLAT_MODE)
    set corner $::env(FLAT_CORNER)
    lassign [load_flat_design $corner $::env(FLAT_LIBS)] tiles spef_read
    read_mode_sdc $mode
    set directory [file dirname $::env(FLAT_RESULT)]
    lassign [unannotated_drivers $directory/unannotated.txt] unannotated loaded
    set values [dict create tiles $tiles spef $spef_read unannotated $unannotated unannotated_loaded $loaded]
    foreach {check side} {setup max hold min} {
      dict set values ${check}_wns [ps [sta::worst_slack_cmd $side]]
      dict set values ${check}_tns [ps [sta::total_negative_slack_cmd $side]]
      dict set values ${check}_violations [sta::endpoint_violation_count $side]
    }
    report_checks -path_delay max -group_path_count 5 -sort_by_slack -digits 1 -format full_clock_expanded > $directory/setup_paths.txt
    report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 1 -format full_clock_expanded > $directory/hold_paths.txt
    write_result $::env(FLAT_RESULT) $values
  } message]
  if {$status} {
    puts "session failed: $message"
    exit 1
  }
  exit 0
}

# Run every mode and corner
set start_time [clock seconds]
set work [file normalize [setting FLAT_TIMING_DIR build/checks/flat_timing]]
# Each session holds about 10 GB, so two run at a time
set jobs [setting FLAT_JOBS 2]
set time_limit [setting FLAT_TIMEOUT 5400]
puts "flat timing: tile run $tile_run, top run $top_run, constraints $sdc_file"
if {![check_inputs]} finish

set sessions {}
foreach corner $corners {
  set libs [corner_libs $corner $work/liberty]
  if {![llength $libs]} finish
  foreach mode $modes {
    lappend sessions [list "$mode $corner" $work/$mode/$corner \
      [dict create FLAT_MODE $mode FLAT_CORNER $corner FLAT_LIBS $libs TILE_SIGNOFF_DIR $tile_run TOP_SIGNOFF_DIR $top_run FLAT_SDC $sdc_file]]
  }
}
set status [run_sessions [file normalize [info script]] $sessions $jobs $time_limit]

# Judge each mode and corner
foreach session $sessions {
  lassign $session name directory
  lassign [dict get $status $name] code took
  set values [read_result $directory/result.txt]
  if {$code != 0 || ![dict size $values]} {
    report 0 "$name: session [expr {$code == 124 ? "timed out after $time_limit s" : "failed (exit status $code)"}], log $directory/sta.log"
    continue
  }
  set label [expr {[dict get $values spef] ? "extracted parasitics" : "no parasitics"}]
  report [expr {[dict get $values tiles] == 16}] "$name: [dict get $values tiles] tiles linked into the top"
  if {[dict get $values spef]} {
    report [expr {[dict get $values unannotated_loaded] == 0}] \
      "$name: [dict get $values unannotated_loaded] loaded drivers without parasitics ([dict get $values unannotated] in all, list in $directory/unannotated.txt)"
  }
  foreach check {setup hold} {
    set wns [dict get $values ${check}_wns]
    report [expr {$wns >= 0}] [format "%s: %s WNS %s ps, TNS %s ps, %s violating endpoints (%s, %d s)" \
      $name $check $wns [dict get $values ${check}_tns] [dict get $values ${check}_violations] $label $took]
  }
}
finish
