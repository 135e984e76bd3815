# Slice registers at their sites after routing

source [file join [file dirname [info script]] check_common.tcl]

set tile_odb [setting TILE_ODB build/elda_tile/results/6_final.odb]
set site_file [setting SLICE_SITES build/elda_tile/results/elda_tile_slice_sites.txt]
set distance_limit 2.0
set shown 20

puts "slice sites: database $tile_odb, sites $site_file"
foreach {what path} [list database $tile_odb sites $site_file] {
  if {![file exists $path]} {
    report 0 "$what $path missing"
    finish
  }
}

# Read the sites: instance, x and y in um, orientation
set sites {}
set unread {}
set handle [open $site_file]
set number 0
foreach line [split [read $handle] "\n"] {
  incr number
  if {[regexp {^\s*(#|$)} $line]} continue
  if {[regexp {^(\S+) (-?[0-9.]+) (-?[0-9.]+) (\S+)$} $line -> name x y orient]} {
    lappend sites [list $name $x $y $orient]
  } else {
    lappend unread $number
  }
}
close $handle
report [expr {[llength $sites] > 0 && ![llength $unread]}] \
  "[llength $sites] sites read[expr {[llength $unread] ? ", lines not understood: [lrange $unread 0 9]" : ""}]"

if {[catch {read_db $tile_odb} message] || [ord::get_db_block] eq "NULL"} {
  report 0 "database $tile_odb cannot be read ($message)"
  finish
}
set block [ord::get_db_block]
set dbu [$block getDefUnits]
report [expr {[$block getName] eq "elda_tile"}] "database holds [$block getName]"

# Measure each register's distance from its site
set missing {}
set distances {}
set turned 0
foreach site $sites {
  lassign $site name x y orient
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend missing $name
    continue
  }
  lassign [$inst getLocation] inst_x inst_y
  set dx [expr {$inst_x / double($dbu) - $x}]
  set dy [expr {$inst_y / double($dbu) - $y}]
  lappend distances [list $name [expr {hypot($dx, $dy)}] $dx $dy [$inst getPlacementStatus]]
  if {[$inst getOrient] ne $orient} { incr turned }
}
report [expr {![llength $missing]}] \
  "[llength $distances] of [llength $sites] registers found[expr {[llength $missing] ? ", missing: [lrange $missing 0 4]" : ""}]"

# Find fixed registers that the site file does not list, as a file cut short
# at a line end would leave them unchecked
set listed [dict create]
foreach site $sites { dict set listed [lindex $site 0] 1 }
set fixed 0
set unlisted {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED} || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
  incr fixed
  if {![dict exists $listed [$inst getName]]} { lappend unlisted [$inst getName] }
}
report [expr {$fixed > 0 && ![llength $unlisted]}] \
  "$fixed fixed registers in the database, [llength $unlisted] of them without a site[expr {[llength $unlisted] ? ", such as [lrange $unlisted 0 2]" : ""}]"

if {![llength $distances]} {
  report 0 "no register measured"
  finish
}
set distances [lsort -real -decreasing -index 1 $distances]
set far [lmap entry $distances { expr {[lindex $entry 1] > $distance_limit ? $entry : [continue]} }]
set worst [lindex $distances 0]
report [expr {[llength $distances] && ![llength $far]}] \
  [format "%d registers over %.1f um from their sites, worst %.3f um (%s)" [llength $far] $distance_limit [lindex $worst 1] [lindex $worst 0]]
foreach entry [lrange $far 0 [expr {$shown - 1}]] {
  lassign $entry name distance dx dy status
  puts [format "        %s moved %.3f um (dx %.3f, dy %.3f), %s" $name $distance $dx $dy $status]
}
if {[llength $far] > $shown} { puts "        and [expr {[llength $far] - $shown}] more" }
set moved [llength [lmap entry $distances { expr {[lindex $entry 1] > 0.0005 ? 1 : [continue]} }]]
puts "info  $moved registers moved at all, $turned in another orientation than the site's"

finish
