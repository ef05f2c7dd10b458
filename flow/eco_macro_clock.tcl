# MACRO CLOCKS ON THE ROUTED WIRES
# The plan asks that each SRAM is clocked no later than the earliest register
# that reads it. The clock tree stage sets each macro's clock pec_macro_lead
# (0.10 ns) ahead of its earliest read register on placement estimates, and
# then puts delay buffers (clock_balance_N, sg13g2_buf_4, 0.10 ns each at the
# slow corner) ahead of the gate of a macro that leads by more, to the nearest
# buffer delay (flow/clock_balance.tcl). The routed wires moved those leads
# by -0.08 to +0.12 ns: on run g2, u_lane1's table, which had one such
# buffer, was clocked 0.022 ns after three of its sixteen read registers at
# the slow corner.
#
# pec_eco_macro_clocks measures each macro's lead on the round's extracted
# wires, at the slow corner, where the clock arrives latest: the lead is the
# earliest clock arrival at a register that the macro's outputs reach, less
# the arrival at the macro's clock pin. A macro whose lead is below
# pec_eco_macro_lead is clocked earlier by taking out delay buffers that the
# clock tree stage put ahead of its gate, one for each 0.10 ns short: the
# gate's clock input joins the buffer's input net. A macro with no such
# buffer left is named in the log and left as it is.
#
# The figure of 0.01 ns covers the difference between the flow's extraction
# and sign-off's: on g2's routed database the flow read u_lane1's lead as
# -0.023 ns and u_sram7's as 0.227 ns, where the own clock report on
# sign-off's parasitics read -0.022 and 0.216 ns.
#
# A first form of this repair put buffers ahead of the late macro's gate,
# which clocks it later still: on g2's database (experiment e2) u_lane1's lead
# went from -0.023 to -0.154 ns and u_sram1's from 0.007 to -0.565 ns.
set ::pec_eco_macro_lead 0.01
set ::pec_eco_macro_buffer_delay 0.10
set ::pec_eco_macro_gates {sg13g2_lgcp_1 sg13g2_slgcp_1}

proc pec_eco_driver {net} {
  if {$net eq "NULL"} { return "NULL" }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return "NULL"
}

# The clock gate above a macro's clock pin, through tree buffers.
proc pec_eco_macro_gate {clock_pin} {
  set driver [pec_eco_driver [$clock_pin getNet]]
  for {set level 0} {$level < 20 && $driver ne "NULL"} {incr level} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$master in $::pec_eco_macro_gates} { return $inst }
    if {![regexp {^sg13g2_(buf|clkbuf)_} $master]} { return "NULL" }
    set driver [pec_eco_driver [[$inst findITerm A] getNet]]
  }
  return "NULL"
}

# Lead of a macro's clock over its earliest read register, at the slow corner.
proc pec_eco_macro_lead {macro} {
  set name [$macro getName]
  set latency [get_property [get_pins $name/A_CLK] arrival_max_rise]
  set outputs [get_pins -of_objects [get_cells $name] -filter "direction == output"]
  set reads {}
  foreach endpoint [get_fanout -from $outputs -flat -endpoints_only] {
    set cell [get_cells -of_objects $endpoint]
    foreach pin [get_pins -of_objects $cell -filter "is_clock == 1"] {
      lappend reads [get_property $pin arrival_max_rise]
    }
  }
  if {![llength $reads]} { utl::error FLW 979 "$name: no read register found." }
  list [expr {[tcl::mathfunc::min {*}$reads] - $latency}] $latency
}

# Returns the number of buffers taken out; the caller estimates the changed
# nets and reads the extracted wires again.
proc pec_eco_macro_clocks {round} {
  set block [ord::get_db_block]
  set removed 0
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set clock_pin [$macro findITerm A_CLK]
    if {$clock_pin eq "NULL"} continue
    lassign [pec_eco_macro_lead $macro] lead latency
    set taken 0
    if {$lead < $::pec_eco_macro_lead} {
      set wanted [expr {int(ceil(($::pec_eco_macro_lead - $lead) / $::pec_eco_macro_buffer_delay))}]
      set gate [pec_eco_macro_gate $clock_pin]
      if {$gate eq "NULL"} { utl::error FLW 980 "[$macro getName]: no clock gate drives A_CLK." }
      set input [$gate findITerm CLK]
      while {$taken < $wanted} {
        set driver [pec_eco_driver [$input getNet]]
        if {$driver eq "NULL"} break
        set buffer [$driver getInst]
        # Only a delay buffer of the clock tree stage that serves this gate alone
        if {![string match clock_balance_* [$buffer getName]]} break
        set loads 0
        foreach iterm [[$input getNet] getITerms] {
          if {![$iterm isOutputSignal]} { incr loads }
        }
        if {$loads != 1} break
        set output_net [$input getNet]
        set above [[$buffer findITerm A] getNet]
        $input disconnect
        $input connect $above
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output_net
        incr taken
      }
      if {$taken < $wanted} {
        utl::warn FLW 988 "ECO round $round: [$macro getName] needs [expr {$wanted - $taken}] more delay buffers out ahead of its gate, and has none left; left."
      }
      incr removed $taken
    }
    utl::info FLW 981 [format "ECO round %s: %s clock %.3f ns, lead over its earliest read register %.3f ns, %d delay buffers taken out ahead of its gate." \
      $round [$macro getName] $latency $lead $taken]
  }
  return $removed
}
