# Elda-RTU top ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
set input_spef $::env(OBJECTS_DIR)/$::env(ELDA_ECO_INPUT).spef
# The constraints that the flow wrote last, which the routed stage keeps
set input_sdc $::env(RESULTS_DIR)/[expr {[info exists ::env(ELDA_ECO_INPUT_SDC)] ? \
  $::env(ELDA_ECO_INPUT_SDC) : $::env(ELDA_ECO_INPUT)}].sdc

proc report_step {name} {
  set now [clock seconds]
  utl::report "eco step: $name took [expr {$now - $::step_start}] s"
  set ::step_start $now
}
set step_start [clock seconds]

# Extract the input database in a session of its own, then stop. Extraction
# rewrites every wire as an ordered path, which the detailed router misreads:
# in a 40 um square of the clean routed database of run top-23, its checker
# then found 16,230 violations (7,255 shorts). The repair session therefore
# reads this SPEF.
if {[env_var_equals ELDA_ECO_STEP extract]} {
  log_cmd read_db $::env(RESULTS_DIR)/$::env(ELDA_ECO_INPUT).odb
  define_process_corner -ext_model_index 0 X
  log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
  log_cmd write_spef $input_spef
  file delete $::env(DESIGN_NAME).totCap
  report_step extraction
  exit
}

# Load the routed database with the parasitics of its own wires
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(RESULTS_DIR)/$::env(ELDA_ECO_INPUT).odb
if {![file exists $input_spef] ||
    [file mtime $input_spef] < [file mtime $::env(RESULTS_DIR)/$::env(ELDA_ECO_INPUT).odb]} {
  error "eco: $input_spef is missing or older than $::env(ELDA_ECO_INPUT).odb"
}
set block [ord::get_db_block]
set tile_master [[ord::get_db] findMaster elda_tile]
set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "flow"}]
set ::clock_tree_built 1

# Read the parasitics into each corner. Read once with several corners
# loaded, fast-corner hold came out 6 ps off.
foreach corner $::env(CORNERS) { log_cmd read_spef -corner $corner $input_spef }

# Read the project's constraints in one mode. OpenSTA's own modes crashed in
# delay calculation (a segmentation fault in read_sdc) with a second mode
# defined. The flow's mode leaves scan_en and test_mode free, so that it
# times the functional paths and the scan paths' hold together.
log_cmd read_sdc $::env(ELDA_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
report_step "load and parasitics"

# Report slack by corner, and slew and load violators
proc report_state {label} {
  foreach corner $::env(CORNERS) {
    set setup [sta::format_time [sta::worst_slack_scene [sta::find_scene $corner] max] 1]
    set hold [sta::format_time [sta::worst_slack_scene [sta::find_scene $corner] min] 1]
    utl::report "eco $label: $::mode $corner setup $setup ps, hold $hold ps"
  }
  utl::report "eco $label: max slew violators [sta::max_slew_violation_count],\
    max capacitance violators [sta::max_capacitance_violation_count]"
}
report_state before
report_check_types -max_slew -max_capacitance -violators -max_count 20

# The swaps and the slew report's reading (vt_swap.tcl)
source [file join [file dirname [info script]] vt_swap.tcl]

# The last step: threshold-voltage swaps alone, which keep every wire, on the
# database of the last round
if {[env_var_equals ELDA_ECO_STEP swap]} {
  set swapped [elda_vt_swap_setup $::env(ELDA_SWAP_SETUP_MARGIN) 5]
  incr swapped [elda_vt_swap_slew]
  report_state "after the swaps to SLVT"
  utl::report "eco swap: $swapped cells swapped to SLVT"
  # Then the hold misses, by swaps to a slower threshold voltage on cells with
  # setup slack to spare (vt_swap.tcl). The margins default to those of
  # flow/top.mk, which passes them.
  set hold_margin [expr {[info exists ::env(ELDA_SWAP_HOLD_MARGIN)] ? $::env(ELDA_SWAP_HOLD_MARGIN) : 3}]
  set hold_guard [expr {[info exists ::env(ELDA_SWAP_HOLD_SETUP_GUARD)] ? $::env(ELDA_SWAP_HOLD_SETUP_GUARD) : 10}]
  set slowed [elda_vt_swap_hold $hold_margin $hold_guard 5]
  report_state "after the swaps"
  report_check_types -max_slew -max_capacitance -violators -max_count 20
  utl::report "eco swap: $slowed cells swapped to a slower threshold voltage for hold"
  file copy -force $input_sdc $::env(RESULTS_DIR)/$::env(ELDA_ECO_OUTPUT).sdc
  orfs_write_db $::env(RESULTS_DIR)/$::env(ELDA_ECO_OUTPUT).odb
  exit
}

# Pass the routed database through unchanged when it has nothing to repair:
# no setup or hold miss at any corner and no slew or load over its limit
set misses {}
foreach corner $::env(CORNERS) {
  foreach min_max {max min} {
    set slack [sta::worst_slack_scene [sta::find_scene $corner] $min_max]
    if {$slack < 0} { lappend misses "$corner $min_max [sta::format_time $slack 1] ps" }
  }
}
set slew_misses [sta::max_slew_violation_count]
set cap_misses [sta::max_capacitance_violation_count]
if {$slew_misses} { lappend misses "$slew_misses slew" }
if {$cap_misses} { lappend misses "$cap_misses capacitance" }

# The routing stage's violations. The nets named in them are routed again,
# globally and in detail, below. A report that is missing, or a line in it
# that is not read, stops the stage.
set route_drc $::env(REPORTS_DIR)/$::env(ELDA_ECO_ROUTE_DRC)
if {![file exists $route_drc]} {
  error "eco: the routing stage's report $route_drc is missing"
}
set route_violations 0
set marker_nets {}
set report [open $route_drc]
foreach line [split [read $report] "\n"] {
  if {[regexp {^violation type: } $line]} {
    incr route_violations
  } elseif {[regexp {^\s+srcs: (.*)$} $line -> sources]} {
    foreach {- name} [regexp -all -inline {net:(\S+)} $sources] {
      set net [$block findNet $name]
      if {$net eq "NULL"} { error "eco: $route_drc names an unknown net $name" }
      if {![$net isSpecial] && $name ni $marker_nets} { lappend marker_nets $name }
    }
  } elseif {![regexp {^\s+bbox = \(} $line] && [string trim $line] ne ""} {
    error "eco: unread line in $route_drc: $line"
  }
}
close $report
if {$route_violations} {
  lappend misses "$route_violations routing violations (nets: [join $marker_nets {, }])"
}
if {![llength $misses]} {
  utl::report "eco: nothing to repair; $::env(ELDA_ECO_OUTPUT) is $::env(ELDA_ECO_INPUT) unchanged"
  file copy -force $input_sdc $::env(RESULTS_DIR)/$::env(ELDA_ECO_OUTPUT).sdc
  file copy -force $::env(RESULTS_DIR)/$::env(ELDA_ECO_INPUT).odb $::env(RESULTS_DIR)/$::env(ELDA_ECO_OUTPUT).odb
  # The input's routing report, with no violation, stands for the output's
  file copy -force $route_drc $::env(REPORTS_DIR)/$::env(ELDA_ECO_OUTPUT)_drc.rpt
  exit
}
utl::report "eco: to repair: [join $misses {, }]"

# Record every placed cell and every net's pins
remove_fillers
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] { lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
  return [lsort $pins]
}
set net_pins {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set net_pins [$net getName] [net_pins $net]
}

# Estimate the nets that repair changes from their placement, and keep the
# extracted values on the rest
est::set_parasitics_src placement
set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
report_step "before report"

# Repair slew and load, then setup, then hold, with the stage's own slew and
# load margins (see config.mk)
set ::env(SLEW_MARGIN) $::env(ELDA_ECO_SLEW_MARGIN)
set ::env(CAP_MARGIN) $::env(ELDA_ECO_CAP_MARGIN)
repair_design_helper
report_state "after repair_design"
report_step repair_design
repair_timing_helper -setup
report_state "after setup repair"
report_step "setup repair"
# Hold by the project's own padding (hold_pad.tcl), as at global routing,
# on the flow's margin. New nets take placement estimates, so the rounds
# need no update between them.
source [file join [file dirname [info script]] hold_pad.tcl]
elda_hold_pad $::env(HOLD_SLACK_MARGIN) $::env(SETUP_SLACK_MARGIN) $::env(ELDA_HOLD_PAD_BUFFER) \
  $::env(ELDA_HOLD_PAD_STEP) 3 {} {}
report_state "after hold repair"
report_step "hold repair"

# Repair setup once more, keeping the padding buffers, then pad one more
# round. A padding buffer loads the net of the endpoint's driver, and the
# padding guards only the padded endpoint's own setup: on the global routes of
# run top-26c it cost 13.5 ps of setup on endpoints that share those nets.
repair_timing_helper -setup -skip_buffer_removal
report_state "after the second setup repair"
elda_hold_pad $::env(HOLD_SLACK_MARGIN) $::env(SETUP_SLACK_MARGIN) $::env(ELDA_HOLD_PAD_BUFFER) \
  $::env(ELDA_HOLD_PAD_STEP) 1 {} {}
report_state "after the last padding round"
report_step "second setup repair and padding round"

# Repair slew and load once more: a padding buffer stands where the padding
# put it, and in run top-26 those in front of tile pins stood at the tile's
# origin, up to 80 um from the pin (516 ps of slew at global route)
repair_design_helper
report_state "after the second repair_design"
report_step "second repair_design"

# A repeater halfway along each net still over the slew limit on its
# extracted wires (slew_repeat.tcl)
source [file join [file dirname [info script]] slew_repeat.tcl]
elda_slew_repeaters $::env(ELDA_ECO_REPEATER)
report_state "after the repeaters"
report_step repeaters

# Route again, on fresh global routes, the nets of the pins still over the
# slew limit. repair_design buffers a net by the length of its estimated
# route, and these nets' routed wires are much longer: in run top-26d
# net23978, a BUFx12f driving one load 110 um away, had 56 fF of wire and
# 450 ps of slew at its load after each round, since the rounds route the
# unchanged nets again on the routing stage's global routes.
set slew_nets {}
foreach iterm [elda_slew_violator_iterms] {
  set name [[$iterm getNet] getName]
  if {$name ni $slew_nets} { lappend slew_nets $name }
}
foreach name $slew_nets {
  if {$name ni $marker_nets} { lappend marker_nets $name }
}
utl::report "eco: [llength $slew_nets] nets over the slew limit to route again: [join $slew_nets {, }]"

# Count new and resized cells. RSZ-0032 counts the hold buffers of the last
# pass only.
set added {}
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed $name]} {
    dict incr added [[$inst getMaster] getName]
  } elseif {[lindex [dict get $placed $name] 0] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
utl::report "eco: [tcl::mathop::+ 0 {*}[dict values $added]] cells added ($added), $resized resized"

# Legalize only new and resized cells. The tile counts as a block here and
# as a core cell while the global router runs (see global_route.tcl).
source [file join [file dirname [info script]] global_route.tcl]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
$tile_master setType BLOCK
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $placed $name]} continue
  if {[lindex [dict get $placed $name] 0] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
set status {}
foreach inst [$block getInsts] { dict incr status [$inst getPlacementStatus] }
utl::report "eco: placement status before legalization: $status"
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
report_step legalization

# Remove the wires of every net whose pins changed or moved
set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set changed [expr {![dict exists $net_pins $name] || [dict get $net_pins $name] ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    if {$changed} break
    set inst [$iterm getInst]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    set changed [expr {![dict exists $placed [$inst getName]] || [dict get $placed [$inst getName]] ne $now}]
  }
  if {!$changed && $name ni $marker_nets} continue
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  incr touched
}
utl::report "eco: $touched nets to route again, [llength $marker_nets] of them for routing violations or slew"

# Route globally the nets without wires, the only ones that the global
# router takes on a routed database. Its incremental mode routed only the
# nets of cells that legalization moved, and left 1,126 of the new nets
# without a route.
$tile_master setType CORE
set pin_obstructions [elda_pin_obstructions_create]
global_route -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
elda_pin_obstructions_destroy $pin_obstructions
$tile_master setType BLOCK
report_step "wire removal and global route"

# Route every net again in detail from its guides: the changed nets from the
# global routes just made, the others from those of the routing stage. A full
# detailed route from the guides costs what the routing stage's does.
#
# Keeping the other nets' wires (ELDA_ECO_KEEP_WIRES=1) left no new violation
# on copies of the tile's routed database (runs record "Detailed routing of
# changed nets only, tried on the tile"), but did not serve the top. In run
# top-33's first round the router's first two passes over the grid took as
# long as a full route's (62 and 50 minutes at 12 threads, 5,419 violations
# after the first), and in its third iteration it stopped on DRT-1231 ("does
# not have access point") at the scan input of a register whose cells and net
# the round had not touched (g_column[1].u_bcast.near_data[126]). Kept wires
# with guides only on the changed nets had failed on the routed database of
# run top-25 (26,291 violations at 40% of the first iteration).
set keep_wires [env_var_equals ELDA_ECO_KEEP_WIRES 1]
set unguided {}
set unrouted 0
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[$net getWire] ne "NULL"} {
    if {$keep_wires} continue
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins < 2} continue
  incr unrouted
  if {![llength [$net getGuides]]} { lappend unguided [$net getName] }
}
if {[llength $unguided]} {
  error "eco: [llength $unguided] nets have no global route: [lrange $unguided 0 9]"
}
if {$keep_wires} {
  utl::report "eco: $unrouted nets to route in detail, each with guides; the other nets keep their wires"
} else {
  utl::report "eco: wires removed from $destroyed more nets; $unrouted nets to route in detail, each with guides"
}
if {[env_var_equals ELDA_ECO_STOP_BEFORE_ROUTE 1]} {
  utl::report "eco: stopped before detailed routing (ELDA_ECO_STOP_BEFORE_ROUTE)"
  exit
}

# Route in detail. A pin without an access point (DRT-1231) can stop the
# router on nets that the repair never touched: remove those nets' wires
# too and route again. In this OpenROAD version the error's message is the
# bare code, which names no net (run top-33), and the stage then stops.
set drc_report $::env(REPORTS_DIR)/$::env(ELDA_ECO_OUTPUT)_drc.rpt
set route_args [list -output_drc $drc_report -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5]
for {set attempt 1} {[catch {detailed_route {*}$route_args} message]} {incr attempt} {
  if {![string match *DRT-1231* $message] || $attempt == 3} {
    error "eco: detailed_route failed: $message"
  }
  set blocked {}
  foreach word [regsub -all {[^A-Za-z0-9_./\[\]$]} $message " "] {
    set net [$block findNet $word]
    if {$net eq "NULL"} {
      set iterm [$block findITerm $word]
      if {$iterm ne "NULL"} { set net [$iterm getNet] }
    }
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      lappend blocked [$net getName]
    }
  }
  if {![llength $blocked]} {
    error "eco: DRT-1231 names no routed net: $message"
  }
  utl::report "eco: DRT-1231, wires removed from [join $blocked {, }]; routing again"
}
if {![design_is_routed]} {
  error "eco: nets left unrouted"
}
report_step "detailed route"

# Fill and connect supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
report_step "fill"

# Count the routing violations. The stage goes on as the flow's own detailed
# routing does, and sign-off's routing check judges what is left.
if {![file exists $drc_report]} {
  error "eco: detailed_route wrote no report $drc_report"
}
set report [open $drc_report]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report
if {$violations > 0} {
  utl::warn FLW 995 "eco: detailed routing left $violations violations (see $drc_report)"
} else {
  utl::report "eco: no routing violation after detailed_route"
}

# Write the database. The repair changes no constraint, so the flow's own
# constraints of the routed stage carry over. The final stage extracts and
# reports the result.
file copy -force $input_sdc $::env(RESULTS_DIR)/$::env(ELDA_ECO_OUTPUT).sdc
orfs_write_db $::env(RESULTS_DIR)/$::env(ELDA_ECO_OUTPUT).odb
report_step "write"
