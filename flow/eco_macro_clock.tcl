# MACRO CLOCKS ON THE ROUTED WIRES
# The plan asks that each SRAM is clocked no later than the earliest register
# that reads it. The clock tree stage sets each macro's clock pec_macro_lead
# (0.10 ns) ahead of its earliest read register on placement estimates, to the
# nearest buffer delay (flow/clock_balance.tcl). The routed wires moved those
# leads by -0.08 to +0.12 ns: on run g2, u_lane1's table was clocked 0.022 ns
# after three of its sixteen read registers at the slow corner.
#
# pec_eco_macro_clocks measures each macro's lead on the round's extracted
# wires, at the slow corner, where the clock arrives latest: the lead is the
# earliest clock arrival at a register that the macro's outputs reach, less
# the arrival at the macro's clock pin. A macro whose lead is below
# pec_eco_macro_lead gets buffers (pec_cb_delay's cell, 0.10 ns each at the
# slow corner) ahead of its clock gate, enough to bring the lead up to that
# figure, at most three. The round's hold repair then sees the later macro
# clock at the macro's inputs. Leads are only ever increased: a macro clocked
# early costs its read paths time, which the setup figures show.
#
# The figure of 0.01 ns covers the difference between the flow's extraction
# and sign-off's: on g2's routed database the flow read u_lane1's lead as
# -0.023 ns and u_sram7's as 0.227 ns, where the own clock report on
# sign-off's parasitics read -0.022 and 0.216 ns. Every buffer put in delays
# its macro's read paths by its own delay, so the margin is kept small.
set ::pec_eco_macro_lead 0.01
set ::pec_eco_macro_buffer sg13g2_buf_4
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

# Returns the number of buffers put in; the caller estimates the new nets and
# reads the extracted wires again.
proc pec_eco_macro_clocks {round} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::pec_eco_macro_buffer]
  set added 0
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set clock_pin [$macro findITerm A_CLK]
    if {$clock_pin eq "NULL"} continue
    lassign [pec_eco_macro_lead $macro] lead latency
    set count 0
    if {$lead < $::pec_eco_macro_lead} {
      set count [expr {min(3, int(ceil(($::pec_eco_macro_lead - $lead) / $::pec_eco_macro_buffer_delay)))}]
      set gate [pec_eco_macro_gate $clock_pin]
      if {$gate eq "NULL"} { utl::error FLW 980 "[$macro getName]: no clock gate drives A_CLK." }
      set input [$gate findITerm CLK]
      set box [$gate getBBox]
      for {set i 0} {$i < $count} {incr i} {
        set serial 0
        while {[$block findInst "eco_macro_clock_$serial"] ne "NULL" || [$block findNet "eco_macro_clock_net_$serial"] ne "NULL"} {
          incr serial
        }
        set buffer [odb::dbInst_create $block $master "eco_macro_clock_$serial"]
        $buffer setLocation [$box xMin] [$box yMin]
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block "eco_macro_clock_net_$serial"]
        $net setSigType CLOCK
        set old [$input getNet]
        [$buffer findITerm A] connect $old
        $input disconnect
        $input connect $net
        [$buffer findITerm X] connect $net
      }
      incr added $count
    }
    utl::info FLW 981 [format "ECO round %s: %s clock %.3f ns, lead over its earliest read register %.3f ns, %d buffers ahead of its gate." \
      $round [$macro getName] $latency $lead $count]
  }
  return $added
}
