# Leakage at SS, 100 C

# Read the slow libraries, the macros' views and the routed database
set platform $::env(FLOW_HOME)/platforms/asap7
foreach file [glob $platform/lib/NLDM/*_SS_*.lib*] { read_liberty $file }
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
read_db $::env(ODB)

# Sum the leakage of every cell, which needs no activity
set total 0.0
set cells 0
foreach inst [get_cells *] {
  if {[get_property $inst is_hierarchical] || [$inst liberty_cell] eq "NULL"} continue
  lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage
  set total [expr {$total + $leakage}]
  incr cells
}
# The tiles have no view of their own cells here; their leakage is the tile
# level's line.
puts [format "leakage %s %.3f mW over %d cells at SS, 100 C" [[ord::get_db_block] getName] [expr {$total * 1e3}] $cells]
