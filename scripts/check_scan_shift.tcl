# Scan shift simulation of both levels

source [file join [file dirname [info script]] check_common.tcl]

# Run a tool under a time limit with its output in a log
proc run_tool {label limit log args} {
  puts "running $label (time limit $limit s, log $log)"
  flush stdout
  set started [clock seconds]
  set status [catch {exec timeout $limit {*}$args >& $log} message options]
  set took [expr {[clock seconds] - $started}]
  if {$status} {
    set code [lindex [dict get $options -errorcode] end]
    if {$code eq "124"} {
      report 0 "$label timed out after $limit s"
    } else {
      report 0 "$label stopped with exit status $code after $took s (log $log)"
    }
    return 0
  }
  puts "  $label took $took s"
  return 1
}

set tile_odb [setting TILE_ODB build/elda_tile/results/6_final.odb]
set top_odb [setting TOP_ODB build/elda_rtu/results/6_final.odb]
set tile_chain_file [setting TILE_CHAINS build/elda_tile/results/elda_tile_scan_chains.txt]
set top_chain_file [setting TOP_CHAINS build/elda_rtu/results/elda_rtu_scan_chains.txt]
set work [file normalize [setting SCAN_SHIFT_DIR build/checks/scan_shift]]
set levels [setting CHECK_LEVELS "tile top"]
set threads [setting CHECK_THREADS 3]
set chain_limit 300
set tiles 16
set cycles 400
set seed [setting SCAN_SEED 1]
set write_limit 900
set build_limit 2400
set run_limit 900
set bench tb/elda_scan_shift_tb.sv
set gate_model tb/models/ICGx1_ASAP7_75t_L.sv
set sram_models {tb/models/fakeram_256x128.sv tb/models/fakeram7_256x32.sv}

puts "scan shift check: levels '$levels', tile database $tile_odb, top database $top_odb"
file mkdir $work

# Find the tools and the fixed inputs
foreach tool {openroad yosys verilator timeout} {
  if {[auto_execok $tool] eq ""} {
    report 0 "tool $tool not found"
    finish
  }
}
foreach file [concat $bench $gate_model $sram_models] {
  if {![file exists $file]} {
    report 0 "$file missing"
    finish
  }
}

# Read a chain order file
proc read_chains {level path} {
  set chains [dict create]
  set handle [open $path]
  set current ""
  set number 0
  foreach line [split [read $handle] "\n"] {
    incr number
    if {[regexp {^\s*(#|$)} $line]} continue
    if {[regexp {^chain (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] (\d+)(?: (\w+))?\s*$} $line -> chain in out length clock]} {
      if {$in != $chain || $out != $chain || [dict exists $chains $chain]} {
        report 0 "$level: $path line $number: chain $chain on scan_in\[$in\] and scan_out\[$out\], or listed twice"
      }
      dict set chains $chain [list $length {} $clock]
      set current $chain
    } elseif {$current ne "" && [regexp {^\s+(\S+)\s*$} $line -> name]} {
      set entry [dict get $chains $current]
      lset entry 1 [concat [lindex $entry 1] [list [string map {\\ ""} $name]]]
      dict set chains $current $entry
    } else {
      report 0 "$level: $path line $number not understood: '$line'"
      set current ""
    }
  }
  close $handle
  return $chains
}

# Map instance names to masters in a netlist from write_verilog
proc read_netlist {path} {
  set cells [dict create]
  set handle [open $path]
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s+(\w+)\s+(\\\S+|\w+)\s+\(} $line -> master name]} {
      dict set cells [string map {\\ ""} [string trimleft $name \\]] $master
    }
  }
  close $handle
  return $cells
}

proc scan_width {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  if {[regexp {\n\s*input \[(\d+):0\] scan_in;} $text -> high]} { return [expr {$high + 1}] }
  return 0
}

# Write a level's netlist without the cells that carry no signal
proc write_netlist {level odb netlist} {
  file delete $netlist
  set commands [string map [list @ODB@ $odb @NETLIST@ $netlist] {
    read_db @ODB@
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
      foreach master [$lib getMasters] {
        set signal 0
        foreach mterm [$master getMTerms] {
          if {[$mterm getSigType] ni {POWER GROUND}} { set signal 1 }
        }
        if {!$signal} { lappend physical [$master getName] }
      }
    }
    write_verilog -remove_cells $physical @NETLIST@
  }]
  set log [file rootname $netlist]_write.log
  puts "writing $netlist from $odb"
  flush stdout
  set started [clock seconds]
  set status [catch {exec timeout $::write_limit openroad -no_init -no_splash -exit << $commands >& $log}]
  set ok [expr {!$status && [file exists $netlist] && [file size $netlist] > 0}]
  report $ok "$level: netlist written from $odb in [expr {[clock seconds] - $started}] s (log $log)"
  return $ok
}

# Write cell models from the kit's Liberty, with the clock gates from the bench model
proc write_models {level netlists models} {
  set used [dict create]
  foreach netlist $netlists {
    dict for {name master} [read_netlist $netlist] { dict set used $master 1 }
  }
  set libs {}
  foreach vt {LVT RVT SLVT} {
    foreach {group stamp} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
      set found [glob -nocomplain $::lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_$stamp.lib*]
      if {[llength $found] != 1} {
        report 0 "$level: [llength $found] Liberty files match asap7sc7p5t_${group}_${vt}_TT_nldm_$stamp.lib* in $::lib_dir"
        return 0
      }
      lappend libs [lindex $found 0]
    }
  }
  set all_models [file rootname $models]_all.v
  set commands [join [lmap lib $libs { list read_liberty -ignore_miss_func $lib }] "; "]
  if {![run_tool "$level: yosys read_liberty" $::write_limit [file rootname $models]_yosys.log yosys -q -p "$commands; write_verilog -noattr $all_models"]} {
    return 0
  }
  set handle [open $all_models]
  set out [open $models w]
  puts $out "// Cell models for the scan shift check, generated from the ASAP7 Liberty by scripts/check_scan_shift.tcl"
  set modelled 0
  set keep 0
  while {[gets $handle line] >= 0} {
    if {[regexp {^module (\w+)\(} $line -> name]} {
      set keep [dict exists $used $name]
      if {$keep} {
        dict unset used $name
        incr modelled
      }
    }
    if {$keep} { puts $out $line }
  }
  close $handle
  foreach master [dict keys $used] {
    if {[string match ICG*_ASAP7_75t_* $master] && $master ne "ICGx1_ASAP7_75t_L"} {
      puts $out "module $master (input CLK, input ENA, input SE, output GCLK);\n  ICGx1_ASAP7_75t_L gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));\nendmodule\n"
      dict unset used $master
      incr modelled
    }
  }
  close $out
  foreach known {ICGx1_ASAP7_75t_L elda_tile fakeram_256x128 fakeram7_256x32} { dict unset used $known }
  report [expr {![dict size $used]}] "$level: $modelled cell models from [llength $libs] Liberty files[expr {[dict size $used] ? ", none for [dict keys $used]" : ""}]"
  return [expr {![dict size $used]}]
}

# Judge the listed chains against the netlist
proc check_order {level chains cells} {
  set expected [dict create]
  dict for {chain entry} $chains {
    lassign $entry length members
    set wrong {}
    foreach name $members {
      if {![dict exists $cells $name]} {
        lappend wrong "$name missing"
      } elseif {![string match SDFH* [dict get $cells $name]]} {
        lappend wrong "$name is [dict get $cells $name]"
      }
    }
    set count [llength $members]
    set ok [expr {$count == $length && $length > 0 && $length <= $::chain_limit && ![llength $wrong]}]
    report $ok "$level: chain $chain lists $count scan flops (header $length, at most $::chain_limit)[expr {[llength $wrong] ? ", [llength $wrong] wrong: [lrange $wrong 0 2]" : ""}]"
    # SDFH has only QN, so every flop of the chain inverts
    dict set expected $chain [list $length [expr {$length % 2}]]
  }

  # Find the flops of the netlist that no chain lists, or that two list
  set listed [dict create]
  set repeated {}
  dict for {chain entry} $chains {
    foreach name [lindex $entry 1] {
      if {[dict exists $listed $name]} { lappend repeated $name }
      dict set listed $name $chain
    }
  }
  set flops 0
  set unlisted {}
  dict for {name master} $cells {
    if {![regexp {^(SDF|DFF|ASYNC_DFF)} $master]} continue
    incr flops
    if {![dict exists $listed $name]} { lappend unlisted "$name ($master)" }
  }
  report [expr {$flops > 0 && ![llength $unlisted] && ![llength $repeated]}] \
    "$level: $flops flops in the netlist, [llength $unlisted] on no listed chain[expr {[llength $unlisted] ? " such as [lrange $unlisted 0 2]" : ""}], [llength $repeated] listed twice[expr {[llength $repeated] ? " such as [lrange $repeated 0 2]" : ""}]"
  return $expected
}

# Walk each listed chain on the database from its scan_in port, and trace every
# flop's clock pin back through buffers, inverters and clock gates to a port
proc trace_chain_clocks {level odb chains directory} {
  set trace $directory/chain_clocks.txt
  file delete $trace
  set commands [string map [list @ODB@ $odb @TRACE@ $trace @CHAINS@ [dict keys $chains]] {
    read_db @ODB@
    set block [ord::get_db_block]
    set out [open @TRACE@ w]

    proc source_inst {net} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
      }
      return ""
    }

    proc clock_port {inst} {
      set net [[$inst findITerm CLK] getNet]
      for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
          if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver [source_inst $net]
        if {$driver eq ""} { return "undriven:[$net getName]" }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
          set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
          set net [[$driver findITerm A] getNet]
        } else {
          return "cell:[$driver getName]"
        }
      }
      return "unresolved"
    }

    # Find the SI pins and scan outputs that a link net reaches through buffers and inverters
    proc link_sinks {net} {
      set sinks {}
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend sinks [list flop $inst]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
          set next [[$inst findITerm Y] getNet]
          if {$next ne "NULL"} { lappend sinks {*}[link_sinks $next] }
        }
      }
      foreach bterm [$net getBTerms] {
        if {[string match {scan_out\[*} [$bterm getName]]} { lappend sinks [list port [$bterm getName]] }
      }
      return $sinks
    }

    foreach chain {@CHAINS@} {
      set bterm [$block findBTerm "scan_in\[$chain\]"]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        puts $out "END $chain no net on scan_in\[$chain\]"
        continue
      }
      set sinks [link_sinks [$bterm getNet]]
      set end ""
      for {set count 0} {$count <= 100000} {incr count} {
        set flops [lsearch -all -inline -index 0 $sinks flop]
        set ports [lmap sink [lsearch -all -inline -index 0 $sinks port] { lindex $sink 1 }]
        if {[llength $flops] > 1 || ([llength $flops] && [llength $ports])} {
          set end "forks after $count flops"
          break
        }
        if {![llength $flops]} {
          set end [expr {[llength $ports] ? "port [join $ports]" : "open after $count flops"}]
          break
        }
        set flop [lindex $flops 0 1]
        puts $out "FLOP $chain [$flop getName] [clock_port $flop]"
        set sinks [link_sinks [[$flop findITerm QN] getNet]]
      }
      puts $out "END $chain [expr {$end eq "" ? "loops" : $end}]"
    }
    close $out
  }]
  set log $directory/chain_clocks.log
  puts "tracing the clocks of [dict size $chains] chains on $odb"
  flush stdout
  set started [clock seconds]
  set status [catch {exec timeout $::write_limit openroad -no_init -no_splash -exit << $commands >& $log}]
  set complete [expr {!$status && [file exists $trace]}]
  if {$complete} {
    set handle [open $trace]
    set lines [split [string trim [read $handle]] "\n"]
    close $handle
    set complete [expr {[llength [lsearch -all $lines {END *}]] == [dict size $chains]}]
  }
  report $complete "$level: chains traced on $odb in [expr {[clock seconds] - $started}] s (log $log, trace $trace)"
  if {!$complete} { return }

  set traced [dict create]
  set ends [dict create]
  foreach line $lines {
    if {[regexp {^FLOP (\d+) (\S+) (\S+)$} $line -> chain name clock]} {
      dict lappend traced $chain [list [string map {\\ ""} $name] $clock]
    } elseif {[regexp {^END (\d+) (.*)$} $line -> chain end]} {
      dict set ends $chain $end
    } else {
      report 0 "$level: trace line not understood: '$line'"
    }
  }

  # Judge each chain: one clock port for all its flops, the one listed if
  # any, and the listed flops in the listed order up to scan_out
  dict for {chain entry} $chains {
    lassign $entry length members listed_clock
    set flops [expr {[dict exists $traced $chain] ? [dict get $traced $chain] : {}}]
    set counts [dict create]
    set first [dict create]
    foreach flop $flops {
      lassign $flop name clock
      dict incr counts $clock
      if {![dict exists $first $clock]} { dict set first $clock $name }
    }
    set clocks [dict keys $counts]
    set names [lmap flop $flops { lindex $flop 0 }]
    set problems {}
    if {[llength $clocks] > 1} {
      lappend problems "mixes clocks: [join [lmap clock $clocks { format "%d on %s from %s" [dict get $counts $clock] $clock [dict get $first $clock] }] {, }]"
    } elseif {[llength $clocks] == 1 && [lindex $clocks 0] ni {clk pclk}} {
      lappend problems "clock pins traced to [lindex $clocks 0], not to clk or pclk"
    }
    if {$listed_clock ne "" && $clocks ne [list $listed_clock]} {
      lappend problems "listed on $listed_clock"
    }
    if {[dict get $ends $chain] ne "port scan_out\[$chain\]"} {
      lappend problems "ends [dict get $ends $chain]"
    }
    if {$names ne $members} {
      lappend problems "differs from the listed order"
    }
    report [expr {[llength $flops] && ![llength $problems]}] \
      "$level: chain $chain on the database holds [llength $flops] flops[expr {[llength $clocks] == 1 ? ", all clocked from [lindex $clocks 0]" : ""}][expr {[llength $problems] ? ", but [join $problems {, }]" : ""}]"
  }
}

# Build the bench on a level's netlists
proc build_bench {level directory files chains defines} {
  set image $directory/obj/Velda_scan_shift_tb
  file delete -force $directory/obj
  set ok [run_tool "$level: verilator build" $::build_limit $directory/verilator.log \
    verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module elda_scan_shift_tb -GCHAINS=$chains -GCYCLES=$::cycles {*}$defines \
    --x-assign unique --x-initial unique -j $::threads --Mdir $directory/obj {*}$files]
  set ok [expr {$ok && [file executable $image]}]
  report $ok "$level: bench built on the netlist ($image)"
  return [expr {$ok ? $image : ""}]
}

# Shift through every chain and read back its delay and polarity
proc shift {level directory image clocks} {
  set log $directory/shift_$clocks.log
  set seed $::seed
  if {![run_tool "$level: shift with clocks '$clocks'" $::run_limit $log \
      $image +clocks=$clocks +seed=$seed +verilator+rand+reset+2 +verilator+seed+$seed]} {
    return ""
  }
  set handle [open $log]
  set text [read $handle]
  close $handle
  if {![regexp {\nSCAN end} $text]} {
    report 0 "$level: shift with clocks '$clocks' ended early (log $log)"
    return ""
  }
  set found [dict create]
  set unread {}
  foreach line [regexp -all -inline -line {^SCAN chain .*$} $text] {
    if {[regexp {^SCAN chain (\d+) delay (\d+) inverted (\d)$} $line -> chain delay inverted]} {
      dict set found $chain [list $delay $inverted]
    } elseif {[regexp {^SCAN chain (\d+) delay none$} $line -> chain]} {
      dict set found $chain {0 0}
    } else {
      lappend unread $line
    }
  }
  if {[llength $unread]} {
    report 0 "$level: [llength $unread] chain lines of the shift with clocks '$clocks' not understood, such as '[lindex $unread 0]' (log $log)"
    return ""
  }
  return $found
}

proc describe {result} {
  lassign $result delay inverted
  if {$delay == 0} { return "scan_out never repeats scan_in" }
  return "scan_out repeats scan_in after $delay edges[expr {$inverted ? ", inverted" : ""}]"
}

# Judge each chain's delay and polarity against its listed length
proc judge_chains {level expected found} {
  dict for {chain listed} $expected {
    set result [expr {[dict exists $found $chain] ? [dict get $found $chain] : {0 0}}]
    report [expr {$result eq $listed}] "$level: chain $chain [describe $result] (listed: [lindex $listed 0] flops, [expr {[lindex $listed 1] ? "inverted" : "upright"}])"
  }
}

# Report each input file that is missing
proc inputs_present {level files} {
  set present 1
  foreach {what path} $files {
    if {![file exists $path]} {
      report 0 "$level: $what $path missing"
      set present 0
    }
  }
  return $present
}

# Check the tile
set tile_netlist ""
set tile_expected {}
if {"tile" in $levels || "top" in $levels} {
  puts "Checking the tile"
  set directory $work/tile
  file mkdir $directory
  set ready [inputs_present tile [list database $tile_odb "chain order" $tile_chain_file]]
  if {$ready && [write_netlist tile $tile_odb $directory/elda_tile.v]} {
    set tile_netlist $directory/elda_tile.v
    set tile_chains [read_chains tile $tile_chain_file]
    set tile_expected [check_order tile $tile_chains [read_netlist $tile_netlist]]
    set width [scan_width $tile_netlist]
    set indices [lsort -integer [dict keys $tile_expected]]
    report [expr {$width > 0 && [llength $indices] == $width && [lindex $indices 0] == 0 && [lindex $indices end] == $width - 1}] \
      "tile: [llength $indices] chains listed for scan ports $width wide"
    set handle [open $tile_netlist]
    set has_pclk [regexp {\n\s*input pclk;} [read $handle]]
    close $handle
    report [expr {!$has_pclk}] "tile: clk is its only clock port, so no chain can mix clk and pclk"
  }
  if {"tile" in $levels && $tile_netlist ne "" && [write_models tile [list $tile_netlist] $directory/cells.v]} {
    set image [build_bench tile $directory \
      [concat $directory/cells.v $gate_model $tile_netlist $bench] [dict size $tile_expected] {}]
    if {$image ne ""} {
      set found [shift tile $directory $image both]
      if {$found ne ""} { judge_chains tile $tile_expected $found }
    }
  }
}

# Check the top once its chains are stitched
if {"top" in $levels} {
  puts "Checking the top"
  set directory $work/top
  file mkdir $directory
  set ready [inputs_present top [list "chain order (written when the chains are stitched)" $top_chain_file database $top_odb]]
  if {$tile_netlist eq ""} {
    report 0 "top: no tile netlist to link"
    set ready 0
  }
  if {$ready && [write_netlist top $top_odb $directory/elda_rtu.v]} {
    set top_netlist $directory/elda_rtu.v
    set top_chains [read_chains top $top_chain_file]
    set top_expected [check_order top $top_chains [read_netlist $top_netlist]]
    trace_chain_clocks top $top_odb $top_chains $directory

    # Expect the tiles' chains on the other ports. The chain file lists only
    # the top's own chains, and scan_in[16k+j] runs through chain j of tile k
    # to scan_out[16k+j].
    set width [scan_width $top_netlist]
    set tile_chain_count [dict size $tile_expected]
    set tile_ports [expr {$tiles * $tile_chain_count}]
    for {set index 0} {$index < $tile_ports} {incr index} {
      if {[dict exists $top_expected $index]} {
        report 0 "top: chain $index is listed as the top's own, but scan_in\[$index\] belongs to tile [expr {$index / $tile_chain_count}]"
      } elseif {[dict exists $tile_expected [expr {$index % $tile_chain_count}]]} {
        dict set top_expected $index [dict get $tile_expected [expr {$index % $tile_chain_count}]]
      }
    }
    set indices [lsort -integer [dict keys $top_expected]]
    report [expr {$width > $tile_ports && [llength $indices] == $width && [lindex $indices 0] == 0 && [lindex $indices end] == $width - 1}] \
      "top: scan ports $width wide: $tile_ports through the tiles, [dict size $top_chains] of the top's own listed"
    if {[write_models top [list $top_netlist $tile_netlist] $directory/cells.v]} {
      # Verilate the tile once as a model of its own, because with sixteen
      # flattened copies the build took 25 minutes instead of 2.5
      set config [open $directory/hierarchy.vlt w]
      puts $config "`verilator_config"
      puts $config "hier_block -module \"elda_tile\""
      close $config
      set image [build_bench top $directory \
        [concat $directory/hierarchy.vlt $directory/cells.v $gate_model $sram_models $tile_netlist $top_netlist $bench] \
        [dict size $top_expected] {-DELDA_SCAN_TOP --hierarchical}]
      if {$image ne ""} {
        set found [shift top $directory $image both]
        set core_only [shift top $directory $image clk]
        set apb_only [shift top $directory $image pclk]
        if {$found ne ""} { judge_chains top $top_expected $found }
        # Place each chain in the clock that shifts it whole when running alone
        if {$core_only ne "" && $apb_only ne ""} {
          dict for {chain expected} $top_expected {
            set domains {}
            if {[dict exists $core_only $chain] && [dict get $core_only $chain] eq $expected} { lappend domains clk }
            if {[dict exists $apb_only $chain] && [dict get $apb_only $chain] eq $expected} { lappend domains pclk }
            report [expr {[llength $domains] == 1}] \
              "top: chain $chain shifts whole with [expr {[llength $domains] ? "$domains alone" : "neither clock alone, so it mixes clk and pclk"}]"
          }
        }
      }
    }
  }
}

finish
