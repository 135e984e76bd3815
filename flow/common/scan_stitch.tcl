# Scan chain stitching by location

# Chains run from scan_in[k] to scan_out[k]. The scan flops are cut by x into
# as many groups of equal length as there are chains, and each group is
# walked north along its west half and south along its east half, so both
# ends of a chain lie at the south edge. SDFH has only QN, so every link
# inverts. The order is written to SCAN_CHAIN_FILE for the shift simulation.

set stitch_block [ord::get_db_block]
set stitch_db [ord::get_db]
set stitch_max_length [expr {[info exists ::env(SCAN_MAX_LENGTH)] ? $::env(SCAN_MAX_LENGTH) : 300}]

# Net behind a port, through the port buffer if there is one
proc scan_port_inner_net {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$bterm getName]]
    $bterm connect $net
    return $net
  }
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && [string match BUF* [$master getName]]} {
        set output [[$iterm getInst] findITerm Y]
        if {[$output getNet] eq "NULL"} {
          $output connect [odb::dbNet_create [ord::get_db_block] "[$bterm getName]_buffered"]
        }
        return [$output getNet]
      }
    }
  }
  return $net
}

# Output net of a flop, created when the flop drives nothing
proc scan_flop_output {inst} {
  set iterm [$inst findITerm QN]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_link"]
  }
  return [$iterm getNet]
}

# Hand a scan output port from its tie cell to the last flop of its chain
proc scan_drive_output {bterm net} {
  set port_net [$bterm getNet]
  set driver ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq ""} {
    utl::error FLW 941 "scan_stitch: [$bterm getName] has no driver"
  }
  set driver_inst [$driver getInst]
  if {[string match BUF* [[$driver_inst getMaster] getName]]} {
    set buffer_input [$driver_inst findITerm A]
    set tie_net [$buffer_input getNet]
    $buffer_input disconnect
    $buffer_input connect $net
    foreach iterm [$tie_net getITerms] {
      if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    if {[llength [$tie_net getITerms]] == 0 && [llength [$tie_net getBTerms]] == 0} {
      odb::dbNet_destroy $tie_net
    }
  } elseif {[string match TIE* [[$driver_inst getMaster] getName]]} {
    odb::dbInst_destroy $driver_inst
    set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
    set buffer [odb::dbInst_create [ord::get_db_block] $buffer_master "[$bterm getName]_buffer"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    set box [lindex [$bterm getBPins] 0]
    set box [lindex [$box getBoxes] 0]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
  } else {
    utl::error FLW 942 "scan_stitch: [$bterm getName] is driven by [$driver_inst getName], not a tie cell"
  }
}

# Find the chain ports
set scan_inputs [dict create]
set scan_outputs [dict create]
foreach bterm [$stitch_block getBTerms] {
  if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> chain]} { dict set scan_inputs $chain $bterm }
  if {[regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> chain]} { dict set scan_outputs $chain $bterm }
}
set chain_count [dict size $scan_inputs]
if {$chain_count == 0 || $chain_count != [dict size $scan_outputs]} {
  utl::error FLW 943 "scan_stitch: $chain_count scan inputs and [dict size $scan_outputs] scan outputs"
}

# Collect the scan flops with their centres
set flops {}
foreach inst [$stitch_block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[[$inst findITerm SI] getNet] ne "NULL"} {
    utl::error FLW 944 "scan_stitch: [$inst getName] is already stitched"
  }
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set flop_count [llength $flops]
set longest [expr {($flop_count + $chain_count - 1) / $chain_count}]
if {$longest > $stitch_max_length} {
  utl::error FLW 945 "scan_stitch: $flop_count flops in $chain_count chains need $longest per chain, over $stitch_max_length"
}

# Cut the flops into chains by x and order each chain
set flops [lsort -integer -index 1 $flops]
set chain_file [open $::env(SCAN_CHAIN_FILE) w]
puts $chain_file "# chain scan_in scan_out length, then the flops from scan_in to scan_out; every link inverts"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $flop_count / $chain_count}]
  set last [expr {($chain + 1) * $flop_count / $chain_count - 1}]
  set group [lrange $flops $first $last]
  set middle [expr {[llength $group] / 2}]
  set order [concat [lsort -integer -index 2 [lrange $group 0 [expr {$middle - 1}]]] \
    [lsort -integer -decreasing -index 2 [lrange $group $middle end]]]

  set link [scan_port_inner_net [dict get $scan_inputs $chain]]
  set names {}
  foreach entry $order {
    set inst [lindex $entry 0]
    [$inst findITerm SI] connect $link
    set link [scan_flop_output $inst]
    lappend names [$inst getName]
  }
  scan_drive_output [dict get $scan_outputs $chain] $link

  puts $chain_file "chain $chain scan_in\[$chain\] scan_out\[$chain\] [llength $names]"
  foreach name $names { puts $chain_file "  $name" }
}
close $chain_file

utl::info FLW 946 "scan_stitch: $flop_count flops in $chain_count chains of at most $longest, order in $::env(SCAN_CHAIN_FILE)"
