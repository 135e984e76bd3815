# Common procedures of the own checks

cd [file normalize [file join [file dirname [info script]] ..]]
set start_time [clock seconds]

proc setting {name default} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}

# Count the verdicts as they are printed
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

# Fail when anything failed or nothing was judged
proc finish {} {
  puts "run time [expr {[clock seconds] - $::start_time}] s"
  puts "$::passed passed, $::failed failed"
  exit [expr {$::failed || !$::passed ? 1 : 0}]
}

# Take the sta inputs from the sign-off run folders of both levels
set tile_run [setting TILE_SIGNOFF_DIR build/signoff/elda_tile]
set top_run [setting TOP_SIGNOFF_DIR build/signoff/elda_rtu]
set tile_sdc [setting TILE_SDC constraints/elda_tile.sdc]
set top_sdc [setting FLAT_SDC constraints/elda_rtu.sdc]
set lib_dir [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7/lib/NLDM
set modes {func shift}
set corners {SS FF}

proc netlist_of {run} { return $run/layout/final.v }
proc spef_of {run corner} { return $run/parasitics/$corner.spef }
proc sdc_of {level} { return [expr {$level eq "tile" ? $::tile_sdc : $::top_sdc}] }

# Load the tile alone, or the top with every tile, at one corner
proc load_design {level corner libs} {
  suppress_msg 1212
  foreach lib $libs { read_liberty $lib }
  read_verilog [netlist_of $::tile_run]
  set top elda_tile
  if {$level eq "flat"} {
    read_verilog [netlist_of $::top_run]
    set top elda_rtu
  }

  # Stop on a cell that has no model, which the linker would leave as an
  # empty black box with a warning
  sta::redirect_string_begin
  link_design $top
  set messages [sta::redirect_string_end]
  set missing [lsort -unique [regexp -all -inline {module \S+ not found} $messages]]
  if {[llength $missing]} { error "link: [llength $missing] modules without a model, such as [lrange $missing 0 2]" }

  # Read the parasitics, once for each tile at the top
  set tiles [get_cells -quiet -filter "ref_name == elda_tile" *]
  set spef_read 0
  if {$level eq "tile" && [file exists [spef_of $::tile_run $corner]]} {
    read_spef [spef_of $::tile_run $corner]
    set spef_read 1
  } elseif {$level eq "flat" && [file exists [spef_of $::top_run $corner]] && [file exists [spef_of $::tile_run $corner]]} {
    read_spef [spef_of $::top_run $corner]
    foreach tile $tiles {
      read_spef -path [get_full_name $tile] [spef_of $::tile_run $corner]
    }
    set spef_read 1
  }
  return [list [llength $tiles] $spef_read]
}

# Read the level's constraints in one mode, with every clock propagated
proc read_mode_sdc {level mode} {
  set ::SIGNOFF_MODE $mode
  set ::clock_tree_built 1
  read_sdc [sdc_of $level]
  foreach clock [all_clocks] { set_propagated_clock $clock }
}

proc ps {seconds} { return [format %.1f [sta::time_sta_ui $seconds]] }

# Write the figures of a session. The last line marks the file complete, so
# that a file cut short reads as no result.
proc write_result {path values} {
  set handle [open $path.part w]
  dict for {key value} $values { puts $handle "$key $value" }
  puts $handle "complete 1"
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
  if {![dict exists $values complete]} { return [dict create] }
  return $values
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

# Check the inputs of both levels and return the levels that can run: the
# tile alone, and the flat top with its tiles
proc ready_levels {} {
  foreach tool {sta timeout} {
    if {[auto_execok $tool] eq ""} {
      report 0 "tool $tool not found"
      return {}
    }
  }
  set present [dict create]
  foreach {level run} [list tile $::tile_run top $::top_run] {
    set netlist [netlist_of $run]
    dict set present $level [file exists $netlist]
    report [dict get $present $level] "$level: netlist $netlist[expr {[dict get $present $level] ? "" : " missing"}]"
    set sdc [sdc_of [expr {$level eq "tile" ? "tile" : "flat"}]]
    if {![file exists $sdc]} {
      report 0 "$level: constraints $sdc missing"
      dict set present $level 0
    }
    foreach corner $::corners {
      if {![file exists [spef_of $run $corner]]} {
        report 0 "$level: parasitics [spef_of $run $corner] missing, so the $corner figures that need them are without wire parasitics"
      }
    }
  }
  set levels {}
  if {[dict get $present tile]} { lappend levels tile }
  if {[dict get $present tile] && [dict get $present top]} {
    lappend levels flat
  } else {
    report 0 "flat: the top with its tiles cannot be loaded, so no flat figure is measured"
  }
  return $levels
}

# Load a level in one mode and corner inside an sta session, measure it with
# the given procedure and write the figures
proc measure_session {measure} {
  if {[catch {
    set level $::env(FLAT_LEVEL)
    lassign [load_design $level $::env(FLAT_CORNER) $::env(FLAT_LIBS)] tiles spef_read
    read_mode_sdc $level $::env(FLAT_MODE)
    set values [dict create tiles $tiles spef $spef_read]
    set values [dict merge $values [$measure $level [file dirname $::env(FLAT_RESULT)]]]
    write_result $::env(FLAT_RESULT) $values
  } message]} {
    puts "session failed: $message"
    exit 1
  }
  exit 0
}

# Run one sta session for each level, mode and corner whose inputs exist,
# and return the name, folder, run time and figures of each that finished
proc run_level_sessions {title script work tile_modes} {
  puts "$title: tile run $::tile_run, top run $::top_run, constraints $::tile_sdc and $::top_sdc"
  set levels [ready_levels]
  set sessions {}
  foreach corner $::corners {
    if {![llength $levels]} break
    set libs [corner_libs $corner $work/liberty]
    if {![llength $libs]} finish
    foreach level $levels {
      foreach mode [expr {$level eq "tile" ? $tile_modes : $::modes}] {
        lappend sessions [list "$level $mode $corner" $work/$level/$mode/$corner \
          [dict create FLAT_LEVEL $level FLAT_MODE $mode FLAT_CORNER $corner FLAT_LIBS $libs \
            TILE_SIGNOFF_DIR $::tile_run TOP_SIGNOFF_DIR $::top_run TILE_SDC $::tile_sdc FLAT_SDC $::top_sdc]]
      }
    }
  }
  if {![llength $sessions]} finish

  # Each flat session holds about 10 GB, so two run at a time
  set time_limit [setting FLAT_TIMEOUT 5400]
  set status [run_sessions $script $sessions [setting FLAT_JOBS 2] $time_limit]
  set results {}
  foreach session $sessions {
    lassign $session name directory
    lassign [dict get $status $name] code took
    set values [read_result $directory/result.txt]
    if {$code != 0 || ![dict size $values]} {
      set how [expr {$code == 124 ? "timed out after $time_limit s" : $code ? "failed (exit status $code)" : "ended without a complete result"}]
      report 0 "$name: session $how, log $directory/sta.log"
      continue
    }
    lappend results [list $name $directory $took $values]
  }
  return $results
}
