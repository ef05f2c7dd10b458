# CHANNELS
# Buffers that the repair put between two channels of the stripe-buffer column go
# to its west side, before and after the setup repair.
source [file join [file dirname [info script]] column_channels.tcl]
pec_clear_channels "design repair"

# SETUP REPAIR
# Hold is repaired once the clock tree is built.
estimate_parasitics -placement
repair_timing_helper -setup
pec_clear_channels "setup repair"
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
