# Power breakdown by unit and group

# Read the routed database and the sign-off's power of each instance
# (power/instances.tsv of a sign-off run folder)
read_db $::env(ODB)
set block [ord::get_db_block]
set level $::env(LEVEL)

# Units by instance-name prefix, first match wins
if {$level eq "tile"} {
  set units {
    u_datapath.fma[0].           "multiply-add 0"
    u_datapath.fma[1].           "multiply-add 1"
    u_datapath.u_rcp.            "reciprocal"
    u_datapath.operand_hold[     "operand registers"
    u_datapath.                  "datapath control"
    u_rays.                      "ray registers"
    u_record.                    "hit record"
    u_queue.                     "result queue"
    u_hop.                       "result hop"
  }
  set other "broadcast input and tile control"
} else {
  set units {
    g_row[                       "tiles"
    u_tri_buffer.g_bank          "triangle buffer SRAMs and their gates"
    u_tri_buffer.                "triangle buffer"
    g_column[                    "launch and repeater registers"
    u_fill_path.                 "fill path"
    u_hit_merge.                 "hit merge"
    u_hit_queue.                 "hit queue"
    u_apb.                       "APB registers"
    u_dispatch.                  "dispatcher"
    u_ray_intake.                "ray intake"
    u_cmd_queue.                 "command queue"
  }
  set other "strip control and ports"
}

proc unit_of {name} {
  foreach {prefix unit} $::units {
    if {[string first $prefix $name] == 0} { return $unit }
  }
  return $::other
}

proc plain {name} { string map {\\ {}} $name }

# Sort the instances: macros, clock gates, registers, clock tree cells and
# logic. The data inputs of registers, gates and macros seed the search below.
set kind [dict create]
set unit [dict create]
set queue {}
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  set master [$inst getMaster]
  set cell [$master getName]
  if {[$master isBlock]} {
    dict set kind $name macro
  } elseif {[string match ICG* $cell]} {
    dict set kind $name gate
  } elseif {[regexp {^(SDF|DFF)} $cell]} {
    dict set kind $name register
  } else {
    set clock 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set clock 1
      }
    }
    dict set kind $name [expr {$clock ? "tree" : "logic"}]
    continue
  }
  dict set unit $name [unit_of $name]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[[$iterm getNet] getSigType] eq "CLOCK"} continue
    lappend queue [list [$iterm getNet] [dict get $unit $name]]
  }
}

# Give each logic cell the unit of the register, gate or macro input that it
# feeds through the fewest cells: a search backwards from all of them at once
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL"} {
    lappend queue [list [$bterm getNet] "ports"]
  }
}
set seen [dict create]
while {[llength $queue]} {
  set next {}
  foreach entry $queue {
    lassign $entry net owner
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      set name [plain [$driver getName]]
      if {[dict get $kind $name] ne "logic" || [dict exists $unit $name]} continue
      dict set unit $name $owner
      foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend next [list [$input getNet] $owner] }
      }
    }
  }
  set queue $next
}

# Sum the sign-off's figures by unit and group, and by group alone
set table [open $::env(INSTANCES)]
gets $table header
set sums [dict create]
set groups [dict create]
set unread 0
proc lookup {table args} {
  expr {[dict exists $table {*}$args] ? [dict get $table {*}$args] : 0.0}
}
while {[gets $table line] >= 0} {
  lassign [split $line \t] name cell internal switching leakage total
  if {![dict exists $kind $name]} {
    incr unread
    continue
  }
  set group [dict get $kind $name]
  if {$group eq "tree"} {
    set owner "clock tree"
  } elseif {[dict exists $unit $name]} {
    set owner [dict get $unit $name]
  } else {
    set owner "unreached logic"
  }
  foreach field {internal switching leakage total} value [list $internal $switching $leakage $total] {
    dict set sums $owner $group $field [expr {[lookup $sums $owner $group $field] + $value}]
    dict set groups $group $field [expr {[lookup $groups $group $field] + $value}]
  }
}
close $table
if {$unread} {
  error "power_breakdown: $unread instances of $::env(INSTANCES) are not in the database"
}

# Print mW by unit (macro, gates, registers, logic, clock tree) and by group
proc mw {value} { format %7.3f [expr {$value * 1e3}] }
puts [format "%-36s %7s %7s %7s %7s %7s %7s" unit macro gates regs logic tree total]
set grand 0.0
foreach owner [lsort [dict keys $sums]] {
  set row {}
  set sum 0.0
  foreach group {macro gate register logic tree} {
    set value [lookup $sums $owner $group total]
    lappend row [mw $value]
    set sum [expr {$sum + $value}]
  }
  set grand [expr {$grand + $sum}]
  puts [format "%-36s %s %s" $owner [join $row " "] [mw $sum]]
}
puts [format "%-36s %s" total [mw $grand]]
puts ""
puts [format "%-36s %9s %9s %9s %9s" group internal switching leakage total]
foreach group {macro gate tree register logic} {
  set row {}
  foreach name {internal switching leakage total} {
    lappend row [format %9s [mw [lookup $groups $group $name]]]
  }
  puts [format "%-36s %s" $group [join $row " "]]
}
