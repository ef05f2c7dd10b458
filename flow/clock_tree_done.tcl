# MACRO CLOCKS
# The plan clocks each SRAM no later than the registers that read it. The tree
# builder balances the macro branch behind its clock gate to the registers, so the
# gate's clock input is moved two tree levels up, about 0.2 ns earlier.
set block [ord::get_db_block]
set macro_levels 2

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return "NULL"
}
proc is_clock_buffer {inst} {
  expr {$inst ne "NULL" && [regexp {^sg13g2_(buf|clkbuf)_} [[$inst getMaster] getName]]}
}
proc load_count {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
  }
  return $loads
}
proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return [$iterm getNet] }
  }
  return "NULL"
}

foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set gate [driver_of [[$macro findITerm A_CLK] getNet]]
  while {[is_clock_buffer $gate]} {
    set gate [driver_of [input_net $gate]]
  }
  if {$gate eq "NULL" || [[$gate getMaster] findMTerm GCLK] eq "NULL"} {
    utl::error FLW 940 "[$macro getName]: no clock gate drives A_CLK."
  }
  set clock_pin [$gate findITerm CLK]
  set leaf [$clock_pin getNet]
  set target $leaf
  for {set level 0} {$level < $macro_levels} {incr level} {
    set buffer [driver_of $target]
    if {![is_clock_buffer $buffer]} break
    set target [input_net $buffer]
  }
  $clock_pin disconnect
  $clock_pin connect $target
  # A tree buffer left with no load goes, with any chain above it that served only it.
  while {[load_count $leaf] == 0} {
    set buffer [driver_of $leaf]
    if {![is_clock_buffer $buffer]} break
    set above [input_net $buffer]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $leaf
    set leaf $above
  }
  utl::info FLW 941 "[$macro getName]: clock gate [$gate getName] moved to [$target getName]."
}

# CHANNELS
# Tree buffers that join two channels of the stripe-buffer column go to its west side.
source [file join [file dirname [info script]] column_channels.tcl]
pec_clear_channels "clock tree"

# CONSTRAINTS ON THE BUILT TREE
# Port budgets count from the registers' mean clock arrival once the tree exists,
# so the constraints are read again. The flow has dropped SDC_FILE by this stage.
set ::clock_tree_built 1
read_sdc $::env(PEC_FLOW_SDC)
estimate_parasitics -placement

# SETUP AND HOLD REPAIR
# Hold is repaired at both corners, the SRAM inputs included, with HOLD_SLACK_MARGIN to spare.
repair_timing_helper
pec_clear_channels "timing repair"
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
