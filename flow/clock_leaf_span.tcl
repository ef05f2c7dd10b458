# LONG CLOCK LEAVES
# The tree builder clusters a clock gate's registers by count. The write-data
# registers of one gate sit under the pins of macros along a whole channel: on
# run g2 the leaf of g_write_group[3].high_clock carried four registers spread
# over 743 um from one buffer in their middle, and its far registers' clock
# slew was 178 ps at the typical corner against 150. pec_split_long_leaves
# gives such a leaf a second buffer: a leaf whose sinks spread over more than
# pec_leaf_span um (half perimeter) has them sorted along its longer side and
# cut into two halves; the first half stays on the leaf buffer, the second
# moves to a new buffer of the same cell, fed from the leaf buffer's input, so
# both halves keep the same depth in the tree. Each buffer goes to the middle
# of its half; the latency balance that follows judges the group again. The
# span of 500 um leaves room below the 743 um whose slew failed: a wire's
# delay and slew grow with the square of its length.
set ::pec_leaf_span 500.0

proc pec_split_long_leaves {stage} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set split 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver NULL
    set sinks {}
    set leaf 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || [regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
        set leaf 0
        break
      }
      set box [[$iterm getInst] getBBox]
      lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    if {!$leaf || $driver eq "NULL" || [llength $sinks] < 2} continue
    set buffer [$driver getInst]
    if {![regexp {^sg13g2_buf_} [[$buffer getMaster] getName]]} continue
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$dx + $dy <= $::pec_leaf_span * $micron} continue
    set sorted [lsort -integer -index [expr {$dx >= $dy ? 1 : 2}] $sinks]
    set half [expr {[llength $sorted] / 2}]
    set first [lrange $sorted 0 [expr {$half - 1}]]
    set second [lrange $sorted $half end]
    set input_net [[$buffer findITerm A] getNet]
    set serial $split
    while {[$block findInst "clock_span_$serial"] ne "NULL" || [$block findNet "clock_span_net_$serial"] ne "NULL"} {
      incr serial
    }
    set new_buffer [odb::dbInst_create $block [$buffer getMaster] "clock_span_$serial"]
    set new_net [odb::dbNet_create $block "clock_span_net_$serial"]
    $new_net setSigType CLOCK
    [$new_buffer findITerm A] connect $input_net
    [$new_buffer findITerm X] connect $new_net
    foreach sink $second {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $new_net
    }
    foreach {inst group} [list $buffer $first $new_buffer $second] {
      set gx [lmap sink $group {lindex $sink 1}]
      set gy [lmap sink $group {lindex $sink 2}]
      set x [expr {([tcl::mathfunc::min {*}$gx] + [tcl::mathfunc::max {*}$gx]) / 2}]
      set y [expr {([tcl::mathfunc::min {*}$gy] + [tcl::mathfunc::max {*}$gy]) / 2}]
      set box [$inst getBBox]
      $inst setLocation [expr {$x - [$box getDX] / 2}] [expr {$y - [$box getDY] / 2}]
      $inst setPlacementStatus PLACED
    }
    utl::info FLW 977 [format "%s: clock leaf %s, %d sinks over %.0f um, split in two." \
      $stage [$net getName] [llength $sinks] [expr {($dx + $dy) / double($micron)}]]
    incr split
  }
  utl::info FLW 978 "$stage: $split clock leaves longer than $::pec_leaf_span um got a second buffer."
}

# SLOW CLOCK NETS
# The split above and the centering of leaf buffers (flow/column_channels.tcl)
# leave alone a clock net that drives another buffer besides its registers:
# moving its buffer would stretch the wire to that buffer. On run j1 such a
# net, clknet_4_5_0_clk_group[3]_regs, drove four BIST registers up to 485 um
# from its buf_16 and a channel split buffer 530 um away; the clock slew at
# u_mbist/mbist_fail read 0.336 ns at the slow corner on the placement
# estimate of the tree stage and 166.93 ps at the typical corner in sign-off,
# against the limit of 150 ps. On the same estimate the clock pins of three
# read-data clock gates of the stripe buffer read 0.28 to 0.34 ns, and the
# registers behind u_sram0's read group 1 were the block's latest clock pins
# after routing (3.749 ns, skew 0.605 ns against 0.6).
#
# pec_buffer_slow_clock_nets measures the slew at every clock pin of a
# register or clock gate at the slow corner, once the latency balance is done.
# A buffer-driven clock net with such a pin over pec_clock_slew_target gets a
# new buffer of its driver's cell for its far sinks: those more than
# pec_sink_reach from the driver, or, where none is that far, those beyond half
# the distance to the farthest one. Far sinks within half that reach of each
# other share one buffer, placed at their middle and fed from the driver's
# input net, so they stay at the driver's depth in the tree; the next
# legalization puts it on a row. Only the nets over the target change: applied
# to every net with a register beyond 250 um (experiment xe), the same rule
# added 171 buffers and left hold at -0.190 ns after the tree stage.
# The target of 0.22 ns at the slow corner stands for about 110 ps at the
# typical corner, by j1's ratio of the two (0.336 to 0.167 ns), and leaves
# room below the limit of 150 ps for what routing changes.
set ::pec_clock_slew_target 0.22
set ::pec_sink_reach 250.0

proc pec_sink_point {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc pec_buffer_slow_clock_nets {stage} {
  # A full timing update first: on the tree stage of experiment xf the pin
  # slews read without it missed a clock gate pin of 0.288 ns after the
  # legalization, which a later session read on the saved database.
  report_worst_slack -max -digits 3
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set nets 0
  set added 0
  set worst 0.0
  set slow_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver NULL
    set sinks {}
    set net_worst 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || [regexp {^sg13g2_(buf|inv)_} [$master getName]]} continue
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set slew [get_property $pin slew_max]
      if {$slew eq ""} { utl::error FLW 995 "$stage: no slew at clock pin [$iterm getName]." }
      set net_worst [expr {max($net_worst, $slew)}]
      lappend sinks [concat [list $iterm] [pec_sink_point $iterm]]
    }
    # A net driven from a port (the clock root multiplexer's inputs) has no
    # buffer to copy and takes its slew from the port's constraints.
    if {$driver eq "NULL"} continue
    set worst [expr {max($worst, $net_worst)}]
    if {$net_worst <= $::pec_clock_slew_target} continue
    if {![regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} {
      utl::warn FLW 996 [format "%s: clock net %s reads %.3f ns of slew and has no buffer as its driver; left." $stage [$net getName] $net_worst]
      continue
    }
    lappend slow_nets [list $net $driver $sinks $net_worst]
  }

  foreach entry $slow_nets {
    lassign $entry net driver sinks net_worst
    set buffer [$driver getInst]
    lassign [pec_sink_point $driver] bx by
    set distances [lmap sink $sinks {expr {abs([lindex $sink 1] - $bx) + abs([lindex $sink 2] - $by)}}]
    set farthest [tcl::mathfunc::max {*}$distances]
    set reach [expr {min($::pec_sink_reach * $micron, $farthest / 2.0)}]
    set far {}
    foreach sink $sinks distance $distances {
      if {$distance > $reach} { lappend far $sink }
    }
    set far_count [llength $far]
    set input_net [[$buffer findITerm A] getNet]
    set groups 0
    while {[llength $far]} {
      set seed [lindex $far 0]
      set group {}
      set rest {}
      foreach sink $far {
        if {abs([lindex $sink 1] - [lindex $seed 1]) + abs([lindex $sink 2] - [lindex $seed 2]) <= $reach / 2} {
          lappend group $sink
        } else {
          lappend rest $sink
        }
      }
      set far $rest
      set serial 0
      while {[$block findInst "clock_reach_$serial"] ne "NULL" || [$block findNet "clock_reach_net_$serial"] ne "NULL"} {
        incr serial
      }
      set new_buffer [odb::dbInst_create $block [$buffer getMaster] "clock_reach_$serial"]
      set new_net [odb::dbNet_create $block "clock_reach_net_$serial"]
      $new_net setSigType CLOCK
      [$new_buffer findITerm A] connect $input_net
      [$new_buffer findITerm X] connect $new_net
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $new_net
      }
      set gx [lmap sink $group {lindex $sink 1}]
      set gy [lmap sink $group {lindex $sink 2}]
      set x [expr {([tcl::mathfunc::min {*}$gx] + [tcl::mathfunc::max {*}$gx]) / 2}]
      set y [expr {([tcl::mathfunc::min {*}$gy] + [tcl::mathfunc::max {*}$gy]) / 2}]
      set box [$new_buffer getBBox]
      $new_buffer setLocation [expr {$x - [$box getDX] / 2}] [expr {$y - [$box getDY] / 2}]
      $new_buffer setPlacementStatus PLACED
      incr groups
      incr added
    }
    incr nets
    utl::info FLW 997 [format "%s: clock net %s, slew %.3f ns at the slow corner, %d of its %d sinks beyond %.0f um, %d buffers." \
      $stage [$net getName] $net_worst $far_count [llength $sinks] [expr {$reach / double($micron)}] $groups]
  }
  utl::info FLW 998 [format "%s: worst clock slew %.3f ns at the slow corner; %d clock nets over %.2f ns got %d buffers for their far sinks." \
    $stage $worst $nets $::pec_clock_slew_target $added]
  return $added
}

# The worst clock slew at a register or clock gate on a net that a cell drives,
# at the slow corner, for the log.
proc pec_report_clock_slew {stage} {
  report_worst_slack -max -digits 3
  set worst 0.0
  set worst_pin ""
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driven 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driven 1 }
    }
    if {!$driven} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || [regexp {^sg13g2_(buf|inv)_} [$master getName]]} continue
      set slew [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [$iterm getName]
      }
    }
  }
  utl::info FLW 999 [format "%s: worst clock slew %.3f ns at the slow corner, at %s." $stage $worst $worst_pin]
}
