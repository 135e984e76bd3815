# Clock gate splitting

# Copy every clock gate whose registers spread wider than one leaf cluster,
# one copy per cluster of its registers, placed at the cluster's centre and
# fed by the same clock, enable and test pins. A single gate sits ahead of its
# whole subtree and is clocked up to 150 ps before its registers, which its
# enable check from the input ports cannot spare.
set split_block [ord::get_db_block]
set split_dbu [$split_block getDbUnitsPerMicron]
set split_sinks $::env(GATE_CLUSTER_SINKS)
set split_span [expr {round($::env(GATE_CLUSTER_SPAN_UM) * $split_dbu)}]
set split_master [[ord::get_db] findMaster $::env(GATE_CLUSTER_CELL)]

# Cut a list of {iterm x y} in two at the median of its longer side until
# every part is small enough
proc split_cluster {members limit span} {
  set xs [lmap member $members { lindex $member 1 }]
  set ys [lmap member $members { lindex $member 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $members] <= $limit && $width + $height <= $span} {
    return [list $members]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $members]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_cluster [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
    [split_cluster [lrange $sorted $half end] $limit $span]]
}

set gates {}
foreach inst [$split_block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} { lappend gates $inst }
}

set copies 0
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set members {}
  foreach iterm [$gated_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set box [[$iterm getInst] getBBox]
    lappend members [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  if {![llength $members]} continue
  set clusters [split_cluster $members $split_sinks $split_span]

  # Keep the gate, in the copies' cell, for the first cluster and add a copy
  # for each other one
  set gate_name [$gate getName]
  $gate swapMaster $split_master
  set master $split_master
  set number 0
  foreach cluster $clusters {
    if {$number == 0} {
      set copy $gate
    } else {
      set copy [odb::dbInst_create $split_block $master "${gate_name}_split$number"]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set copy_net [odb::dbNet_create $split_block "[$gated_net getName]_split$number"]
      $copy_net setSigType CLOCK
      [$copy findITerm GCLK] connect $copy_net
      foreach member $cluster {
        set iterm [lindex $member 0]
        $iterm disconnect
        $iterm connect $copy_net
      }
      incr copies
    }

    # Place the gate at the centre of its registers
    set count [llength $cluster]
    set x [expr {round([tcl::mathop::+ {*}[lmap member $cluster { lindex $member 1 }]] / double($count))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap member $cluster { lindex $member 2 }]] / double($count))}]
    $copy setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $copy setPlacementStatus PLACED
    incr number
  }
}
utl::info FLW 960 "split_clock_gates: [llength $gates] clock gates, $copies copies added for clusters of at most $split_sinks registers"

# Legalize the copies and connect their supplies
detailed_placement
global_connect
