# Tile pin placement

source $::env(TILE_FLOW_DIR)/slice_grid.tcl

set pin_block [ord::get_db_block]
set pin_depth 0.336
set m5_pitch 0.048
set m5_first 0.012
set m4_pitch 0.048
set m4_first 0.012
set pin_spacing 0.096
set strap_clearance 0.100
set edge_margin 0.250

# Sort the ports into edge groups, each pin with a target x
# South edge, bit-slice order: column b holds bcast_data bit b of each of the
# 13 words, then result_out ray ID, triangle ID, t, u and v bit b, then the
# scan pins of chain b/2. Single control bits gather at the middle.
set south {}
set north_names {}
set west {}
set control {}
set unplaced {}
foreach bterm [$pin_block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^bcast_data\[([0-9]+)\]$} $name -> bit]} {
    lappend south [list $name [expr {$bit % 32}] [expr {$bit / 32}]]
  } elseif {[regexp {^result_out_(ray_id|tri_id|t|u|v)\[([0-9]+)\]$} $name -> field bit]} {
    set rank [dict get {ray_id 13 tri_id 14 t 15 u 16 v 17} $field]
    lappend south [list $name $bit $rank]
  } elseif {[regexp {^scan_in\[([0-9]+)\]$} $name -> chain]} {
    lappend south [list $name [expr {2 * $chain}] 18]
  } elseif {[regexp {^scan_out\[([0-9]+)\]$} $name -> chain]} {
    lappend south [list $name [expr {2 * $chain + 1}] 18]
  } elseif {[regexp {^(bcast_(valid|kind|first|last|tile.*)|result_out_(valid|ready|found|tile.*))$} $name]} {
    lappend control $name
  } elseif {[string match result_in_* $name]} {
    lappend north_names $name
  } elseif {$name in {clk rst_n scan_en test_mode} || [string match tile_index* $name]} {
    lappend west $name
  } elseif {[$bterm getSigType] ni {POWER GROUND}} {
    lappend unplaced $name
  }
}
if {[llength $unplaced]} {
  utl::error FLW 910 "pins.tcl: ports without an edge: [join $unplaced {, }]"
}

# Spread the pins of each column evenly across it
set column_pins [dict create]
foreach entry $south {
  lassign $entry name column rank
  dict lappend column_pins $column [list $rank $name]
}
set targets {}
dict for {column entries} $column_pins {
  set entries [lsort -integer -index 0 $entries]
  set count [llength $entries]
  set index 0
  foreach entry $entries {
    set x [expr {[slice_left $column] + $edge_margin + $index * ($::slice_width - 2 * $edge_margin - $m5_pitch) / max($count - 1, 1)}]
    lappend targets [list [lindex $entry 1] $x]
    incr index
  }
}

# Put the control bits at the middle of the south edge
set control [lsort -dictionary $control]
set control_span [expr {[llength $control] * 2 * $pin_spacing}]
set index 0
foreach name $control {
  lappend targets [list $name [expr {$::tile_width / 2 - $control_span / 2 + $index * 2 * $pin_spacing}]]
  incr index
}

# Legalize on the M5 tracks in target order, clear of the M5 straps
set targets [lsort -real -index 1 $targets]
set next_x $edge_margin
set placed_x [dict create]
foreach entry $targets {
  lassign $entry name target
  set x [expr {max($target, $next_x)}]
  set x [expr {$m5_first + ceil(($x - $m5_first) / $m5_pitch - 1e-6) * $m5_pitch}]
  while {[m5_strap_blocks $x $strap_clearance]} {
    set x [expr {$x + $m5_pitch}]
  }
  if {$x > $::tile_width - $edge_margin} {
    utl::error FLW 911 "pins.tcl: the south edge is full at $name"
  }
  dict set placed_x $name $x
  set next_x [expr {$x + $pin_spacing}]
}

# Place the south pins
dict for {name x} $placed_x {
  place_pin -pin_name $name -layer M5 -location [list $x [expr {$pin_depth / 2}]] -pin_size [list 0.024 $pin_depth]
}

# Place the north pins above their result_out twins, so that tiles stack
foreach name $north_names {
  set twin [string map {result_in_ result_out_} $name]
  if {![dict exists $placed_x $twin]} {
    utl::error FLW 912 "pins.tcl: $name has no twin $twin on the south edge"
  }
  set x [dict get $placed_x $twin]
  place_pin -pin_name $name -layer M5 -location [list $x [expr {$::tile_height - $pin_depth / 2}]] -pin_size [list 0.024 $pin_depth]
}

# Place clk at the middle of the west edge, the other controls below it
set clock_y [expr {$m4_first + round(($::tile_height / 2 - $m4_first) / $m4_pitch) * $m4_pitch}]
place_pin -pin_name clk -layer M4 -location [list [expr {$pin_depth / 2}] $clock_y] -pin_size [list $pin_depth 0.024]
set index 0
foreach name [lsort -dictionary [lsearch -all -inline -not -exact $west clk]] {
  set y [expr {$clock_y - 1.008 - $index * 10 * $m4_pitch}]
  place_pin -pin_name $name -layer M4 -location [list [expr {$pin_depth / 2}] $y] -pin_size [list $pin_depth 0.024]
  incr index
}

utl::info FLW 913 "pins.tcl: [dict size $placed_x] south, [llength $north_names] north, [llength $west] west pins"
