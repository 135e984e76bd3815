# Tile scan chains

# Stitch the chains on the placed flops
source $::env(FLOW_COMMON_DIR)/scan_stitch.tcl

# Escape the brackets in the names of the port buffers that the stitch
# creates (scan_out[k]_buffer), as in every name that synthesis gave. With
# bare brackets the written netlist and the extracted parasitics name them
# differently, and the nets at those buffers lose their parasitics.
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[regexp {(^|[^\\])[][]} $name]} {
    $inst rename [regsub -all {\\?([][])} $name {\\\1}]
  }
}
