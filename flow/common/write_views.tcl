# Level views for one corner

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL

# Take exactly one corner. With several corners loaded, write_timing_model
# gave every model the slow corner's clock-to-output. The flow's
# read_liberty.tcl unsets a variable named corner, hence view_corner.
set level $::env(DESIGN_NAME)
set view_corner $::env(CORNERS)
if {[llength $view_corner] != 1} {
  error "write_views: give one corner per session, not '$view_corner'"
}
set view_source $::env(VIEW_SOURCE)
if {![regexp {^(\d)_} $view_source -> stage]} {
  error "write_views: no stage number in VIEW_SOURCE '$view_source'"
}
set kinds [expr {[info exists ::env(VIEW_KINDS)] ? $::env(VIEW_KINDS) : "lib lef"}]
set prefix $::env(VIEW_DIR)/$level
file mkdir $::env(VIEW_DIR)
puts "write_views: $level at $view_corner from $view_source ($kinds) into $::env(VIEW_DIR)"

# Load the corner and the database
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$view_source.odb

# Constraints by mode: the level's SDC read in one sign-off mode (func or
# shift) on the built tree, with its port drivers, and written resolved
if {$kinds eq "sdc"} {
  set view_mode $::env(VIEW_MODE)
  if {$view_mode ni {func shift}} {
    error "write_views: VIEW_MODE must be func or shift, not '$view_mode'"
  }
  set ::env(SIGNOFF_MODE) $view_mode
  set ::clock_tree_built [expr {$stage >= 4}]
  read_sdc $::env(SDC_FILE)
  set mode_sdc ${prefix}_$view_mode.sdc
  write_sdc -no_timestamp $mode_sdc
  set stream [open $mode_sdc]
  set text [read $stream]
  close $stream
  set stream [open $mode_sdc w]
  puts $stream "# Written by 'make views' (flow/common/write_views.tcl): the constraints of\
    $level in the $view_mode mode, resolved on the layout at stage $view_source"
  puts -nonewline $stream $text
  close $stream
  puts "write_views: wrote $mode_sdc"
  exit
}

# Read the flow mode without the clock port's driving cell, because
# write_timing_model adds that cell's delay to every arc of the model
set ::env(SIGNOFF_MODE) flow
set ::env(CLOCK_PORT_DRIVER) 0
set ::clock_tree_built [expr {$stage >= 4}]
read_sdc $::env(SDC_FILE)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Check that no clock port kept a driving cell
set clock_ports {}
foreach clock [all_clocks] {
  foreach pin [get_property $clock sources] {
    lappend clock_ports [get_full_name $pin]
  }
}
set session_sdc $::env(LOG_DIR)/${level}_views_$view_corner.sdc
write_sdc -no_timestamp $session_sdc
set driven {}
set sdc_stream [open $session_sdc]
foreach line [split [read $sdc_stream] "\n"] {
  if {![string match "set_driving_cell *" $line]} continue
  if {![regexp {\[get_ports (?:\{([^\}]*)\}|([^\]\s]+))\]} $line -> braced bare]} {
    error "write_views: no port found in '$line' of $session_sdc"
  }
  foreach port [concat $braced $bare] {
    if {$port in $clock_ports} {
      lappend driven $port
    }
  }
}
close $sdc_stream
if {[llength $driven]} {
  error "write_views: [join [lsort -unique $driven] {, }] still has a driving cell in $::env(SDC_FILE)\
    with CLOCK_PORT_DRIVER=0 (see $session_sdc)"
}
puts "write_views: no driving cell on the clock ports ([join $clock_ports {, }])"

# Read the extracted parasitics of the final layout, else estimate them.
# They are read after the constraints: read before them, the SDC's 4 fF
# port load stayed in the reduced output nets, and the model's
# clock-to-output of result_out_valid grew by 11 ps at SS.
source $::env(PLATFORM_DIR)/setRC.tcl
set spef $::env(RESULTS_DIR)/6_final.spef
if {$stage >= 6} {
  read_spef -corner $view_corner $spef
} else {
  estimate_parasitics -placement
}

# Set the global derates back to one, since the level above derates the
# model's arcs itself. Derates on single cells stay.
foreach kind {-cell_delay -net_delay} {
  set_timing_derate -early 1.0 $kind
  set_timing_derate -late 1.0 $kind
}

# Put a first comment line that names the generator, and neither a commit
# nor a date, so that a rebuild equals the committed copy
proc name_generator {file opening closing level stage} {
  set stream [open $file]
  set text [read $stream]
  close $stream
  set stream [open $file w]
  puts $stream "$opening Written by 'make views' (flow/common/write_views.tcl) from the\
    layout of $level at stage $stage$closing"
  puts -nonewline $stream $text
  close $stream
}

# Write the timing model
if {"lib" in $kinds} {
  write_timing_model -scene $view_corner -library_name ${level}_$view_corner -cell_name $level ${prefix}_$view_corner.lib
  name_generator ${prefix}_$view_corner.lib "/*" " */" $level $view_source
  puts "write_views: wrote ${prefix}_$view_corner.lib"
}

# Write the abstract
if {"lef" in $kinds} {
  write_abstract_lef -bloat_occupied_layers $prefix.lef
  name_generator $prefix.lef "#" "" $level $view_source
  puts "write_views: wrote $prefix.lef"
}

# Write the netlist without fill, tap and other physical-only cells
if {"verilog" in $kinds} {
  write_verilog -remove_cells [find_physical_only_masters] $prefix.v
  puts "write_views: wrote $prefix.v"
}

# Copy the final extraction as this corner's parasitics. The kit has one set
# of extraction rules, so every corner reads the same SPEF.
if {"spef" in $kinds} {
  if {$stage < 6} {
    error "write_views: no extracted parasitics before the final stage ($view_source)"
  }
  file copy -force $spef ${prefix}_$view_corner.spef
  file mtime ${prefix}_$view_corner.spef [clock seconds]
  puts "write_views: wrote ${prefix}_$view_corner.spef"
}
