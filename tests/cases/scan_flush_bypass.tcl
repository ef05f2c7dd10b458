# Chain 9 of a stitched database with its 100th flop bypassed, written as a netlist:
# the flush must find chain 9 one shift period short.
# Usage: DESIGN=stitched.odb NETLIST=out.v openroad -no_splash -exit tests/cases/scan_flush_bypass.tcl
read_db $::env(DESIGN)
set block [ord::get_db_block]

# Through the buffers that port and hold repair put on the way. A flop's
# output can feed buffers on its functional branches too (on run f4 a hold
# buffer on u_lane3's p8_valid input), so every buffer branch is searched.
proc next_stage {net pin} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq $pin} { return [$iterm getInst] }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      if {![catch {next_stage [[$inst findITerm X] getNet] $pin} found]} { return $found }
    }
  }
  error "[$net getName] reaches no $pin pin"
}

set stage [next_stage [[$block findBTerm "scan_in\[9\]"] getNet] D]
set chain {}
for {set position 0} {$position < 101} {incr position} {
  set stage [next_stage [[$stage findITerm Q] getNet] SCD]
  lappend chain $stage
}
set skipped [lindex $chain 99]
set before [lindex $chain 98]
set after [lindex $chain 100]
[$after findITerm SCD] disconnect
[$after findITerm SCD] connect [[$before findITerm Q] getNet]
puts "bypassed [$skipped getName]"
write_verilog $::env(NETLIST)
