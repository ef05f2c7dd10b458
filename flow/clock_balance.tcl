# CLOCK LATENCY BALANCE
# The plan allows 0.6 ns of skew within a clock, over all registers and macro
# clock pins. The tree builder balances each clock gate's subtree only roughly:
# on the tree of r20 the register latencies at the slow corner spread over
# 0.59 ns on placement estimates (u_lane3's p8 gate latest, the stripe buffer's
# write groups earliest), and the routed wires added 0.1 ns to that.
#
# pec_balance_clocks moves whole groups of registers: a group is the subtree
# of one clock gate, or, for registers that no gate of their own drives, the
# registers of one leaf buffer. A group whose mean latency is late by more
# than pec_balance_tolerance takes its clock from one or more tree levels
# higher up; a group that is early gets buffers ahead of its gate or leaf
# buffer. Each macro's clock gate then takes its clock from the lowest level
# at which the macro is clocked pec_macro_lead before the earliest register
# that reads it, as the plan asks ("the macro clock arrives no later than that
# register's clock"); that lead covers what the routed wires changed on r20.
#
# Latencies are the clock arrivals at the slow corner on placement estimates,
# in the flow's constraints. A higher level is taken only where that level's
# net has a pin within pec_balance_reach of the group's input, so that the new
# wire stays short.

set ::pec_balance_tolerance 0.06
set ::pec_balance_passes 3
set ::pec_balance_levels 3
set ::pec_balance_reach 120.0
set ::pec_balance_buffer sg13g2_buf_4
set ::pec_balance_buffer_delay 0.10
set ::pec_macro_lead 0.10
set ::pec_macro_levels 4
set ::pec_clock_gate_masters {sg13g2_lgcp_1 sg13g2_slgcp_1}

proc pec_cb_driver {net} {
  if {$net eq "NULL"} { return "NULL" }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return "NULL"
}

proc pec_cb_is_buffer {inst} {
  regexp {^sg13g2_(buf|clkbuf)_} [[$inst getMaster] getName]
}

proc pec_cb_is_gate {inst} {
  expr {[[$inst getMaster] getName] in $::pec_clock_gate_masters}
}

proc pec_cb_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} { return $iterm }
  }
  return "NULL"
}

proc pec_cb_arrival {iterm} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  return [get_property $pin arrival_max_rise]
}

proc pec_cb_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
  }
  return $loads
}

proc pec_cb_place {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Nearest distance, in um, from a point to the pins of a net
proc pec_cb_reach {net point} {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  set best 1e9
  foreach iterm [$net getITerms] {
    lassign [pec_cb_place $iterm] x y
    set best [expr {min($best, (abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])) / double($micron))}]
  }
  return $best
}

# The clock input of the group that a register or macro clock pin belongs to:
# the first clock gate above it, unless that is one of the clock controller's
# group gates, in which case the leaf buffer that drives the pin.
proc pec_cb_group_input {sink} {
  set leaf [pec_cb_driver [$sink getNet]]
  if {$leaf eq "NULL"} { return "NULL" }
  set driver $leaf
  for {set level 0} {$level < 40} {incr level} {
    set inst [$driver getInst]
    if {[pec_cb_is_gate $inst]} {
      if {[string match u_clock_ctrl/* [$inst getName]]} { break }
      return [pec_cb_input $inst]
    }
    if {![pec_cb_is_buffer $inst]} { return "NULL" }
    set driver [pec_cb_driver [[pec_cb_input $inst] getNet]]
    if {$driver eq "NULL"} { return "NULL" }
  }
  set inst [$leaf getInst]
  if {![pec_cb_is_buffer $inst]} { return "NULL" }
  return [pec_cb_input $inst]
}

# Clock pins of registers and macros (clock gates excluded), by kind
proc pec_cb_sinks {} {
  set registers {}
  set macros {}
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    if {[pec_cb_is_gate $inst] || [$iterm getNet] eq "NULL"} continue
    if {[[$inst getMaster] isBlock]} {
      lappend macros $iterm
    } else {
      lappend registers $iterm
    }
  }
  list $registers $macros
}

# Nets above a group's input, through tree buffers only: {net arrival_at_its_load_pin}
proc pec_cb_levels {input count} {
  set levels {}
  set net [$input getNet]
  for {set level 0} {$level < $count} {incr level} {
    set driver [pec_cb_driver $net]
    if {$driver eq "NULL" || ![pec_cb_is_buffer [$driver getInst]]} break
    set above [pec_cb_input [$driver getInst]]
    set net [$above getNet]
    lappend levels [list $net [pec_cb_arrival $above]]
  }
  return $levels
}

# Moves a group's input to a net higher up; a tree buffer left with no load
# goes, with the chain above it that served only it.
proc pec_cb_retap {input net} {
  set old [$input getNet]
  $input disconnect
  $input connect $net
  while {[pec_cb_loads $old] == 0} {
    set driver [pec_cb_driver $old]
    if {$driver eq "NULL" || ![pec_cb_is_buffer [$driver getInst]]} break
    set buffer [$driver getInst]
    set above [[pec_cb_input $buffer] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $old
    set old $above
  }
}

# Puts a chain of count buffers ahead of a group's input, at its place.
proc pec_cb_delay {input count} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::pec_balance_buffer]
  lassign [pec_cb_place $input] x y
  for {set i 0} {$i < $count} {incr i} {
    set name "clock_balance_$::pec_cb_serial"
    incr ::pec_cb_serial
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    set old [$input getNet]
    [$buffer findITerm A] connect $old
    $input disconnect
    $input connect $net
    [$buffer findITerm X] connect $net
  }
}
set ::pec_cb_serial 0

proc pec_cb_window {registers} {
  set values [lsort -real [lmap iterm $registers {pec_cb_arrival $iterm}]]
  list [lindex $values 0] [lindex $values [expr {[llength $values] / 2}]] [lindex $values end]
}

proc pec_balance_clocks {stage} {
  lassign [pec_cb_sinks] registers macros
  lassign [pec_cb_window $registers] low median high
  utl::info FLW 960 [format "%s: register clock latency %.3f to %.3f ns, median %.3f, before balancing." \
    $stage $low $high $median]

  for {set pass 1} {$pass <= $::pec_balance_passes} {incr pass} {
    # Groups and their mean latency
    set groups [dict create]
    foreach sink $registers {
      set input [pec_cb_group_input $sink]
      if {$input eq "NULL"} continue
      set key [[$input getInst] getName]
      dict set groups $key input $input
      dict lappend groups $key latencies [pec_cb_arrival $sink]
    }
    set target [lindex [pec_cb_window $registers] 1]
    set retapped 0
    set delayed 0
    foreach key [dict keys $groups] {
      set input [dict get $groups $key input]
      set latencies [dict get $groups $key latencies]
      set mean [expr {[tcl::mathop::+ {*}$latencies] / double([llength $latencies])}]
      set error [expr {$mean - $target}]
      if {$error > $::pec_balance_tolerance} {
        set here [pec_cb_arrival $input]
        set point [pec_cb_place $input]
        set best ""
        set best_left $error
        foreach level [pec_cb_levels $input $::pec_balance_levels] {
          lassign $level net arrival
          if {[pec_cb_reach $net $point] > $::pec_balance_reach} continue
          set left [expr {$error - ($here - $arrival)}]
          if {$left < -$::pec_balance_tolerance} break
          if {abs($left) < abs($best_left)} {
            set best $net
            set best_left $left
          }
        }
        if {$best ne ""} {
          pec_cb_retap $input $best
          incr retapped
        }
      } elseif {$error < -$::pec_balance_tolerance} {
        set count [expr {min(3, int(round(-$error / $::pec_balance_buffer_delay)))}]
        if {$count > 0} {
          pec_cb_delay $input $count
          incr delayed
        }
      }
    }
    estimate_parasitics -placement
    lassign [pec_cb_sinks] registers macros
    lassign [pec_cb_window $registers] low median high
    utl::info FLW 961 [format "%s, pass %d: %d groups moved up, %d delayed; register clock latency %.3f to %.3f ns, median %.3f." \
      $stage $pass $retapped $delayed $low $high $median]
  }

  # MACROS
  set macro_reads [dict create]
  # Each macro's clock gate taps the lowest level that clocks the macro
  # pec_macro_lead before its earliest read register.
  foreach macro_pin $macros {
    set macro [$macro_pin getInst]
    set driver [pec_cb_driver [$macro_pin getNet]]
    while {$driver ne "NULL" && [pec_cb_is_buffer [$driver getInst]]} {
      set driver [pec_cb_driver [[pec_cb_input [$driver getInst]] getNet]]
    }
    if {$driver eq "NULL" || ![pec_cb_is_gate [$driver getInst]]} {
      utl::error FLW 962 "[$macro getName]: no clock gate drives A_CLK."
    }
    set gate_input [pec_cb_input [$driver getInst]]
    set outputs [get_pins -of_objects [get_cells [$macro getName]] -filter "direction == output"]
    set reads {}
    foreach endpoint [get_fanout -from $outputs -flat -endpoints_only] {
      set cell [get_cells -of_objects $endpoint]
      foreach pin [get_pins -of_objects $cell -filter "is_clock == 1"] {
        lappend reads [get_property $pin arrival_max_rise]
      }
    }
    if {![llength $reads]} { utl::error FLW 963 "[$macro getName]: no read register found." }
    set read_min [tcl::mathfunc::min {*}$reads]
    dict set macro_reads [$macro getName] $read_min
    set latency [pec_cb_arrival $macro_pin]
    set excess [expr {$latency - ($read_min - $::pec_macro_lead)}]
    set chosen ""
    set gain 0.0
    if {$excess > 0} {
      set here [pec_cb_arrival $gate_input]
      foreach level [pec_cb_levels $gate_input $::pec_macro_levels] {
        lassign $level net arrival
        set chosen $net
        set gain [expr {$here - $arrival}]
        if {$gain >= $excess} break
      }
    }
    if {$chosen ne ""} { pec_cb_retap $gate_input $chosen }
    utl::info FLW 964 [format "%s: latency %.3f ns, earliest read %.3f ns, gate moved up by %.3f ns." \
      [$macro getName] $latency $read_min $gain]
  }
  estimate_parasitics -placement

  # The tree levels are coarse: a gate that moved up can clock its macro well
  # over pec_macro_lead before the earliest read (on f4's routed wires u_sram7
  # led by 0.39 ns, and the macros set the clock's skew of 0.787 ns against
  # 0.6). Buffers ahead of such a gate take the lead back towards
  # pec_macro_lead, but never below it: rounded to the nearest buffer delay,
  # as before run j1, u_sram2 and u_sram5 kept leads of 0.056 and 0.090 ns on
  # the estimate and were clocked 0.023 and 0.005 ns after some of their read
  # registers on j1's routed wires.
  foreach macro_pin $macros {
    set macro [$macro_pin getInst]
    set driver [pec_cb_driver [$macro_pin getNet]]
    while {$driver ne "NULL" && [pec_cb_is_buffer [$driver getInst]]} {
      set driver [pec_cb_driver [[pec_cb_input [$driver getInst]] getNet]]
    }
    set gate_input [pec_cb_input [$driver getInst]]
    set read_min [dict get $macro_reads [$macro getName]]
    set latency [pec_cb_arrival $macro_pin]
    set spare [expr {$read_min - $::pec_macro_lead - $latency}]
    set count [expr {min(3, int(floor($spare / $::pec_balance_buffer_delay)))}]
    if {$count > 0} { pec_cb_delay $gate_input $count }
    utl::info FLW 969 [format "%s: latency %.3f ns, earliest read %.3f ns, %d delay buffers ahead of its gate." \
      [$macro getName] $latency $read_min [expr {max(0, $count)}]]
  }
  estimate_parasitics -placement
  lassign [pec_cb_sinks] registers macros
  lassign [pec_cb_window [concat $registers $macros]] low median high
  utl::info FLW 965 [format "%s: clock latency of registers and macros %.3f to %.3f ns, median %.3f, after balancing." \
    $stage $low $high $median]
}
