# CHANNELS
# Tree buffers that join two channels of the stripe-buffer column go to its west side.
source [file join [file dirname [info script]] column_channels.tcl]
pec_clear_channels "clock tree"
# Leaves that join two channels get a buffer for each channel (flow/column_channels.tcl).
pec_split_clock_leaves "clock tree"
# Leaves that spread over more than 500 um get a second buffer (flow/clock_leaf_span.tcl).
source [file join [file dirname [info script]] clock_leaf_span.tcl]
pec_split_long_leaves "clock tree"
# Leaf buffers go to the middle of their sinks (flow/column_channels.tcl).
pec_center_clock_leaves "clock tree"

# CONSTRAINTS ON THE BUILT TREE
# Port budgets count from the registers' mean clock arrival once the tree exists,
# so the constraints are read again. The flow has dropped SDC_FILE by this stage.
set ::clock_tree_built 1
read_sdc $::env(PEC_FLOW_SDC)
estimate_parasitics -placement

# LATENCY BALANCE AND MACRO CLOCKS
# Register groups that the tree builder left early or late are moved on the tree,
# then each SRAM's clock gate taps the tree high enough to clock the SRAM before
# the registers that read it, as the plan asks (flow/clock_balance.tcl).
source [file join [file dirname [info script]] clock_balance.tcl]
pec_balance_clocks "clock tree"
global_connect
# The mean clock arrival that the port budgets count from has moved.
read_sdc $::env(PEC_FLOW_SDC)
estimate_parasitics -placement

# SLOW CLOCK NETS
# A clock net whose register or clock gate pins read more than 0.22 ns of slew
# at the slow corner gets buffers for its far sinks (flow/clock_leaf_span.tcl).
if {[pec_buffer_slow_clock_nets "clock tree"] > 0} {
  global_connect
  read_sdc $::env(PEC_FLOW_SDC)
  estimate_parasitics -placement
  pec_report_clock_slew "clock tree, after the far-sink buffers"
}

# SETUP AND HOLD REPAIR
# Hold is repaired at both corners, the SRAM inputs included, with HOLD_SLACK_MARGIN to spare.
repair_timing_helper
pec_clear_channels "timing repair"
detailed_placement
check_placement -verbose

# The repair and the legalization move cells on clock nets too: the slew is
# measured again on the legal placement, and new buffers are legalized.
estimate_parasitics -placement
if {[pec_buffer_slow_clock_nets "legal placement"] > 0} {
  global_connect
  detailed_placement
  check_placement -verbose
  estimate_parasitics -placement
  pec_report_clock_slew "legal placement, after the far-sink buffers"
}

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
