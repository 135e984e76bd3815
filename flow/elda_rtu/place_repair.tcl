# Elda-RTU setup repair after global placement

# Repair setup on the placed parasitics ahead of legalisation, so that the
# placed database already carries the fixes.
log_cmd estimate_parasitics -placement
log_cmd repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) -setup_margin 0
report_worst_slack -max -digits 1
report_tns -digits 1

# Join the supply pins of the cells that repair added
global_connect
