# Tile scan chains

# Stitch the chains on the placed flops
source $::env(FLOW_COMMON_DIR)/scan_stitch.tcl
