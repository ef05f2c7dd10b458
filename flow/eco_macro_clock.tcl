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

# MACROS CLOCKED TOO EARLY
# The clock tree stage keeps each macro's lead over its earliest read register
# at 0.10 ns or more on the placement estimate, and the routed wires move that
# lead by -0.10 to +0.16 ns (runs j1 and k1). On k1's routed wires u_sram6 and
# u_sram7 led by 0.389 and 0.296 ns, at 3.076 and 3.168 ns, while u_sram1's
# read registers were clocked at 3.795 ns: the macros alone set clk_pix's skew
# of 0.719 ns against the plan's 0.6 (runs/route_k.rst).
#
# pec_eco_macro_early measures, at the slow corner on the round's extracted
# wires, the latest clock arrival at a register and each macro's lead. A macro
# clocked earlier than that arrival less pec_eco_macro_window gets delay
# buffers (pec_eco_macro_delay_cell, about 0.10 ns each) ahead of its clock
# gate, one for each 0.10 ns that it is early, but never so many that its lead
# falls below pec_eco_macro_min_lead. A buffer that would take the lead below
# it is replaced by pec_eco_macro_short_delay_cell, which delays less (a larger
# buffer driving the one gate input), and taken out if the lead is still too
# small. The buffers stand at the gate, so the long wire to the gate now ends
# at the first buffer, close to where it ended before. The window of 0.55 ns
# leaves 0.05 ns of the skew limit for the difference between the flow's
# extraction and the own clock report's.
#
# The minimum lead was 0.10 ns, the tree stage's own lead. On p1's final
# database that kept every macro where it was: u_lane3 and three stripe
# buffer macros led their read registers by 0.127 to 0.187 ns at 3.564 to
# 3.574 ns, while the latest registers were clocked at 4.172 ns, a skew of
# 0.615 ns (own clock report, slow corner). A lead of 0.02 ns covers the
# 0.011 ns between the flow's extraction and the clock report's. Ahead of
# u_lane3's gate on that database, sg13g2_buf_4 delayed the clock by 0.101 ns
# and sg13g2_buf_8 by 0.068 ns; on u_lane2's, by 0.121 and 0.089 ns.
set ::pec_eco_macro_window 0.55
set ::pec_eco_macro_min_lead 0.02
set ::pec_eco_macro_delay_cell sg13g2_buf_4
set ::pec_eco_macro_short_delay_cell sg13g2_buf_8

# The latest clock arrival at a register's clock pin, at the slow corner;
# clock gates are not registers here, as in the own clock report.
proc pec_eco_latest_register {} {
  set latest 0.0
  foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property [get_lib_cells -of_objects $cell] name] in $::pec_eco_macro_gates} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} continue
    set latest [expr {max($latest, $arrival)}]
  }
  return $latest
}

# The round's parasitics again: the placement estimate for the changed nets and
# the extracted wires of the round's input for the rest.
proc pec_eco_read_parasitics {} {
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/[file rootname $::env(ECO_SPEF)]_$corner.spef
  }
}

# One delay buffer between a clock gate's CLK pin and its net, at the gate.
proc pec_eco_put_delay {gate {cell ""}} {
  if {$cell eq ""} { set cell $::pec_eco_macro_delay_cell }
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} { utl::error FLW 975 "no cell $cell" }
  set serial 0
  while {[$block findInst "eco_macro_delay_$serial"] ne "NULL" || [$block findNet "eco_macro_delay_${serial}_net"] ne "NULL"} {
    incr serial
  }
  set input [$gate findITerm CLK]
  set above [$input getNet]
  set buffer [odb::dbInst_create $block $master "eco_macro_delay_$serial"]
  set net [odb::dbNet_create $block "eco_macro_delay_${serial}_net"]
  $net setSigType CLOCK
  $input disconnect
  [$buffer findITerm A] connect $above
  [$buffer findITerm X] connect $net
  $input connect $net
  $buffer setLocation {*}[$gate getLocation]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# The delay buffer just put in comes out again.
proc pec_eco_take_delay {gate buffer} {
  set input [$gate findITerm CLK]
  set net [$input getNet]
  set above [[$buffer findITerm A] getNet]
  $input disconnect
  $input connect $above
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
}

# Returns the number of buffers put in, with the round's parasitics read again.
# Buffers go in one at a time, each measured on the parasitics read again: the
# buffer's delay on the estimate is 0.10 to 0.13 ns, and counted in advance,
# three buffers took u_sram6's lead on k1's routed wires from 0.408 to 0.026 ns.
proc pec_eco_macro_early {round} {
  set block [ord::get_db_block]
  set latest [pec_eco_latest_register]
  set floor [expr {$latest - $::pec_eco_macro_window}]
  set added 0
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set clock_pin [$macro findITerm A_CLK]
    if {$clock_pin eq "NULL"} continue
    lassign [pec_eco_macro_lead $macro] lead latency
    set start_latency $latency
    set start_lead $lead
    set count 0
    if {$latency < $floor} {
      set gate [pec_eco_macro_gate $clock_pin]
      if {$gate eq "NULL"} { utl::error FLW 980 "[$macro getName]: no clock gate drives A_CLK." }
      while {$latency < $floor && $count < 4} {
        set buffer [pec_eco_put_delay $gate]
        pec_eco_read_parasitics
        lassign [pec_eco_macro_lead $macro] new_lead new_latency
        if {$new_lead < $::pec_eco_macro_min_lead} {
          pec_eco_take_delay $gate $buffer
          set buffer [pec_eco_put_delay $gate $::pec_eco_macro_short_delay_cell]
          pec_eco_read_parasitics
          lassign [pec_eco_macro_lead $macro] new_lead new_latency
          if {$new_lead < $::pec_eco_macro_min_lead} {
            pec_eco_take_delay $gate $buffer
            pec_eco_read_parasitics
            break
          }
          set lead $new_lead
          set latency $new_latency
          incr count
          break
        }
        set lead $new_lead
        set latency $new_latency
        incr count
      }
    }
    incr added $count
    utl::info FLW 986 [format "ECO round %s: %s clock %.3f ns, lead %.3f ns, latest register %.3f ns: %d delay buffers put in ahead of its gate, clock %.3f ns, lead %.3f ns." \
      $round [$macro getName] $start_latency $start_lead $latest $count $latency $lead]
  }
  return $added
}

# READ REGISTERS CLOCKED BEFORE THEIR MACRO
# The routed wires can also make a macro's clock late: on p1's final database
# u_sram7 was clocked at 3.668 ns and the sixteen read registers of its group
# 3 at 3.557 ns, the earliest pins of clk_pix (own clock report, slow corner),
# although the tree stage had left it 0.104 ns ahead on the estimate. Taking
# out the macro's delay buffers does not help there (it has none, and the
# macro repair above is left out for the reason given in flow/flow.mk).
#
# pec_eco_macro_late measures each macro's lead at the slow corner on the
# round's parasitics. A macro that leads by less than pec_eco_macro_late_lead
# (the early repair's minimum lead) gets one delay buffer (pec_eco_macro_delay_cell) ahead of the clock gate of
# each group of its read registers that is clocked earlier than the macro plus
# that lead, and is measured again, up to pec_eco_macro_late_steps times. Only
# a gate whose every register is a read register of that macro is delayed, so
# that no other register moves; a buffer that would clock a register of the
# group later than the latest register less pec_eco_macro_late_room comes out
# again. The read registers launch paths with 1.7 ns of setup slack or more
# (p1's final database: 3.47 ns at u_sram7's group 3), so the delay costs no
# setup; the hold repair that follows covers the paths into them. On p1's
# routed database the repair put one buffer ahead of the gate of u_sram7's
# group 3 and one ahead of a second group, and took u_sram7's lead from
# -0.119 to +0.042 ns on the flow's extraction (lead 0.03 ns asked).
set ::pec_eco_macro_late_lead $::pec_eco_macro_min_lead
set ::pec_eco_macro_late_steps 3
set ::pec_eco_macro_late_room 0.05

# Clock pins of the registers that a macro's outputs reach, as odb terminals.
proc pec_eco_macro_read_pins {macro} {
  set name [$macro getName]
  set outputs [get_pins -of_objects [get_cells $name] -filter "direction == output"]
  set pins {}
  foreach endpoint [get_fanout -from $outputs -flat -endpoints_only] {
    set cell [get_cells -of_objects $endpoint]
    foreach pin [get_pins -of_objects $cell -filter "is_clock == 1"] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm ne "NULL" && $iterm ni $pins} { lappend pins $iterm }
    }
  }
  return $pins
}

# Register clock pins under a clock gate, through tree buffers.
proc pec_eco_gate_sinks {gate} {
  set sinks {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|clkbuf)_} $master]} {
        lappend nets [[$inst findITerm X] getNet]
      } else {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

proc pec_eco_pin_arrival {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  get_property $pin arrival_max_rise
}

# Returns the number of buffers put in, with the round's parasitics read again.
proc pec_eco_macro_late {round} {
  set block [ord::get_db_block]
  set latest [pec_eco_latest_register]
  set ceiling [expr {$latest - $::pec_eco_macro_late_room}]
  set added 0
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    if {[$macro findITerm A_CLK] eq "NULL"} continue
    lassign [pec_eco_macro_lead $macro] lead latency
    set start_lead $lead
    set start_latency $latency
    set count 0
    set step 0
    set read_pins [pec_eco_macro_read_pins $macro]
    set refused {}
    while {$lead < $::pec_eco_macro_late_lead && $step < $::pec_eco_macro_late_steps} {
      incr step
      set target [expr {$latency + $::pec_eco_macro_late_lead}]
      set gates {}
      foreach iterm $read_pins {
        if {[pec_eco_pin_arrival $iterm] >= $target} continue
        set gate [pec_eco_macro_gate $iterm]
        if {$gate eq "NULL" || $gate in $gates || $gate in $refused} continue
        set sinks [pec_eco_gate_sinks $gate]
        set own 1
        foreach sink $sinks {
          if {$sink ni $read_pins} { set own 0; break }
        }
        if {!$own || ![llength $sinks]} {
          lappend refused $gate
          utl::warn FLW 940 "ECO round $round: [$macro getName]: the gate [$gate getName] also clocks registers that do not read it; left."
          continue
        }
        lappend gates $gate
      }
      if {![llength $gates]} break
      set buffers {}
      foreach gate $gates {
        lappend buffers $gate [pec_eco_put_delay $gate]
      }
      pec_eco_read_parasitics
      set kept 0
      set taken 0
      foreach {gate buffer} $buffers {
        set latest_sink 0.0
        foreach sink [pec_eco_gate_sinks $gate] {
          set latest_sink [expr {max($latest_sink, [pec_eco_pin_arrival $sink])}]
        }
        if {$latest_sink > $ceiling} {
          pec_eco_take_delay $gate $buffer
          incr taken
          lappend refused $gate
          utl::warn FLW 941 [format "ECO round %s: %s: a delay buffer ahead of %s would clock a register at %.3f ns, after %.3f ns; taken out." \
            $round [$macro getName] [$gate getName] $latest_sink $ceiling]
        } else {
          incr kept
        }
      }
      if {$taken > 0} { pec_eco_read_parasitics }
      incr count $kept
      lassign [pec_eco_macro_lead $macro] lead latency
      if {$kept == 0} break
    }
    if {$lead < $::pec_eco_macro_late_lead} {
      utl::warn FLW 942 [format "ECO round %s: %s still leads its earliest read register by %.3f ns only." $round [$macro getName] $lead]
    }
    incr added $count
    utl::info FLW 943 [format "ECO round %s: %s clock %.3f ns, lead %.3f ns: %d delay buffers put in ahead of its read register gates, lead %.3f ns." \
      $round [$macro getName] $start_latency $start_lead $count $lead]
  }
  return $added
}
