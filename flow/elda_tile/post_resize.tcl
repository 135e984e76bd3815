# Setup repair after placement buffering

# Repair setup at every corner before legalization, so that detailed
# placement settles the cells that repair adds or resizes. The margin is kept
# for the clock tree's skew and the routed parasitics still to come.
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN) -repair_tns 100 -verbose

# Join the supply pins of the cells that repair added
global_connect
