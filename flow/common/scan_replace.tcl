# Scan flop replacement

# Every DFFHQNxN becomes the SDFHxN of the same drive and threshold voltage.
# SDFH has the same D, CLK and QN pins plus SE and SI, so the instance keeps
# its name, its nets and its place. SE joins the scan enable port, and SI is
# left open for the chain stitching after global placement. Hardened blocks
# and macros keep their own flops and are skipped.
# odb's swapMaster refuses masters with different pin lists, so each flop is
# destroyed and created again.

set scan_block [ord::get_db_block]
set scan_db [ord::get_db]
set scan_enable_port [expr {[info exists ::env(SCAN_ENABLE_PORT)] ? $::env(SCAN_ENABLE_PORT) : "scan_en"}]

# Find the scan enable net
set scan_enable_bterm [$scan_block findBTerm $scan_enable_port]
if {$scan_enable_bterm eq "NULL"} {
  utl::error FLW 901 "scan_replace: no port $scan_enable_port"
}
set scan_enable_net [$scan_enable_bterm getNet]
if {$scan_enable_net eq "NULL"} {
  set scan_enable_net [odb::dbNet_create $scan_block $scan_enable_port]
  $scan_enable_bterm connect $scan_enable_net
}

# Collect the flops to replace
set scan_flops {}
set scan_other {}
foreach inst [$scan_block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx([0-9]+)_ASAP7_75t_([A-Z]+)$} $master_name -> drive vt]} {
    lappend scan_flops [list $inst $drive $vt]
  } elseif {![[$inst getMaster] isBlock] && [[$inst getMaster] isSequential]
            && ![string match SDFH* $master_name] && ![string match ICG* $master_name]} {
    lappend scan_other "[$inst getName] ($master_name)"
  }
}
if {[llength $scan_other]} {
  utl::error FLW 902 "scan_replace: sequential cells without a scan twin: [join [lrange $scan_other 0 9] {, }]"
}

# Replace each flop
set replaced 0
foreach entry $scan_flops {
  lassign $entry inst drive vt
  set scan_master [$scan_db findMaster "SDFHx${drive}_ASAP7_75t_${vt}"]
  if {$scan_master eq "NULL"} {
    utl::error FLW 903 "scan_replace: no master SDFHx${drive}_ASAP7_75t_${vt}"
  }
  set name [$inst getName]
  set status [$inst getPlacementStatus]
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $scan_block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
  }
  [$scan_inst findITerm SE] connect $scan_enable_net
  if {$status ne "NONE" && $status ne "UNPLACED"} {
    $scan_inst setOrient $orient
    $scan_inst setLocation $x $y
    $scan_inst setPlacementStatus $status
  }
  incr replaced
}

utl::info FLW 904 "scan_replace: $replaced flops replaced by SDFH, scan enable on $scan_enable_port"
