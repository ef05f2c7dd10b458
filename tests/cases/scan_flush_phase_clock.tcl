# The scan_phase flop of a stitched database moved onto the shift_clk2 tree, written
# as a netlist: the flush then takes shift_clk2 for shift_clk0 and strobes every
# scan_out after the next shift_clk0 edge, so every chain must come out one bit late.
# Usage: DESIGN=stitched.odb NETLIST=out.v openroad -no_splash -exit tests/cases/scan_flush_phase_clock.tcl
read_db $::env(DESIGN)
set block [ord::get_db_block]

# Through the buffers that port and hold repair put on the way
proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}

proc next_stage {net pin} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq $pin} { return [$iterm getInst] }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [is_buffer $inst]} {
      return [next_stage [[$inst findITerm X] getNet] $pin]
    }
  }
  error "[$net getName] reaches no $pin pin"
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_buffer $inst]} { return [driver [[$inst findITerm A] getNet]] }
    return $inst
  }
  error "[$net getName] has no driver"
}

# The first flop of chain 8 after its input boundary flop is clocked by shift_clk2.
set boundary [next_stage [[$block findBTerm "scan_in\[8\]"] getNet] D]
set group2_flop [next_stage [[$boundary findITerm Q] getNet] SCD]
set group2_clock [[$group2_flop findITerm CLK] getNet]

set phase_flop [driver [[$block findBTerm scan_phase] getNet]]
set clock_pin [$phase_flop findITerm CLK]
if {$clock_pin eq "NULL"} { error "scan_phase is driven by [$phase_flop getName], which has no CLK pin" }
puts "phase flop [$phase_flop getName] moved from [[$clock_pin getNet] getName] to [$group2_clock getName]"
$clock_pin disconnect
$clock_pin connect $group2_clock
write_verilog $::env(NETLIST)
