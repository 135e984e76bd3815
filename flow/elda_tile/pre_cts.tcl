# Clock tree preparation

# Split the clock gates into copies near their registers
source $::env(TILE_FLOW_DIR)/split_clock_gates.tcl

# Estimate clock wires on M5 and M6, the layers that the global router gives
# clock nets
set_wire_rc -clock -layers {M5 M6}
